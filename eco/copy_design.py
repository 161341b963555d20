#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import sys

# folders that the copy holds in place of the repository's own
COPIED = ('rtl/', 'model/', 'tests/cases')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('design', type=pathlib.Path, help="the repository's design.json")
    parser.add_argument('copy', help='the patched copy, as make names it')
    parser.add_argument('--out', type=pathlib.Path, required=True)
    args = parser.parse_args()

    # A copy inside the repository is named from its root, as the original's paths are.
    root = os.getcwd()
    copy = os.path.normpath(args.copy)
    if os.path.isabs(copy) and os.path.commonpath([root, copy]) == root:
        copy = os.path.relpath(copy, root)

    design = json.loads(args.design.read_text())
    missing = []

    def moved(path):
        if not path.startswith(COPIED):
            return path
        path = f'{copy}/{path}'
        if not os.path.exists(path) and path not in missing:
            missing.append(path)
        return path

    design['files'] = [moved(path) for path in design['files']]
    design['inc'] = [moved(path) for path in design['inc']]
    design['model'] = moved(design['model'])

    bench = design['bench']
    bench['data'] = [moved(path) for path in bench['data']]
    cases = moved('tests/cases')
    bench['plusargs'] = [f'{plusargs} +cases={cases}' for plusargs in bench['plusargs']]

    if missing:
        print('copy_design: not in the copy: ' + ' '.join(missing), file=sys.stderr)
        sys.exit(1)
    args.out.write_text(json.dumps(design, indent=2) + '\n')


if __name__ == '__main__':
    main()

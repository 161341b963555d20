"""Puts the routes of the changed nets, from the route session's DEF, into the edit session's DEF."""
import argparse
import sys


def sections(path):
    """Returns the lines before NETS, the NETS statements by net, the lines after, and the VIAS lines."""
    head, tail, vias = [], [], []
    nets = {}
    order = []
    section = None
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if section is None and words[:1] == ["NETS"]:
                section = "NETS"
                head.append(line)
                continue
            if section == "NETS":
                if words[:2] == ["END", "NETS"]:
                    section = "done"
                    tail.append(line)
                    continue
                statement.append(line)
                if words and words[-1] == ";":
                    name = statement[0].split()[1]
                    nets[name] = "".join(statement)
                    order.append(name)
                    statement = []
                continue
            if section is None:
                head.append(line)
                if words[:1] == ["VIAS"]:
                    section = "VIAS"
                    continue
            elif section == "VIAS":
                head.append(line)
                if words[:2] == ["END", "VIAS"]:
                    section = None
                elif words:
                    vias.append(line)
                continue
            else:
                tail.append(line)
    if section != "done":
        sys.exit(f"splice: no complete NETS section in {path}")
    return head, nets, order, tail, vias


parser = argparse.ArgumentParser()
parser.add_argument("edited", help="DEF of the edit session, changed nets without wires")
parser.add_argument("routed", help="DEF of the route session")
parser.add_argument("changed", help="list of the changed nets")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

changed = [name for name in open(arguments.changed).read().split() if name]
head, nets, order, tail, vias = sections(arguments.edited)
_, routed, _, _, routed_vias = sections(arguments.routed)
if routed_vias != vias:
    sys.exit("splice: the route session added vias of its own, which the edit session's DEF lacks")

missing = []
for name in changed:
    escaped = name.replace("[", "\\[").replace("]", "\\]")
    key = name if name in nets else escaped
    if key not in nets or key not in routed:
        missing.append(name)
        continue
    nets[key] = routed[key]
if missing:
    sys.exit("splice: changed nets missing from a DEF: " + " ".join(missing[:10]))

with open(arguments.out, "w") as out:
    out.writelines(head)
    out.writelines(nets[name] for name in order)
    out.writelines(tail)
print(f"splice: {len(changed)} nets take their routes from {arguments.routed}")

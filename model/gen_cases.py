#!/usr/bin/env python3
import argparse
import math
import pathlib
import sys

import numpy as np

import dspc_model as model

SIZE_LIMIT = 3 * 1024 * 1024


# STIMULUS

def uniform(rng, count, scale=32768):
    return rng.integers(-scale, scale, size=(2, count))


def constant(count, re, im=0):
    return np.full(count, re), np.full(count, im)


def fft_packet(rng, log2n):
    return model.samples(*uniform(rng, 1 << log2n))


def fir_setup(taps, out_shift, h, cont=0):
    return model.set_fir(taps, out_shift, cont) + model.load_coefficients(*h)


def fft_setup(log2n):
    return model.set_fft(log2n) + model.load_twiddles()


def bad_header(words):
    return model.packet([0x1234 << 48 | model.OP_SET_FFT << 40 | 7] + [0] * (words - 1), 1)


# CASES

def fft2048(rng):
    return fft_setup(11) + fft_packet(rng, 11)


def fft_sizes(rng):
    beats = model.load_twiddles()
    for log2n in range(6, 11):
        beats += model.set_fft(log2n) + fft_packet(rng, log2n)
    beats += model.set_fft(6)
    for scale, peak in ((3000, 5792), (3000, -5793), (8000, 11583), (8000, 11584), (15000, -23166), (15000, 23167)):
        values = uniform(rng, 64, scale)
        values[0][5] = peak
        beats += model.samples(*values)
    return beats


def fft_fullscale(rng):
    n = 2048
    alternating = 32767 * (1 - 2 * (np.arange(n) % 2))
    tone = [(math.floor(32767 * math.cos(2 * math.pi * 37 * t / n) + 0.5),
             math.floor(32767 * math.sin(2 * math.pi * 37 * t / n) + 0.5)) for t in range(n)]
    return (fft_setup(11)
            + model.samples(*constant(n, 32767, 32767))
            + model.samples(alternating, alternating)
            + model.samples(*constant(n, -32768, -32768))
            + fft_packet(rng, 11)
            + model.samples(*zip(*tone)))


def fft_length(rng):
    # The long packet's dropped beats are full scale, so a read shift taken
    # from them shows up in the result.
    long_packet = model.samples(*np.concatenate((uniform(rng, 64, 2000), uniform(rng, 16)), axis=1))
    return (fft_setup(6)
            + model.samples(*uniform(rng, 40))
            + fft_packet(rng, 6)
            + long_packet
            + model.samples(*uniform(rng, 2)))


def fir32(rng):
    return fir_setup(32, 15, uniform(rng, 32, 4096)) + model.samples(*uniform(rng, 2048, 16384))


def fir_sizes(rng):
    beats = []
    for taps, out_shift, h_scale, x_scale in ((4, 0, 32, 256), (4, 1, 16, 512), (6, 15, 8192, 32768),
                                              (10, 17, 32768, 32768), (64, 20, 32768, 32768),
                                              (64, 31, 32768, 32768)):
        beats += fir_setup(taps, out_shift, uniform(rng, taps, h_scale))
        for words in (1, 3, 5, 13, 64):
            beats += model.samples(*uniform(rng, 2 * words, x_scale))

    # the same three odd packets with and without continue
    h = uniform(rng, 10, 16384)
    packets = [model.samples(*uniform(rng, 2 * words)) for words in (3, 7, 5)]
    for cont in (1, 0):
        beats += fir_setup(10, 16, h, cont)
        for sample_packet in packets:
            beats += sample_packet

    # New coefficients between continued packets. The history keeps the samples
    # of the packets before the load, and every output after it uses the new taps.
    for taps, out_shift, h_scale, words in ((4, 16, 8192, (5, 4)), (10, 17, 16384, (3, 3)),
                                            (64, 20, 32768, (32, 3))):
        beats += fir_setup(taps, out_shift, uniform(rng, taps, h_scale), 1)
        beats += model.samples(*uniform(rng, 2 * words[0]))
        beats += model.load_coefficients(*uniform(rng, taps, h_scale))
        beats += model.samples(*uniform(rng, 2 * words[1]))

    # a twiddle load, then coefficients, between continued packets
    beats += fir_setup(8, 16, uniform(rng, 8, 16384), 1) + model.samples(*uniform(rng, 10))
    beats += model.load_twiddles() + model.load_coefficients(*uniform(rng, 8, 16384))
    beats += model.samples(*uniform(rng, 6))
    return beats


# one long packet at each of the shortest tap counts, for the filter rate
def fir_rate(rng):
    beats = []
    for taps in (4, 6, 8):
        beats += fir_setup(taps, 17, uniform(rng, taps, 16384)) + model.samples(*uniform(rng, 2400))
    return beats


# With every tap 1, each output is the sum of the last taps samples, so samples
# repeating with period taps give the same result at every output from the
# taps-th on.
def boundary_packet(taps, re_result, im_result):
    parts = []
    for result in (re_result, im_result):
        low, extra = divmod(result, taps)
        parts.append(np.tile([low + 1] * extra + [low] * (taps - extra), 2))
    return model.samples(*parts)


def fir_fullscale(rng):
    beats = []
    for taps, out_shift, h, x in (
            (4, 15, ([32767, 0, 0, 0], [0] * 4), constant(96, 30000)),
            (4, 17, constant(4, 19661), constant(96, 30000)),
            (4, 18, constant(4, 19661, 19661), constant(96, 30000, 30000)),
            (64, 22, constant(64, 32767, 32767), constant(96, 32767, 32767)),
            (64, 21, constant(64, 32767, 32767), constant(96, 32767, 32767)),
            (64, 22, constant(64, -32768, -32768), constant(96, -32768, -32768)),
            (64, 22, constant(64, -32768, 32767), constant(96, -32768, -32768))):
        beats += fir_setup(taps, out_shift, h) + model.samples(*x)

    # Exact results at the limits, unshifted and then at the rounding edges of
    # out_shift 2, where -131074 and -131071 both give -32768. Each result is taken
    # once by the real and once by the imaginary parts.
    for taps, out_shift, results in ((4, 0, (32767, 32768, -32767, -32768, -32769)),
                                     (8, 2, (131069, 131070, -131070, -131071, -131074, -131075))):
        beats += fir_setup(taps, out_shift, constant(taps, 1))
        for i, result in enumerate(results):
            beats += boundary_packet(taps, result, results[(i + 2) % len(results)])
    return beats


def switch(rng):
    return (fft_setup(11) + fft_packet(rng, 11)
            + fir_setup(32, 15, uniform(rng, 32, 4096))
            + model.samples(*uniform(rng, 400, 16384))
            + model.load_twiddles() + model.set_fft(10) + fft_packet(rng, 10))


def cut(beats, count):
    return model.packet([beat[0] for beat in beats[:count]], 1)


def malformed(rng):
    twiddles = model.load_twiddles()
    beats = fft_packet(rng, 4)
    beats += fft_setup(6) + fft_packet(rng, 6) + fft_packet(rng, 6)
    beats += bad_header(3) + fft_packet(rng, 6)
    beats += model.packet([model.header(0x07)], 1) + fft_packet(rng, 6)
    beats += model.set_fft(12) + fft_packet(rng, 6)
    beats += model.packet([model.header(model.OP_LOAD_COEFFICIENTS), 0, 0], 1) + fft_packet(rng, 6)

    # set FFT is applied although its header is not the last beat
    beats += model.packet([model.header(model.OP_SET_FFT, 7), 0], 1) + fft_packet(rng, 7)

    # short and long twiddle loads leave the table not loaded
    beats += cut(twiddles, len(twiddles) - 10) + fft_packet(rng, 7)
    beats += twiddles + fft_packet(rng, 7)
    beats += model.packet([beat[0] for beat in twiddles] + [0, 0], 1) + fft_packet(rng, 7)
    beats += twiddles + fft_packet(rng, 7)

    # FIR mode with the twiddles still loaded and no coefficients: samples are dropped
    beats += model.set_fir(8, 15) + model.samples(*uniform(rng, 10))

    # odd taps, then a short coefficient load in FIR mode
    beats += model.set_fir(5, 15) + fft_packet(rng, 7)
    beats += model.set_fir(8, 15) + cut(model.load_coefficients(*uniform(rng, 8, 8192)), 3)
    beats += model.samples(*uniform(rng, 10))
    beats += model.load_coefficients(*uniform(rng, 8, 8192)) + model.samples(*uniform(rng, 10))
    beats += model.set_fir(66, 15) + model.samples(*uniform(rng, 10))
    beats += model.samples(*uniform(rng, 10))
    return beats


def workload(rng):
    beats = fft_setup(11)
    for _ in range(4):
        beats += fft_packet(rng, 11)
    return beats


def reset_cfg(rng):
    return fft_setup(6) + fft_packet(rng, 6)


def reset_fir(rng):
    return fir_setup(8, 15, uniform(rng, 8, 8192)) + model.samples(*uniform(rng, 80, 16384))


CASES = [(fft2048, 11), (fft_sizes, 12), (fft_fullscale, 13), (fft_length, 14), (fir32, 21),
         (fir_sizes, 22), (fir_fullscale, 23), (fir_rate, 24), (switch, 31), (malformed, 32), (workload, 41),
         (reset_cfg, 51), (reset_fir, 52)]


# FILES

def in_hex(beats):
    lines = [f'{len(beats):017x}']
    lines += [f'{tuser << 65 | tlast << 64 | tdata:017x}' for tdata, tlast, tuser in beats]
    return '\n'.join(lines) + '\n'


def out_hex(beats):
    lines = [f'{len(beats):019x}']
    lines += [f'{tlast << 72 | tuser << 64 | tdata:019x}' for tdata, tuser, tlast in beats]
    return '\n'.join(lines) + '\n'


def read_in_hex(text):
    values = [int(line, 16) for line in text.split()]
    assert values[0] == len(values) - 1
    return [(value & (1 << 64) - 1, value >> 64 & 1, value >> 65 & 1) for value in values[1:]]


def describe(info):
    user = info['user']
    flags = ''.join(name for bit, name in ((model.USER_LENGTH, 'L'), (model.USER_DROPPED, 'D')) if user & bit)
    if info['kind'] == 'fft':
        note = ' above the bound' if info['error'] > model.ERROR_BOUND else ''
        return (f'fft {info["points"]:5d}  e {info["exponent"]:2d} {info["shifts"]}  '
                f'error {info["error"]:.2e}{note}  {flags}')
    return f'fir {info["taps"]:2d} taps  {info["samples"]:5d} samples  {info["saturated"]} saturated  {flags}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', type=pathlib.Path, required=True)
    parser.add_argument('--check', action='store_true', help='compare with the files in --out, write nothing')
    args = parser.parse_args()

    if not args.check:
        args.out.mkdir(parents=True, exist_ok=True)
    stale = []
    for build, seed in CASES:
        name = build.__name__
        beats = build(np.random.default_rng(seed))
        results, infos = model.run(beats)
        files = {f'{name}.in.hex': in_hex(beats), f'{name}.out.hex': out_hex(results)}

        # the file must give back the stream it was written from
        assert read_in_hex(files[f'{name}.in.hex']) == beats

        print(f'{name}: {len(beats)} beats in, {len(results)} beats out, {len(infos)} results')
        for info in infos:
            print('  ' + describe(info))

        for file_name, text in files.items():
            path = args.out / file_name
            assert len(text) < SIZE_LIMIT, f'{file_name} is {len(text)} bytes'
            if path.exists() and path.read_text() == text:
                continue
            stale.append(file_name)
            if not args.check:
                path.write_text(text)

    if args.check and stale:
        print('differs from the generator: ' + ' '.join(stale))
        sys.exit(1)
    print(f'{len(stale)} files {"differ" if args.check else "written"}, {2 * len(CASES) - len(stale)} unchanged')


if __name__ == '__main__':
    main()

#!/usr/bin/env python3
import argparse
import math
import sys

import numpy as np

# PACKET CODES
CHECK_FIELD = 0xD5C7
OP_SET_FFT = 0x01
OP_SET_FIR = 0x02
OP_LOAD_TWIDDLES = 0x03
OP_LOAD_COEFFICIENTS = 0x04
TWIDDLE_WORDS = 512

# RESULT FLAGS
USER_FIRST = 0x01
USER_LENGTH = 0x02
USER_DROPPED = 0x04

HISTORY_SAMPLES = 64
ERROR_BOUND = 1e-3


# SAMPLE FORMAT

def unpack(words):
    halves = np.array(words, dtype='<u8').view('<i2').astype(np.int64)
    return halves[0::2], halves[1::2]


def pack(re, im):
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    assert re.size % 2 == 0
    assert re.min(initial=0) >= -32768 and re.max(initial=0) <= 32767
    assert im.min(initial=0) >= -32768 and im.max(initial=0) <= 32767
    halves = np.empty(2 * re.size, dtype='<i2')
    halves[0::2] = re
    halves[1::2] = im
    return [int(word) for word in halves.view('<u8')]


def twiddle_table():
    values = []
    for m in range(TWIDDLE_WORDS):
        for power in (m, 2 * m):
            angle = -2 * math.pi * power / 2048
            values += [math.floor(32767 * math.cos(angle) + 0.5),
                       math.floor(32767 * math.sin(angle) + 0.5)]
    return pack(values[0::2], values[1::2])


# PACKETS
# A beat is (tdata, tlast, tuser) on the input and (tdata, tuser, tlast) on
# the output.

def header(opcode, arguments=0, check=CHECK_FIELD):
    return check << 48 | opcode << 40 | arguments


def packet(words, tuser):
    return [(word, int(i == len(words) - 1), tuser) for i, word in enumerate(words)]


def set_fft(log2n):
    return packet([header(OP_SET_FFT, log2n)], 1)


def set_fir(taps, out_shift, cont=0):
    return packet([header(OP_SET_FIR, taps | out_shift << 8 | cont << 16)], 1)


def load_twiddles(table=None):
    return packet([header(OP_LOAD_TWIDDLES)] + (table or twiddle_table()), 1)


def load_coefficients(re, im):
    return packet([header(OP_LOAD_COEFFICIENTS)] + pack(re, im), 1)


def samples(re, im):
    return packet(pack(re, im), 0)


def split_packets(beats):
    start = 0
    for i, beat in enumerate(beats):
        if beat[1]:
            yield beats[start:i + 1]
            start = i + 1
    if start != len(beats):
        raise ValueError('input ends inside a packet')


# BANK MAPPING

def bank_of(word):
    digits = 0
    while word:
        digits += word & 3
        word >>= 2
    return digits & 3


def address_of(word):
    return word >> 2


def position(k, log2n):
    pos = 0
    bits = log2n
    while bits >= 2:
        bits -= 2
        pos |= (k & 3) << bits
        k >>= 2
    return pos | (k & 1 if bits else 0)


# FFT

def saturate(value):
    return np.clip(value, -32768, 32767)


def round_shift(value, shift):
    return (value + (1 << shift - 1)) >> shift if shift else value


def read_shift(peak):
    for shift, limit in enumerate((5793, 11584, 23167)):
        if peak < limit:
            return shift
    return 3


def cmul(a, w):
    re = a[0] * w[0] - a[1] * w[1]
    im = a[0] * w[1] + a[1] * w[0]
    return saturate((re + (1 << 14)) >> 15), saturate((im + (1 << 14)) >> 15)


def twiddles(table, m):
    halves = np.array(table, dtype='<u8')[m].view('<i2').reshape(-1, 4).astype(np.int64)
    w1 = (halves[:, 0], halves[:, 1])
    w2 = (halves[:, 2], halves[:, 3])
    return w1, w2, cmul(w1, w2)


def peak_of(re, im):
    return int(max(np.abs(re).max(), np.abs(im).max()))


def fft(re, im, log2n, table):
    n = 1 << log2n
    re = np.array(re, dtype=np.int64)
    im = np.array(im, dtype=np.int64)
    shifts = []

    for p in range(log2n // 2):
        shift = read_shift(peak_of(re, im))
        shifts.append(shift)
        span = n >> 2 * p
        ar = round_shift(re, shift).reshape(n // span, 4, span // 4)
        ai = round_shift(im, shift).reshape(n // span, 4, span // 4)
        a0, a1, a2, a3 = ((ar[:, q], ai[:, q]) for q in range(4))

        # -j (x + iy) = y - ix
        b = [(a0[0] + a1[0] + a2[0] + a3[0], a0[1] + a1[1] + a2[1] + a3[1]),
             (a0[0] + a1[1] - a2[0] - a3[1], a0[1] - a1[0] - a2[1] + a3[0]),
             (a0[0] - a1[0] + a2[0] - a3[0], a0[1] - a1[1] + a2[1] - a3[1]),
             (a0[0] - a1[1] - a2[0] + a3[1], a0[1] + a1[0] - a2[1] - a3[0])]
        for value in (v for part in b for v in part):
            assert value.min() >= -1 << 17 and value.max() < 1 << 17

        m = np.arange(span // 4) * (2048 // span)
        y = [(saturate(b[0][0]), saturate(b[0][1]))]
        for q, w in enumerate(twiddles(table, m), start=1):
            product = cmul(b[q], w)
            y.append(tuple(np.where(m > 0, product[i], saturate(b[q][i])) for i in (0, 1)))
        re = np.stack([part[0] for part in y], axis=1).reshape(n)
        im = np.stack([part[1] for part in y], axis=1).reshape(n)

    if log2n % 2:
        shift = read_shift(peak_of(re, im))
        shifts.append(shift)
        re = round_shift(re, shift)
        im = round_shift(im, shift)
        re = np.stack([saturate(re[0::2] + re[1::2]), saturate(re[0::2] - re[1::2])], axis=1).reshape(n)
        im = np.stack([saturate(im[0::2] + im[1::2]), saturate(im[0::2] - im[1::2])], axis=1).reshape(n)

    order = [position(k, log2n) for k in range(n)]
    return re[order], im[order], shifts


def fft_error(x_re, x_im, y_re, y_im, exponent):
    exact = np.fft.fft(x_re + 1j * x_im)
    error = (y_re + 1j * y_im) * 2.0 ** exponent - exact
    scale = np.sqrt(np.mean(np.abs(exact) ** 2))
    return float(np.sqrt(np.mean(np.abs(error) ** 2)) / scale) if scale else float(np.abs(error).max())


# FIR

# The stage after the cluster negates FIR results, so they saturate symmetrically.
def saturate_symmetric(value):
    return np.clip(value, -32767, 32767)


def output_shift(value, shift):
    return saturate_symmetric(round_shift(value, shift))


def fir_direct(h, x, count):
    start = x[0].size - count
    y_re = np.zeros(count, dtype=np.int64)
    y_im = np.zeros(count, dtype=np.int64)
    for i in range(h[0].size):
        x_re = x[0][start - i:start - i + count]
        x_im = x[1][start - i:start - i + count]
        y_re += h[0][i] * x_re - h[1][i] * x_im
        y_im += h[0][i] * x_im + h[1][i] * x_re
    return y_re, y_im


def subfilter(hs, xs):
    words = xs[0].size
    y_re = np.zeros(words, dtype=np.int64)
    y_im = np.zeros(words, dtype=np.int64)
    for i in range(hs[0].size):
        y_re[i:] += hs[0][i] * xs[0][:words - i] - hs[1][i] * xs[1][:words - i]
        y_im[i:] += hs[0][i] * xs[1][:words - i] + hs[1][i] * xs[0][:words - i]
    # 40-bit lane accumulators
    assert max(np.abs(y_re).max(), np.abs(y_im).max()) < 1 << 39
    return y_re, y_im


def fir_subfilters(h0, h1, h2, x, count):
    x0 = (x[0][0::2], x[1][0::2])
    x1 = (x[0][1::2], x[1][1::2])
    x2 = (x0[0] + x1[0], x0[1] + x1[1])
    y0, y1, y2 = subfilter(h0, x0), subfilter(h1, x1), subfilter(h2, x2)

    # post-adders, 42 bits
    y = []
    for part in (0, 1):
        carried = np.concatenate(([0], y1[part][:-1]))
        even = y0[part] + carried
        odd = y2[part] - y0[part] - y1[part]
        y.append(np.stack([even, odd], axis=1).reshape(-1)[-count:])
    assert max(np.abs(y[0]).max(), np.abs(y[1]).max()) < 1 << 41
    return y[0], y[1]


# BLOCK

class Block:
    def __init__(self):
        self.t0 = [0] * 256
        self.t1 = [0] * 256
        self.reset()

    def reset(self):
        self.mode = None
        self.log2n = self.taps = self.out_shift = self.cont = 0
        self.twiddles = self.coefficients = self.dropped = False
        self.clear_history()

    def clear_history(self):
        self.history = (np.zeros(HISTORY_SAMPLES, dtype=np.int64), np.zeros(HISTORY_SAMPLES, dtype=np.int64))

    def configured(self):
        return (self.mode == 'fft' and self.twiddles) or (self.mode == 'fir' and self.coefficients)

    def packet(self, beats):
        if beats[0][2]:
            self.configure(beats)
            return [], None
        if not self.configured():
            self.dropped = True
            return [], None
        flags = USER_DROPPED if self.dropped else 0
        self.dropped = False
        if self.mode == 'fft':
            return self.transform(beats, flags)
        return self.filter(beats, flags)

    def configure(self, beats):
        word = beats[0][0]
        opcode = word >> 40 & 0xFF
        payload = [beat[0] for beat in beats[1:]]

        if word >> 48 != CHECK_FIELD:
            self.dropped = True

        elif opcode == OP_SET_FFT and 6 <= (word & 0xF) <= 11:
            self.mode = 'fft'
            self.log2n = word & 0xF
            self.dropped |= bool(payload)

        elif opcode == OP_SET_FIR and (word & 0x7F) in range(4, 65, 2):
            self.mode = 'fir'
            self.taps = word & 0x7F
            self.out_shift = word >> 8 & 0x1F
            self.cont = word >> 16 & 1
            self.coefficients = False
            self.clear_history()
            self.dropped |= bool(payload)

        elif opcode == OP_LOAD_TWIDDLES:
            for m, value in enumerate(payload[:TWIDDLE_WORDS]):
                if m < 256:
                    self.t0[m] = value
                else:
                    self.t1[m - 256] = value
            self.twiddles = len(payload) == TWIDDLE_WORDS
            self.coefficients = False
            self.dropped |= not self.twiddles

        elif opcode == OP_LOAD_COEFFICIENTS and self.mode == 'fir':
            half = self.taps // 2
            for i, value in enumerate(payload[:half]):
                h_re, h_im = unpack([value])
                self.t0[i] = value
                self.t1[i] = (int(h_re.sum()) & 0xFFFFFFFF) | (int(h_im.sum()) & 0xFFFFFFFF) << 32
            if payload:
                self.twiddles = False
            self.coefficients = len(payload) == half
            self.dropped |= not self.coefficients

        else:
            self.dropped = True

    def transform(self, beats, flags):
        n = 1 << self.log2n
        words = [beat[0] for beat in beats[:n // 2]]
        if len(beats) != n // 2:
            flags |= USER_LENGTH
        x_re, x_im = unpack(words + [0] * (n // 2 - len(words)))
        y_re, y_im, shifts = fft(x_re, x_im, self.log2n, self.t0 + self.t1)
        exponent = sum(shifts)
        info = {'kind': 'fft', 'points': n, 'exponent': exponent, 'shifts': shifts,
                'error': fft_error(x_re, x_im, y_re, y_im, exponent)}
        return result(pack(y_re, y_im), flags | exponent << 3), info

    def filter(self, beats, flags):
        if not self.cont:
            self.clear_history()
        half = self.taps // 2
        x_re, x_im = unpack([beat[0] for beat in beats])
        x = (np.concatenate((self.history[0], x_re)), np.concatenate((self.history[1], x_im)))
        count = x_re.size

        # taps as held in T0 and T1
        h0 = tuple(part[0::2] for part in unpack(self.t0[:half]))
        h1 = tuple(part[1::2] for part in unpack(self.t0[:half]))
        t1 = np.array(self.t1[:half], dtype='<u8').view('<i4').astype(np.int64)
        h2 = (t1[0::2], t1[1::2])
        assert np.abs(h2[0]).max() <= 65536 and np.abs(h2[1]).max() <= 65536
        h = tuple(np.stack([h0[i], h1[i]], axis=1).reshape(-1) for i in (0, 1))

        direct = fir_direct(h, x, count)
        split = fir_subfilters(h0, h1, h2, x, count)
        assert np.array_equal(direct[0], split[0]) and np.array_equal(direct[1], split[1])

        self.history = (x[0][-HISTORY_SAMPLES:], x[1][-HISTORY_SAMPLES:])
        y_re = output_shift(direct[0], self.out_shift)
        y_im = output_shift(direct[1], self.out_shift)
        saturated = int(np.sum(y_re != round_shift(direct[0], self.out_shift))
                        + np.sum(y_im != round_shift(direct[1], self.out_shift)))
        info = {'kind': 'fir', 'taps': self.taps, 'samples': count, 'saturated': saturated}
        return result(pack(y_re, y_im), flags), info


def result(words, user):
    return [(word, user | (USER_FIRST if i == 0 else 0), int(i == len(words) - 1))
            for i, word in enumerate(words)]


def run(beats):
    block = Block()
    beats_out = []
    infos = []
    for beats_in in split_packets(beats):
        out, info = block.packet(beats_in)
        beats_out += out
        if info:
            info['user'] = out[0][1]
            infos.append(info)
    return beats_out, infos


# ERROR CHECK

def error_check(trials, seed, table):
    missed = False
    print('points  trials  rms error (max)  rms error (mean)  exponents')
    for log2n in range(6, 12):
        rng = np.random.default_rng([seed, log2n])
        errors = []
        exponents = set()
        for _ in range(trials):
            x_re, x_im = rng.integers(-32768, 32768, size=(2, 1 << log2n))
            y_re, y_im, shifts = fft(x_re, x_im, log2n, table)
            exponents.add(sum(shifts))
            errors.append(fft_error(x_re, x_im, y_re, y_im, sum(shifts)))
        worst = max(errors)
        missed |= worst > ERROR_BOUND
        print(f'{1 << log2n:6d}  {trials:6d}  {worst:15.3e}  {np.mean(errors):16.3e}  '
              f'{",".join(map(str, sorted(exponents)))}  {"MISS" if worst > ERROR_BOUND else "ok"}')
    print(f'bound {ERROR_BOUND:g} of the exact transform, full-scale random input: '
          f'{"MISSED" if missed else "met at every size"}')
    return not missed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--error-check', action='store_true')
    parser.add_argument('--trials', type=int, default=20)
    parser.add_argument('--seed', type=int, default=2048)
    args = parser.parse_args()
    if not args.error_check:
        parser.error('nothing to do')
    sys.exit(0 if error_check(args.trials, args.seed, twiddle_table()) else 1)


if __name__ == '__main__':
    main()

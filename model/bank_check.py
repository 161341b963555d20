#!/usr/bin/env python3
import argparse
import collections
import math
import sys

from dspc_model import address_of, bank_of, position

LANES_VALUES = (2, 4, 6)
WINDOW = 12             # bank read request to bank write request
LANE_TO_WRITE = 11      # cycle of a job's last word to its write request
READ_TO_LANE = 4        # history read request to the lane input register
HISTORY_WORDS = 1100    # past one turn of the 1,024-word ring


def modulo_bank(word):
    return word % 4


def fft_passes(log2n):
    passes = [(4, (1 << log2n) >> 2 * p) for p in range(log2n // 2)]
    return passes + [(2, 2)] * (log2n % 2)


def inputs_of(word, radix, span):
    needed = set()
    for sample in (2 * word, 2 * word + 1):
        stride = 1 if radix == 2 else span // 4
        base = sample - sample % span + sample % stride
        needed |= {(base + q * stride) >> 1 for q in range(radix)}
    return needed


# FFT JOBS
# A job is a set of words read in one cycle and the words written from them.
# The lanes give LANES/2 words a cycle in job order; a job reads in the cycle
# of its first word and writes all its words together after its last one.
# LANES = 4 is the planned order. LANES = 6 makes every job four words (a
# butterfly pair, two L = 4 butterflies or four radix-2 words) and issues three
# jobs in four cycles. LANES = 2 reads a butterfly pair twice, two cycles apart,
# and forms words q0 and q1 from the first read and q2 and q3 from the second,
# so no word waits more than one cycle for its partner. An L = 4 butterfly reads
# its two words in each of its two cycles and writes one of them from each.

def pass_jobs(log2n, radix, span, lanes):
    n = 1 << log2n
    if radix == 2:
        group = 4 if lanes == 6 else 1
        return [(words, words) for words in
                (list(range(w, w + group)) for w in range(0, n // 2, group))]
    if span == 4:
        group = 4 if lanes == 6 else 2
        jobs = [(words, words) for words in
                (list(range(w, w + group)) for w in range(0, n // 2, group))]
        if lanes == 2:
            jobs = [(reads, [word]) for reads, writes in jobs for word in writes]
        return jobs
    jobs = []
    quarter = span // 4
    for g in range(n // span):
        for j in range(0, quarter, 2):
            words = [(g * span + j + q * quarter) >> 1 for q in range(4)]
            if lanes == 2:
                jobs += [(words, words[:2]), (words, words[2:])]
            else:
                jobs.append((words, words))
    return jobs


def schedule(jobs, lanes, start):
    rate = lanes // 2
    slot = 0
    issued = []
    for reads, writes in jobs:
        first = start + slot // rate
        last = start + (slot + len(writes) - 1) // rate
        issued.append((first, reads, last + LANE_TO_WRITE, writes))
        slot += len(writes)
    return issued


# TRANSFORM PAIR
# Two transforms back to back: load of the first, its passes, its unload while
# the second is loaded into the other buffer, then the second's passes and
# unload. Memory holds the tag of the last write, so a read that comes before
# its data or after it is overwritten shows as a wrong tag.

def check_transforms(log2n, lanes, bank, faults):
    words = 1 << log2n - 1
    events = []
    windows = []
    label = f'LANES {lanes} N {1 << log2n}'

    if len({(bank(w), address_of(w)) for w in range(words)}) != words:
        faults.append(f'{label}: two words share a bank address')

    for w in range(words):
        events.append((w, 'write', 0, w, ('load', 0)))
    cycle = words
    buffer = 0
    compute = []

    for transform in (0, 1):
        begin = cycle
        tag = ('load', transform)
        for p, (radix, span) in enumerate(fft_passes(log2n)):
            issued = schedule(pass_jobs(log2n, radix, span, lanes), lanes, cycle)
            written = collections.Counter(w for _, _, _, writes in issued for w in writes)
            if sorted(written) != list(range(words)) or max(written.values()) != 1:
                faults.append(f'{label} pass {p}: words not written exactly once')
            for read_cycle, reads, write_cycle, writes in issued:
                missing = set().union(*(inputs_of(w, radix, span) for w in writes)) - set(reads)
                if missing:
                    faults.append(f'{label} pass {p}: job at {read_cycle} lacks words {sorted(missing)}')
                events += [(read_cycle, 'read', buffer, w, tag) for w in reads]
                events += [(write_cycle, 'write', 1 - buffer, w, ('pass', transform, p)) for w in writes]
                windows.append(write_cycle - read_cycle)
            cycle = max(item[2] for item in issued) + 1
            buffer = 1 - buffer
            tag = ('pass', transform, p)
        compute.append(cycle - begin)

        # unload one beat a cycle, two words a beat
        for t in range(words):
            for k in (2 * t, 2 * t + 1):
                events.append((cycle + t, 'read', buffer, position(k, log2n) >> 1, tag))
            if transform == 0:
                events.append((cycle + t, 'write', 1 - buffer, t, ('load', 1)))
        cycle += words
        buffer = 1 - buffer

    # one access per bank and cycle
    use = collections.defaultdict(list)
    for c, kind, buf, w, _ in events:
        use[(c, buf, bank(w))].append(f'{kind} {w}')
    for (c, buf, b), touched in sorted(use.items()):
        if len(touched) > 1:
            faults.append(f'{label}: cycle {c} bank {"AB"[buf]}{b}: {", ".join(touched)}')

    memory = {}
    for c, kind, buf, w, tag in sorted(events, key=lambda event: event[0]):
        key = (buf, bank(w), address_of(w))
        if kind == 'write':
            memory[key] = (w, tag)
        elif memory.get(key) != (w, tag):
            faults.append(f'{label}: cycle {c} reads word {w} as {memory.get(key)}, expected {tag}')

    for window in windows:
        if window > WINDOW:
            faults.append(f'{label}: {window} cycles from read to write')
    return min(windows), max(windows), max(map(len, use.values())), compute[0]


# FIR HISTORY
# Block b holds words b*LANES to b*LANES+LANES-1 and runs three accumulations
# of K cycles. Its words are written in cycle 0 of its accumulations, four at
# most a cycle. Reads in cycles 1 to K-1 fetch Xs(k0-i) for the accumulation
# `ahead` later, into the preload register.

def check_history(taps, lanes, ahead, faults):
    k = taps // 2
    ahead = ahead or math.ceil(READ_TO_LANE / k)
    label = f'LANES {lanes} FIR {taps} taps'
    events = []
    accumulations = 3 * math.ceil(HISTORY_WORDS / lanes)

    for a in range(accumulations):
        block, sub = divmod(a, 3)
        base = a * k
        first = block * lanes + 4 * sub
        last = min(block * lanes + lanes, first + 4)
        events += [(base, 'write', w, None) for w in range(first, last)]

        target = a + ahead
        target_k0 = target // 3 * lanes
        for i in range(1, k):
            if target_k0 - i >= 0:
                events.append((base + i, 'read', target_k0 - i, target * k + i))

    use = collections.Counter((c, w % 4) for c, _, w, _ in events)
    reads = collections.Counter(c for c, kind, _, _ in events if kind == 'read')
    for (c, b), count in use.items():
        if count > 1:
            faults.append(f'{label}: cycle {c} bank A{b} has {count} accesses')
    if reads and max(reads.values()) > 1:
        faults.append(f'{label}: more than one history read in a cycle')

    memory = {}
    slack = []
    for c, kind, w, needed in sorted(events, key=lambda event: event[0]):
        key = (w % 4, (w >> 2) % 256)
        if kind == 'write':
            memory[key] = w
            continue
        if memory.get(key) != w:
            faults.append(f'{label}: cycle {c} reads history word {w} as {memory.get(key)}')
        slack.append(needed - c - READ_TO_LANE)
        if slack[-1] < 0:
            faults.append(f'{label}: word {w} read in cycle {c} is needed in lane 0 in cycle {needed}')
    return ahead, min(slack, default=0), max(use.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--mapping', choices=('digits', 'modulo'), default='digits',
                        help='data bank mapping: digit sum (planned) or word modulo 4')
    parser.add_argument('--fir-ahead', type=int, default=0,
                        help='accumulations between a history read and its use, 0 for the least that meets the latency')
    parser.add_argument('--lanes', type=int, nargs='*', default=LANES_VALUES, choices=LANES_VALUES)
    args = parser.parse_args()
    bank = bank_of if args.mapping == 'digits' else modulo_bank

    faults = []
    for lanes in args.lanes:
        results = [check_transforms(log2n, lanes, bank, faults) for log2n in range(6, 12)]
        passes = sum(len(fft_passes(log2n)) for log2n in range(6, 12))
        print(f'LANES {lanes}  FFT 64 to 2048: two transforms a size, {2 * passes} passes, '
              f'most accesses to one bank in a cycle {max(r[2] for r in results)}, '
              f'read to write {min(r[0] for r in results)} to {max(r[1] for r in results)} cycles, '
              f'2048 points computed in {results[-1][3]} cycles')

        history = [(taps,) + check_history(taps, lanes, args.fir_ahead, faults) for taps in range(4, 65, 2)]
        print(f'LANES {lanes}  FIR 4 to 64 taps: {HISTORY_WORDS} words each, '
              f'most accesses to one bank in a cycle {max(h[3] for h in history)}, '
              f'history read {", ".join(sorted({str(h[1]) for h in history}))} accumulations ahead, '
              f'least slack to lane 0 {min(h[2] for h in history)} cycles')

    for fault in faults[:20]:
        print('FAULT ' + fault)
    if faults:
        print(f'{len(faults)} faults, mapping {args.mapping}')
        sys.exit(1)
    print(f'no faults, mapping {args.mapping}')


if __name__ == '__main__':
    main()

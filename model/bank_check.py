#!/usr/bin/env python3
import argparse
import collections
import math
import pathlib
import sys
import tomllib

from dspc_model import address_of, bank_of, position

LANES_VALUES = (2, 4, 6)
WINDOW = 12             # bank read request to bank write request
LANE_TO_WRITE = 11      # cycle of a job's last word to its write request
READ_TO_LANE = 4        # history read request to the lane input register
HISTORY_WORDS = 1100    # past one turn of the 1,024-word ring
TWIDDLE_WORDS = 512
BENCH_OVER_MODEL = 18   # 6,228 - 6,210 and 3,156 - 3,138 cycles at two and four lanes (signoff-19)
LIMITS_SIX_LANES = pathlib.Path(__file__).resolve().parent.parent / 'signoff' / 'dspc_lanes6.limits.toml'

# SIX-LANE JOB ENTRIES, CYCLES AFTER THE ISSUE
TWIDDLE_REQUEST = 1
TWIDDLE_VALID = 4
CUBE_LOAD = 6           # all six lanes, in the frame's free slot
DATA_READ = 6
OPERAND_LOAD = 11
DATA_WRITE = 16
MULTIPLY = 5            # operand load to lane result
PASS_TURNAROUND = 11    # last issue of a pass to the first of the next
TWIDDLE_LEAD = 2        # first read of a transform, behind its four-lane place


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
# At two and four lanes the lanes give LANES/2 words a cycle in job order; a
# job reads in the cycle of its first word and writes all its words together
# after its last one. LANES = 2 reads a butterfly pair twice, two cycles apart,
# and forms words q0 and q1 from the first read and q2 and q3 from the second,
# so no word waits more than one cycle for its partner. An L = 4 butterfly reads
# its two words in each of its two cycles and writes one of them from each.
# At six lanes every job is four words (a butterfly pair, two L = 4 butterflies
# or four radix-2 words), read in one cycle and written in one.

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
        issued.append((first, first, reads, last + LANE_TO_WRITE, writes))
        slot += len(writes)
    return issued


# Frames of three jobs issue in pass cycles 0, 1 and 2 of every four; the
# fourth cycle is the lanes' slot for the next frame's cubes.
def schedule_six(jobs, first_issue):
    issued = []
    for k, (reads, writes) in enumerate(jobs):
        issue = first_issue + 4 * (k // 3) + k % 3
        issued.append((issue, issue + DATA_READ, reads, issue + DATA_WRITE, writes))
    return issued


# TWIDDLES
# At six lanes the two butterflies of a job read both tables in one cycle, so
# m goes to the table of its bit parity. Two and four lanes read one word a
# cycle, butterfly j and then j+1, in the cycles of the pair's first words; a
# fixed lead on the data read does not change which reads share a cycle.

def twiddle_place(m, lanes):
    if lanes == 6:
        return bin(m).count('1') & 1, m >> 1
    return m >> 8, m & 255


def check_twiddle_layout(lanes, faults):
    places = {twiddle_place(m, lanes) for m in range(TWIDDLE_WORDS)}
    if len(places) != TWIDDLE_WORDS or any(table not in (0, 1) or not 0 <= address < 256
                                           for table, address in places):
        faults.append(f'LANES {lanes}: twiddle layout is not one to one over m = 0 to {TWIDDLE_WORDS - 1}')


def twiddle_reads(issued, span, lanes):
    step = 2048 // span
    reads = []
    for issue, _, words, _, writes in issued:
        if words[0] not in writes:
            continue
        m = 2 * words[0] % span * step
        if lanes == 6:
            reads += [(issue + TWIDDLE_REQUEST, m), (issue + TWIDDLE_REQUEST, m + step)]
        else:
            reads += [(issue, m), (issue + 1, m + step)]
    return reads


# LANE SLOTS AT SIX LANES
# The data operands of a job load at entry 11, and a frame's six cubes at entry
# 6 of its first job. Job A takes its cubes from the lane results, B and C from
# the hold register, which the next frame's cubes overwrite.

def check_lane_slots(frames, label, faults):
    loads = collections.defaultdict(list)
    ready = [frame[0] + CUBE_LOAD + MULTIPLY for _, frame in frames]
    slack = []
    for f, (name, frame) in enumerate(frames):
        loads[frame[0] + CUBE_LOAD].append(f'cubes of {name}')
        replaced = ready[f + 1] if f + 1 < len(frames) else math.inf
        for job, issue in zip('ABC', frame):
            load = issue + OPERAND_LOAD
            loads[load].append(f'job {job} of {name}')
            if issue + TWIDDLE_VALID > frame[0] + CUBE_LOAD:
                faults.append(f'{label}: job {job} of {name} has no twiddle word at the cube load')
            if load < ready[f]:
                faults.append(f'{label}: job {job} of {name} loads in cycle {load}, its cube is ready in {ready[f]}')
            if load >= replaced:
                faults.append(f'{label}: job {job} of {name} loads in cycle {load}, its cube is replaced in {replaced}')
            slack.append(load - ready[f])
    for cycle, names in sorted(loads.items()):
        if len(names) > 1:
            faults.append(f'{label}: cycle {cycle} loads the lanes for {" and ".join(names)}')
    return min(slack), max(slack)


# TRANSFORM PAIR
# Two transforms back to back: load of the first, its passes, its unload while
# the second is loaded into the other buffer, then the second's passes and
# unload. Memory holds the tag of the last write, so a read that comes before
# its data or after it is overwritten shows as a wrong tag.

def check_transforms(log2n, lanes, bank, faults):
    words = 1 << log2n - 1
    events = []
    windows = []
    table_reads = collections.Counter()
    frames = []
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
            jobs = pass_jobs(log2n, radix, span, lanes)
            if lanes != 6:
                issued = schedule(jobs, lanes, cycle)
            elif p == 0:
                issued = schedule_six(jobs, cycle + TWIDDLE_LEAD - DATA_READ)
            else:
                issued = schedule_six(jobs, issued[-1][0] + PASS_TURNAROUND)
            written = collections.Counter(w for *_, writes in issued for w in writes)
            if sorted(written) != list(range(words)) or max(written.values()) != 1:
                faults.append(f'{label} pass {p}: words not written exactly once')
            for _, read_cycle, reads, write_cycle, writes in issued:
                missing = set().union(*(inputs_of(w, radix, span) for w in writes)) - set(reads)
                if missing:
                    faults.append(f'{label} pass {p}: job at {read_cycle} lacks words {sorted(missing)}')
                events += [(read_cycle, 'read', buffer, w, tag) for w in reads]
                events += [(write_cycle, 'write', 1 - buffer, w, ('pass', transform, p)) for w in writes]
                windows.append(write_cycle - read_cycle)

            if radix == 4 and span >= 8:
                for c, m in twiddle_reads(issued, span, lanes):
                    table_reads[(c, twiddle_place(m, lanes)[0])] += 1
            if lanes == 6:
                frames += [(f'transform {transform} pass {p} frame at {issued[f][0]}',
                            [item[0] for item in issued[f:f + 3]]) for f in range(0, len(issued), 3)]

            cycle = max(item[3] for item in issued) + 1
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

    # one read of each twiddle table a cycle
    for (c, table), count in sorted(table_reads.items()):
        if count > 1:
            faults.append(f'{label}: cycle {c} reads T{table} {count} times')

    slots = check_lane_slots(frames, label, faults) if frames else None
    return (min(windows), max(windows), max(map(len, use.values())), compute[0],
            max(table_reads.values()), slots)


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


def fft2048_goal(faults):
    try:
        with open(LIMITS_SIX_LANES, 'rb') as handle:
            goals = tomllib.load(handle)['goal']
        return next(goal['max'] for goal in goals if goal['figure'] == 'bench_fft2048_cycles')
    except (OSError, KeyError, StopIteration, tomllib.TOMLDecodeError) as error:
        faults.append(f'no fft2048 goal in {LIMITS_SIX_LANES}: {error!r}')
        return None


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
        check_twiddle_layout(lanes, faults)
        results = [check_transforms(log2n, lanes, bank, faults) for log2n in range(6, 12)]
        passes = sum(len(fft_passes(log2n)) for log2n in range(6, 12))
        print(f'LANES {lanes}  FFT 64 to 2048: two transforms a size, {2 * passes} passes, '
              f'most accesses to one bank in a cycle {max(r[2] for r in results)}, '
              f'read to write {min(r[0] for r in results)} to {max(r[1] for r in results)} cycles, '
              f'2048 points computed in {results[-1][3]} cycles')
        print(f'LANES {lanes}  twiddles: tables by {"parity of m" if lanes == 6 else "m < 256"} over '
              f'{TWIDDLE_WORDS} words, most reads of one table in a cycle {max(r[4] for r in results)}')
        if lanes == 6:
            print(f'LANES 6  lane slots: cube and job operand loads over {2 * passes} passes, '
                  f'cubes ready {min(r[5][0] for r in results)} to {max(r[5][1] for r in results)} '
                  f'cycles before their jobs load them')
            compute = results[-1][3]
            goal = fft2048_goal(faults)
            print(f'LANES 6  2048 points: {compute} cycles in the model, {compute + BENCH_OVER_MODEL} '
                  f'expected on the bench (model + {BENCH_OVER_MODEL}), goal {goal}')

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

#!/usr/bin/env python3
"""Scratch case sets for the arbiter probe of mutant 3, not runs of the bench.

    python3 tests/mutants/jitter.py FOLDER SEED...          six symbols, 28 random gaps of 1 to 7
    python3 tests/mutants/jitter.py FOLDER --dense SEED...  four symbols, 60 random gaps of 1 to 3

writes FOLDER/tests/cases/jitSEED_{script,fe,out}.hex and samples.hex, with the generator and
model of tests/gen_cases.py. Each symbol comes at one sample a cycle, cut at random points into
bursts separated by idle cycles, so the input-paced accesses of the transform's stages move
against each other and against the drains. Run them with
CASES=FOLDER TESTS="jit1 jit2 ..." tests/mutants/run.sh NAME [PATCH...].
"""
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))
import gen_cases as g  # noqa: E402


def run_jitter(seed, symbols=6, cuts=28, maxgap=7):
    rng = random.Random(seed)
    case = g.Case('jit%d' % seed, frame=0x33, subframe=1, slot_base=8)
    table_even = g.message_table([[(5, 150, 114, 0x0300, 0), (6, 0, 150, 0x0300, 0)]])
    table_odd = g.message_table([[(7, 0, 88, 0x0301, 0)], [(8, 88, 176, 0x0302, 0)]])
    counts = [(10 + n) % 56 for n in range(symbols)]
    case.write(g.HALVING, 0x5A5)
    case.load_bank(0, table_even, hand_over=False)
    case.load_bank(1, table_odd, hand_over=False)
    case.write(g.BANK, 3)
    for n in range(3):
        case.push_header(counts[n], 0.7 * n)
    case.write(g.SYMBOL_INDEX, counts[0])
    case.write(g.CTRL, 1)
    firsts = []
    for n in range(symbols):
        start, total = g.POOL.symbol(('normal', 1 + n % 5), 288)
        bounds = [0] + sorted(rng.sample(range(1, total), cuts)) + [total]
        for k in range(len(bounds) - 1):
            gap = rng.randint(1, maxgap) if k else (rng.randint(0, 7) if n else 0)
            entry = case.entry(start + bounds[k], bounds[k + 1] - bounds[k], strobe=k == 0, gap=gap)
            if k == 0:
                firsts.append(entry)
    return g.feed_in_turn(case, firsts, counts)


def main():
    folder = pathlib.Path(sys.argv[1]).resolve()
    if pathlib.Path(g.ROOT).resolve() in (folder, *folder.parents):
        sys.exit('the folder must lie outside the repository')
    dense = '--dense' in sys.argv[2:]
    g.CASES = folder / 'tests' / 'cases'
    g.CASES.mkdir(parents=True, exist_ok=True)
    g.POOL.write(g.CASES / 'samples.hex')
    for seed in (int(word) for word in sys.argv[2:] if word != '--dense'):
        case = run_jitter(seed, symbols=4, cuts=60, maxgap=3) if dense else run_jitter(seed)
        messages, size = case.write_files()
        print('%-9s %3d entries %2d messages %6d bytes' % (case.name, len(case.entries), messages, size))


if __name__ == '__main__':
    main()

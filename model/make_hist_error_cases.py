"""Writes a random cycle-by-cycle case of cdr_hist_error with the model's state after every cycle.

Run from the project root: python3 model/make_hist_error_cases.py --seed 1 --cycles 50000 --output FILE
"""

import argparse
import os
import random
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cdr_cluster_model as cm  # noqa: E402

COMMAND = "python3 model/make_hist_error_cases.py"

# line kinds and input fields, shared with tb/cdr_hist_error_tb.sv
LINE_END, LINE_CYCLE, LINE_BIN = 0, 1, 2
RESET, SLOT, VALID = 1 << 0, 1 << 1, 1 << 2
DECISION_SHIFT = 3
ERROR_SHIFT = 5
WRITE_SHIFT = 13
WRITE_NONE, WRITE_CONTROL, WRITE_COUNT = 0, 1, 2

# stimulus
RESET_RATE = 1 / 12000
RESET_CYCLES = (1, 4)
QUIET_TAIL = 1000
SNAPSHOT_CYCLES = 5000
VALID_RATE = 0.75
EXTREME_ERRORS = (0x80, 0x81, 0xFF, 0x00, 0x7F)
CONTROL_RATE = 0.03
COUNT_RATE = 0.012
START_RATE = 0.35
STOP_RATE = 0.12
CLEAR_RATE = 0.2

# commands placed on the cycles at the edge of a run or a clear
LAST_CLEAR_RATE = 0.6
STOPPING_RATE = 0.5
STOPPING_COUNT_SHARE = 0.15
NEXT_CYCLE_RATE = 0.3


def control_word(rng, targets=()):
    """ERROR_CONTROL write data; each target engine gets a start, a clear or both."""
    data = 0
    for n in range(4):
        if n in targets:
            pick = rng.randrange(3)
            data |= int(pick != 1) << n | int(pick != 0) << (8 + n)
            data |= int(rng.random() < STOP_RATE) << (4 + n)
            continue
        data |= int(rng.random() < START_RATE) << n
        data |= int(rng.random() < STOP_RATE) << (4 + n)
        data |= int(rng.random() < CLEAR_RATE) << (8 + n)

    # unused bits must be ignored
    if rng.random() < 0.1:
        data |= rng.getrandbits(20) << 12
    return data


def count_word(rng, top):
    """ERROR_COUNT write data, often at or near the samples of a running engine."""
    roll = rng.random()
    running = [engine.samples for engine in top.engines if engine.running]
    if roll < 0.15:
        return 0
    if roll < 0.45 and running:
        return max(0, rng.choice(running) + rng.randint(-2, 2))
    if roll < 0.85:
        return rng.randint(1, 60)
    if roll < 0.95:
        return rng.randint(61, 600)
    return rng.getrandbits(32)


def choose_write(rng, top, last_clear, stopping, after):
    clear_targets = [n for n in range(4) if last_clear[n]]
    stop_targets = [n for n in range(4) if stopping[n]]
    if clear_targets and rng.random() < LAST_CLEAR_RATE:
        return WRITE_CONTROL, control_word(rng, clear_targets), "last cycle of a clear"
    if stop_targets and rng.random() < STOPPING_RATE:
        if rng.random() < STOPPING_COUNT_SHARE:
            return WRITE_COUNT, count_word(rng, top), "count in a stopping cycle"
        return WRITE_CONTROL, control_word(rng, stop_targets), "stopping cycle"
    if after and rng.random() < NEXT_CYCLE_RATE:
        return WRITE_CONTROL, control_word(rng, after), "cycle after a stop or a clear"
    if rng.random() < CONTROL_RATE:
        return WRITE_CONTROL, control_word(rng), "control"
    if rng.random() < COUNT_RATE:
        return WRITE_COUNT, count_word(rng, top), "count"
    return WRITE_NONE, 0, None


def state_fields(top):
    running = sum(int(engine.running) << n for n, engine in enumerate(top.engines))
    clearing = sum(int(engine.clearing) << n for n, engine in enumerate(top.engines))
    samples = [engine.samples for engine in top.engines]
    return [running | clearing << 4, *samples, top.error_count]


def bank_lines(top):
    return [[LINE_BIN, n, bin_index, engine.bins[bin_index], 0, 0, 0, 0, 0]
            for n, engine in enumerate(top.engines) for bin_index in range(cm.BINS)]


def make_case(seed, cycles):
    rng = random.Random(seed)
    top = cm.ClusterTop()
    lines = []
    stats = Counter()
    reset_left = 3
    after = []
    snapshot_due = False

    for cycle in range(cycles):
        if not reset_left and cycle < cycles - QUIET_TAIL and rng.random() < RESET_RATE:
            reset_left = rng.randint(*RESET_CYCLES)
            stats["core resets"] += 1

        decision = rng.randrange(4)
        error = rng.choice(EXTREME_ERRORS) if rng.random() < 0.15 else rng.randrange(256)
        # no word in the last cycles, so that the banks at the end hold every write-back
        valid = rng.random() < VALID_RATE and cycle < cycles - 4
        inputs = int(valid) * VALID | decision << DECISION_SHIFT | error << ERROR_SHIFT

        if reset_left:
            reset_left -= 1
            top.core_reset()
            inputs |= RESET | rng.randrange(2) * SLOT
            lines.append([LINE_CYCLE, inputs, 0, *state_fields(top)])
            after = []
            continue

        # the model's clear counter or the reset clear stands at its last bin in this cycle
        last_clear = [engine.clear_remaining == 1 or top.reset_clear == 1 for engine in top.engines]
        stopping = [engine.reached(top.error_count) for engine in top.engines]
        kind, data, reason = choose_write(rng, top, last_clear, stopping, after)
        if reason:
            stats[reason] += 1
        after = [n for n in range(4) if last_clear[n] or stopping[n]]
        stats["stops on the count"] += sum(stopping)

        slot = top.slot_bit
        inputs |= slot * SLOT | kind << WRITE_SHIFT
        word = (rng.randrange(-128, 128), decision, cm.signed(error, 8)) if valid else None
        top.step(word)
        if kind == WRITE_CONTROL:
            top.access(1, cm.ERROR_CONTROL, data)
        elif kind == WRITE_COUNT:
            top.access(1, cm.ERROR_COUNT, data)
        lines.append([LINE_CYCLE, inputs, data, *state_fields(top)])

        # banks are compared after a cycle without a slot, when the last word has been written back
        snapshot_due |= cycle % SNAPSHOT_CYCLES == SNAPSHOT_CYCLES - 1
        if snapshot_due and not slot:
            lines += bank_lines(top)
            snapshot_due = False

    lines += bank_lines(top)
    lines.append([LINE_END] + [0] * 8)
    return lines, stats


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--cycles", type=int, required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    if arguments.cycles <= QUIET_TAIL:
        parser.error(f"--cycles must exceed {QUIET_TAIL}")

    lines, stats = make_case(arguments.seed, arguments.cycles)
    with open(arguments.output, "w") as handle:
        handle.write(f"// generated by {COMMAND} --seed {arguments.seed} --cycles {arguments.cycles}; "
                     "kind, inputs, write data, running and clearing, samples 0 to 3, count\n")
        for line in lines:
            handle.write(" ".join(f"{field:x}" for field in line) + "\n")
    summary = ", ".join(f"{name} {stats[name]}" for name in sorted(stats))
    print(f"{arguments.output}: seed {arguments.seed}, {arguments.cycles} cycles; {summary}")


if __name__ == "__main__":
    main()

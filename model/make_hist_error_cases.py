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
LINE_END, LINE_CYCLE, LINE_BIN, LINE_LOAD, LINE_SAMPLES = 0, 1, 2, 3, 4
RESET, SLOT, VALID = 1 << 0, 1 << 1, 1 << 2
DECISION_SHIFT = 3
ERROR_SHIFT = 5
REGISTER_SELECT, BIN_SELECT, WRITE = 1 << 13, 1 << 14, 1 << 15
INDEX_SHIFT = 16
ENGINE_SHIFT = 24

# register offsets within 0x1020
CONTROL, COUNT, SAMPLES = 0, 1, 2
REGISTERS = 16

# stimulus
RESET_RATE = 1 / 12000
RESET_CYCLES = (1, 4)
QUIET_TAIL = 1000
SNAPSHOT_CYCLES = 5000
VALID_RATE = 0.75
EXTREME_ERRORS = (0x80, 0x81, 0xFF, 0x00, 0x7F)
CONTROL_RATE = 0.03
COUNT_RATE = 0.012
REGISTER_READ_RATE = 0.015
BIN_READ_RATE = 0.02
REFUSED_WRITE_RATE = 0.003
START_RATE = 0.35
STOP_RATE = 0.12
CLEAR_RATE = 0.2

# accesses placed on the cycles at the edge of a run or a clear
LAST_CLEAR_RATE = 0.6
STOPPING_RATE = 0.5
STOPPING_COUNT_SHARE = 0.15
EDGE_REGISTER_READ_RATE = 0.3
NEXT_CYCLE_RATE = 0.3
END_READ_RATE = 0.5
STOP_READ_RATE = 0.01

# bins started at or just below 2**32 - 1 with --near-saturation, after every clear and periodically
LOAD_SHARE = 0.5
SATURATED_SHARE = 0.4
LOAD_MARGIN = 3
LOAD_REFRESH_CYCLES = 2500

# ERROR_SAMPLES of a running engine started 1 to 4 counts below 2**32 - 1, once per refresh period
SAMPLES_MARGIN = 4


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
        return min(max(0, rng.choice(running) + rng.randint(-2, 2)), cm.WORD_MASK)
    if roll < 0.85:
        return rng.randint(1, 60)
    if roll < 0.95:
        return rng.randint(61, 600)
    return rng.getrandbits(32)


def register_read(rng, engines=None):
    """(register, write, index, engine, data) of a register read, often of the engines given."""
    if engines and rng.random() < 0.6:
        return 1, 0, SAMPLES + rng.choice(engines), 0, 0
    roll = rng.random()
    if roll < 0.4:
        return 1, 0, CONTROL, 0, 0
    if roll < 0.5:
        return 1, 0, COUNT, 0, 0
    if roll < 0.9:
        return 1, 0, SAMPLES + rng.randrange(4), 0, 0
    return 1, 0, rng.randrange(SAMPLES + 4, REGISTERS), 0, 0


def bin_read(rng, engine):
    return 0, 0, rng.randrange(cm.BINS), engine, 0


def choose_access(rng, top, slot, last_clear, stopping, after):
    """The access of this cycle and the reason it was placed, from the state before the step."""
    clear_targets = [n for n in range(4) if last_clear[n]]
    stop_targets = [n for n in range(4) if stopping[n]]
    if clear_targets and rng.random() < LAST_CLEAR_RATE:
        command = (1, 1, CONTROL, 0, control_word(rng, clear_targets))
        return command, "command in the last cycle of a clear"
    if stop_targets and rng.random() < STOPPING_RATE:
        if rng.random() < STOPPING_COUNT_SHARE:
            return (1, 1, COUNT, 0, count_word(rng, top)), "count in a stopping cycle"
        return (1, 1, CONTROL, 0, control_word(rng, stop_targets)), "command in a stopping cycle"
    if clear_targets and rng.random() < EDGE_REGISTER_READ_RATE:
        return register_read(rng, clear_targets), "register read in the last cycle of a clear"
    if stop_targets and rng.random() < EDGE_REGISTER_READ_RATE:
        return register_read(rng, stop_targets), "register read in a stopping cycle"

    # a read requested outside a slot is served in the next cycle
    ending = [n for n, engine in enumerate(top.engines) if engine.clear_remaining == 2]
    if ending and not slot and rng.random() < END_READ_RATE:
        return bin_read(rng, rng.choice(ending)), "bin read at the end of a clear"

    # a word taken in a slot stops its engine in the next cycle, which is no slot, so a read is
    # served in a stopping cycle only when a count written while it waits stops the engine. The ring
    # never has that second access in flight, so only the block's own bench can place it.
    candidates = [n for n, engine in enumerate(top.engines)
                  if engine.running and engine.samples > 0 and not stopping[n]]
    if candidates and slot and rng.random() < STOP_READ_RATE:
        return bin_read(rng, rng.choice(candidates)), "bin read with a count that stops its engine"

    if after and rng.random() < NEXT_CYCLE_RATE:
        command = (1, 1, CONTROL, 0, control_word(rng, after))
        return command, "command in the cycle after a stop or a clear"
    roll = rng.random()
    if roll < CONTROL_RATE:
        return (1, 1, CONTROL, 0, control_word(rng)), None
    roll -= CONTROL_RATE
    if roll < COUNT_RATE:
        return (1, 1, COUNT, 0, count_word(rng, top)), None
    roll -= COUNT_RATE
    if roll < REGISTER_READ_RATE:
        return register_read(rng), None
    roll -= REGISTER_READ_RATE
    if roll < BIN_READ_RATE:
        # stopped engines with samples, whose banks can be read, are read more often
        held = [n for n, engine in enumerate(top.engines) if engine.idle() and engine.samples]
        engine = rng.choice(held) if held and rng.random() < 0.6 else rng.randrange(4)
        return bin_read(rng, engine), None
    roll -= BIN_READ_RATE
    if roll < REFUSED_WRITE_RATE:
        if rng.random() < 0.5:
            return (0, 1, rng.randrange(cm.BINS), rng.randrange(4), rng.getrandbits(32)), "bin write"
        return (1, 1, rng.randrange(SAMPLES, REGISTERS), 0, rng.getrandbits(32)), "read-only write"
    return None, None


def stopping_count(rng, engine):
    """ERROR_COUNT write data at or below the samples of an engine, so that it stops."""
    if rng.random() < 0.5:
        return engine.samples
    return rng.randint(1, engine.samples)


def state_fields(top):
    running = sum(int(engine.running) << n for n, engine in enumerate(top.engines))
    clearing = sum(int(engine.clearing) << n for n, engine in enumerate(top.engines))
    samples = [engine.samples for engine in top.engines]
    return [running | clearing << 4, *samples, top.error_count]


def bank_lines(top):
    return [[LINE_BIN, n, bin_index, engine.bins[bin_index], 0, 0, 0, 0, 0, 0, 0]
            for n, engine in enumerate(top.engines) for bin_index in range(cm.BINS)]


def load_lines(rng, bins, bank):
    """Sets about half the bins of one bank at or just below 2**32 - 1, in the model and the case."""
    lines = []
    for bin_index in range(cm.BINS):
        if rng.random() < LOAD_SHARE:
            margin = 0 if rng.random() < SATURATED_SHARE else rng.randint(1, LOAD_MARGIN)
            bins[bin_index] = cm.WORD_MASK - margin
            lines.append([LINE_LOAD, bank, bin_index, bins[bin_index], 0, 0, 0, 0, 0, 0, 0])
    return lines


def samples_line(rng, top, number):
    """Sets ERROR_SAMPLES of a running engine a few counts below 2**32 - 1, in the model and the case.

    Only an engine without a count limit is loaded. The RTL has registered its count compare before
    the load, so a load that changed the compare would stop the engine a cycle after the model.
    """
    engine = top.engines[number]
    if not engine.running or top.error_count or engine.samples >= cm.WORD_MASK - SAMPLES_MARGIN:
        return []
    engine.samples = cm.WORD_MASK - rng.randint(1, SAMPLES_MARGIN)
    return [[LINE_SAMPLES, number, 0, engine.samples, 0, 0, 0, 0, 0, 0, 0]]


def make_case(seed, cycles, near_saturation=False):
    rng = random.Random(seed)
    # streams of their own, so that the bin loads leave the stimulus of a seed as it is. A loaded
    # sample count changes when its engine stops, and so the stimulus after it.
    load_rng = random.Random(f"near saturation {seed}")
    samples_rng = random.Random(f"samples near saturation {seed}")
    loaded = [False] * 4
    samples_loaded = [False] * 4
    top = cm.ClusterTop()
    lines = []
    stats = Counter()
    reset_left = 3
    after = []
    snapshot_due = False

    # host side: one access in flight, as on the ring, but for the count placed under a bin read
    free_at = 0
    read_request = None
    read_response = None
    stop_planned = None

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
            lines.append([LINE_CYCLE, inputs, 0, *state_fields(top), 0, 0])
            after = []
            read_request = read_response = stop_planned = None
            free_at = cycle + 1
            loaded = [False] * 4
            samples_loaded = [False] * 4
            continue

        # the model's clear counter or the reset clear stands at its last bin in this cycle
        slot = top.slot_bit
        last_clear = [engine.clear_remaining == 1 or top.reset_clear == 1 for engine in top.engines]
        stopping = [engine.reached(top.error_count) for engine in top.engines]
        stats["stops on the count"] += sum(stopping)

        access = reason = None
        if stop_planned is not None:
            engine = top.engines[stop_planned]
            if engine.running and not stopping[stop_planned]:
                access = (1, 1, COUNT, 0, stopping_count(rng, engine))
                reason = "count that stops an engine under a bin read"
            stop_planned = None
        elif cycle >= free_at and cycle < cycles - 8:
            access, reason = choose_access(rng, top, slot, last_clear, stopping, after)
        if reason:
            stats[reason] += 1
        after = [n for n in range(4) if last_clear[n] or stopping[n]]

        # the RTL answers a register read with the state at the start of its cycle, which the model
        # holds before its step
        data = 0
        response = (0, 0, 0)
        if access is not None:
            register, write, index, engine_index, data = access
            inputs |= (register * REGISTER_SELECT | (1 - register) * BIN_SELECT | write * WRITE
                       | engine_index << ENGINE_SHIFT)
            inputs |= ((0x20 | index) if register else index) << INDEX_SHIFT
            if register and not write:
                refused, value = top.access(0, cm.ERROR_CONTROL + index)
                response = (1, refused, value)

        inputs |= slot * SLOT
        word = (rng.randrange(-128, 128), decision, cm.signed(error, 8)) if valid else None
        top.step(word)

        # a bin read is served in the first slot after its request
        if read_request is not None and slot:
            refused, value = top.access(0, read_request)
            read_request = None
            stats["bin reads refused" if refused else "bin reads returned"] += 1
            if refused:
                response = (1, 1, 0)
                free_at = cycle + 1
            else:
                read_response = (cycle + 1, value)
                free_at = cycle + 2
        elif read_response is not None and read_response[0] == cycle:
            response = (1, 0, read_response[1])
            read_response = None

        if access is not None:
            register, write, index, engine_index, data = access
            if register and write:
                refused, _ = top.access(1, cm.ERROR_CONTROL + index, data)
                response = (1, refused, 0)
            elif not register:
                address = cm.ERROR_BANK_BASE + 0x100 * engine_index + index
                if write:
                    refused, _ = top.access(1, address, data)
                    response = (1, refused, 0)
                else:
                    read_request = address
                    if reason == "bin read with a count that stops its engine":
                        stop_planned = engine_index
            if read_request is None and read_response is None:
                free_at = cycle + 1
            else:
                free_at = cycles

        lines.append([LINE_CYCLE, inputs, data, *state_fields(top), response[0] | response[1] << 1,
                      response[2]])

        # banks are compared after a cycle without a slot, when the last word has been written back
        snapshot_due |= cycle % SNAPSHOT_CYCLES == SNAPSHOT_CYCLES - 1
        if snapshot_due and not slot:
            lines += bank_lines(top)
            snapshot_due = False

        # loads follow a cycle without a slot too, so that no write-back is pending
        if near_saturation:
            if cycle % LOAD_REFRESH_CYCLES == 0:
                loaded = [False] * 4
                samples_loaded = [False] * 4
            for n, engine in enumerate(top.engines):
                if engine.clearing:
                    loaded[n] = False
                elif not loaded[n] and not slot and not top.reset_clear:
                    lines += load_lines(load_rng, engine.bins, n)
                    stats["banks loaded near saturation"] += 1
                    loaded[n] = True
                if not samples_loaded[n]:
                    load = samples_line(samples_rng, top, n)
                    lines += load
                    stats["ERROR_SAMPLES loads near saturation"] += len(load)
                    samples_loaded[n] = bool(load)

    lines += bank_lines(top)
    lines.append([LINE_END] + [0] * 10)
    return lines, stats


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--cycles", type=int, required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--near-saturation", action="store_true",
                        help="start about half the bins at or just below 2**32 - 1, and the "
                        "sample counts a few counts below it")
    arguments = parser.parse_args()
    if arguments.cycles <= QUIET_TAIL:
        parser.error(f"--cycles must exceed {QUIET_TAIL}")

    lines, stats = make_case(arguments.seed, arguments.cycles, arguments.near_saturation)
    command = f"{COMMAND} --seed {arguments.seed} --cycles {arguments.cycles}"
    if arguments.near_saturation:
        command += " --near-saturation"
    with open(arguments.output, "w") as handle:
        handle.write(f"// generated by {command}; "
                     "kind, inputs, write data, running and clearing, samples 0 to 3, count, "
                     "response valid and error, response data\n")
        for line in lines:
            handle.write(" ".join(f"{field:x}" for field in line) + "\n")
    summary = ", ".join(f"{name} {stats[name]}" for name in sorted(stats))
    print(f"{arguments.output}: seed {arguments.seed}, {arguments.cycles} cycles; {summary}")


if __name__ == "__main__":
    main()

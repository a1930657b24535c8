"""Writes a random cycle-by-cycle case of cdr_hist_eye with the model's state after every cycle.

Run from the project root: python3 model/make_hist_eye_cases.py --seed 1 --cycles 50000 --output FILE
"""

import argparse
import os
import random
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cdr_cluster_model as cm  # noqa: E402

COMMAND = "python3 model/make_hist_eye_cases.py"

# line kinds and input fields, shared with tb/cdr_hist_eye_tb.sv
LINE_END, LINE_CYCLE, LINE_BIN, LINE_LOAD, LINE_OVERRUN = 0, 1, 2, 3, 4
RESET, SLOT, VALID = 1 << 0, 1 << 1, 1 << 2
SAMPLE_SHIFT = 3
REGISTER_SELECT, BIN_SELECT, WRITE = 1 << 11, 1 << 12, 1 << 13
INDEX_SHIFT = 14
BANK = 1 << 22

# register offsets within 0x1010
CONTROL, COUNT, STATUS, CLEAR, OVERRUN, SAMPLES = range(6)
REGISTERS = 16

# stimulus
RESET_RATE = 1 / 3000
RESET_CYCLES = (1, 4)
QUIET_TAIL = 1000
SNAPSHOT_CYCLES = 5000
VALID_RATE = 0.8
EXTREME_SAMPLES = (-128, -127, -1, 0, 127)
ACCESS_RATE = 0.06

# accesses placed on the cycles at the edge of a clear, a swap or a skipped word
LAST_CLEAR_RATE = 0.5
RESET_LAST_CLEAR_RATE = 0.6
RESET_LAST_READ_RATE = 0.35
END_READ_RATE = 0.35
SWAP_CLEAR_RATE = 0.5
SWAP_WRITE_RATE = 0.2
SWAP_READ_RATE = 0.3
OVERRUN_WRITE_RATE = 0.05
RESET_RUN_RATE = 0.8
RESET_WORD_RATE = 0.9
RESET_STATUS_RATE = 0.7

# bins started at or just below 2**32 - 1 with --near-saturation, after every clear and periodically
LOAD_SHARE = 0.5
SATURATED_SHARE = 0.4
LOAD_MARGIN = 3
LOAD_REFRESH_CYCLES = 2500

# EYE_OVERRUN started 1 to 4 counts below 2**32 - 1 at a skipped word, once per refresh period
OVERRUN_MARGIN = 4


def control_word(rng):
    data = int(rng.random() < 0.8)
    # unused bits must be ignored
    if rng.random() < 0.1:
        data |= rng.getrandbits(31) << 1
    return data


def count_word(rng, eye):
    """EYE_COUNT write data, often at or just below the samples held."""
    roll = rng.random()
    if roll < 0.3:
        return max(0, eye.samples + rng.randint(-3, 1))
    if roll < 0.45:
        return rng.randrange(2)
    if roll < 0.97:
        return rng.randint(2, 48)
    return rng.getrandbits(32)


def clear_word(rng):
    data = int(rng.random() < 0.9)
    if rng.random() < 0.1:
        data |= rng.getrandbits(31) << 1
    return data


def random_access(rng, eye):
    """(register_select, write, index, bank, data) of one host access."""
    roll = rng.random()
    if roll < 0.14:
        return 1, 1, CONTROL, 0, control_word(rng)
    if roll < 0.24:
        return 1, 1, COUNT, 0, count_word(rng, eye)
    if roll < 0.46:
        return 1, 1, CLEAR, 0, clear_word(rng)
    if roll < 0.52:
        return 1, 1, OVERRUN, 0, rng.getrandbits(32)
    if roll < 0.72:
        offset = rng.randrange(6) if rng.random() < 0.85 else rng.randrange(6, REGISTERS)
        return 1, 0, offset, 0, 0
    if roll < 0.76:
        return 1, 1, rng.choice((STATUS, SAMPLES, *range(6, REGISTERS))), 0, rng.getrandbits(32)
    if roll < 0.96:
        return 0, 0, rng.randrange(cm.BINS), rng.randrange(2), 0
    return 0, 1, rng.randrange(cm.BINS), rng.randrange(2), rng.getrandbits(32)


def state_fields(top):
    """Run, ready, active, clearing and full bits, EYE_COUNT, EYE_SAMPLES and EYE_OVERRUN."""
    eye = top.eye
    status = eye.status()
    # the model makes the swap of this cycle's slot at the start of its next step
    swapped = int(top.swap_pending)
    ready = status & 1 | swapped
    active = (status >> 1 & 1) ^ swapped
    clearing = status >> 2 & 1
    full = 0 if swapped else status >> 3 & 1
    samples = 0 if swapped else eye.samples
    flags = eye.run | ready << 1 | active << 2 | clearing << 3 | full << 4
    return [flags, eye.count, samples, eye.overrun]


def register_value(fields, offset):
    """Read data of a register from the state at the start of the cycle."""
    flags, count, samples, overrun = fields
    return {CONTROL: flags & 1, COUNT: count, STATUS: flags >> 1, OVERRUN: overrun,
            SAMPLES: samples}.get(offset, 0)


def bank_lines(top):
    return [[LINE_BIN, bank, bin_index, top.eye.banks[bank][bin_index], 0, 0, 0, 0, 0]
            for bank in range(2) for bin_index in range(cm.BINS)]


def random_sample(rng):
    return rng.choice(EXTREME_SAMPLES) if rng.random() < 0.1 else rng.randrange(-128, 128)


def load_lines(rng, bins, bank):
    """Sets about half the bins of one bank at or just below 2**32 - 1, in the model and the case."""
    lines = []
    for bin_index in range(cm.BINS):
        if rng.random() < LOAD_SHARE:
            margin = 0 if rng.random() < SATURATED_SHARE else rng.randint(1, LOAD_MARGIN)
            bins[bin_index] = cm.WORD_MASK - margin
            lines.append([LINE_LOAD, bank, bin_index, bins[bin_index], 0, 0, 0, 0, 0])
    return lines


def overrun_line(rng, eye):
    """Sets EYE_OVERRUN a few counts below 2**32 - 1, in the model and the case."""
    eye.overrun = cm.WORD_MASK - rng.randint(1, OVERRUN_MARGIN)
    return [LINE_OVERRUN, 0, 0, eye.overrun, 0, 0, 0, 0, 0]


def make_case(seed, cycles, near_saturation=False):
    rng = random.Random(seed)
    # streams of their own, so that a seed has the same stimulus with and without the loads
    load_rng = random.Random(f"near saturation {seed}")
    overrun_rng = random.Random(f"overrun near saturation {seed}")
    loaded = [False, False]
    overrun_loaded = False
    top = cm.ClusterTop()
    lines = []
    stats = Counter()
    reset_left = 3
    snapshot_due = False
    previous = state_fields(top)

    # host side: one access in flight, as on the ring
    free_at = 0
    read_request = None
    read_response = None

    # ends of the clear under way, from the resets and the taken clear commands
    clear_end = -1
    reset_end = -1
    planned = []

    for cycle in range(cycles):
        if not reset_left and cycle < cycles - QUIET_TAIL and rng.random() < RESET_RATE:
            reset_left = rng.randint(*RESET_CYCLES)
            stats["core resets"] += 1

        sample = random_sample(rng)
        # no word in the last cycles, so that the banks at the end hold every write-back
        valid = rng.random() < VALID_RATE and cycle < cycles - 4

        if reset_left:
            reset_left -= 1
            top.core_reset()
            inputs = RESET | rng.randrange(2) * SLOT | int(valid) * VALID | (sample & 0xFF) << SAMPLE_SHIFT
            previous = state_fields(top)
            lines.append([LINE_CYCLE, inputs, 0, *previous, 0, 0])
            read_request = read_response = None
            free_at = cycle + 1
            loaded = [False, False]
            overrun_loaded = False
            clear_end = reset_end = cycle + cm.CLEAR_CYCLES
            planned = []
            if rng.random() < RESET_RUN_RATE:
                planned.append((cycle + rng.randint(8, 200), (1, 1, CONTROL, 0, 1),
                                "run set in the reset clear"))
            if rng.random() < RESET_STATUS_RATE:
                planned.append((cycle + rng.randint(8, 240), (1, 0, STATUS, 0, 0),
                                "status read in the reset clear"))
            continue

        slot = top.slot_bit
        at_clear_end = cycle == clear_end
        at_reset_end = cycle == reset_end
        if at_reset_end and rng.random() < RESET_WORD_RATE:
            valid = True
            stats["word in the slot of the reset clear's last cycle"] += 1
        inputs = slot * SLOT | int(valid) * VALID | (sample & 0xFF) << SAMPLE_SHIFT

        # the error engines of the model see the word too, and stay stopped
        top.step((sample, 0, 0) if valid else None)
        skipped = top.eye.skipped
        response = (0, 0, 0)

        # a bin read is served in the first slot after its request
        if read_request is not None and slot:
            error, data = top.access(0, read_request)
            read_request = None
            if error:
                response = (1, 1, 0)
                free_at = cycle + 1
            else:
                read_response = (cycle + 1, data)
                free_at = cycle + 2
        elif read_response is not None and read_response[0] == cycle:
            response = (1, 0, read_response[1])
            read_response = None

        access = None
        reason = None
        if cycle >= free_at and cycle < cycles - 8:
            eye = top.eye
            next_swap = (not slot and eye.run and eye.cleared[1 - eye.active]
                         and eye.samples + 1 >= eye.window())
            due = [entry for entry in planned if entry[0] <= cycle]
            clear = (1, 1, CLEAR, 0, clear_word(rng) | 1)
            bin_read = (0, 0, rng.randrange(cm.BINS), rng.randrange(2), 0)
            if at_reset_end and rng.random() < RESET_LAST_CLEAR_RATE:
                access, reason = clear, "clear in the last cycle of the reset clear"
            elif at_clear_end and not at_reset_end and rng.random() < LAST_CLEAR_RATE:
                access, reason = clear, "clear in the last cycle of a clear"
            elif cycle + 1 == clear_end and not slot and rng.random() < (
                    RESET_LAST_READ_RATE if clear_end == reset_end else END_READ_RATE):
                access, reason = bin_read, "bin read at the end of a clear"
            elif top.swap_pending and rng.random() < SWAP_CLEAR_RATE:
                access, reason = clear, "clear in a swap cycle"
            elif top.swap_pending and rng.random() < SWAP_WRITE_RATE:
                access = (1, 1, CONTROL, 0, control_word(rng)) if rng.random() < 0.5 else \
                    (1, 1, COUNT, 0, count_word(rng, eye))
                reason = "write in a swap cycle"
            elif skipped and rng.random() < OVERRUN_WRITE_RATE:
                access = (1, 1, OVERRUN, 0, rng.getrandbits(32))
                reason = "overrun write with a skipped word"
            elif next_swap and rng.random() < SWAP_READ_RATE:
                access, reason = bin_read, "bin read before a swap"
            elif due:
                planned.remove(due[0])
                access, reason = due[0][1], due[0][2]
            elif rng.random() < ACCESS_RATE:
                access = random_access(rng, eye)
        if reason:
            stats[reason] += 1

        data = 0
        if access is not None:
            register, write, index, bank, data = access
            inputs |= (register * REGISTER_SELECT | (1 - register) * BIN_SELECT | write * WRITE
                       | bank * BANK)
            if register:
                inputs |= (0x10 | index) << INDEX_SHIFT
                # the RTL answers a read with the state at the start of its cycle, and the model,
                # asked after its step, with the state at the end, so the data is the cycle before's
                error, _ = top.access(write, cm.EYE_CONTROL + index, data)
                value = 0 if write or error else register_value(previous, index)
                response = (1, error, value)
                if not error and write and index == CLEAR and data & 1:
                    clear_end = cycle + cm.CLEAR_CYCLES
                    stats["clears taken"] += 1
                free_at = cycle + 1
            else:
                inputs |= index << INDEX_SHIFT
                address = cm.EYE_BANK_BASE + 0x100 * bank + index
                if write:
                    error, _ = top.access(1, address, data)
                    response = (1, error, 0)
                    free_at = cycle + 1
                else:
                    read_request = address
                    free_at = cycles

        previous = state_fields(top)
        lines.append([LINE_CYCLE, inputs, data, *previous, response[0] | response[1] << 1, response[2]])
        stats["swaps"] += int(top.swap_pending)
        stats["skipped words"] += int(skipped)

        # banks are compared after a cycle without a slot, when the last word has been written back.
        # The RTL still writes the bin of a clear under way in a cycle with the core reset, which the
        # model skips, so no bank is compared until the reset clear has written it over.
        snapshot_due |= cycle % SNAPSHOT_CYCLES == SNAPSHOT_CYCLES - 1
        if snapshot_due and not slot and cycle > reset_end:
            lines += bank_lines(top)
            snapshot_due = False

        # loads follow a cycle without a slot too, so that no write-back is pending
        if near_saturation:
            if cycle % LOAD_REFRESH_CYCLES == 0:
                loaded = [False, False]
                overrun_loaded = False
            for bank in range(2):
                if top.eye.clear_remaining[bank]:
                    loaded[bank] = False
                elif not loaded[bank] and not slot and cycle > reset_end:
                    lines += load_lines(load_rng, top.eye.banks[bank], bank)
                    stats["banks loaded near saturation"] += 1
                    loaded[bank] = True
            if skipped and not overrun_loaded:
                lines.append(overrun_line(overrun_rng, top.eye))
                stats["EYE_OVERRUN loads near saturation"] += 1
                overrun_loaded = True

    lines += bank_lines(top)
    lines.append([LINE_END] + [0] * 8)
    return lines, stats


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--cycles", type=int, required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--near-saturation", action="store_true",
                        help="start about half the bins at or just below 2**32 - 1, and "
                        "EYE_OVERRUN a few counts below it")
    arguments = parser.parse_args()
    if arguments.cycles <= QUIET_TAIL:
        parser.error(f"--cycles must exceed {QUIET_TAIL}")

    lines, stats = make_case(arguments.seed, arguments.cycles, arguments.near_saturation)
    command = f"{COMMAND} --seed {arguments.seed} --cycles {arguments.cycles}"
    if arguments.near_saturation:
        command += " --near-saturation"
    with open(arguments.output, "w") as handle:
        handle.write(f"// generated by {command}; "
                     "kind, inputs, write data, run ready active clearing full, count, samples, overrun, "
                     "response valid and error, response data\n")
        for line in lines:
            handle.write(" ".join(f"{field:x}" for field in line) + "\n")
    summary = ", ".join(f"{name} {stats[name]}" for name in sorted(stats))
    print(f"{arguments.output}: seed {arguments.seed}, {arguments.cycles} cycles; {summary}")


if __name__ == "__main__":
    main()

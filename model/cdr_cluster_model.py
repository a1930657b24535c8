"""Behavioural model of the cdr_cluster top: register map, status, histograms and lane loops."""

import numpy as np

TILES = 16
SYMBOLS = 64
BINS = 256
WORD_MASK = 0xFFFFFFFF

# top registers
LOCK_VECTOR = 0x1000
LOSS_OF_LOCK = 0x1001
SUMMARY = 0x1002
EYE_CONTROL = 0x1010
EYE_COUNT = 0x1011
EYE_STATUS = 0x1012
EYE_COMMAND = 0x1013
EYE_OVERRUN = 0x1014
EYE_SAMPLES = 0x1015
ERROR_CONTROL = 0x1020
ERROR_COUNT = 0x1021
ERROR_SAMPLES = 0x1022

# bin address ranges
EYE_BANK_BASE = 0x2000
ERROR_BANK_BASE = 0x2200

# tile register indices
CONTROL = 0x00
GAINS = 0x01
LEVELS = 0x02
LOCK = 0x03
MASK0 = 0x04
FREQUENCY = 0x08
PHASE = 0x09
STATUS = 0x0A

TILE_RESET = {
    CONTROL: 0x00000000,
    GAINS: 0x00000004,
    LEVELS: 0x6020E0A0,
    LOCK: 0x00400008,
    MASK0: 0xFFFFFFFF,
    MASK0 + 1: 0xFFFFFFFF,
    MASK0 + 2: 0xFFFFFFFF,
    MASK0 + 3: 0xFFFFFFFF,
}

TILE_WRITE_MASK = {
    CONTROL: 0x00003F03,
    GAINS: 0x00000F0F,
    LEVELS: 0xFFFFFFFF,
    LOCK: 0x03FF007F,
    MASK0: 0xFFFFFFFF,
    MASK0 + 1: 0xFFFFFFFF,
    MASK0 + 2: 0xFFFFFFFF,
    MASK0 + 3: 0xFFFFFFFF,
}

TOP_RESET_CLEAR_CYCLES = 256
CLEAR_CYCLES = 256

# decision code to level index: 00 -3, 01 -1, 11 +1, 10 +3
LEVEL_INDEX = (0, 1, 3, 2)


def gray(value):
    return value ^ (value >> 1)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def level_values(levels_register):
    return [signed(levels_register >> (8 * i), 8) for i in range(4)]


def slicer_error(sample, decision, levels_register):
    """Nine-bit error and its saturated 8-bit histogram value."""
    error = signed(sample, 8) - level_values(levels_register)[LEVEL_INDEX[decision & 3]]
    return error, saturate(error, 8)


def decode_address(address):
    """Returns (kind, unit, index); kind is tile, top, eye, error or None."""
    address &= 0xFFFF
    if address < 0x1000:
        return "tile", (address >> 8) & 0xF, address & 0xFF
    if address < 0x1100:
        return "top", None, address
    if 0x2000 <= address < 0x2200:
        return "eye", (address >> 8) & 1, address & 0xFF
    if 0x2200 <= address < 0x2600:
        return "error", ((address >> 8) & 7) - 2, address & 0xFF
    return None, None, None


class TileConfig:
    """Configuration registers of one tile as seen over the ring."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.registers = dict(TILE_RESET)
        self.frequency = 0

    @property
    def enable(self):
        return self.registers[CONTROL] & 1

    @property
    def monitor(self):
        return (self.registers[CONTROL] >> 1) & 1

    @property
    def monitor_symbol(self):
        return (self.registers[CONTROL] >> 8) & 0x3F


class EyeHistogram:
    def __init__(self):
        self.banks = [[0] * BINS for _ in range(2)]
        self.reset()

    def reset(self):
        self.run = 0
        self.count = 0
        self.active = 0
        self.samples = 0
        self.ready = False
        self.overrun = 0
        self.skipped = False
        # every core reset starts a clear of both banks, which ends as a commanded clear does
        self.clear_remaining = [CLEAR_CYCLES, CLEAR_CYCLES]
        self.clear_ending = [False, False]
        self.cleared = [False, False]

    @property
    def clearing(self):
        return any(self.clear_remaining)

    def clearing_in_cycle(self, bank):
        """A command or read in the cycle that writes the last zero still finds the bank clearing."""
        return self.clear_remaining[bank] > 0 or self.clear_ending[bank]

    def window(self):
        return max(self.count, 1)

    def full(self):
        return self.samples >= self.window()

    def command_clear(self):
        if self.clearing_in_cycle(0) or self.clearing_in_cycle(1):
            return False
        bank = 1 - self.active
        self.clear_remaining[bank] = CLEAR_CYCLES
        self.cleared[bank] = False
        return True

    def tick(self):
        self.skipped = False
        for bank, remaining in enumerate(self.clear_remaining):
            self.clear_ending[bank] = remaining == 1
            if not remaining:
                continue
            self.banks[bank][CLEAR_CYCLES - remaining] = 0
            self.clear_remaining[bank] = remaining - 1
            if remaining == 1:
                self.cleared[bank] = True
                self.ready = False

    def slot(self, word):
        # no word is taken while the active bank clears, the reset clear's last cycle included
        if word is not None and self.run and not self.clearing_in_cycle(self.active):
            if not self.full():
                bin_index = (word[0] + 128) & 0xFF
                bank = self.banks[self.active]
                bank[bin_index] = min(bank[bin_index] + 1, WORD_MASK)
                self.samples += 1
            else:
                self.overrun = min(self.overrun + 1, WORD_MASK)
                self.skipped = True
        inactive = 1 - self.active
        return (self.run and self.full() and self.cleared[inactive]
                and not self.clearing_in_cycle(inactive))

    def swap(self):
        self.active = 1 - self.active
        self.ready = True
        self.samples = 0
        self.cleared[1 - self.active] = False

    def status(self):
        return (int(self.ready) | self.active << 1 | int(self.clearing) << 2
                | int(self.full()) << 3)

    def readable(self, bank):
        if self.clearing_in_cycle(bank):
            return False
        if bank == self.active and self.run:
            return False
        return True


class ErrorEngine:
    def __init__(self):
        self.bins = [0] * BINS
        self.reset()

    def reset(self):
        self.running = False
        self.ending = False
        self.samples = 0
        # every core reset starts a clear of the bank, as a command does
        self.clear_remaining = CLEAR_CYCLES
        self.clear_ending = False

    @property
    def clearing(self):
        return self.clear_remaining > 0

    def idle(self):
        return not (self.running or self.ending or self.clearing or self.clear_ending)

    def start(self):
        if not self.idle():
            return
        self.running = True
        self.samples = 0

    def stop(self):
        self.running = False

    def clear(self):
        if not self.idle():
            return
        self.clear_remaining = CLEAR_CYCLES

    def tick(self):
        # a command in the cycle that writes the last zero still finds the bank clearing
        self.clear_ending = self.clear_remaining == 1
        if self.clear_remaining:
            self.bins[CLEAR_CYCLES - self.clear_remaining] = 0
            self.clear_remaining -= 1

    def reached(self, limit):
        return self.running and limit != 0 and self.samples >= limit

    def count(self, error):
        bin_index = (error + 128) & 0xFF
        self.bins[bin_index] = min(self.bins[bin_index] + 1, WORD_MASK)
        self.samples = min(self.samples + 1, WORD_MASK)


class ClusterTop:
    """Top registers, status and histogram engines, stepped once per clk_core cycle.

    Host accesses are applied with access() between two steps, at the edge that ends the cycle in
    which the top executes them. Words are the monitor words that reach the top's monitor
    register, as (sample, decision, error) or None.
    """

    def __init__(self):
        self.tiles = [TileConfig() for _ in range(TILES)]
        self.eye = EyeHistogram()
        self.engines = [ErrorEngine() for _ in range(4)]
        self.core_reset()

    def core_reset(self):
        for tile in self.tiles:
            tile.reset()
        self.eye.reset()
        for engine in self.engines:
            engine.reset()
        self.error_count = 0
        self.lock_vector = 0
        self.loss_of_lock = 0
        self.reset_clear = TOP_RESET_CLEAR_CYCLES
        self.slot_bit = 0
        self.swap_pending = False
        self.dynamic = {}

    def clearing_any(self):
        return (self.reset_clear > 0 or self.eye.clearing
                or any(engine.clearing for engine in self.engines))

    def stopping_any(self):
        return any(engine.reached(self.error_count) for engine in self.engines)

    def busy(self):
        return (self.swap_pending or self.clearing_any() or self.stopping_any()
                or any(self.eye.clear_ending) or self.eye.skipped
                or any(engine.ending or engine.clear_ending for engine in self.engines))

    def summary(self):
        stopped_with_samples = any((not e.running) and e.samples > 0 for e in self.engines)
        return (int(self.lock_vector == 0xFFFF) | int(self.loss_of_lock != 0) << 1
                | int(self.eye.ready) << 2 | int(stopped_with_samples) << 3
                | int(self.clearing_any()) << 4)

    def step(self, word, lock_vector=None):
        """One clk_core cycle: clears, slot, swap and lock vector."""
        # an engine at or past ERROR_COUNT, by its last word or by a write of the count, takes no
        # word in this cycle and stops at its end, because the RTL registers the compare
        stopping = [engine.reached(self.error_count) for engine in self.engines]
        for engine in self.engines:
            engine.ending = False
        if self.swap_pending:
            self.eye.swap()
            self.swap_pending = False
        if self.reset_clear:
            self.reset_clear -= 1
        self.eye.tick()
        for engine in self.engines:
            engine.tick()
        if self.slot_bit and not self.reset_clear and word is not None:
            level = LEVEL_INDEX[word[1] & 3]
            engine = self.engines[level]
            if engine.running and not stopping[level]:
                engine.count(word[2])
        if self.slot_bit:
            self.swap_pending = self.eye.slot(word)
        self.slot_bit ^= 1
        # a command in the cycle in which an engine stops still finds it running
        for engine, stop in zip(self.engines, stopping):
            if stop:
                engine.running = False
                engine.ending = True
        if lock_vector is not None:
            fallen = self.lock_vector & ~lock_vector & 0xFFFF
            self.loss_of_lock |= fallen
            self.lock_vector = lock_vector & 0xFFFF

    def idle_steps(self, cycles):
        """Steps with no word; skips ahead while nothing but the slot bit changes."""
        while cycles > 0:
            if self.busy():
                self.step(None)
                cycles -= 1
                continue
            if self.eye.run and self.eye.full() and self.eye.cleared[1 - self.eye.active]:
                self.step(None)
                cycles -= 1
                continue
            self.slot_bit ^= cycles & 1
            cycles = 0

    def access(self, write, address, wdata=0):
        """Serves one host access; returns (error, rdata)."""
        kind, unit, index = decode_address(address)
        wdata &= WORD_MASK
        if kind == "tile":
            return self.tile_access(unit, index, write, wdata)
        if kind == "top":
            return self.top_access(index, write, wdata)
        if kind == "eye":
            if write or self.reset_clear or not self.eye.readable(unit):
                return 1, 0
            return 0, self.eye.banks[unit][index]
        if kind == "error":
            engine = self.engines[unit]
            # a read served in the cycle in which the engine stops or its clear ends still finds it busy
            if write or self.reset_clear or not engine.idle():
                return 1, 0
            return 0, engine.bins[index]
        return 1, 0

    def tile_access(self, tile_index, index, write, wdata):
        tile = self.tiles[tile_index]
        if index in TILE_WRITE_MASK:
            if write:
                tile.registers[index] = wdata & TILE_WRITE_MASK[index]
                return 0, 0
            return 0, tile.registers[index]
        if index == FREQUENCY:
            if write:
                tile.frequency = signed(wdata, 24)
                return 0, 0
            return 0, tile.frequency & WORD_MASK
        if index in (PHASE, STATUS):
            if write:
                return 1, 0
            return 0, self.dynamic.get((tile_index, index), 0)
        return 1, 0

    def top_access(self, address, write, wdata):
        eye = self.eye
        if address == LOCK_VECTOR:
            return (1, 0) if write else (0, self.lock_vector)
        if address == LOSS_OF_LOCK:
            if write:
                self.loss_of_lock &= ~wdata & 0xFFFF
                return 0, 0
            return 0, self.loss_of_lock
        if address == SUMMARY:
            return (1, 0) if write else (0, self.summary())
        if address == EYE_CONTROL:
            if write:
                eye.run = wdata & 1
                return 0, 0
            return 0, eye.run
        if address == EYE_COUNT:
            if write:
                eye.count = wdata
                return 0, 0
            return 0, eye.count
        if address == EYE_STATUS:
            return (1, 0) if write else (0, eye.status())
        if address == EYE_COMMAND:
            if not write:
                return 1, 0
            if wdata & 1:
                if self.reset_clear or not eye.command_clear():
                    return 1, 0
                # a clear in the cycle of a swap cancels it, and the swap waits for the bank
                self.swap_pending = False
            return 0, 0
        if address == EYE_OVERRUN:
            if write:
                # a word skipped in the cycle of the write is still counted
                eye.overrun = int(eye.skipped)
                return 0, 0
            return 0, eye.overrun
        if address == EYE_SAMPLES:
            return (1, 0) if write else (0, eye.samples)
        if address == ERROR_CONTROL:
            if write:
                for n, engine in enumerate(self.engines):
                    idle = engine.idle()
                    if wdata >> (4 + n) & 1:
                        engine.stop()
                    elif wdata >> n & 1 and idle:
                        engine.start()
                        continue
                    if wdata >> (8 + n) & 1 and idle:
                        engine.clear()
                return 0, 0
            running = sum(int(e.running) << n for n, e in enumerate(self.engines))
            clearing = sum(int(e.clearing) << n for n, e in enumerate(self.engines))
            return 0, running | clearing << 4
        if address == ERROR_COUNT:
            if write:
                self.error_count = wdata
                return 0, 0
            return 0, self.error_count
        if ERROR_SAMPLES <= address < ERROR_SAMPLES + 4:
            if write:
                return 1, 0
            return 0, self.engines[address - ERROR_SAMPLES].samples
        return 1, 0

    def monitor_winner(self):
        """The northmost tile with enable and monitor set, or None."""
        for lane in reversed(range(TILES)):
            if self.tiles[lane].enable and self.tiles[lane].monitor:
                return lane
        return None


class LaneTrace:
    """Loop of one lane from reset over a run of vectors, one entry per input register edge.

    Index n holds the state after edge n + 7 for the code, phase and integrator, so code[n] is
    what pi_code shows once the vector captured at edge n has passed the loop.
    """

    def __init__(self, samples, decisions, tap1, valid, gains=0x004, levels=0x6020E0A0,
                 mask=(1 << 128) - 1, lock=0x00400008, detectors=SYMBOLS):
        self.cycles = len(valid)
        self.kp = gains & 0xF
        self.ki = (gains >> 8) & 0xF
        self.quiet = lock & 0x7F
        self.noisy_limit = (lock >> 16) & 0x3FF
        self.sums, self.cut_sums = self.vote_sums(np.asarray(samples, dtype=np.int64),
                                                  np.asarray(decisions, dtype=np.int64),
                                                  np.asarray(tap1, dtype=np.int64),
                                                  np.asarray(valid, dtype=bool), levels, mask,
                                                  detectors)
        self.valid = np.asarray(valid, dtype=bool)
        self.run_loop()

    @staticmethod
    def vote_sums(samples, decisions, tap1, valid, levels, mask, detectors):
        cycles = len(valid)
        level_table = np.array(level_values(levels), dtype=np.int64)
        index_table = np.array(LEVEL_INDEX, dtype=np.int64)
        errors = samples - level_table[index_table[decisions & 3]]
        error_sign = np.where(errors >= 0, 1, -1)

        # history: symbols 62 and 63 of the last valid vector
        history_decision = np.zeros((cycles, 2), dtype=np.int64)
        history_error_sign = np.ones((cycles, 2), dtype=np.int64)
        history_valid = np.zeros(cycles, dtype=bool)
        last = None
        for n in range(cycles):
            if last is not None:
                history_decision[n] = decisions[last, 62:64]
                history_error_sign[n] = error_sign[last, 62:64]
                history_valid[n] = True
            if valid[n]:
                last = n

        full_decision = np.concatenate([history_decision, decisions], axis=1)
        full_error_sign = np.concatenate([history_error_sign, error_sign], axis=1)
        full_decision_sign = np.where((full_decision >> 1) & 1, 1, -1)
        symbol = (np.arange(detectors) * SYMBOLS) // detectors
        k = symbol + 2
        current_d = full_decision[:, k]
        previous_d = full_decision[:, k - 1]
        before_d = full_decision[:, k - 2]
        vote = (full_error_sign[:, k] * full_decision_sign[:, k - 1]
                - full_error_sign[:, k - 1] * full_decision_sign[:, k]) // 2
        pattern = (tap1[:, None] << 6) | (before_d << 4) | (previous_d << 2) | current_d
        mask_array = np.array([(mask >> i) & 1 for i in range(128)], dtype=np.int64)
        allowed = mask_array[pattern].astype(bool)
        allowed &= valid[:, None]
        # the sum without the votes of symbols 0 and 1, as for a vector whose history is cleared
        cut = allowed & (symbol[None, :] >= 2)
        allowed &= (symbol[None, :] >= 2) | history_valid[:, None]
        return np.where(allowed, vote, 0).sum(axis=1), np.where(cut, vote, 0).sum(axis=1)

    def run_loop(self):
        cycles = self.cycles
        self.code = np.zeros(cycles, dtype=np.int64)
        self.phase = np.zeros(cycles, dtype=np.int64)
        self.frequency = np.zeros(cycles, dtype=np.int64)
        self.lock = np.zeros(cycles, dtype=np.int64)
        self.history_valid = np.zeros(cycles, dtype=np.int64)
        self.drained_code = np.zeros(cycles, dtype=np.int64)
        self.drained_phase = np.zeros(cycles, dtype=np.int64)
        self.drained_frequency = np.zeros(cycles, dtype=np.int64)
        frequency = 0
        phase = 0
        lock = 0
        window = 0
        noisy = 0
        seen_valid = False
        for n in range(cycles):
            self.drain(n, frequency, phase)
            total = int(self.sums[n])
            proportional = (total << self.kp) >> 4
            increment = max(-4096, min(4096, proportional + (frequency >> 11)))
            frequency = saturate(frequency + (total << self.ki), 24)
            phase = (phase + increment) & 0xFFFF
            if self.valid[n]:
                seen_valid = True
                window += 1
                if abs(total) > self.quiet:
                    noisy += 1
                if window == 1024:
                    lock = int(noisy <= self.noisy_limit)
                    window = 0
                    noisy = 0
            self.code[n] = gray(phase >> 9)
            self.phase[n] = phase
            self.frequency[n] = frequency
            self.lock[n] = lock
            self.history_valid[n] = int(seen_valid)

    def drain(self, n, frequency, phase):
        """State once the drain has passed, when vector n is the last one captured valid.

        The history is cleared at the first gated edge after the disable, so vector n loses the
        votes of symbols 0 and 1. Vector n + 1 is captured invalid and its frequency-only step is
        the last one that the drain lets through.
        """
        total = int(self.cut_sums[n])
        increment = max(-4096, min(4096, ((total << self.kp) >> 4) + (frequency >> 11)))
        phase = (phase + increment) & 0xFFFF
        self.drained_code[n] = gray(phase >> 9)
        frequency = saturate(frequency + (total << self.ki), 24)
        self.drained_phase[n] = (phase + max(-4096, min(4096, frequency >> 11))) & 0xFFFF
        self.drained_frequency[n] = frequency

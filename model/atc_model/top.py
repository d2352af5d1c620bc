from . import basis
from . import correlator
from . import divider
from . import qr

# PACKET CODES
REG_WRITE = 0x01
REG_READ = 0x02
TBL_WRITE = 0x03
TBL_READ = 0x04
COEF_WRITE = 0x05
COEF_READ = 0x06
CAPTURE = 0x07
CANCEL = 0x08
SET_STATE = 0x09
EXPORT = 0x0A

# RESPONSE STATUS
OK = 0x00
BAD_OPCODE = 0x01
BAD_LENGTH = 0x02
BUSY = 0x03
STATE_UNKNOWN = 0x04
BAD_ARGUMENT = 0x05

# REGISTERS
ID = 0x00
FWD_FLOOR = 0x01
DIAG_FLOOR = 0x02
ARM_TIMEOUT = 0x03
INV_GAIN = 0x04
STATUS = 0x10
TUNE_LATENCY = 0x11
LAST_GAMMA = 0x12
REFIT_COUNT = 0x13

ID_VALUE = 0x0000_0000_A7C0_0001
WRITABLE = {FWD_FLOOR: (1 << 44) - 1, DIAG_FLOOR: (1 << 32) - 1, ARM_TIMEOUT: (1 << 24) - 1,
            INV_GAIN: (1 << 32) - 1, INV_GAIN + 1: (1 << 32) - 1, INV_GAIN + 2: (1 << 32) - 1,
            INV_GAIN + 3: (1 << 32) - 1}
RESET_VALUES = {FWD_FLOOR: 0x0010_0000, DIAG_FLOOR: 0x100, ARM_TIMEOUT: 0x0010_0000,
                INV_GAIN: 0x4000, INV_GAIN + 1: 0x4000, INV_GAIN + 2: 0x4000, INV_GAIN + 3: 0x4000}

# RESULT CODES
RESULT_NONE = 0
RESULT_DONE = 1
RESULT_LOW_SIGNAL = 2
RESULT_TIMEOUT = 3
RESULT_CANCELLED = 4
RESULT_DIAG_FLOOR = 5
RESULT_ABORTED_RESET = 6

STATE_IDLE = 0
STATE_ARMED = 1
STATE_CAPTURE = 2
STATE_REFIT = 3
STATE_SWEEP = 4

# GRID
SERIES_STEPS = 16
SHUNT_STEPS = 8
STALE_AGE = 32768
EXPORT_HEADER = 0xC0
MASK64 = (1 << 64) - 1


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def region_of(state):
    return state >> 3


def entry_index(branch, state):
    return (branch << 7) | state


def neighbours(state):
    """Neighbours in search order: series - 1, series + 1, shunt - 1, shunt + 1."""
    series = state >> 3
    shunt = state & 7
    found = []
    if series > 0:
        found.append(state - 8)
    if series < SERIES_STEPS - 1:
        found.append(state + 8)
    if shunt > 0:
        found.append(state - 1)
    if shunt < SHUNT_STEPS - 1:
        found.append(state + 1)
    return found


def magnitude_squared(gamma_i, gamma_q):
    return gamma_i * gamma_i + gamma_q * gamma_q


def coef_beats(coefs):
    """Six 64-bit beats of a set: beat k holds coefficient 2k in [31:0] and 2k + 1 in [63:32]."""
    words = [(to_unsigned(q, 16) << 16) | to_unsigned(i, 16) for i, q in coefs]
    return [(words[2 * k + 1] << 32) | words[2 * k] for k in range(6)]


def export_beats(branch, region, beats):
    header = (EXPORT_HEADER << 56) | (branch << 4) | region
    return [header] + list(beats)


class TableEntry:
    def __init__(self, word=None):
        self.known = word is not None
        word = word or 0
        self.stale = (word >> 63) & 1
        self.valid = (word >> 62) & 1
        self.series_code = (word >> 55) & 0x7F
        self.shunt_code = (word >> 48) & 0x7F
        self.gamma_q = to_signed(word >> 32, 16)
        self.gamma_i = to_signed(word >> 16, 16)
        self.stamp = word & 0xFFFF

    def fields(self):
        return ((self.stale << 63) | (self.valid << 62) | (self.series_code << 55)
                | (self.shunt_code << 48) | (to_unsigned(self.gamma_q, 16) << 32)
                | (to_unsigned(self.gamma_i, 16) << 16))


class CaptureResult:
    def __init__(self):
        self.ff = None
        self.gamma = (0, 0)
        self.low_signal = False
        self.old_state = None
        self.new_state = None
        self.command = None
        self.exports = []                 # (branch, region, beats, from_refit)
        self.refit = None                 # (branch, region, beats or None when refused)


class Block:
    """Block state as seen through the ports, advanced one transaction at a time."""

    def __init__(self):
        self.table = [TableEntry() for _ in range(512)]
        self.sets = [None] * 64
        self.core_reset()

    # RESETS
    def core_reset(self):
        self.registers = dict(RESET_VALUES)
        self.counter = 0
        self.scrub_pointer = 0
        self.state = [0] * 4
        self.state_known = [False] * 4
        self.region_in_force = [0] * 4
        self.commanded = [False] * 4
        self.result = RESULT_NONE
        self.last_branch = 0
        self.latency = 0
        self.last_gamma = (0, 0)
        self.refits_written = 0
        self.refits_refused = 0
        for entry in self.table:
            entry.stale = 1

    def abort_by_fb_reset(self):
        self.result = RESULT_ABORTED_RESET

    # REGISTERS
    def reg_write(self, address, value):
        if address not in WRITABLE:
            return BAD_ARGUMENT
        self.registers[address] = value & WRITABLE[address]
        return OK

    def status_word(self, machine_state=STATE_IDLE):
        known = sum(1 << b for b in range(4) if self.state_known[b])
        return (machine_state | (self.result << 4) | (self.last_branch << 8) | (known << 12)
                | (self.counter << 16))

    def reg_read(self, address):
        if address in self.registers:
            return OK, self.registers[address]
        if address == ID:
            return OK, ID_VALUE
        if address == STATUS:
            return OK, self.status_word()
        if address == TUNE_LATENCY:
            return OK, self.latency
        if address == LAST_GAMMA:
            gamma_i, gamma_q = self.last_gamma
            return OK, (to_unsigned(gamma_q, 16) << 16) | to_unsigned(gamma_i, 16)
        if address == REFIT_COUNT:
            return OK, (self.refits_refused << 16) | self.refits_written
        return BAD_ARGUMENT, 0

    # TABLE
    def tbl_write(self, index, word):
        """A load clears the stale flag; bits [15:0] of the word give the entry's age."""
        entry = TableEntry(word)
        entry.stale = 0
        entry.stamp = (self.counter - (word & 0xFFFF)) & 0xFFFF
        self.table[index] = entry
        return OK

    def age(self, entry):
        if entry.stale:
            return 0xFFFF
        return (self.counter - entry.stamp) & 0xFFFF

    def tbl_read(self, index):
        """Returns the word and a mask of the bits that the model knows."""
        entry = self.table[index]
        word = entry.fields() | self.age(entry)
        mask = MASK64 if entry.known else (1 << 63) | 0xFFFF
        return word, mask

    # COEFFICIENT SETS
    def coef_write(self, set_index, beats):
        self.sets[set_index] = list(beats)

    def coef_read(self, set_index):
        return self.sets[set_index]

    # TUNER
    def command_word(self, branch, state):
        entry = self.table[entry_index(branch, state)]
        return (branch << 14) | (entry.series_code << 7) | entry.shunt_code

    def accept_command(self, branch, state):
        """A command accepted on tc_ sets the region in force; a new region exports its set."""
        region = region_of(state)
        exports = []
        if region != self.region_in_force[branch] or not self.commanded[branch]:
            set_index = (branch << 4) | region
            exports.append((branch, region, self.sets[set_index], False))
        self.region_in_force[branch] = region
        self.commanded[branch] = True
        return exports

    def set_state(self, branch, state):
        """Returns the tuner command and the exports that follow its acceptance."""
        self.state[branch] = state
        self.state_known[branch] = True
        return self.command_word(branch, state), self.accept_command(branch, state)

    def score(self, branch, state):
        entry = self.table[entry_index(branch, state)]
        if entry.valid and not entry.stale:
            return magnitude_squared(entry.gamma_i, entry.gamma_q)
        return 0

    def decide(self, branch, state, gamma):
        current = magnitude_squared(*gamma)
        best_state = state
        best_score = None
        for candidate in neighbours(state):
            candidate_score = self.score(branch, candidate)
            if best_score is None or candidate_score < best_score:
                best_state = candidate
                best_score = candidate_score
        if best_score is not None and best_score < current:
            return best_state
        return state

    def scrub(self):
        entry = self.table[self.scrub_pointer]
        if not entry.stale and ((self.counter - entry.stamp) & 0xFFFF) >= STALE_AGE:
            entry.stale = 1
        self.scrub_pointer = (self.scrub_pointer + 1) & 511

    # CAPTURE
    def capture(self, branch, samples):
        """One capture of 1,024 samples (ref_i, ref_q, fwd_i, fwd_q, rev_i, rev_q) on a branch."""
        result = CaptureResult()
        rf_i, rf_q, ff = correlator.correlate(samples)
        result.ff = ff
        result.low_signal = divider.low_signal(ff, self.registers[FWD_FLOOR])
        result.gamma = divider.divide(rf_i, rf_q, ff)
        self.last_branch = branch
        state = self.state[branch]
        result.old_state = state
        result.new_state = state

        if result.low_signal:
            self.counter = (self.counter + 1) & 0xFFFF
            self.scrub()
            self.result = RESULT_LOW_SIGNAL
            return result

        self.last_gamma = result.gamma
        new_state = self.decide(branch, state, result.gamma)
        measured = entry_index(branch, state)
        entry = self.table[measured]
        entry.gamma_i, entry.gamma_q = result.gamma
        entry.valid = 1
        entry.stale = 0
        entry.stamp = self.counter
        self.counter = (self.counter + 1) & 0xFFFF
        if self.scrub_pointer != measured:
            self.scrub()
        else:
            self.scrub_pointer = (self.scrub_pointer + 1) & 511
        self.state[branch] = new_state
        result.new_state = new_state
        result.command = self.command_word(branch, new_state)
        result.exports.extend(self.accept_command(branch, new_state))

        rows = basis.basis_rows(samples, to_signed(self.registers[INV_GAIN + branch], 16),
                                to_signed(self.registers[INV_GAIN + branch] >> 16, 16))
        triangle = qr.triangularize(rows)
        solved, coefs = qr.back_substitute(triangle, self.registers[DIAG_FLOOR])
        result.refit = (branch, region_of(state), coef_beats(coefs) if solved else None)
        return result

    def finish_refit(self, result):
        """Back substitution at the end of the refit; the set goes out if its region is in force."""
        branch, region, beats = result.refit
        if beats is None:
            self.refits_refused += 1
            self.result = RESULT_DIAG_FLOOR
            return []
        self.sets[(branch << 4) | region] = beats
        self.refits_written += 1
        self.result = RESULT_DONE
        if self.region_in_force[branch] == region:
            return [(branch, region, beats, True)]
        return []

ENTRIES = 512
SERIES_STEPS = 16
SHUNT_STEPS = 8
STALE_AGE = 32768
SATURATED_AGE = 0xFFFF
SWEEP_CYCLES = 512
LATENCY_LIMIT = 255

OK = 0x00
BUSY = 0x03

# WORD FIELDS
STALE_BIT = 63
VALID_BIT = 62
MASK16 = 0xFFFF
MASK64 = (1 << 64) - 1


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def entry_index(branch, state):
    return (branch << 7) | state


def region_of(state):
    return state >> 3


def stale(word):
    return (word >> STALE_BIT) & 1


def valid(word):
    return (word >> VALID_BIT) & 1


def codes(word):
    """Series and shunt codes as one 14-bit field, series in the upper seven bits."""
    return (word >> 48) & 0x3FFF


def gamma(word):
    return to_signed(word >> 16, 16), to_signed(word >> 32, 16)


def stamp(word):
    return word & MASK16


def make_word(stale_flag, valid_flag, code_field, gamma_i, gamma_q, stamp_value):
    return ((stale_flag << STALE_BIT) | (valid_flag << VALID_BIT) | ((code_field & 0x3FFF) << 48)
            | ((gamma_q & MASK16) << 32) | ((gamma_i & MASK16) << 16) | (stamp_value & MASK16))


# SEARCH
def neighbours(state):
    """Four neighbour states in search order (series - 1, series + 1, shunt - 1, shunt + 1).

    A position is None where the neighbour lies outside the 16 x 8 grid.
    """
    series = state >> 3
    shunt = state & 7
    return [state - 8 if series > 0 else None,
            state + 8 if series < SERIES_STEPS - 1 else None,
            state - 1 if shunt > 0 else None,
            state + 1 if shunt < SHUNT_STEPS - 1 else None]


def magnitude_squared(gamma_i, gamma_q):
    return gamma_i * gamma_i + gamma_q * gamma_q


def score(word):
    """Unexplored, invalid and stale entries score 0, so the search tries them first."""
    if valid(word) and not stale(word):
        return magnitude_squared(*gamma(word))
    return 0


def decide(state, gamma_i, gamma_q, neighbour_words):
    """Next state from the measured gamma and the four neighbour words (None outside the grid).

    The lowest score wins, the earlier neighbour on a tie, and the search steps only if that
    score is below the measured |gamma|^2.
    """
    best_state = None
    best_score = None
    for candidate, word in zip(neighbours(state), neighbour_words):
        if candidate is None:
            continue
        candidate_score = score(word)
        if best_score is None or candidate_score < best_score:
            best_state = candidate
            best_score = candidate_score
    if best_score is not None and best_score < magnitude_squared(gamma_i, gamma_q):
        return best_state
    return state


def command_word(branch, word):
    """Tuner command {branch[1:0], series code[6:0], shunt code[6:0]}."""
    return (branch << 14) | codes(word)


# TABLE WORDS
def age(word, counter):
    if stale(word):
        return SATURATED_AGE
    return (counter - stamp(word)) & MASK16


def read_word(word, counter):
    """TBL_READ response: the stored word with the age in place of the stamp."""
    return (word & ~MASK16 & MASK64) | age(word, counter)


def load_word(data, counter):
    """TBL_WRITE: stale cleared, valid, codes and gamma from the data, bits [15:0] give the age."""
    return (data & ~((1 << STALE_BIT) | MASK16) & MASK64) | ((counter - (data & MASK16)) & MASK16)


def writeback_word(word, gamma_i, gamma_q, counter):
    """Measured entry after a capture: codes kept, new gamma, stamped with the capture's number."""
    return make_word(0, 1, codes(word), gamma_i, gamma_q, counter)


def scrub_word(word, counter):
    """The scrubbed entry's new word, or None when no write is needed."""
    if not stale(word) and ((counter - stamp(word)) & MASK16) >= STALE_AGE:
        return word | (1 << STALE_BIT)
    return None


def sweep_word(word):
    return word | (1 << STALE_BIT)


# UNIT
class Tuner:
    """atc_tuner_search at the level of table requests, captures, tuner commands and exports.

    Table words are plain integers. Words that were never written are None, and the sweep keeps
    them None apart from the stale flag, because the SRAM contents are undefined after power-up.
    """

    def __init__(self):
        self.table = [None] * ENTRIES
        self.commands = []
        self.exports = []
        self.reset()

    # RESET AND SWEEP
    def reset(self):
        self.counter = 0
        self.scrub_pointer = 0
        self.state = [0] * 4
        self.state_known = [False] * 4
        self.region_in_force = [0] * 4
        self.region_known = [False] * 4
        self.latency = 0
        self.sweep()

    def sweep(self):
        self.table = [None if word is None else sweep_word(word) for word in self.table]

    def word(self, index):
        """Stored word, with an unknown entry read as stale, invalid and zero."""
        word = self.table[index]
        return (1 << STALE_BIT) if word is None else word

    # PACKET REQUESTS
    def tbl_read(self, index):
        return OK, read_word(self.word(index), self.counter)

    def tbl_write(self, index, data):
        self.table[index] = load_word(data, self.counter)
        return OK

    def set_state(self, branch, state):
        """Queues the branch's command; the branch is known once it is accepted on tc_."""
        self.state[branch] = state
        self.state_known[branch] = True
        command = command_word(branch, self.word(entry_index(branch, state)))
        self.commands.append(command)
        self.enter_region(branch, region_of(state))
        return OK, command

    def enter_region(self, branch, region):
        """A new region, or the first command since reset, exports the set {branch, region}."""
        if not self.region_known[branch] or region != self.region_in_force[branch]:
            self.exports.append((branch << 4) | region)
        self.region_in_force[branch] = region
        self.region_known[branch] = True

    # CAPTURE
    def capture(self, branch, gamma_i, gamma_q, low_signal):
        """End of a tuning pass. Returns the tuner command, or None on low signal."""
        old_state = self.state[branch]
        measured = entry_index(branch, old_state)
        command = None

        if not low_signal:
            neighbour_words = [None if candidate is None else
                               self.word(entry_index(branch, candidate))
                               for candidate in neighbours(old_state)]
            new_state = decide(old_state, gamma_i, gamma_q, neighbour_words)
            chosen = self.word(entry_index(branch, new_state))
            command = command_word(branch, chosen)
            self.table[measured] = writeback_word(self.word(measured), gamma_i, gamma_q,
                                                  self.counter)
            self.state[branch] = new_state
            self.commands.append(command)
            self.enter_region(branch, region_of(new_state))

        scrubbed = scrub_word(self.word(self.scrub_pointer), self.counter)
        if scrubbed is not None:
            self.table[self.scrub_pointer] = scrubbed
        self.scrub_pointer = (self.scrub_pointer + 1) % ENTRIES
        self.counter = (self.counter + 1) & MASK16
        return command

    def capture_region(self, branch):
        return region_of(self.state[branch])

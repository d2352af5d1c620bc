"""Givens QR triangularization and back substitution, as the RTL computes them."""

COLUMNS = 13
LEVELS = 12

R_BITS = 32
OPERAND_BITS = 28
OPERAND_DROP = R_BITS - OPERAND_BITS
NORMAL_BITS = 20
CS_FRACTION = 16
CS_ONE = 1 << CS_FRACTION
RECIP_BITS = 20
INTERNAL_COEF_BITS = 24
NUMERATOR_BITS = 35
COEF_BITS = 16

TABLE_INDEX_LOW = 16
TABLE_INDEX_HIGH = 63


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def isqrt(value):
    if value <= 0:
        return 0
    root = 1 << ((value.bit_length() + 1) // 2)
    while True:
        smaller = (root + value // root) // 2
        if smaller >= root:
            return root
        root = smaller


def rsqrt_table():
    """Segment ends of 1/sqrt(m) on [1/4, 1], Q2.18, rounded to nearest."""
    ends = {}
    for index in range(TABLE_INDEX_LOW, TABLE_INDEX_HIGH + 2):
        ends[index] = (isqrt((1 << 44) // index) + 1) >> 1
    base = {}
    step = {}
    for index in range(TABLE_INDEX_LOW, TABLE_INDEX_HIGH + 1):
        base[index] = ends[index]
        step[index] = ends[index] - ends[index + 1]
    return base, step


TABLE_BASE, TABLE_STEP = rsqrt_table()


def operand(value):
    """A Q9.22 value rounded to the Q9.18 operand of the rotation and angle datapaths."""
    return saturate((value + (1 << (OPERAND_DROP - 1))) >> OPERAND_DROP, OPERAND_BITS)


def ones(value):
    return ~value if value < 0 else value


# VECTORING

def vectoring(r, a_i, a_q):
    """Rotation for the diagonal r (Q9.22, not negative) and the element a (Q9.18 operands).
    Returns c, s_i, s_q (Q2.16) and 1/r as (mantissa, shift) with 2^56 / r = mantissa * 2^shift.
    All three are scaled by one common shift, so that the largest has 20 significant bits,
    and 1/sqrt of their power comes from a table, linear interpolation and one Newton step."""
    mask = r | ones(a_i << OPERAND_DROP) | ones(a_q << OPERAND_DROP)
    if mask == 0:
        return CS_ONE, 0, 0, 0, 0

    shift = 31 - mask.bit_length()
    drop = R_BITS - NORMAL_BITS
    r_norm = (r << shift) >> drop
    a_i_norm = ((a_i << OPERAND_DROP) << shift) >> drop
    a_q_norm = ((a_q << OPERAND_DROP) << shift) >> drop

    power = r_norm * r_norm + a_i_norm * a_i_norm + a_q_norm * a_q_norm
    high = 1 if power >> (2 * NORMAL_BITS - 2) else 0
    m = power >> (2 * NORMAL_BITS - 22 + 2 * high)

    index = m >> 14
    fraction = (m >> 6) & 0xFF
    y0 = TABLE_BASE[index] - ((TABLE_STEP[index] * fraction) >> 8)

    y0_square = (y0 * y0) >> 18
    error = (m * y0_square) >> 20
    correction = (3 << 18) - error
    y1 = (y0 * correction) >> 19

    drop = 17 + NORMAL_BITS - CS_FRACTION + high
    half = 1 << (drop - 1)
    c = (r_norm * y1 + half) >> drop
    s_i = (a_i_norm * y1 + half) >> drop
    s_q = (a_q_norm * y1 + half) >> drop
    return c, s_i, s_q, y1 << (26 - RECIP_BITS), 1 + shift - high


def reciprocal(r):
    """1/r for a diagonal entry, from the vectoring pipeline with a = 0."""
    _, _, _, mantissa, shift = vectoring(r, 0, 0)
    return mantissa, shift


# ROTATION

def round_entry(value):
    return saturate((value + (1 << (CS_FRACTION - OPERAND_DROP - 1))) >> (CS_FRACTION - OPERAND_DROP), R_BITS)


def round_element(value):
    return saturate((value + (1 << (CS_FRACTION - 1))) >> CS_FRACTION, OPERAND_BITS)


def rotate(entry, x, c, s_i, s_q):
    """R entry (Q9.22) and x (Q9.18) rotated by (c, s). The RTL forms conj(s) x with three
    real multiplies, which gives the same integers as the four written here."""
    r_i = operand(entry[0])
    r_q = operand(entry[1])
    x_i, x_q = x
    new_r_i = c * r_i + s_i * x_i + s_q * x_q
    new_r_q = c * r_q + s_i * x_q - s_q * x_i
    new_x_i = c * x_i - s_i * r_i + s_q * r_q
    new_x_q = c * x_q - s_i * r_q - s_q * r_i
    return ((round_entry(new_r_i), round_entry(new_r_q)),
            (round_element(new_x_i), round_element(new_x_q)))


def triangularize(rows):
    """R (12 rows, row i holds columns i..12 as (i, q)) after all rows, starting from R = 0."""
    matrix = [[(0, 0)] * (COLUMNS - level) for level in range(LEVELS)]
    for row in rows:
        x = [(operand(element[0]), operand(element[1])) for element in row]
        for level in range(LEVELS):
            r = matrix[level][0][0]
            c, s_i, s_q, _, _ = vectoring(r, x[level][0], x[level][1])
            for column in range(level, COLUMNS):
                entry, x[column] = rotate(matrix[level][column - level], x[column], c, s_i, s_q)
                if column == level:
                    entry = (max(entry[0], 0), 0)
                matrix[level][column - level] = entry
    return matrix


# BACK SUBSTITUTION

def back_substitute(matrix, diag_floor):
    """Solve R c = y. Returns (ok, 12 coefficients as (i, q) Q2.14); ok is False below the floor."""
    internal = [(0, 0)] * LEVELS
    ok = True
    for level in reversed(range(LEVELS)):
        row = matrix[level]
        y_i, y_q = row[COLUMNS - 1 - level]
        acc_i = y_i << 18
        acc_q = y_q << 18
        for column in reversed(range(level + 1, LEVELS)):
            r_i, r_q = row[column - level]
            c_i, c_q = internal[column]
            acc_i -= r_i * c_i - r_q * c_q
            acc_q -= r_i * c_q + r_q * c_i
        diagonal = row[0][0]
        if (diagonal & 0xFFFFFFFF) < diag_floor:
            ok = False
        mantissa, shift = reciprocal(diagonal)
        numerator_i = saturate((acc_i + (1 << 17)) >> 18, NUMERATOR_BITS)
        numerator_q = saturate((acc_q + (1 << 17)) >> 18, NUMERATOR_BITS)
        drop = 38 - shift
        half = 1 << (drop - 1)
        internal[level] = (saturate((numerator_i * mantissa + half) >> drop, INTERNAL_COEF_BITS),
                           saturate((numerator_q * mantissa + half) >> drop, INTERNAL_COEF_BITS))
    coefficients = [(saturate((c_i + 8) >> 4, COEF_BITS), saturate((c_q + 8) >> 4, COEF_BITS))
                    for c_i, c_q in internal]
    return ok, coefficients


# ISSUE SCHEDULE

FEEDER_TO_LOAD = 5
LOAD_TO_ROTATION = 24
LOAD_SPACING = 3
X_FORWARD = 5

# Issue time of the first op of each level, relative to the frame start. A level issues its
# feeder (column level + 1), its diagonal and then columns level + 2 to 12 in consecutive slots.
# After the last row, the reload of each level for its reciprocal waits the given cycles.
LEVEL_BASES = {
    1: (90, 40, [26, 63, 94, 136, 169, 198, 236, 268, 309, 345, 375, 404]),
    2: (48, 41, [24, 53, 90, 119, 149, 178, 209, 238, 277, 306, 350, 379]),
}

# The x store is read only between these ages, so its read multiplexer spans that window.
STORE_NEAREST = 23

RECIP_WAITS = {
    1: [2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 0],
    2: [1, 2, 0, 0, 0, 5, 3, 0, 0, 0, 0, 0],
}


def bank_address(level, column):
    base = 0
    for earlier in range(level % 2, level, 2):
        base += COLUMNS - earlier
    return base + column - level


def level_columns(level):
    if level == LEVELS - 1:
        return [level, level + 1]
    return [level + 1, level] + list(range(level + 2, COLUMNS))


def schedule(units):
    """Frame length, x store depth, issue time of every op (level, column) and the cycle after
    which the reciprocals of the last row are in the angle file, all relative to the frame start."""
    frame, depth, bases = LEVEL_BASES[units]
    times = {}
    for level in range(LEVELS):
        for offset, column in enumerate(level_columns(level)):
            times[(level, column)] = bases[level] + offset
    finish = check_schedule(units, frame, depth, times, RECIP_WAITS[units])
    return frame, depth, times, finish


def load_times(units, frame, times):
    loads = {0: 0}
    for level in range(LEVELS - 1):
        loads[level + 1] = times[(level, level + 1)] + FEEDER_TO_LOAD
    return loads


def recip_loads(units, frame, times, waits):
    """Reload time of every level after the last row, and the loads they must keep clear of: the
    row loads of the last row and of every row before it."""
    loads = load_times(units, frame, times)
    busy = []
    for level, time in loads.items():
        while time > -frame * 8:
            busy.append((level % units, time))
            time -= frame
    reloads = {}
    for level in range(LEVELS):
        reloads[level] = times[(level, level)] + FEEDER_TO_LOAD + waits[level]
    return busy, reloads


def check_schedule(units, frame, depth, times, waits):
    """Raise if the schedule breaks a pipeline distance, a slot, a storage lifetime or the load
    spacing of the angle pipeline. Returns the cycle after the last reciprocal is written."""
    slots = set()
    for (level, column), time in times.items():
        key = (level % units, time % frame)
        if key in slots:
            raise ValueError("two ops in slot %d of unit %d" % (time % frame, level % units))
        slots.add(key)

    # The angle pipeline shares its multipliers over LOAD_SPACING cycles, so two loads of one
    # unit must be at least that far apart, around the frame as well.
    loads = load_times(units, frame, times)
    for level, time in loads.items():
        for other, other_time in loads.items():
            if other == level or other % units != level % units:
                continue
            distance = (time - other_time) % frame
            if min(distance, frame - distance) < LOAD_SPACING:
                raise ValueError("angle loads of levels %d and %d too close" % (level, other))

    for (level, column), time in times.items():
        if level == 0 and time > frame - 4:
            raise ValueError("level 0 leaves no time to refill the row buffer")
        if time < loads[level] + LOAD_TO_ROTATION:
            raise ValueError("op (%d, %d) issued before its angle" % (level, column))
        if time > loads[level] + frame + LOAD_TO_ROTATION - 1:
            raise ValueError("op (%d, %d) reads an angle already replaced" % (level, column))
        if level > 0:
            age = time - times[(level - 1, column)] - X_FORWARD + 1
            if age < STORE_NEAREST or age > depth:
                raise ValueError("op (%d, %d) reads x at age %d" % (level, column, age))

    for level in range(LEVELS):
        if times[(level, level)] + 5 > loads[level] + frame:
            raise ValueError("diagonal of level %d written after the next angle load read it" % level)

    # After the last row each diagonal op reloads its level with a = 0 for the reciprocal, a fixed
    # number of cycles later, clear of every row load and of the other reloads.
    busy, reloads = recip_loads(units, frame, times, waits)
    finish = 0
    for level in range(LEVELS):
        unit = level % units
        time = reloads[level]
        for other_unit, other_time in busy:
            if other_unit == unit and abs(time - other_time) < LOAD_SPACING:
                raise ValueError("reciprocal reload of level %d too close to a load" % level)
        busy.append((unit, time))
        finish = max(finish, time + LOAD_TO_ROTATION)
    return finish

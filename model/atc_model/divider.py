"""Reflection coefficient divider: gamma = rf / ff in Q1.15."""


def _component(rf, ff):
    if ff == 0:
        return 0
    magnitude = ((abs(rf) << 16) // ff + 1) >> 1
    if rf >= 0:
        return min(magnitude, 32767)
    return -min(magnitude, 32768)


def divide(rf_i, rf_q, ff):
    """Return (gamma_i, gamma_q), each sign(rf) * floor(|rf| * 2**15 / ff + 1/2) clamped to Q1.15.

    Ties round away from zero. ff = 0 gives (0, 0).
    """
    return _component(rf_i, ff), _component(rf_q, ff)


def low_signal(ff, floor):
    """True when the forward energy is below the FWD_FLOOR register."""
    return ff < floor

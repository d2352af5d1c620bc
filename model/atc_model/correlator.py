"""Tuning-pass correlator: reverse times conjugate forward, and forward energy."""

ACCUMULATOR_BITS = 44


def wrap_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def correlate(samples):
    """Return (rf_i, rf_q, ff) for samples (ref_i, ref_q, fwd_i, fwd_q, rev_i, rev_q).

    rf_i and rf_q are the signed 44-bit accumulators, ff the unsigned one, exactly as the RTL
    holds them after the last sample (sums wrap modulo 2**44, which 1,024 samples never reach).
    """
    rf_i = 0
    rf_q = 0
    ff = 0
    for _ref_i, _ref_q, fwd_i, fwd_q, rev_i, rev_q in samples:
        rf_i += rev_i * fwd_i + rev_q * fwd_q
        rf_q += rev_q * fwd_i - rev_i * fwd_q
        ff += fwd_i * fwd_i + fwd_q * fwd_q
    return (wrap_signed(rf_i, ACCUMULATOR_BITS),
            wrap_signed(rf_q, ACCUMULATOR_BITS),
            ff & ((1 << ACCUMULATOR_BITS) - 1))

"""Memory-polynomial basis rows of the refit pass."""

STREAM_SAMPLES = 515
TAPS = 4
Q922_SHIFT = 7


def _round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def _saturate(value):
    return max(-32768, min(32767, value))


def normalize(fwd_i, fwd_q, gain_i, gain_q):
    """Forward sample times the complex inverse gain (Q2.14), rounded to Q1.15."""
    x_i = _saturate(_round_shift(fwd_i * gain_i - fwd_q * gain_q, 14))
    x_q = _saturate(_round_shift(fwd_i * gain_q + fwd_q * gain_i, 14))
    return x_i, x_q


def power(x_i, x_q):
    """|x|**2 in Q2.14, rounded, clamped to 32767."""
    return min(_round_shift(x_i * x_i + x_q * x_q, 16), 32767)


def terms(fwd_i, fwd_q, gain_i, gain_q):
    """Return (x, x|x|**2, x|x|**4) as (i, q) pairs in Q1.15 for one forward sample."""
    x_i, x_q = normalize(fwd_i, fwd_q, gain_i, gain_q)
    scale = power(x_i, x_q)
    order3 = (_saturate(_round_shift(x_i * scale, 14)), _saturate(_round_shift(x_q * scale, 14)))
    order5 = (_saturate(_round_shift(order3[0] * scale, 14)),
              _saturate(_round_shift(order3[1] * scale, 14)))
    return (x_i, x_q), order3, order5


def to_q922(pair):
    return pair[0] << Q922_SHIFT, pair[1] << Q922_SHIFT


def basis_rows(samples, inv_gain_i, inv_gain_q):
    """Rows for samples 3..514 of the replay stream (512 rows of 13 (i, q) Q9.22 elements).

    samples holds (ref_i, ref_q, fwd_i, fwd_q, rev_i, rev_q); only the first 515 are replayed.
    Columns 0..3 are x at taps 0..3, 4..7 x|x|**2, 8..11 x|x|**4, and 12 the reference sample.
    """
    stream = samples[:STREAM_SAMPLES]
    computed = [terms(fwd_i, fwd_q, inv_gain_i, inv_gain_q)
                for _ref_i, _ref_q, fwd_i, fwd_q, _rev_i, _rev_q in stream]
    rows = []
    for n in range(TAPS - 1, len(stream)):
        row = []
        for order in range(3):
            for tap in range(TAPS):
                row.append(to_q922(computed[n - tap][order]))
        row.append(to_q922(stream[n][:2]))
        rows.append(row)
    return rows

#!/usr/bin/env python3
"""Run the QR unit bench for one and two rotation units, compare with the model bit for bit and
check the model's accuracy against floating point."""
import argparse
import cmath
import os
import random
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from atc_model import qr  # noqa: E402

SOURCES = [
    "rtl/atc_qr_engine.v", "rtl/atc_qr_unit.v", "rtl/atc_qr_vectoring.v", "rtl/atc_qr_mult.v",
    "rtl/atc_qr_delay.v", "rtl/atc_back_subst.v", "rtl/atc_sram_128x64_1r1w.v",
    "tests/models/fakeregfile_128x64.v", "tests/unit/qr/tb_qr.v",
]

ONE = 1 << 22
COEF_ONE = 1 << 14
ERROR_LIMIT = 8.0   # Q2.14 LSB, any coefficient, I or Q
ANGLE_LIMIT = 1.5   # Q2.16 LSB
RECIP_LIMIT = 2.0 ** -16


def basis_rows(count, seed):
    """Memory-polynomial rows (orders 1, 3, 5, taps 0 to 3) of a random signal, Q9.22."""
    rng = random.Random(seed)
    signal = [complex(rng.gauss(0, 0.25), rng.gauss(0, 0.25)) for _ in range(count + 3)]
    signal = [s if abs(s) < 0.9 else s * 0.9 / abs(s) for s in signal]
    truth = [complex(rng.uniform(-0.5, 0.5), rng.uniform(-0.5, 0.5)) for _ in range(12)]
    truth[0] = complex(0.9, 0.1)
    rows = []
    for n in range(3, count + 3):
        terms = []
        for order in (1, 3, 5):
            for tap in range(4):
                sample = signal[n - tap]
                terms.append(sample * abs(sample) ** (order - 1))
        right = sum(t * c for t, c in zip(terms, truth)) * 0.5
        right += complex(rng.gauss(0, 1e-3), rng.gauss(0, 1e-3))
        row = [(round(v.real * ONE), round(v.imag * ONE)) for v in terms + [right]]
        rows.append(row)
    return rows


def least_squares(rows):
    """Double-precision solution of the rows' least-squares problem, by modified Gram-Schmidt
    on the matrix with the right-hand side appended."""
    columns = [[complex(row[k][0], row[k][1]) / ONE for row in rows] for k in range(13)]
    upper = [[0j] * 13 for _ in range(12)]
    for k in range(12):
        norm = sum(abs(v) ** 2 for v in columns[k]) ** 0.5
        upper[k][k] = norm
        columns[k] = [v / norm for v in columns[k]]
        for j in range(k + 1, 13):
            dot = sum(q.conjugate() * v for q, v in zip(columns[k], columns[j]))
            upper[k][j] = dot
            columns[j] = [v - dot * q for q, v in zip(columns[k], columns[j])]
    solution = [0j] * 12
    for k in reversed(range(12)):
        value = upper[k][12] - sum(upper[k][j] * solution[j] for j in range(k + 1, 12))
        solution[k] = value / upper[k][k]
    return solution


def coefficient_error(coefs, reference):
    """Largest distance of any coefficient part from the reference, in Q2.14 LSB."""
    worst = 0.0
    for (c_i, c_q), exact in zip(coefs, reference):
        worst = max(worst, abs(c_i - exact.real * COEF_ONE), abs(c_q - exact.imag * COEF_ONE))
    return worst


def angle_error(count, seed):
    """Worst error of c and s (Q2.16 LSB) and of 1/r (relative) from the model's angle pipeline,
    over the range ends and random operands of every magnitude."""
    rng = random.Random(seed)
    top = (1 << 31) - 1
    low = -(1 << (qr.OPERAND_BITS - 1))
    cases = [(1, 0, 0), (top, 0, 0), (0, -1, 0), (0, 0, -1), (2, -1, -1), (0, low, 0),
             (top, low, low), (0, -low - 1, -low - 1), (1, -1, 1)]
    for _ in range(count):
        a_i = rng.randrange(1 << rng.randrange(qr.OPERAND_BITS)) - (1 << rng.randrange(qr.OPERAND_BITS))
        a_q = rng.randrange(1 << rng.randrange(qr.OPERAND_BITS)) - (1 << rng.randrange(qr.OPERAND_BITS))
        cases.append((rng.randrange(1 << rng.randrange(1, 32)), a_i, a_q))
    scale = 1 << qr.OPERAND_DROP
    worst_angle = 0.0
    worst_recip = 0.0
    for r, a_i, a_q in cases:
        c, s_i, s_q, _, _ = qr.vectoring(r, a_i, a_q)
        length = float(r * r + (a_i * scale) ** 2 + (a_q * scale) ** 2) ** 0.5
        if length == 0:
            continue
        for got, part in ((c, r), (s_i, a_i * scale), (s_q, a_q * scale)):
            worst_angle = max(worst_angle, abs(got - part / length * qr.CS_ONE))
        if r > 0:
            mantissa, shift = qr.reciprocal(r)
            worst_recip = max(worst_recip, abs(mantissa * 2.0 ** shift / 2.0 ** 56 * r - 1))
    return worst_angle, worst_recip


def word(entry):
    i, q = entry
    return ((q & 0xFFFFFFFF) << 32) | (i & 0xFFFFFFFF)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def run(units, rows, floor, workdir, gaps):
    os.makedirs(workdir, exist_ok=True)
    with open(os.path.join(workdir, "rows.hex"), "w") as handle:
        for row in rows:
            for entry in row:
                handle.write("%016x\n" % word(entry))
    binary = os.path.join(workdir, "tb_qr")
    subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "tb_qr",
                    "-P", "tb_qr.ROTATION_UNITS=%d" % units, "-P", "tb_qr.ROWS=%d" % len(rows),
                    "-P", "tb_qr.GAPS=%d" % gaps]
                   + [os.path.join(ROOT, s) for s in SOURCES], check=True)
    result = subprocess.run(["vvp", "-n", binary, "+floor=%x" % floor], cwd=workdir,
                            capture_output=True, text=True, check=True)
    return result.stdout.splitlines()


def compare(units, rows, floor, lines):
    matrix = qr.triangularize(rows)
    ok_expected, coefs = qr.back_substitute(matrix, floor)
    errors = 0
    cycles = {}
    set_line = None
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] not in ("R", "RECIP", "COEF", "SET", "CYCLES", "TIMEOUT"):
            continue
        if any("x" in field or "z" in field for field in fields[1:]):
            errors += 1
            print("unknown value: %s" % line)
            continue
        if fields[0] == "TIMEOUT":
            errors += 1
            print("timeout")
        elif fields[0] == "CYCLES":
            cycles[fields[1]] = int(fields[2])
        elif fields[0] == "R":
            level, column, value = int(fields[1]), int(fields[2]), int(fields[3], 16)
            got = (signed(value, 32), signed(value >> 32, 32))
            want = matrix[level][column - level]
            if got != want:
                errors += 1
                if errors < 10:
                    print("R[%d][%d] rtl %s model %s" % (level, column, got, want))
        elif fields[0] == "RECIP":
            level, value = int(fields[1]), int(fields[2], 16)
            got = (value & ((1 << 26) - 1), value >> 26)
            want = qr.reciprocal(matrix[level][0][0])
            if got != want:
                errors += 1
                print("recip %d rtl %s model %s" % (level, got, want))
        elif fields[0] == "SET":
            set_line = (int(fields[1]), int(fields[2]))
        elif fields[0] == "COEF":
            index, value = int(fields[1]), int(fields[2], 16)
            got = (signed(value, 16), signed(value >> 16, 16))
            if ok_expected and got != coefs[index]:
                errors += 1
                print("coef %d rtl %s model %s" % (index, got, coefs[index]))
    if set_line != ((1, 0) if ok_expected else (0, 1)):
        errors += 1
        print("set_valid/refused %s, model ok %s" % (set_line, ok_expected))
    if "qr" not in cycles or "bs" not in cycles:
        errors += 1
        print("missing cycle counts")
    return errors, cycles, coefs, ok_expected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rows", type=int, default=512)
    parser.add_argument("--units", type=int, nargs="+", default=[1, 2])
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--floor", type=lambda v: int(v, 0), default=0x100)
    parser.add_argument("--gaps", type=int, default=0)
    parser.add_argument("--error-limit", type=float, default=ERROR_LIMIT)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "qr", "unit"))
    args = parser.parse_args()

    args.out = os.path.abspath(args.out)
    rows = basis_rows(args.rows, args.seed)

    # The model's coefficients are the RTL's, which compare() checks bit for bit below.
    _, model_coefs = qr.back_substitute(qr.triangularize(rows), args.floor)
    error = coefficient_error(model_coefs, least_squares(rows))
    failed = not error <= args.error_limit
    print("coefficient error against double-precision least squares: %.2f LSB (limit %.2f)"
          % (error, args.error_limit))

    angle, recip = angle_error(20000, args.seed)
    failed = failed or not angle <= ANGLE_LIMIT or not recip <= RECIP_LIMIT
    print("angle error %.2f LSB of Q2.16 (limit %.2f), reciprocal error %.1e (limit %.1e)"
          % (angle, ANGLE_LIMIT, recip, RECIP_LIMIT))
    for units in args.units:
        try:
            frame, depth, _, finish = qr.schedule(units)
        except ValueError as problem:
            print("units %d: schedule check failed: %s" % (units, problem))
            failed = True
            continue
        print("units %d: schedule checked, frame %d, x store depth %d, reciprocals in %d cycles"
              % (units, frame, depth, finish))
        lines = run(units, rows, args.floor, os.path.join(args.out, "units%d" % units), args.gaps)
        errors, cycles, coefs, ok_expected = compare(units, rows, args.floor, lines)
        print("units %d rows %d: %d mismatches, qr %s cycles from first element to done, "
              "back substitution %s cycles, set %s"
              % (units, args.rows, errors, cycles.get("qr"), cycles.get("bs"),
                 "written" if ok_expected else "refused"))
        failed = failed or errors != 0
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

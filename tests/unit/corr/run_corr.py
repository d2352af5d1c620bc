#!/usr/bin/env python3
"""Compare atc_correlator, atc_divider and atc_basis_gen with the model, bit for bit."""

import argparse
import random
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "model"))

from atc_model import basis, correlator, divider  # noqa: E402

BENCH_DIR = Path(__file__).resolve().parent
RTL_FILES = ["atc_clock_gate.v", "atc_pipe.v", "atc_corr_mult.v", "atc_correlator.v",
             "atc_div_channel.v", "atc_divider.v", "atc_basis_gen.v"]
MODEL_FILES = [ROOT / "tests" / "models" / "ICGx1_ASAP7_75t_R.v"]
FWD_FLOOR_RESET = 0x100000
DIVIDER_LATENCY = 11
POP_TO_ACC = 5
LOAN_LATENCY = 3
ROW_PERIOD_TWO_UNITS = 45
BASIS_ABORT_AT = 100

# Each mutant is one small fault in a copy of the RTL, used to show that the checks catch it.
MUTANTS = {
    "divider_truncates": ("atc_div_channel.v", "{1'b0, quotient} + 19'd1", "{1'b0, quotient} + 19'd0"),
    "correlator_sign": ("atc_correlator.v", "pair_rf_q <= product_2 - product_3",
                        "pair_rf_q <= product_2 + product_3"),
    "basis_rounding": ("atc_basis_gen.v", "sum_q <= {{2{product_3[31]}}, product_3} + 34'd8192",
                       "sum_q <= {{2{product_3[31]}}, product_3} + 34'd8191"),
    "divider_latency": ("atc_divider.v", "(step == 4'd8)", "(step == 4'd9)"),
}


# HELPERS

def hex_bits(value, bits):
    return format(value & ((1 << bits) - 1), "0%dx" % ((bits + 3) // 4))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sample_word(sample, last):
    word = 0
    for position, field in enumerate(sample):
        word |= (field & 0xFFFF) << (16 * position)
    return word | (int(last) << 96)


def random_sample(rng, scale=32767):
    return tuple(rng.randint(-scale - 1, scale) for _ in range(6))


def gap(rng, busy):
    if not busy:
        return 0
    return rng.choice([0, 0, 0, 0, 1, 2, 5])


class Checker:
    def __init__(self, name):
        self.name = name
        self.errors = []

    def expect(self, condition, message):
        if not condition and len(self.errors) < 20:
            self.errors.append(message)
        return condition

    def report(self):
        if self.errors:
            print("%s: FAIL" % self.name)
            for line in self.errors:
                print("  " + line)
        else:
            print("%s: pass" % self.name)
        return not self.errors


def read_log(path):
    lines = path.read_text().split("\n")
    if not any(line.startswith("END") for line in lines):
        raise RuntimeError("%s has no END line: the bench did not finish" % path)
    return [line.split() for line in lines if line.strip()]


# SIMULATION

def compile_bench(work, top, rtl_dir):
    sources = [str(rtl_dir / name) for name in RTL_FILES] + [str(path) for path in MODEL_FILES]
    binary = work / (top + ".vvp")
    subprocess.run(["iverilog", "-g2012", "-Wall", "-Wno-timescale", "-s", top, "-o", str(binary),
                    str(BENCH_DIR / (top + ".v"))] + sources, check=True)
    return binary


def run_bench(work, top, rtl_dir, stimulus):
    binary = compile_bench(work, top, rtl_dir)
    stim_path = work / (top + ".stim")
    log_path = work / (top + ".log")
    stim_path.write_text(stimulus)
    if log_path.exists():
        log_path.unlink()
    result = subprocess.run(["vvp", "-n", str(binary), "+stim=" + str(stim_path),
                             "+log=" + str(log_path)], capture_output=True, text=True, check=True)
    for line in result.stdout.splitlines():
        if line.startswith("FAIL"):
            raise RuntimeError("%s: %s" % (top, line))
    return read_log(log_path)


# CORRELATOR AND DIVIDER

def correlator_cases(rng):
    cases = []
    cases.append(("random", [random_sample(rng) for _ in range(1024)], FWD_FLOOR_RESET, True))
    cases.append(("zero_forward",
                  [(r[0], r[1], 0, 0, r[4], r[5]) for r in (random_sample(rng) for _ in range(1024))],
                  FWD_FLOOR_RESET, False))
    cases.append(("full_scale", [(-32768,) * 6] * 1024, FWD_FLOOR_RESET, False))
    forward = [random_sample(rng) for _ in range(1024)]
    cases.append(("gamma_plus_one", [(s[0], s[1], s[2], s[3], s[2], s[3]) for s in forward], 0, True))
    cases.append(("gamma_minus_one",
                  [(s[0], s[1], s[2], s[3], min(-s[2], 32767), min(-s[3], 32767)) for s in forward],
                  0, False))
    small = [random_sample(rng, 200) for _ in range(1024)]
    cases.append(("saturate_high",
                  [(s[0], s[1], s[2], s[3], 120 * s[2], 120 * s[3]) for s in small], 0, True))
    cases.append(("saturate_quadrature",
                  [(s[0], s[1], s[2], s[3], -120 * s[3], 120 * s[2]) for s in small], 0, False))
    near = [random_sample(rng, 3) for _ in range(1024)]
    energy = correlator.correlate(near)[2]
    cases.append(("floor_equal", near, energy, True))
    cases.append(("floor_above", near, energy + 1, False))
    for index in range(4):
        amplitude = rng.choice([100, 3000, 32767])
        cases.append(("random_%d" % index, [random_sample(rng, amplitude) for _ in range(1024)],
                      rng.randint(0, 1 << 40), index % 2 == 0))
    return cases


def correlator_stimulus(rng, cases):
    lines = []
    expected = []
    for position, (name, samples, floor, busy) in enumerate(cases):
        if position == 3:
            # A capture cut by flush after 300 samples, followed by a whole one.
            lines.append("C 1024 %s 300" % hex_bits(floor, 44))
            lines.extend("%d %s" % (gap(rng, busy), hex_bits(sample_word(s, False), 97))
                         for s in samples)
        lines.append("C %d %s -1" % (len(samples), hex_bits(floor, 44)))
        for index, sample in enumerate(samples):
            lines.append("%d %s" % (gap(rng, busy), hex_bits(sample_word(sample, index == len(samples) - 1), 97)))
        expected.append((name, samples, floor))
    drained = [random_sample(rng) for _ in range(515)]
    lines.append("D 515")
    lines.extend("%d %s" % (gap(rng, True), hex_bits(sample_word(s, i == 514), 97))
                 for i, s in enumerate(drained))
    loans = []
    corners = [-32768, 32767, -1, 0, 1]
    for _ in range(300):
        a = [rng.choice(corners) if rng.random() < 0.2 else rng.randint(-32768, 32767) for _ in range(6)]
        b = [rng.choice(corners) if rng.random() < 0.2 else rng.randint(-32768, 32767) for _ in range(6)]
        loans.append((a, b))
    lines.append("M %d" % len(loans))
    for a, b in loans:
        lines.append("%s %s" % (hex_bits(sample_word(a, False), 96), hex_bits(sample_word(b, False), 96)))
    return "\n".join(lines) + "\n", expected, loans


def check_correlator(log, expected, loans, inject):
    checker = Checker("correlator and divider")
    events = {}
    for fields in log:
        events.setdefault(fields[0], []).append(fields[1:])
    pops = events.get("POPEDGE", [])
    lasts = events.get("LASTPOP", [])
    accs = events.get("ACC", [])
    divs = events.get("DIV", [])
    checker.expect(len(events.get("FLUSHED", [])) == 1, "the flush record did not run")
    checker.expect(len(accs) == len(expected),
                   "%d accumulations for %d whole captures (a flushed capture must give none)"
                   % (len(accs), len(expected)))
    checker.expect(len(pops) == len(lasts) == len(divs) == len(accs),
                   "event counts: pops %d, last_pop %d, acc %d, div %d"
                   % (len(pops), len(lasts), len(accs), len(divs)))
    for fields in events.get("NOTREADY", []):
        checker.expect(False, "in_ready low during pass 1 at cycle %s" % fields[0])
    for fields in events.get("BASVALID", []):
        checker.expect(False, "bas_valid high while discarding at cycle %s" % fields[0])
    checker.expect(len(events.get("DLAST", [])) == 1,
                   "%d discard_last pulses for one drained stream" % len(events.get("DLAST", [])))

    for index, (name, samples, floor) in enumerate(expected):
        if index >= min(len(pops), len(lasts), len(accs), len(divs)):
            break
        rf_i, rf_q, ff = correlator.correlate(samples)
        gamma_i, gamma_q = divider.divide(rf_i, rf_q, ff)
        low = divider.low_signal(ff, floor)
        if inject and index == 2:
            gamma_i ^= 1
        pop = int(pops[index][0])
        acc_cycle, got_i, got_q, got_ff = accs[index]
        div_cycle, got_gi, got_gq, got_low = divs[index]
        checker.expect(int(lasts[index][0]) == pop + 1,
                       "%s: last_pop at %s, pop edge %d" % (name, lasts[index][0], pop))
        checker.expect(int(acc_cycle) == pop + POP_TO_ACC,
                       "%s: acc_valid %d cycles after the pop edge" % (name, int(acc_cycle) - pop))
        checker.expect(int(div_cycle) == int(acc_cycle) + DIVIDER_LATENCY,
                       "%s: divider latency %d" % (name, int(div_cycle) - int(acc_cycle)))
        got = (signed(int(got_i, 16), 44), signed(int(got_q, 16), 44), int(got_ff, 16))
        checker.expect(got == (rf_i, rf_q, ff),
                       "%s: accumulators %s, model %s" % (name, got, (rf_i, rf_q, ff)))
        got_gamma = (signed(int(got_gi, 16), 16), signed(int(got_gq, 16), 16))
        checker.expect(got_gamma == (gamma_i, gamma_q),
                       "%s: gamma %s, model %s" % (name, got_gamma, (gamma_i, gamma_q)))
        checker.expect(int(got_low) == int(low), "%s: low_signal %s, model %d" % (name, got_low, low))

    products = events.get("MUL", [])
    checker.expect(len(products) == len(loans) + 4, "%d multiplier samples" % len(products))
    for index in range(LOAN_LATENCY, min(len(products), len(loans) + LOAN_LATENCY)):
        a, b = loans[index - LOAN_LATENCY]
        word = int(products[index][1], 16)
        for unit in range(6):
            got = signed(word >> (32 * unit), 32)
            checker.expect(got == a[unit] * b[unit],
                           "multiplier %d: %d * %d gave %d" % (unit, a[unit], b[unit], got))
    return checker.report()


# DIVIDER

def divider_cases(rng):
    top = (1 << 43) - 1
    full = (1 << 44) - 1
    cases = []
    for rf in (0, 1, -1, top, -(1 << 43)):
        cases.append((rf, -rf if rf != -(1 << 43) else top, 0, 0))
    for ff in (1, 3, 1 << 16, 1 << 17, (1 << 42) + 12345, full):
        for ratio in (0, 1, -1, 4, -4):
            cases.append((ratio * ff - (ratio > 0), ratio * ff + (ratio < 0), ff, ff))
        for rf in (4 * ff - 1, 4 * ff, 4 * ff + 1, ff - 1, ff, ff + 1):
            rf = max(min(rf, top), -(1 << 43))
            cases.append((rf, -rf, ff, ff + 1))
    for numerator in (1, 3, 65535, 65536, 65537, 32767, 98303):
        cases.append((numerator, -numerator, 1 << 16, 0))
        cases.append((-numerator, numerator, 1 << 17, 0))
    cases.append((top, -(1 << 43), full, full))
    cases.append((-(1 << 43), top, 1, 1 << 43))
    for _ in range(400):
        ff = rng.randint(1, (1 << rng.randint(1, 44)) - 1)
        if rng.random() < 0.7:
            rf_i = (rng.randint(-40000, 40000) * ff) >> 15
            rf_q = (rng.randint(-40000, 40000) * ff) >> 15
        else:
            rf_i = rng.randint(-(1 << 43), top)
            rf_q = rng.randint(-(1 << 43), top)
        rf_i = max(min(rf_i, top), -(1 << 43))
        rf_q = max(min(rf_q, top), -(1 << 43))
        cases.append((rf_i, rf_q, ff, rng.randint(0, full)))
    low = -(1 << 43)
    return [(max(min(rf_i, top), low), max(min(rf_q, top), low), ff, min(floor, full))
            for rf_i, rf_q, ff, floor in cases]


def divider_stimulus(rng, cases):
    lines = []
    for index, (rf_i, rf_q, ff, floor) in enumerate(cases):
        busy = rng.randint(1, 10) if index % 5 == 1 else 0
        if index % 37 == 36:
            busy = -rng.randint(1, 10)
        lines.append("%d %s %s %s %s %d" % (rng.choice([0, 0, 1, 3]), hex_bits(rf_i, 44),
                                            hex_bits(rf_q, 44), hex_bits(ff, 44),
                                            hex_bits(floor, 44), busy))
    return "\n".join(lines) + "\n"


def check_divider(log, cases, stimulus, inject):
    checker = Checker("divider")
    records = stimulus.strip().split("\n")
    ins = [int(fields[1]) for fields in log if fields[0] == "IN"]
    outs = [fields[1:] for fields in log if fields[0] == "OUT"]
    accepted = []
    kept = []
    position = 0
    for index, record in enumerate(records):
        busy = int(record.split()[-1])
        if busy >= 0:
            accepted.append(ins[position] if position < len(ins) else -1)
            kept.append(cases[index])
        position += 2 if busy > 0 else 1
    checker.expect(len(ins) == position, "%d requests seen, %d driven" % (len(ins), position))
    checker.expect(len(outs) == len(kept),
                   "%d results for %d requests not flushed" % (len(outs), len(kept)))
    for index, (rf_i, rf_q, ff, floor) in enumerate(kept[:len(outs)]):
        gamma = divider.divide(rf_i, rf_q, ff)
        low = divider.low_signal(ff, floor)
        if inject and index == 7:
            gamma = (gamma[0], gamma[1] ^ 0x10)
        cycle, got_i, got_q, got_low = outs[index]
        checker.expect(int(cycle) - accepted[index] == DIVIDER_LATENCY,
                       "case %d: latency %d" % (index, int(cycle) - accepted[index]))
        got = (signed(int(got_i, 16), 16), signed(int(got_q, 16), 16))
        checker.expect(got == gamma, "case %d (rf %d %d, ff %d): gamma %s, model %s"
                       % (index, rf_i, rf_q, ff, got, gamma))
        checker.expect(int(got_low) == int(low), "case %d: low_signal %s, model %d" % (index, got_low, low))
    return checker.report()


# BASIS GENERATOR

def basis_cases(rng):
    def gain(value_i, value_q):
        return (value_i, value_q)

    def stream(scale=32767, zero_forward=False):
        samples = []
        for _ in range(basis.STREAM_SAMPLES):
            s = random_sample(rng, scale)
            if zero_forward:
                s = (s[0], s[1], 0, 0, s[4], s[5])
            samples.append(s)
        return samples

    corners = [(-32768, -32768, -32768, -32768, 0, 0), (32767, 32767, 32767, 32767, 0, 0),
               (-32768, 32767, 32767, -32768, 0, 0)]
    full = [rng.choice(corners) if rng.random() < 0.5 else random_sample(rng) for _ in range(basis.STREAM_SAMPLES)]

    # Half gain makes every odd forward value a rounding tie in x. With unit gain, x = 23170 on
    # one axis gives |x|**2 = 8192 in Q2.14, so x|x|**2 is odd and x|x|**4 lands on a tie.
    odd = [(s[0], s[1], s[2] | 1, s[3] | 1, 0, 0) for s in stream()]
    axis = [(-23170, 0), (23170, 0), (0, -23170), (0, 23170), (23170, 23170)]
    ties = [(s[0], s[1]) + rng.choice(axis) + (0, 0) if rng.random() < 0.7 else s for s in stream()]
    return [
        ("random_ready", stream(), gain(rng.randint(12000, 20000), rng.randint(-4000, 4000)), 0, False),
        ("flushed", stream(), gain(rng.randint(12000, 20000), rng.randint(-4000, 4000)), 1, True),
        ("random_backpressure", stream(), gain(rng.randint(-20000, -12000), rng.randint(-4000, 4000)), 1, True),
        ("zero_forward", stream(zero_forward=True), gain(0x4000, 0), 3, False),
        ("saturation", full, gain(0x7FFF, 0x7FFF), 2, True),
        ("negative_gain", full, gain(-32768, 0), 1, False),
        ("pace_45", stream(20000), gain(rng.randint(14000, 18000), rng.randint(-3000, 3000)), 3, True),
        ("pace_90", stream(), gain(0x4000, 0), 2, False),
        ("ties_half_gain", odd, gain(0x2000, 0), 0, False),
        ("ties_unit_gain", ties, gain(0x4000, 0), 1, True),
    ]


def basis_stimulus(rng, cases):
    lines = [str(len(cases))]
    for name, samples, (gain_i, gain_q), mode, busy in cases:
        lines.append("%s %d %d %d" % (hex_bits((gain_q << 16) | (gain_i & 0xFFFF), 32), len(samples), mode,
                                      BASIS_ABORT_AT if name == "flushed" else -1))
        for index, sample in enumerate(samples):
            lines.append("%d %s" % (gap(rng, busy), hex_bits(sample_word(sample, index == len(samples) - 1), 97)))
    return "\n".join(lines) + "\n"


def check_basis(log, cases, inject):
    checker = Checker("basis generator")
    elements = [fields[1:] if fields[0] == "E" else ["flush"] for fields in log if fields[0] in ("E", "FLUSH")]
    stalls = [fields[1:] for fields in log if fields[0] == "STALL"]
    position = 0
    for name, samples, (gain_i, gain_q), mode, _busy in cases:
        rows = basis.basis_rows(samples, gain_i, gain_q)
        if name == "flushed":
            # what left before the flush must be a prefix of the rows of the samples sent
            expected = [element for row in basis.basis_rows(samples[:BASIS_ABORT_AT], gain_i, gain_q)
                        for element in row]
            count = 0
            while position < len(elements) and elements[position] != ["flush"]:
                word = int(elements[position][3], 16)
                got = (signed(word, 32), signed(word >> 32, 32))
                checker.expect(count < len(expected) and got == expected[count],
                               "flushed stream element %d: %s" % (count, got))
                checker.expect(elements[position][2] == "0", "flushed stream: elem_last before the flush")
                position += 1
                count += 1
            checker.expect(position < len(elements), "flushed stream: no flush seen")
            print("  %-20s %d elements before the flush" % (name, count))
            position += 1
            continue
        if inject and name == "saturation":
            rows[100][9] = (rows[100][9][0] + 128, rows[100][9][1])
        first = position
        for row_index, row in enumerate(rows):
            for column, (value_i, value_q) in enumerate(row):
                if position >= len(elements):
                    checker.expect(False, "%s: element stream ends at row %d" % (name, row_index))
                    return checker.report()
                _cycle, got_col, got_last, got_data = elements[position]
                position += 1
                last = row_index == len(rows) - 1 and column == 12
                word = int(got_data, 16)
                got = (signed(word, 32), signed(word >> 32, 32))
                checker.expect(int(got_col) == column and int(got_last) == int(last),
                               "%s row %d: column %s last %s, expected %d %d"
                               % (name, row_index, got_col, got_last, column, last))
                checker.expect(got == (value_i, value_q), "%s row %d column %d: %s, model %s"
                               % (name, row_index, column, got, (value_i, value_q)))
        span = int(elements[position - 1][0]) - int(elements[first][0])
        rate = span / (len(rows) - 1)
        print("  %-20s %d rows, %.1f cycles per row" % (name, len(rows), rate))
        if mode == 0:
            checker.expect(rate < ROW_PERIOD_TWO_UNITS,
                           "%s: %.1f cycles per row is slower than the QR demand" % (name, rate))
    checker.expect(position == len(elements), "%d extra elements" % (len(elements) - position))
    for cycle, consumed in stalls:
        checker.expect(False, "consumer stalled at cycle %s after %s elements" % (cycle, consumed))
    return checker.report()


# MAIN

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--inject", action="store_true",
                        help="corrupt one expected value per unit; every unit must then fail")
    parser.add_argument("--mutant", choices=sorted(MUTANTS),
                        help="run on a copy of the RTL with one known fault; the run must fail")
    parser.add_argument("--work", default=str(ROOT / "build" / "corr" / "unit"))
    options = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            print("FAIL %s not found" % tool)
            return 1

    work = Path(options.work) / ("seed%d" % options.seed)
    work.mkdir(parents=True, exist_ok=True)
    rtl_dir = ROOT / "rtl"
    if options.mutant:
        file_name, old, new = MUTANTS[options.mutant]
        mutant_dir = work / ("mutant_" + options.mutant)
        mutant_dir.mkdir(exist_ok=True)
        for name in RTL_FILES:
            text = (rtl_dir / name).read_text()
            if name == file_name:
                if old not in text:
                    print("FAIL mutant %s does not apply to %s" % (options.mutant, name))
                    return 1
                text = text.replace(old, new, 1)
            (mutant_dir / name).write_text(text)
        rtl_dir = mutant_dir

    rng = random.Random(options.seed)
    results = []

    cases = correlator_cases(rng)
    stimulus, expected, loans = correlator_stimulus(rng, cases)
    log = run_bench(work, "tb_corr_div", rtl_dir, stimulus)
    results.append(check_correlator(log, expected, loans, options.inject))

    cases = divider_cases(rng)
    stimulus = divider_stimulus(rng, cases)
    log = run_bench(work, "tb_divider", rtl_dir, stimulus)
    results.append(check_divider(log, cases, stimulus, options.inject))

    cases = basis_cases(rng)
    log = run_bench(work, "tb_basis", rtl_dir, basis_stimulus(rng, cases))
    results.append(check_basis(log, cases, options.inject))

    if all(results):
        print("CORR UNIT PASS (seed %d)" % options.seed)
        return 0
    print("CORR UNIT FAIL (seed %d)" % options.seed)
    return 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Check atc_qr_mult against a plain product in every configuration that the QR engine uses."""
import argparse
import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))

# (instances, A_WIDTH, B_WIDTH, A_SIGNED, B_SIGNED, SQUARE)
CONFIGURATIONS = [
    ("u_c_r_i, u_c_r_q, u_c_x_i, u_c_x_q", 28, 17, 1, 0, 0),
    ("u_s_x_sum", 29, 18, 1, 1, 0),
    ("u_x_q_difference, u_x_i_sum", 28, 19, 1, 1, 0),
    ("u_s_i_r_i, u_s_q_r_q, u_s_i_r_q, u_s_q_r_i", 28, 18, 1, 1, 0),
    ("u_square", 20, 20, 1, 1, 1),
    ("u_slope", 14, 8, 0, 0, 0),
    ("u_newton", 20, 21, 0, 0, 0),
    ("u_y1", 20, 20, 0, 0, 0),
    ("u_angle", 20, 20, 1, 0, 0),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl", "atc_qr_mult.v"))
    parser.add_argument("--vectors", type=int, default=100000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    bench = os.path.join(HERE, "tb_qr_mult.v")
    failed = 0
    with tempfile.TemporaryDirectory() as work:
        for instances, a_width, b_width, a_signed, b_signed, square in CONFIGURATIONS:
            binary = os.path.join(work, "mult.vvp")
            overrides = {
                "A_WIDTH": a_width, "B_WIDTH": b_width, "A_SIGNED": a_signed,
                "B_SIGNED": b_signed, "SQUARE": square, "VECTORS": args.vectors, "SEED": args.seed,
            }
            command = ["iverilog", "-g2005", "-o", binary, "-s", "tb_qr_mult"]
            command += [f"-Ptb_qr_mult.{name}={value}" for name, value in overrides.items()]
            command += [args.rtl, bench]
            subprocess.run(command, check=True)
            result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True)
            lines = result.stdout.strip().splitlines()
            passed = result.returncode == 0 and any(line.startswith("PASS") for line in lines)
            label = f"{a_width}x{b_width} signed {a_signed}/{b_signed} square {square} ({instances})"
            print(("PASS " if passed else "FAIL ") + label)
            if not passed:
                failed += 1
                print("\n".join(lines[-6:]) + result.stderr)
    print("qr_mult: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Taper table generator.

Prints a T-point raised-cosine table in unsigned Q1.15, entry d-1 for
distance d = 1..T:  round(2^15 * (1 - cos(pi * d / (T + 1))) / 2).
With --sv it prints the SystemVerilog literal used for the reset table in
rtl/imb_pkg.sv (T = 64); otherwise one hex value a line for test cases.
"""
import argparse
import math


def raised_cosine(length):
    return [round(32768 * 0.5 * (1 - math.cos(math.pi * d / (length + 1))))
            for d in range(1, length + 1)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--length", type=int, default=64)
    parser.add_argument("--sv", action="store_true")
    args = parser.parse_args()
    values = raised_cosine(args.length)
    if args.sv:
        rows = []
        for start in range(0, len(values), 8):
            chunk = ", ".join("16'h%04x" % v for v in values[start:start + 8])
            rows.append("    " + chunk)
        print(",\n".join(rows))
    else:
        for v in values:
            print("%04x" % v)


if __name__ == "__main__":
    main()

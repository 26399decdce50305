#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eq_model as eq

HERE = os.path.dirname(os.path.abspath(__file__))
BLOCKS = os.path.join(HERE, "..", "tests", "cases", "blocks")
READINGS = os.path.join(HERE, "..", "tests", "cases", "readings")
DIGITS = 4


def pass_variances(cases):
    metas = eq.read_hex(os.path.join(cases, "meta.hex"))
    priors = eq.read_hex(os.path.join(cases, "priors.hex"))
    result = []
    for b, word in enumerate(metas):
        mod = eq.unpack_meta(word)[0]
        for p in range(3):
            pass_priors = None
            if p:
                first = (2 * b + p - 1) * eq.VECTORS
                pass_priors = [eq.unpack_llr_vector(value) for value in priors[first:first + eq.VECTORS]]
            result.append(eq.pass_variance(pass_priors, mod))
    return result


def write_readings(directory, cases=BLOCKS):
    os.makedirs(directory, exist_ok=True)
    eq.write_hex(os.path.join(directory, "variances.hex"), pass_variances(cases), DIGITS)


def main():
    parser = argparse.ArgumentParser(description="write the expected variance readings of the block test vectors")
    parser.add_argument("--cases", default=BLOCKS)
    parser.add_argument("--out", default=READINGS)
    args = parser.parse_args()
    write_readings(args.out, args.cases)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_check.py         Chain lengths and data from a scan shift log
# ----------------------------------------------------------------------
"""scan_check.py LOG --flops N --limit L [--chains C]"""

import argparse
import re
import sys

import numpy

HEADER = re.compile(r"^SCAN chains (\d+) cycles (\d+)$")
SAMPLE = re.compile(r"^SCAN (\d+) ([01xz]+) ([01xz]+)$")


def read_log(path):
    chains = cycles = None
    inputs, outputs = [], []
    ended = False
    for line in open(path, errors="replace"):
        line = line.strip()
        if not line.startswith("SCAN"):
            continue
        if line == "SCAN end":
            ended = True
            continue
        header = HEADER.match(line)
        sample = SAMPLE.match(line)
        if header:
            chains, cycles = int(header.group(1)), int(header.group(2))
        elif sample and chains and len(sample.group(2)) == chains and len(sample.group(3)) == chains:
            if int(sample.group(1)) != len(inputs):
                sys.exit(f"scan_check: cycle {sample.group(1)} out of order")
            inputs.append(sample.group(2)[::-1])
            outputs.append(sample.group(3)[::-1])
        else:
            sys.exit(f"scan_check: unparsed line: {line[:120]}")
    if chains is None or not ended or len(inputs) != cycles:
        sys.exit(f"scan_check: incomplete log {path}: {len(inputs)} of {cycles} cycles, end {'seen' if ended else 'missing'}")
    return chains, inputs, outputs


def bits(column):
    value = {"0": 0, "1": 1}
    return numpy.array([value.get(bit, -1) for bit in column], dtype=numpy.int8)


# Every SDFH passes QN on, so a chain of odd length inverts
def fit_length(stimulus, response, limit):
    cycles = len(stimulus)
    if (stimulus < 0).any():
        return [], "unknown scan input"
    fits = []
    for length in range(1, min(limit + 1, cycles - 64)):
        expected = stimulus[:cycles - length] ^ (length & 1)
        if numpy.array_equal(response[length:], expected):
            fits.append(length)
    return fits, ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--flops", type=int, required=True)
    parser.add_argument("--limit", type=int, required=True)
    parser.add_argument("--chains", type=int)
    args = parser.parse_args()

    chains, inputs, outputs = read_log(args.log)
    if args.chains is not None and chains != args.chains:
        sys.exit(f"scan_check: {chains} chains in the log, {args.chains} expected")

    failures = 0
    total = 0
    print("chain  length  polarity    result")
    for chain in range(chains):
        stimulus = bits([row[chain] for row in inputs])
        response = bits([row[chain] for row in outputs])
        fits, reason = fit_length(stimulus, response, args.limit)
        if len(fits) == 1:
            length = fits[0]
            known_early = int((response[:length] >= 0).sum())
            if known_early:
                reason = f"{known_early} known bits before the chain was filled"
        elif not fits:
            reason = reason or "no length fits the output"
        else:
            reason = f"lengths {fits[:4]} all fit"
        if reason:
            failures += 1
            print(f"{chain:<5}  {'-':>6}  {'-':<10}  FAIL {reason}")
            continue
        total += length
        polarity = "inverted" if length & 1 else "true"
        print(f"{chain:<5}  {length:>6}  {polarity:<10}  pass")

    print(f"scan flops on chains {total}, in the netlist {args.flops}")
    if failures == 0 and total != args.flops:
        failures += 1
        print("FAIL the chains do not hold every scan flop exactly once")
    if failures:
        print(f"SCAN FAIL: {failures} of {chains} chains")
        sys.exit(1)
    print(f"SCAN PASS: {chains} chains")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ==========================================================================
# check_scan.py : judge scan shift traces against the chain listings
# ==========================================================================

import argparse
import pathlib
import re
import sys

# Fewest compared cycles that count as a match
MIN_OVERLAP = 64

# Each level: NAME:CHAINS:TRACE:LISTING, or with hardened blocks
# NAME:CHAINS:TRACE:LISTING:BLOCK_LISTING:BLOCKS, whose chains take the
# lowest port indices, one block after another
parser = argparse.ArgumentParser()
parser.add_argument("levels", nargs="+")
args = parser.parse_args()


def read_listing(path):
    lengths = {}
    counted = {}
    chain = None
    for line in path.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if fields[0] == "chain":
            chain = int(fields[1])
            lengths[chain] = int(fields[5])
            counted[chain] = 0
        elif chain is not None:
            counted[chain] += 1
    for chain, length in lengths.items():
        if counted[chain] != length:
            sys.exit(f"{path}: chain {chain} gives length {length} but lists {counted[chain]} cells")
    return lengths


def read_trace(path):
    inputs = []
    outputs = []
    finished = False
    for line in path.read_text().splitlines():
        match = re.match(r"SCAN \d+ ([01xz]+) ([01xzXZ]+)$", line)
        if match:
            inputs.append(match.group(1)[::-1])
            outputs.append(match.group(2).lower()[::-1])
        elif line.startswith("SCAN END"):
            finished = True
    return inputs, outputs, finished


def check_level(spec):
    fields = spec.split(":")
    level = fields[0]
    chains = int(fields[1])

    # Expected length by port index
    expected = read_listing(pathlib.Path(fields[3]))
    if len(fields) > 4:
        block = read_listing(pathlib.Path(fields[4]))
        width = max(block) + 1
        for copy in range(int(fields[5])):
            for chain, length in block.items():
                expected[copy * width + chain] = length

    # Trace, one line a cycle with bits printed MSB first
    inputs, outputs, finished = read_trace(pathlib.Path(fields[2]))
    if not finished or not inputs:
        print(f"{level}: FAIL the simulation did not finish its shift")
        return 0, chains
    cycles = len(inputs)

    # The bit applied at cycle t leaves a chain of L stages at t + L,
    # inverted once a stage
    def matches(chain, source, delay, invert):
        for cycle in range(delay, cycles):
            bit = outputs[cycle][chain]
            if bit not in "01" or int(bit) != int(inputs[cycle - delay][source]) ^ invert:
                return False
        return True

    delays = range(1, cycles - MIN_OVERLAP + 1)

    # For a failing chain, what its output follows instead
    def diagnose(chain):
        for source in [chain] + [other for other in range(chains) if other != chain]:
            for delay in delays:
                for invert in (delay % 2, 1 - delay % 2):
                    if matches(chain, source, delay, invert):
                        polarity = "" if invert == delay % 2 else ", wrong polarity"
                        return f"follows scan_in[{source}] {delay} cycles later{polarity}"
        unknown = sum(1 for cycle in range(cycles) if outputs[cycle][chain] not in "01")
        return f"matches no scan input, {unknown} of {cycles} cycles X or Z"

    passed = 0
    failed = 0
    for chain in range(chains):
        length = expected.get(chain)
        if length is None:
            verdict, note = "FAIL", f"not in the listing, {diagnose(chain)}"
        elif length > cycles - MIN_OVERLAP:
            verdict, note = "FAIL", f"listed {length}, too long for {cycles} cycles"
        elif matches(chain, chain, length, length % 2):
            verdict, note = "PASS", f"length {length}, {'inverted' if length % 2 else 'true'} at scan_out"
        else:
            verdict, note = "FAIL", f"listed {length}, {diagnose(chain)}"
        print(f"{level} chain {chain:2d}: {verdict} {note}")
        if verdict == "PASS":
            passed += 1
        else:
            failed += 1

    for chain in sorted(set(expected) - set(range(chains))):
        print(f"{level} chain {chain:2d}: FAIL listed but has no scan port")
        failed += 1
    return passed, failed


total_passed = 0
total_failed = 0
for spec in args.levels:
    passed, failed = check_level(spec)
    total_passed += passed
    total_failed += failed
print(f"{total_passed} passed, {total_failed} failed")
sys.exit(1 if total_failed else 0)

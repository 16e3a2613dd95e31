#!/usr/bin/env python3
import argparse
import csv
import math
import sys
from collections import defaultdict
from pathlib import Path

CHAINS = 16
# Trace timing in clock periods from the rising edge: inputs change at 0.25,
# outputs are read at 0.875.
INPUT_AT = 0.25
SAMPLE_AT = 0.875


def expected_latency(rows):
    time = INPUT_AT
    for row in rows[1:-1]:
        falling = row["edge"] == "fall"
        if row["kind"] == "flop":
            time = math.floor(time - 0.5) + 1.5 if falling else math.floor(time) + 1
        elif row["kind"] == "lockup":
            # Open while the clock of the flop before it is low
            phase = time - math.floor(time)
            open_phase = phase < 0.5 if falling else phase >= 0.5
            if not open_phase:
                time = math.floor(time) + (1.0 if falling else 0.5)
        else:
            raise ValueError(f"element kind {row['kind']} not known")
    return math.ceil(time - SAMPLE_AT)


def read_chains(path):
    if not Path(path).is_file():
        raise ValueError(f"chain list {path} is missing")
    chains = defaultdict(list)
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            chains[int(row["chain"])].append(row)
    if sorted(chains) != list(range(CHAINS)):
        raise ValueError(f"chain list has chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    for index, rows in chains.items():
        rows.sort(key=lambda row: int(row["position"]))
        if rows[0]["kind"] != "in" or rows[-1]["kind"] != "out":
            raise ValueError(f"chain {index} does not run from a scan input to a scan output")
    return chains


def read_trace(path):
    if not Path(path).is_file():
        raise ValueError(f"scan trace {path} is missing")
    inputs, outputs = [], []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 3 or len(words[1]) != CHAINS or len(words[2]) != CHAINS or int(words[0]) != number - 1:
            raise ValueError(f"{path} line {number} not understood: {line}")
        # Bit strings are written most significant first
        inputs.append(words[1][::-1])
        outputs.append(words[2][::-1])
    if not inputs:
        raise ValueError(f"{path} is empty")
    return inputs, outputs


def matches(inputs, outputs, chain, latency):
    wrong = []
    for cycle in range(latency, len(outputs)):
        if outputs[cycle][chain] != inputs[cycle - latency][chain]:
            wrong.append(cycle)
    return wrong


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="chain list of the stitched layout")
    parser.add_argument("--trace", required=True, help="cycle trace of the scan shift bench")
    args = parser.parse_args()

    try:
        chains = read_chains(args.chains)
        inputs, outputs = read_trace(args.trace)
        expected = {index: expected_latency(rows) for index, rows in chains.items()}
    except ValueError as error:
        print(f"FAIL {error}")
        return 1

    faults = []
    longest = max(expected.values())
    if len(inputs) < 2 * longest + 64:
        print(f"FAIL the trace holds {len(inputs)} cycles, too few for chains of {longest}")
        return 1
    print("chain  flops  lockups  cycles  seen")
    for index in range(CHAINS):
        rows = chains[index][1:-1]
        flops = sum(1 for row in rows if row["kind"] == "flop")
        lockups = sum(1 for row in rows if row["kind"] == "lockup")
        latency = expected[index]
        wrong = matches(inputs, outputs, index, latency)
        seen = next((delay for delay in range(1, len(inputs) - longest)
                     if not matches(inputs, outputs, index, delay)), None)
        print(f"{index:5d}  {flops:5d}  {lockups:7d}  {latency:6d}  {seen if seen is not None else '-':>4}")
        if wrong:
            first = wrong[0]
            faults.append(f"chain {index} (sdram_dq[{index}] to sdram_dq[{index + CHAINS}]): {len(wrong)} cycles "
                          f"differ from the input {latency} cycles earlier, first at cycle {first} "
                          f"(out {outputs[first][index]}, in {inputs[first - latency][index]})"
                          f"{f'; the output matches at {seen} cycles' if seen else ''}")

    if faults:
        print("\n".join(f"FAIL {fault}" for fault in faults))
        return 1
    print(f"all {CHAINS} chains shift with their expected length")
    return 0


if __name__ == "__main__":
    sys.exit(main())

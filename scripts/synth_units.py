#!/usr/bin/env python3
# ===========================================================================
# synth_units.py : synthesized cells and registers by unit
# ===========================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict

UNITS = [
    (r"^search\.normalizer\.", "normalizer"),
    (r"^search\.g_aligned", "pair aligner"),
    (r"^search\.g_lane\[", "search lanes"),
    (r"^search\.", "search control and best pair"),
    (r"^ingress\.", "ingress"),
    (r"^input_buffer\.", "input buffer"),
    (r"^accumulator\.", "accumulator"),
    (r"^context_store\.", "context store"),
    (r"^egress\.", "egress"),
]

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "rd_out"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def unit_of(name):
    name = name.lstrip("\\")
    for pattern, unit in UNITS:
        if re.match(pattern, name):
            return unit
    return "top"


def main():
    parser = argparse.ArgumentParser(description="synthesized cells and registers by unit")
    parser.add_argument("netlist")
    args = parser.parse_args()

    text = open(args.netlist).read()
    start = text.find("module bps")
    if start < 0:
        print("synth_units: FAIL no module bps in the netlist", file=sys.stderr)
        return 1
    body = text[start:]

    cells = []
    for found in INSTANCE.finditer(body):
        kind, name, pins = found.groups()
        if kind in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        cells.append((kind, name.strip(), dict((pin, net.strip()) for pin, net in PIN.findall(pins))))
    if not cells:
        print("synth_units: FAIL no cell instances read", file=sys.stderr)
        return 1

    # Sequential cells and macros belong to the unit in their name. Logic
    # belongs to the unit of the registers, macros and ports it feeds, or
    # to "shared" when it feeds several units.
    loads = defaultdict(list)
    for index, (kind, name, pins) in enumerate(cells):
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append(index)

    def sequential(kind):
        return kind.startswith(("DFF", "SDF", "ICG", "fakeram"))

    reach = {}

    def units_fed(index):
        if index in reach:
            return reach[index]
        stack = [(index, False)]
        while stack:
            current, expanded = stack.pop()
            if current in reach:
                continue
            kind, name, pins = cells[current]
            if sequential(kind):
                reach[current] = frozenset([unit_of(name)])
                continue
            outputs = [net for pin, net in pins.items() if pin in OUTPUT_PINS]
            following = [load for net in outputs for load in loads.get(net, [])]
            if not expanded:
                stack.append((current, True))
                stack.extend((load, False) for load in following if load not in reach)
                continue
            fed = set()
            for load in following:
                fed |= reach.get(load, frozenset())
            if not following:
                fed.add("top")
            reach[current] = frozenset(fed)
        return reach[index]

    cell_count = Counter()
    register_count = Counter()
    for index, (kind, name, pins) in enumerate(cells):
        if sequential(kind):
            unit = unit_of(name)
            if kind.startswith(("DFF", "SDF")):
                register_count[unit] += 1
        else:
            fed = units_fed(index)
            unit = next(iter(fed)) if len(fed) == 1 else "shared"
        cell_count[unit] += 1

    order = [unit for _, unit in UNITS] + ["top", "shared"]
    print(f"{'Unit':<30}  {'Cells':>7}  {'Registers':>9}")
    for unit in order:
        if cell_count[unit]:
            print(f"{unit:<30}  {cell_count[unit]:>7,}  {register_count[unit]:>9,}")
    print(f"{'total':<30}  {sum(cell_count.values()):>7,}  {sum(register_count.values()):>9,}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

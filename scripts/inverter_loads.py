#!/usr/bin/env python3
"""usage: inverter_loads.py NETLIST

Counts the INVx1 cells of a synthesized netlist by what drives them and by
what they drive.
"""
import collections
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import synth_polarity  # noqa: E402


def kind(cells, name):
    master = cells[name][0].split("_ASAP7")[0]
    if master.startswith(("DFF", "SDF")):
        return "flop"
    if master.startswith("fake"):
        return "macro"
    if master.startswith("INV"):
        return "inverter"
    if master.startswith("BUF"):
        return "buffer"
    return "logic"


def main(path):
    cells, driver, loads = synth_polarity.read_netlist(path)
    sources = collections.Counter()
    sinks = collections.Counter()
    total = 0
    for name, (master, pins) in cells.items():
        if not master.startswith("INVx1_"):
            continue
        total += 1
        held = driver.get(pins.get("A"))
        sources["input port or constant" if held is None else kind(cells, held[0])] += 1
        readers = loads.get(pins.get("Y"), [])
        kinds = sorted({kind(cells, reader) for reader, _ in readers}) or ["output port"]
        sinks[" and ".join(kinds)] += 1
    print(f"INVx1 cells: {total}")
    print("driven by:")
    for what, count in sources.most_common():
        print(f"  {count:6d}  {what}")
    print("driving:")
    for what, count in sinks.most_common():
        print(f"  {count:6d}  {what}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])

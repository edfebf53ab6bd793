#!/usr/bin/env python3
"""usage: cell_types.py NETLIST [NETLIST]

Counts the cells of gate-level netlists by kind: flops, lockups and clock
gates, inverters, buffers (hold buffers, named hold*, apart), logic and
macros. With two netlists the counts stand side by side.
"""
import collections
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import synth_polarity  # noqa: E402

KINDS = ["flops", "lockups and clock gates", "INVx1", "other inverters", "hold buffers", "other buffers",
         "logic", "macros", "all"]


def kind(name, master):
    family = master.split("_ASAP7")[0]
    if family.startswith(("DFF", "SDF", "ASYNC")):
        return "flops"
    if family.startswith(("DLL", "DHL", "ICG")):
        return "lockups and clock gates"
    if family.startswith("fake"):
        return "macros"
    if family == "INVx1":
        return "INVx1"
    if family.startswith("INV"):
        return "other inverters"
    if family.startswith(("BUF", "HB")):
        return "hold buffers" if name.startswith("hold") else "other buffers"
    return "logic"


def count(path):
    cells, _, _ = synth_polarity.read_netlist(path)
    counts = collections.Counter()
    for name, (master, _) in cells.items():
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        counts[kind(name, master)] += 1
        counts["all"] += 1
    return counts


def main(paths):
    tables = [count(path) for path in paths]
    for label in KINDS:
        print(f"{label:24s}" + "".join(f"{table[label]:>10,d}" for table in tables))


if __name__ == "__main__":
    if not 2 <= len(sys.argv) <= 3:
        sys.exit(__doc__)
    main(sys.argv[1:])

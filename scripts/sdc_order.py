#!/usr/bin/env python3
"""Print an SDC with each run of library-cell derates in a fixed order.

write_sdc lists the derates of library cells in the order of its own cell map, which can differ
from one session to the next, so the hand-off SDC would not rebuild byte for byte. The order of
these lines does not change their meaning.
"""
import re
import sys

LIB_CELL_DERATE = re.compile(r"^set_timing_derate\s.*\[get_lib_cells \{([^}]*)\}\]\s*$")


def key(line):
    cell = LIB_CELL_DERATE.match(line).group(1)
    return (cell, "-late" in line.split(), line)


def main():
    lines = open(sys.argv[1]).read().splitlines()
    out = []
    run = []
    for line in lines + [None]:
        if line is not None and LIB_CELL_DERATE.match(line):
            run.append(line)
            continue
        out.extend(sorted(run, key=key))
        run = []
        if line is not None:
            out.append(line)
    sys.stdout.write("\n".join(out) + "\n")


main()

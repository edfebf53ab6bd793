#!/usr/bin/env python3
# Deliberate test bug: the divider of a synthesized netlist counts on through every reset request.
# The drivers of divider_next are replaced by a plain two-bit increment of the divider flops, so the
# holds and the release's take of phase 3 are gone and a divider that powers up unknown stays unknown.
import re
import sys

path = sys.argv[1]
text = open(path).read()
statements = text.split(";")


def find(pattern):
    found = [index for index, statement in enumerate(statements) if re.search(pattern, statement)]
    if len(found) != 1:
        sys.exit(f"{path}: {len(found)} statements match {pattern}")
    return found[0]


# DIVIDER OUTPUTS
# Both flops give QN, which is the inverted count.
inverted = []
for bit in (0, 1):
    flop = statements[find(rf"\\u_clock_reset\.divider\[{bit}\]\S* +\(")]
    match = re.search(r"\.QN\(([^()]+)\)", flop)
    if not match:
        sys.exit(f"{path}: divider[{bit}] has no QN")
    inverted.append(match.group(1).strip())

# INCREMENT
# divider_next[0] is QN of bit 0, divider_next[1] the XOR of both bits, which the inverted bits give too.
next_nets = [rf"\u_clock_reset.divider_next[{bit}] " for bit in (0, 1)]
replacements = [
    f"\n  BUFx2_ASAP7_75t_L fault_divider_next_0 (\n    .A({inverted[0]} ),\n    .Y({next_nets[0]})\n  )",
    f"\n  XOR2xp5_ASAP7_75t_L fault_divider_next_1 (\n    .A({inverted[0]} ),\n    .B({inverted[1]} ),\n"
    f"    .Y({next_nets[1]})\n  )",
]
for bit in (0, 1):
    driver = find(rf"\.(Y|QN)\(\\u_clock_reset\.divider_next\[{bit}\] \)")
    cell = re.search(r"^\s*(\w+) (\S+) +\(", statements[driver], re.M)
    print(f"{path}: divider_next[{bit}] driver {cell.group(1)} {cell.group(2)} replaced")
    statements[driver] = replacements[bit]

open(path, "w").write(";".join(statements))

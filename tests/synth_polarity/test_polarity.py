#!/usr/bin/env python3
"""usage: test_polarity.py [SYNTH_POLARITY]

Runs flow/synth_polarity.py (or the copy given) on small trial netlists and
checks the flops it picks and the inverters it counts.
"""
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
SCRIPT = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "flow", "synth_polarity.py")

FLOP = "DFFHQNx1_ASAP7_75t_L"
INVERTER = "INVx1_ASAP7_75t_L"


def shift_register(stages):
    """d -> s0 -> ... -> q, each stage read through an inverter, as the trial maps it."""
    lines = ["module trial (clk, d, q);", "  input clk;", "  input d;", "  output q;"]
    source = "d"
    for stage in range(stages):
        lines.append(f"  {FLOP} \\s{stage}$_DFF_P_  (.CLK(clk), .D({source}), .QN(n{stage}));")
        lines.append(f"  {INVERTER} i{stage} (.A(n{stage}), .Y(s{stage}));")
        source = f"s{stage}"
    lines.append(f"  BUFx2_ASAP7_75t_L b0 (.A({source}), .Y(q));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", [f"s{stage}$_DFF_P_" for stage in range(stages)]


def hold_flop():
    """A flop with logic in front (an AND) whose value is read by logic through an inverter."""
    text = "\n".join([
        "module trial (clk, a, b, q);",
        "  input clk;", "  input a;", "  input b;", "  output q;",
        "  AND2x2_ASAP7_75t_L g0 (.A(a), .B(b), .Y(x));",
        f"  {FLOP} \\r$_DFF_P_  (.CLK(clk), .D(x), .QN(n));",
        f"  {INVERTER} i0 (.A(n), .Y(r));",
        "  NOR2x1_ASAP7_75t_L g1 (.A(r), .B(a), .Y(q));",
        "endmodule",
    ]) + "\n"
    return text, ["r$_DFF_P_"]


def port_flop():
    """A flop fed straight from an input port and read through an inverter."""
    text = "\n".join([
        "module trial (clk, a, q);",
        "  input clk;", "  input a;", "  output q;",
        f"  {FLOP} \\r$_DFF_P_  (.CLK(clk), .D(a), .QN(n));",
        f"  {INVERTER} i0 (.A(n), .Y(r));",
        "  NOR2x1_ASAP7_75t_L g1 (.A(r), .B(a), .Y(q));",
        "endmodule",
    ]) + "\n"
    return text, ["r$_DFF_P_"]


def run(text, candidates):
    with tempfile.TemporaryDirectory() as folder:
        trial = os.path.join(folder, "trial.v")
        listed = os.path.join(folder, "candidates.txt")
        chosen = os.path.join(folder, "chosen.txt")
        open(trial, "w").write(text)
        open(listed, "w").write("\n".join(candidates) + "\n")
        result = subprocess.run([sys.executable, SCRIPT, trial, listed, chosen], capture_output=True, text=True)
        if result.returncode != 0:
            return None, result.stdout + result.stderr
        names = [line.strip() for line in open(chosen) if line.strip() and not line.startswith("#")]
        return names, result.stdout


def main():
    failures = 0

    def check(name, condition, detail):
        nonlocal failures
        print(f"{'PASS' if condition else 'FAIL'} {name}: {detail.strip()}")
        failures += 0 if condition else 1

    text, flops = shift_register(4)
    names, output = run(text, flops)
    counts = re.search(r"counted at sources (\d+) before, (\d+) after", output or "")
    check("shift register", names == ["s1$_DFF_P_", "s3$_DFF_P_"] and counts and counts.groups() == ("4", "0"),
          f"chosen {names}; {output}")

    names, output = run(text, flops[:2])
    check("candidates only", names is not None and set(names) <= set(flops[:2]), f"chosen {names}")

    text, flops = port_flop()
    names, output = run(text, flops)
    check("no tie behind a port", names == [], f"chosen {names}; {output}")

    text, flops = hold_flop()
    names, output = run(text, flops)
    check("tie behind logic", names == ["r$_DFF_P_"], f"chosen {names}; {output}")

    print(f"polarity tests: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

"""usage: synth_polarity.py TRIAL_NETLIST CANDIDATES CHOSEN
       synth_polarity.py --net-names NETLIST INVERTED RENAMES

Picks the flops that store the inverted value of their register, from a
trial netlist in which every flop stores its true value. CANDIDATES and
CHOSEN hold one instance a line. With --net-names, writes the wire renames
(old and new name, a line each) that give each inverted flop's QN net the
name of its register.
"""
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    cells = {}
    driver = {}
    loads = collections.defaultdict(list)
    for match in INSTANCE.finditer(text):
        kind, name, body = match.groups()
        if kind in ("module", "input", "output", "wire", "inout", "assign", "reg"):
            continue
        name = unescape(name.strip())
        pins = {pin: net for pin, net in PIN.findall(body)}
        cells[name] = (kind, pins)
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUTS or pin.startswith("rd_out"):
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return cells, driver, loads


def main(trial, candidates_file, out_file):
    cells, driver, loads = read_netlist(trial)
    candidates = {line.strip() for line in open(candidates_file) if line.strip() and not line.startswith("#")}


    def is_flop(name):
        return cells[name][0].startswith("DFFHQN")

    def is_inverter(name):
        return cells[name][0].startswith("INVx")

    flops = [name for name in cells if is_flop(name)]
    # A candidate without a name of its own, or merged in the trial, keeps
    # its polarity.
    missing = candidates - set(flops)
    candidates -= missing

    # Sources: ("flop", name) or ("net", net). Readers: fixed polarities, and
    # flops with the polarity they want before their own choice (edge).
    fixed = collections.defaultdict(set)
    readers = collections.defaultdict(list)
    source_of = {}

    def add_reader(source, polarity, load):
        name, pin = load
        if is_flop(name) and pin == "D":
            readers[source].append((name, polarity))
            source_of[name] = (source, polarity)
        else:
            fixed[source].add(polarity)

    for flop in flops:
        qn = cells[flop][1].get("QN")
        for load in loads.get(qn, []):
            name, pin = load
            if is_inverter(name):
                for inner in loads.get(cells[name][1]["Y"], []):
                    add_reader(("flop", flop), 0, inner)
            else:
                add_reader(("flop", flop), 1, load)

    for flop in flops:
        if flop in source_of:
            continue
        d = cells[flop][1].get("D")
        held = driver.get(d)
        if held and is_inverter(held[0]):
            net = cells[held[0]][1]["A"]
            source = ("net", net)
            for load in loads.get(cells[held[0]][1]["Y"], []):
                add_reader(source, 1, load)
            for load in loads.get(net, []):
                if load[0] != held[0]:
                    add_reader(source, 0, load)
        else:
            source = ("net", d)
            for load in loads.get(d, []):
                add_reader(source, 0, load)

    # COUNT AND FLIPS
    # A source (a flop's QN, or a logic net that feeds a flop) costs one
    # inverter when a reader wants the polarity that it does not give. QN is
    # the inverse of the register, or the register itself where the flop
    # stores inverted. A flop that reads a source wants the polarity of its
    # connection in the trial, inverted where it stores inverted itself.
    inverted = {}

    def choice(flop):
        return inverted.get(flop, 0)

    def cost(source):
        wanted = set(fixed[source])
        wanted.update(edge ^ choice(name) for name, edge in readers[source])
        given = {1 ^ choice(source[1])} if source[0] == "flop" else {0}
        return 1 if wanted - given else 0

    def local_cost(flop):
        total = cost(("flop", flop)) if ("flop", flop) in readers or ("flop", flop) in fixed else 0
        if flop in source_of:
            total += cost(source_of[flop][0])
        return total

    # A tie goes to inverted storage behind a logic cell, where the count's inverter
    # in front of the flop is mostly taken into that logic (an inverting mux
    # for a hold path, a NAND for an AND). A flop is never flipped back on a
    # tie, so the rounds end.
    def behind_logic(flop):
        if flop not in source_of or source_of[flop][0][0] != "net":
            return False
        held = driver.get(source_of[flop][0][1])
        return held is not None and not is_flop(held[0]) and not cells[held[0]][0].startswith("fake")

    sources = set(readers) | set(fixed)
    before = sum(cost(source) for source in sources)
    changed = True
    rounds = 0
    while changed and rounds < 20:
        changed = False
        rounds += 1
        for flop in sorted(candidates):
            old = local_cost(flop)
            inverted[flop] = 1 - choice(flop)
            new = local_cost(flop)
            if new < old or (new == old and choice(flop) and behind_logic(flop)):
                changed = changed or new < old
            else:
                inverted[flop] = 1 - inverted[flop]
    after = sum(cost(source) for source in sources)
    chosen = sorted(name for name in candidates if choice(name))
    with open(out_file, "w") as stream:
        stream.write("# Flops chosen to store the inverted value (flow/synth_polarity.py)\n")
        for name in chosen:
            stream.write(name + "\n")
    print(f"synth_polarity: {len(flops)} flops, {len(candidates)} candidates ({len(missing)} more not in the trial),"
          f" {len(chosen)} chosen to store inverted;"
          f" inverters counted at sources {before} before, {after} after, {rounds} rounds")


DECLARATION = re.compile(r"^\s*(wire|input|output|inout)\s+(?:\[\d+:\d+\]\s+)?(\\\S+|[A-Za-z_][\w$]*)\s*;", re.M)


def net_names(netlist, flops_file, out_file):
    """Renames that put each inverted flop's register name on its QN net."""
    cells, _, _ = read_netlist(netlist)
    declared = {}
    for kind, name in DECLARATION.findall(open(netlist).read()):
        if declared.get(unescape(name), "wire") == "wire":
            declared[unescape(name)] = kind
    renames = []
    left = []
    for flop in (line.strip() for line in open(flops_file)):
        if not flop or flop.startswith("#"):
            continue
        register = flop.split("$")[0]
        net = unescape(cells[flop][1]["QN"].strip())
        if net == register:
            continue
        if declared.get(net) != "wire":
            left.append(register)
            continue
        if register in declared:
            if declared[register] != "wire":
                left.append(register)
                continue
            renames.append((register, f"$inverted_alias${len(renames)}"))
        renames.append((net, register))
        declared[register] = "wire"
    with open(out_file, "w") as stream:
        for old, new in renames:
            stream.write(f"{old}\n{new}\n")
    print(f"synth_polarity: {sum(1 for _, new in renames if not new.startswith('$'))} QN nets take their"
          f" register's name, {len(left)} drive a port or a bus: {' '.join(left[:3])}")


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "--net-names":
        net_names(*sys.argv[2:])
    elif len(sys.argv) == 4:
        main(*sys.argv[1:])
    else:
        sys.exit(__doc__)

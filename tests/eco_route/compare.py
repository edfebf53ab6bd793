"""Compare the routed wires of the nets that kept them, before and after the probe's ECO route."""
import re
import sys


def routes(path):
    text = open(path).read()
    section = text.split("\nNETS ")[1].split("END NETS")[0]
    nets = {}
    for block in section.split(";")[:-1]:
        block = block.strip()
        if not block.startswith("-"):
            continue
        name = block.split()[1]
        at = block.find("+ ROUTED")
        nets[name] = re.sub(r"\s+", " ", block[at:]) if at >= 0 else ""
    return nets


def main():
    before, after, changed = routes(sys.argv[1]), routes(sys.argv[2]), set(open(sys.argv[3]).read().split())
    kept = [name for name in before if name in after and name not in changed and before[name]]
    moved = [name for name in kept if before[name] != after[name]]
    print(f"COMPARE {sys.argv[4]}: {len(kept)} nets kept their wires, {len(moved)} of them were routed again")


main()

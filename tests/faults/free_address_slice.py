#!/usr/bin/env python3
# Deliberate test bug: the read address port register of front_end loads on every edge, so a waiting
# address is replaced before arready. Planted in the given copy of rtl/front_end.sv.
import sys

path = sys.argv[1]
text = open(path).read()
enable = "    if (!m_axi_arvalid || m_axi_arready) begin\n      port_addr <= ar_addr;"
if text.count(enable) != 1:
    sys.exit(f"{path}: the address port register's enable was not found once")
open(path, "w").write(text.replace(enable, "    if (1'b1) begin\n      port_addr <= ar_addr;"))
print(f"{path}: the address port register loads on every edge")

#!/usr/bin/env python3
# Deliberate test bug: writes a copy of the front end whose address port register loads on every
# edge, so a waiting address is replaced before arready. The formal address-hold proof reads it
# through FORMAL_FRONT_END.
import sys

source, copy = sys.argv[1], sys.argv[2]
text = open(source).read()
enable = "    if (!m_axi_arvalid || m_axi_arready) begin\n      port_addr <= ar_addr;"
if text.count(enable) != 1:
    sys.exit(f"{source}: the address port register's enable was not found once")
open(copy, "w").write(text.replace(enable, "    if (1'b1) begin\n      port_addr <= ar_addr;"))
print(f"{copy}: {source} with the address port register loading on every edge")

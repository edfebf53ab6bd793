Clock-tree fault (faults_2)
===========================

The clock-tree check had no ``[[fault]]`` entry while every complete build failed it (faults_1). full_4b's final
database passes it at SS on the routed SPEF, so the entry ``clock_leaf_delayed`` now stands in the sign-off
configuration beside the other five.

The bad input is ``tests/faults/delay_clock_leaf.tcl`` from faults_1. It puts eight BUFx2 in series before the leaf
buffer with the most registers. The check reads ``final.odb`` with ``final_SS.spef``, in which the eight new nets have
no parasitics, and the buffers alone move the leaf past the clk_mem window.

We ran ``signoff run signoff/cumbia_ofmt.toml --only faults -j 3`` on full_4b's build with the configuration of commit
0dabe23. It took 189 s::

    PASS  faults       6 of 6 items passed, 189 s

The faulty copy of the clock-tree entry printed::

    FAULT 8 buffers before leaf buffer clkbuf_4_5__f_g_lane\[6\].u_decode_lane.u_recon_lane.cr_clk of 21 registers
    FAIL clk_mem: 21 of 17011 sinks outside 310..390 ps
    PASS clk_d2: 1322 sinks within 380..460 ps
    PASS clk_d4: 318 sinks within 380..460 ps
    CLOCK FAIL: 1 failures at SS

The entry runs the SS session in func mode only. The FF and shift sessions of ``make clock-tree`` report figures and
have no window, so no fault is planted for them.

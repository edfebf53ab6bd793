Cumbia-OFMT integration notes
=============================

Cumbia-OFMT is one hard block, ``cumbia_ofmt``, on the clk_mem clock of the memory PLL. Its AXI4 read port abuts the
fabric port on the west edge, its AXI4-Stream port faces the display compositor across a channel on the east edge, and
its configuration port joins the configuration network on the south edge. The block divides clk_mem by 2 and by 4
itself. No divided clock leaves the block. Its divider phase does, so that the neighbours divide their own clk_mem in
step with it.

These notes give what the chip team must connect and assume. Port and register behaviour is in the interface
specification. Sizes, clocking and the power grid are derived in the specification.


Clocks and reset
----------------

clk_mem comes from the memory PLL tree at 1066 MHz (938 ps). Inside the block the clk_mem tree is built to 350 ps at
SS from the clk_mem pin to every flop and macro clock pin, the same figure to which the fabric's tree is built. The
clk_d2 and clk_d4 trees are built to 420 ps from the same pin, divider included. The built figures of each domain are
in the clock-tree reports of the hand-off.

rst_n must be synchronous to clk_mem and released on a clk_mem edge, as for every block that divides clk_mem. It is
registered at the pin without a synchronizer, which is what fixes the phase of the divided clocks after reset. It must
be held low for at least 16 clk_mem cycles. rst_n also resets the fabric side of the AXI port. The fabric port must be
reset with it under the ARESETn rules and have no burst outstanding after it. The compositor and the configuration
network may stay out of reset while the block is reset. The block closes its stream and configuration ports on the
edge after rst_n is first sampled low and holds its divider for that edge and the two after it, so a neighbour that
follows div_phase completes no transfer after the block's resets have asserted. The interface specification gives
the edges in section Clocks and reset.

Divider phase
~~~~~~~~~~~~~

The block's divider is a 2-bit phase counter that counts up on every clk_mem edge in normal operation. clk_d2 is high in phases 0 and 2
and clk_d4 in phases 0 and 1. div_phase[1:0] comes from a register on clk_mem on the south edge. After each clk_mem
edge, div_phase + 1 is the phase that the divider takes on the next edge, and in a free-running divider div_phase
equals the phase. It is budgeted like any clk_mem output (281 ps, 30% of 938 ps, from the mean clk_mem arrival).

The compositor and the configuration network divide their own clk_mem, taken from the same memory PLL, in this phase:

- Their own 2-bit counter takes div_phase + 1 (modulo 4) on every clk_mem edge. That is the phase the block's counter
  takes on the same edge.
- Their clk_d2 and clk_d4 follow from that counter as in the block, and their divided trees are built to 420 ps from
  the clk_mem source, divider included, as the block's are.
- The port budgets below count from the mean arrival of clk_d2 and clk_d4 at the port registers on both sides.

The block's divider only ever steps on by one phase or holds, and a neighbour's counter follows each move, holds
included. Neither side's clk_d2 period is then shorter than two clk_mem cycles, nor its clk_d4 period shorter than
four, through every assertion and release of rst_n. After reset the first rising edges of clk_d2 and clk_d4 fall on
the same clk_mem edge, the sixth counted from the first edge that samples rst_n high. The block's logic first runs
two clk_d4 periods later.

Port budgets
~~~~~~~~~~~~

Every port is registered inside the block. The outputs that close in reset (m_axi_arvalid, m_axis_tvalid with TLAST
and TUSER, cfg_req_ready and cfg_rsp_valid) then pass one gate with the block's reset register. The budgets count from the mean clock arrival at the block's port registers and are what
the block is signed off with. The minimum delay is 0 on every port. An input must therefore hold until
that mean arrival, and an output does not change before it.

=================== ======= ========== ============ ============ ======== ====================================
Interface           Edge    Clock      Input delay  Output delay Load     Notes
=================== ======= ========== ============ ============ ======== ====================================
AXI4 read           west    clk_mem    420 ps       375 ps       4 fF     the fabric port abuts
AXI4-Stream         east    clk_d2     1030 ps      1030 ps      10 fF    across a channel
Configuration       south   clk_d4     1700 ps      1700 ps      6 fF
rst_n               south   clk_mem    281 ps                             30% of 938 ps
div_phase           south   clk_mem                 281 ps       6 fF     30% of 938 ps
Scan (shift mode)   south   scan_clk   3 ns         3 ns         6 fF     30% of 10 ns
=================== ======= ========== ============ ============ ======== ====================================

The block's constraints assume a BUFx4_ASAP7_75t_L driving every input. In shift mode every port is timed on scan_clk,
at 3 ns each way.

Clock trees of the receivers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets above hold only if the receiving registers are clocked where the block assumes, at the same 420 ps
insertion from the clk_mem source as the block's clk_d2 and clk_d4 sinks and in the same divider phase. An earlier
version of the block sent clk_d2 and clk_d4 out from the level of its port registers (design review, R2-1). A
compositor that built a tree of, say, 200 ps on that clock clocked its registers 200 ps late, and neither block's
sign-off saw it. With the phase exported instead, each side builds its divided trees from its own clk_mem, and the
only signal that crosses for the clocks is div_phase, which is timed on clk_mem like any other output.

Clock-tree reports
~~~~~~~~~~~~~~~~~~

``make clock-tree`` writes the built figures of the trees on the sign-off database, with the SPEF of each corner, to
build/checks/clock_tree/integration_SS.txt and integration_FF.txt. Each report covers both modes. In func mode every
time counts from the clk_mem pin. In shift mode scan_mode is 1, scan_clk reaches all three trees through the clock
muxes, and the times count from the scan_clk pin. The sinks are the flop and SRAM clock pins, and in both modes each
is counted in the domain of its functional clock. The two divider flops and their lockup latches are left out. Times
are in ps with the OCV derates of the constraints taken off.

============= ======================================================================================================
Column        Meaning
============= ======================================================================================================
mode          func or shift
domain        clk_mem, clk_d2 or clk_d4, the functional clock of the sinks
sinks         Number of sinks in the domain
min           Earliest rising-edge arrival at a sink (insertion delay)
mean          Mean insertion delay over the sinks
max           Latest insertion delay
skew          max less min
leaf_slew     Worst slew at a sink clock pin of the domain. The sink is named under the table
gates         Buffers, inverters, clock gates and clock muxes between the pin and the sinks, each counted once
buffers       Buffers among the gates
inverters     Inverters among the gates
clock_gates   Clock gates among the gates
muxes         Clock muxes among the gates
============= ======================================================================================================

A gate that drives sinks of more than one domain, such as the clk_mem mux, is counted in each. In func mode the
clk_d2 and clk_d4 counts include the clk_mem branch up to their divider flop and the gates after it, and the flop
itself is not counted. The dummy loads that the tree builder hangs on clock nets drive no sink and are not counted
either.

A second table gives the data arrival of div_phase[1:0] at its port, the latest (max) and the earliest (min), from the
clk_mem pin in func mode and from the scan_clk pin in shift mode. A figure that could not be measured stands as none,
with its reason at the end of the report, and the check then fails. The windows of the specification are judged by
the same target at SS and are not repeated in these reports.


Known risks
~~~~~~~~~~~

``make risk-report`` writes the figures of the requirements' known risks on the sign-off database at SS and FF to
build/checks/risk_report/. On full_7 (runs/full_7.rst):

=============================================== ============================================================
Risk                                            full_7
=============================================== ============================================================
Row-buffer read, clk_mem to clk_d2              setup +360.3 ps (SS), hold +915.3 ps (FF), no hold buffer
Crossbar around the bank macros                 +143.6 ps into its registers, +453.5 ps on to the banks (SS)
Bank area congestion at global route            M2 at 80.1%, no overflow
Configuration registers to the lanes            +565.6 ps (SS), worst slew 104.1 ps
Left-neighbour add and clamp                    +28.2 ps (SS)
Bit-reader loop                                 +37.6 ps (SS)
=============================================== ============================================================

The row-buffer read has no hold buffer because its hold multicycle moves the check back one clk_mem period. The
add and clamp of g_lane[6] is the block's worst setup path.

Edges and pins
--------------

========= ======================================================== ======= =======
Edge      Pins                                                     Count   Layer
========= ======================================================== ======= =======
West      m_axi_* (AXI4 read), clk_mem                             324     M4
East      m_axis_* (AXI4-Stream)                                   261     M4
South     cfg_* (configuration), rst_n, div_phase, scan_*          106     M5
========= ======================================================== ======= =======

clk_mem sits at the south end of the west edge, next to the divider and reset logic. The stream pins lie on the east
edge below the chroma line buffer. The configuration pins take the middle of the south edge, and rst_n and the scan
pins and div_phase its west end. Each bus is placed as one group. The LEF of the hand-off gives the exact positions.


Scan
----

The block is full scan with 16 chains on scan_in[15:0] and scan_out[15:0]. Two modes are constrained:

========= =========== ========= =================================================================
Mode      scan_mode   scan_en   Use
========= =========== ========= =================================================================
func      0           0         Normal operation
shift     1           1         scan_clk (100 MHz) on every flop, divider included, through the
                                block's own clock muxes
========= =========== ========= =================================================================

scan_mode is static. It switches the block's clock muxes and must not change while the block runs. scan_en is also the
test enable of every clock gate and must be held low in functional operation. The chains are stitched in the layout
and their lengths lie within 10% of each other. In full_7 chains 0 to 4 hold 1,163 flops and chains 5 to 15 hold
1,162, 18,597 flops in all. A shift takes 1,163 scan_clk cycles at 100 MHz.

Four lockup latches (DLLx1) sit where a chain passes from one clock tree to the next. They are, in shift order:

======= ========== ================ =====================
Chain   Position   Latch            Inverted at its input
======= ========== ================ =====================
1       158        scan_lockup_0    yes
1       476        scan_lockup_1    no
1       507        scan_lockup_3    no
1       509        scan_lockup_2    yes
======= ========== ================ =====================

The chain list views/cumbia_ofmt_chains.txt gives every element of every chain in shift order from scan_in, with
whether an odd number of inversions lies between scan_in and its scan input, and whether the flop holds its
register's value or the inverse. About a third of the flops hold the inverse, since synthesis stores a register
inverted where that saves an inverter. Such a flop is named ``<register>_inverted`` and gives the register on its
output, so a bit read out of the chain for it is the register's inverse before the chain's own inversions are taken
into account. ``make views`` writes the list from the final database with the other views, ahead of the sign-off run,
whose rebuilt check compares it with the committed copy. It is committed from full_8.

The RTL has scan_out tied low, and chip-level RTL simulation sees no chain. Only the final netlist has them.


Power
-----

The block has one supply, VDD and VSS, at 0.63 V at SS. Its supply pins are straps on M7, the top supply layer, which
is also the top signal layer. The chip grid must connect to them on M7 or above.

The block's static IR drop share is 2% of the supply per rail, 12.6 mV on VDD and 12.6 mV on VSS, counted from the
block's M7 pins. The chip grid's drop down to those pins adds to it and must fit in what the chip budget leaves after
the block's share. On the bench workload at SS the block draws 71.3 mW (full_7, sign-off's power check): 26.2 mW of
standard cells and 45.1 mW of macros, each macro counted at its Liberty power plus the locked addition, so that no
macro counts less than the requirements' 4.0, 2.5, 2.5 and 1.5 mW. Sign-off's static drop at that power is 4.01 mV
(0.64%) on VDD and 3.99 mV (0.63%) on VSS (runs/full_7.rst).


Views
-----

``make views`` writes the hand-off views of the final database to build/flow/views. It depends on the final stage,
so it runs whatever part of the flow is out of date first. The text views are then copied into views/ and committed.
If the design is not signed off, the README says so and the views come from the best routed database.

============================= ================================ ========= ===================================================
View                          File                             Committed Contents
============================= ================================ ========= ===================================================
LEF                           cumbia_ofmt.lef                  yes       Abstract with signal pins on M4 and M5, supply
                                                                         straps on M7, obstructions
Liberty, func mode            cumbia_ofmt_SS.lib and _FF       yes       Timing model of the block, late library. Arcs
                                                                         through the macros are estimates
Liberty, func mode, early     cumbia_ofmt_SS_early.lib,        yes       Early library of the same model
                              cumbia_ofmt_FF_early.lib
Liberty, shift mode           cumbia_ofmt_shift_SS.lib,        yes       Timing model in shift mode, late library
                              cumbia_ofmt_shift_FF.lib
Liberty, shift mode, early    cumbia_ofmt_shift_SS_early.lib,  yes       Early library of the shift-mode model
                              cumbia_ofmt_shift_FF_early.lib
SDC, func mode                cumbia_ofmt_func.sdc             yes       The block's func constraints as the final session
                                                                         applied them
SDC, shift mode               cumbia_ofmt_shift.sdc            yes       The same for shift mode
Scan chain list               cumbia_ofmt_chains.txt           yes       Every chain element in shift order, from
                                                                         the chain trace of ``make scan-shift``
GDS                           cumbia_ofmt.gds                  no        Final layout of the routed database
Netlist                       cumbia_ofmt.v                    no        Final gate-level netlist with the scan chains,
                                                                         without fill, tap and decap cells
SPEF, SS and FF               cumbia_ofmt_SS.spef and _FF      no        Parasitics extracted from the final layout
============================= ================================ ========= ===================================================

Every committed view starts with a comment that names the make target and the design commit it was built from. The
design commit is the last commit that changed rtl/, constraints/ or flow/, so a commit of documents alone does not
change the views. It is followed by "with local changes" when those folders differ from the commit. Sign-off
rebuilds the views and compares them with the committed ones (the rebuilt check), Liberty figures within 1% or 0.5
ps.

GDS, netlist and SPEF are built but not committed, because of their size. In build/flow/views they are links to the
final stage's own files, and ``make views`` builds them with the rest. A single one is built by its file in the final
stage, for example ``make build/flow/final.gds``. The netlist and the SS SPEF come with build/flow/final.odb, and the
FF SPEF with build/flow/final_FF.lib.

The clock-tree reports of the hand-off give the insertion delay, skew, leaf slew and gate count of clk_mem, clk_d2
and clk_d4 at SS and FF in both modes, and the arrival of div_phase at its port. They come from ``make clock-tree``
(scripts/clock_tree.tcl) and are described under Clocks and reset, Clock-tree reports.

Timing models
~~~~~~~~~~~~~

Each corner and mode has a late and an early Liberty library of the cell cumbia_ofmt. The late library is read for
max paths and the early one for min paths, in OpenSTA with ``read_liberty -max`` and ``read_liberty -min``. Both have
the same pins and the same setup and hold arcs. They differ in the clock-to-output delays and slews, which are the
latest and the earliest of the block's own timing.

Every arc counts from the block's pins and is related to one clock pin, clk_mem in func mode and scan_clk in shift
mode. The chip level times its own drivers and wires up to the pins. The setup and hold arcs were measured with the
BUFx4_ASAP7_75t_L drive of the port budgets, and the budgets' loads are points of the output tables.

The arcs carry the block's derates, those of the SRAMs included. The chip level must therefore set a derate of 1.0 on
the block's instance, for cell delays and for checks, and derate its own cells and nets as usual:

.. code-block:: tcl

   foreach type {cell_delay cell_check} {
     foreach side {early late} {
       set_timing_derate -$type -$side 1.0 [get_cells $ofmt_instance]
     }
   }

The stream and configuration ports are related to clk_mem too. At the chip level their far side is the neighbour's own
clk_d2 or clk_d4, divided in the exported phase, and the paths through these pins are timed from clk_mem at the
block's pin with the division as multicycle. Both divided clocks rise on the clk_mem edge into phase 0, so the
multicycle moves the timed clk_mem edge to the one that launches or captures. These crossings take the divided
clock's uncertainty from the block's constraints, in both directions.

========== ========= ================================== ==================================
Pins       Far side  Inputs, toward the block           Outputs, from the block
========== ========= ================================== ==================================
m_axis_*   clk_d2    -setup -end 2, -hold -end 1        -setup -start 2, -hold -start 1
cfg_*      clk_d4    -setup -end 4, -hold -end 3        -setup -start 4, -hold -start 3
========== ========= ================================== ==================================

In its own timing the block takes back the pessimism of the divider and clock mux that a port register shares with
the register its budget counts from, 29.9 ps on clk_d2 and 27.8 ps on clk_d4 at SS (run record, Liberty models from
the block's own timing on full_2). The model keeps that path at its full derate, because a neighbour's tree shares
only the chip's clk_mem with it. A chip level therefore reads up to that much less slack on these ports than the
block's own timing does.

The shift-mode libraries relate every port to scan_clk, as the shift constraints time them, with no multicycle.

``make check-model`` times the block as one cell of its model, late and early library, in a top level with the
block's port budgets, drive, loads, uncertainty and global derates and the rules above. A budget that counts from a
register of the block goes in as a plain number with the common-path credit of that register, so that the top level
asks for what the block asked for. Each port's setup and hold slack is compared with the flat timing of the final
database and its SPEF, at SS and FF, in func mode and, with the shift libraries, in shift mode, where every port is
timed on scan_clk. Every port must agree within 1 ps or 1% of its slack.

On full_2 every port agrees to 0.0 ps at SS and FF in both modes (run record, Liberty models from the block's own
timing on full_2), and on full_4b every port is within the bound at SS and FF in both modes (runs/full_4.rst). The
models of full_6 (release 1.0) and of full_7 (release 1.1) pass at SS and FF in both modes (runs/full_6.rst,
runs/full_7.rst). The check's flat sessions of the block take about 6 minutes each on 3 threads and are kept while
their inputs are older.


Software notes
--------------

Registers are reached by packets on the configuration network. A write is a header word with bit 31 set and the
register word index in bits 11:2, followed by the data word. A read is a header word with bit 31 clear, and it gets
one response word. Writes have no response.

Starting a frame
~~~~~~~~~~~~~~~~

1. Write FRAME_SIZE, FORMAT, HDR_BASE_LO and _HI, PAY_BASE_LO and _HI, CROP_X and CROP_Y.
2. Write CTRL.START.
3. Wait for STATUS.BUSY to fall, or for FRAME_COUNT to step.
4. Read the error bits in STATUS[11:8] and clear them by writing 1 to each.

The parameters are copied into the datapath when the frame starts. Parameter writes while BUSY is high therefore
affect only the next frame. Requests take effect in packet order.

Back-to-back frames
~~~~~~~~~~~~~~~~~~~

For frames without a gap, write the next frame's registers while the current one runs and START_PENDING is low, then
write CTRL.START. The start is held, STATUS.START_PENDING is set, and the next frame starts as soon as the running
frame's last beat has been accepted. Only one start is held. Until START_PENDING falls the parameter registers belong
to the held frame and must not be rewritten. A START written while one is already held is dropped and sets ERR_START.

Abort
~~~~~

A write of CTRL.ABORT stops the frame and resets the datapath, and the registers keep their values. STATUS.ABORT_BUSY
is high until the datapath is out of reset. The configuration port keeps working throughout, and STATUS can be polled.
The stream port first finishes the stripe line that it has started, or whose row-buffer reads began before the drain,
ending it with TLAST. The abort therefore completes only once the compositor has taken the rest of that line. A start
pending at an ABORT write is cancelled. A START written with the ABORT or after it is held and runs after the abort. A
frame whose last beat has not been accepted when the ABORT takes effect does not count in FRAME_COUNT.

Errors
~~~~~~

A bad header, a payload overrun or an AXI error response turns the tile concerned mid-grey and sets ERR_HEADER,
ERR_PAYLOAD or ERR_AXI. The frame still completes with its full pixel count, and the stream keeps its length and
markers. The error bits are sticky until software clears them, and an error in the same cycle as the clearing write
keeps its bit set. The cases are listed in the interface specification, section Errors.

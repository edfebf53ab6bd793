Synthesis at LANES = 7, 8 and 10
================================

The plan sets LANES within 7 to 10 to come nearest 50,000 cells. We synthesized the RTL of commit 551fa66 with the
ORFS settings of ``flow/config.mk`` and ``VERILOG_TOP_PARAMS="LANES N"`` at 8 and 10, and took LANES = 7 from the
flow's own synthesis of the same commit.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Cell area (um2, macros included)
   * - 7
     - 74,186
     - 18,860.5
   * - 8
     - 80,194
     - 19,731.8
   * - 10
     - 93,801
     - 21,663.5

Each lane costs about 6,000 cells, so even 7 lanes leave the block about 48% over the planned 50,000. We set
LANES = 7, the nearest. The workload still gives 8000 pixels per 1000 clk_d2 cycles at 7 lanes (goal 7470), since
output, not decode, bounds it.

The plan's estimate undercounted the flops. A lane holds its 1024-bit payload buffer, 320 bits of chroma, a 160-bit
luma line and its output word, about 1,900 flops, and the whole block has 18,582. ASAP7's DFFHQN has only an inverted
output, and the flow keeps DFFHQx4 out of synthesis because it has no scan twin, so synthesis adds 13,855 INVx1 cells
next to the flops. Those inverters are 19% of the count.

From ``reports/asap7/cumbia_ofmt/base/synth_stat.txt`` of the LANES = 7 run::

    74186 1.89E+04 cells
    18582  DFFHQNx1_ASAP7_75t_L
    13855  INVx1_ASAP7_75t_L
       35  ICGx1_ASAP7_75t_L

Not checked here: the count after placement at 8 and 10 lanes, and the throughput at 10 lanes.

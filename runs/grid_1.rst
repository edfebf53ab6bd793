Power grid from the measured power (grid_1)
===========================================

The sign-off IR check of full_1 measured a static drop of 5.92% on VDD and 5.19% on VSS against 2%. We derived the
grid again from the measured power and judged it on full_1's own placement, before any routing. The grid stage
(``flow/pdn.tcl``) was run on a copy of full_1's ``7_detail_place`` database with its supply wires and pins removed,
and again on a copy of its ``8_cts`` database, which holds the clock trees and hold buffers. The drop was measured on
both with ``make ir-placed`` (``scripts/ir_placed.tcl``) at the power of full_1's sign-off power check.

.. image:: grid_1_drop.png
   :width: 600

The picture shows the worst drop at the cell pins in each 1 um square on the placement, VDD on the left and VSS on
the right, from blue at no drop to red at 12.6 mV. Grey squares hold no pin.

Causes
------

The old grid was sized for 4.2 mW of standard cells, and full_1 measured 26.3 mW. The locked macro figures now give
45.1 mW of macros, of which the four fetch FIFO register files draw 5.9 mW each (their own Liberty power) over
8.36 x 28 um. That is 40 uA/um2, six times the density of the row-buffer RAMs. Their M5 straps at 2.16 um met the
core M6 only every 18.36 um, so most of the drop was in the M5 span and in the few M5 to M6 cuts over each register
file. On full_1's placement the old grid gives 24.2 mV on VDD and 26.0 mV on VSS at the register files, and about
11 mV in the rows between M6 straps.

On the tree database the worst points are the ends of rows beside a macro. The rows stop 4 um short of a macro's
east and west edges, so such a row is fed from one side only, up to a whole M5 pitch away. The clock buffers that
drive the macro clock pins sit exactly there. A BUFx12 of 28 uW at the end of 4 um of rail (M1 and M2, 27.9 ohm/um)
drops 5 mV on its own. With the core M5 still at 10.8 um, the new grid gave 9.65 mV on VDD on the tree database at
``clkbuf_macro_4`` (31.1, 161.7), 4.5 um from the nearest strap, against 5.7 mV a few um further into the row.

Fix
---

* Power: 26.3 mW of standard cells and each macro at its Liberty power in full_1 plus the locked addition (4.0,
  3.0, 2.6 and 5.9 mW for the 256x128, 256x64, 64x256 and 64x64).
* Core M5 at 5.4 um (was 10.8), at the offset that brings a VDD and a VSS strap closest to every row end beside a
  macro. The grid stage finds 11 such ends, each within 4.08 um of a strap.
* Core M6 at 10.8 um (was 18.36) and M7 at 10.8 um (was 11.88), with an M7 pair centred on the fetch FIFO column.
* The macro grids have no halo, so the core M5 straps run on up to the macro edge and feed the first rows above and
  below each macro.
* The register files have their own grid: M5 at 1.08 um and M6 at 2.7 um over the macro, joined to the M4 pins and to
  the M7 pair above.

From ``logs/3_pdn.log`` of the floorplan database::

    PDN power: macros 45.2 mW, standard cells 26.3 mW
    PDN M1+M2 rails 27.9 ohm/um: M5 pitch up to 19.2 um -> 5.4 um (at most 5.4 for row ends)
    PDN M5 offset 5.292 um: 11 row ends beside macros, each within 4.08 um of a strap
    PDN M5 0.12 um 3.86 ohm/um: M6 pitch up to 23.0 um -> 10.8 um
    PDN M6 0.288 um 1.32 ohm/um: M7 pitch up to 19.1 um -> 10.8 um
    PDN fetch FIFO: M5 1.08 um, M6 2.7 um, M7 pair centred at x = 22.34 um

Results
-------

.. list-table::
   :header-rows: 1

   * - Database, rail
     - Old grid
     - New grid
   * - Placement, VDD
     - 24.24 mV, 3.85%, fetch FIFO slice 0 (22.3, 150.0)
     - 3.67 mV, 0.58%, west edge row (2.4, 92.6)
   * - Placement, VSS
     - 26.02 mV, 4.13%, fetch FIFO slice 2 (22.3, 94.0)
     - 3.61 mV, 0.57%, west edge row (2.9, 92.3)
   * - Clock tree, VDD
     - 36.98 mV, 5.87%, clock buffer above bank 1 (145.6, 127.2)
     - 7.91 mV, 1.26%, ``clkbuf_macro_4`` beside FIFO slice 0 (31.1, 161.7)
   * - Clock tree, VSS
     - 26.02 mV, 4.13%, fetch FIFO slice 2 (22.3, 94.0)
     - 7.71 mV, 1.22%, ``clkbuf_macro_4`` (31.1, 162.0)
   * - Fetch FIFO macros, worst rail (placement)
     - 26.0 mV
     - 2.7 mV
   * - Supply wires per net, M5 / M6 / M7
     - 803 / 619 / 1,763 um2
     - 1,174 / 1,054 / 1,939 um2
   * - M2 to M5 via stacks per net
     - 4,942
     - 9,258

The script fails on the old grid and passes on the new one::

    IR FAIL VDD 24.24 mV 3.85% (limit 2.0%) at x = 22.3 um, y = 150.0 um, u_front_end.u_fetch_fifo.g_slice\[0\].u_regfile.u_macro
    IR FAIL VSS 26.02 mV 4.13% (limit 2.0%) at x = 22.3 um, y = 94.0 um, u_front_end.u_fetch_fifo.g_slice\[2\].u_regfile.u_macro
    IR PASS VDD 3.67 mV 0.58% (limit 2.0%) at x = 2.4 um, y = 92.6 um, input4959
    IR PASS VSS 3.61 mV 0.57% (limit 2.0%) at x = 2.9 um, y = 92.3 um, u_front_end.r_data\[174\]$_DFF_P_

The script sets the layer resistances that the sign-off check uses (the platform's extraction values per um times the
layer's minimum width, and per cut for vias) and feeds the grid at its M7 pins. It takes each instance's power from
the sign-off power table and adds the locked macro additions. At placement 17.1 of the 26.3 mW belong to cells that
exist then, and the power of the clock trees and hold buffers is spread over them in proportion to their own (a scale
of 1.539). The tree database holds every cell of the table, so its figures carry the clock buffers where they are. On the old
grid it gives 36.98 mV on VDD in the first row above the banks, where sign-off measured 37.3 mV on the routed block.
Its 26.02 mV on VSS at the register files scales to sign-off's 32.7 mV at the 1.5 mW per register file that full_1
still added.

M1 and M2 are unchanged. The denser M5 doubles the M2 to M5 via stacks, which take M3 and M4 only under the M5
straps, and the register-file grid adds M4 to M5 cuts on the macro pins only.

check_placement passes on the placed database with the new grid. The grid stage took 2 min 16 s on the floorplan
database (1.3 GB).

Not checked
-----------

Global and detailed route with the new grid were not run, so the M5 and M6 overflow and the timing effect are not
known. The drop has not been measured by the sign-off IR check, which needs a routed database. The figures above use
full_1's placement and tree, and a new placement will move the clock buffers. Rows at the west and east core edges
are also fed from one side, and the core-edge rows carry the worst drop at placement.

First whole sign-off, base revision
===================================

The first whole sign-off ran on a frozen copy of flow run 016 (folder
``so1``, RTL at commit 13038ba, synthesis 82,798 cells), with
``signoff run signoff/pxa.toml -D run=so1 -j 6``, the kit's extra DRC rules
left out. It took 42 minutes and ended in SIGNOFF FAIL, with 26 checks
passed and four failed.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1422 s
   PASS  lvs          12 of 12 items passed, 2013 s
   PASS  routing      6 of 6 items passed, 2160 s
   PASS  gatesim      24 of 24 items passed, 2350 s
   PASS  ir           2 of 2 items passed, 2485 s
   FAIL  slack        33 of 36 items passed, 601 s
         fail hold/shift/slow_1p08V_125C: -0.12241 ns (at least 0), scan_in[2] to
         u_mac.g_lane[1].u_lane.partial_low[14]$_SDFFE_PP0P_/SCD
   FAIL  clocks       14 of 16 items passed, 1732 s
         fail slew/func/typ_1p20V_25C: 193.05 ps (at most 150),
         u_pixel.stage2_index[1]$_SDFF_PP0_/CLK; 59 of 10975 pins over
   FAIL  drc          3 of 4 items passed, 2354 s
         fail rule/M1.e: 4 of '5.16. M1.e Min. space of Metal1 lines ...'
         at (1180.32, 436.98) in pxa, (1417.44, 682.74) in pxa, ...
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for pxa-base

Figures of the run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst over modes and corners
     - +0.399 ns
   * - Hold slack, worst (shift mode, slow corner)
     - -0.122 ns
   * - Clock latency and skew of core_clk, registers only
     - 2.40 ns and 0.85 ns
   * - Power on the workload
     - 60.9 mW
   * - Static IR drop, worst rail, fed at the TopMetal1 pins
     - 0.20% (2.4 mV)
   * - Cell area, die area
     - 1.614 mm2, 6.887 mm2

Functional setup and hold are met in every mode at all three corners.
The hold miss comes from the scan ports: they are stitched after the port
buffers are placed, so ``scan_in[2]`` drives a scan input almost directly,
and the flow repairs hold with the functional constraints only. The clock
slew miss is at the tree's leaves at the typical corner. The four Metal1
markers lie on the edges of the rows beside the macros and are not traced
yet. All four misses stand in ``signoff/pending``. The project's own
clock check measures 0.856 ns of skew over every sink at the slow corner,
macro clock pins included, against the specification's 0.6 ns.

Partial run on flow run 020
---------------------------

Flow run 020 moved the clock tree's leaf buffers back to their registers
and timed the shift mode in every stage. A partial sign-off on a frozen
copy (folder ``so2``, ``--only slack,clocks,electrical,drc,routing,antenna``)
then gave:

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   FAIL  slack        36 of 37 items passed
         fail pending/hold/shift/*: nothing fails under the pending row
   FAIL  clocks       16 of 17 items passed
         fail pending/slew/*: nothing fails under the pending row
   PASS  routing      6 of 6 items passed
   OPEN  drc          3 of 4 items passed
         fail rule/M1.e: 14 of '5.16. M1.e Min. space of Metal1 lines ...'
         at (518.27, 682.74) in pxa, (429.60, 682.74) in pxa, ...
   figures: setup_slack_ns=0.53443 hold_slack_ns=0.034282

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 016 (so1)
     - Run 020 (so2)
   * - Worst setup slack
     - +0.399 ns
     - +0.534 ns
   * - Worst hold slack
     - -0.122 ns (shift)
     - +0.034 ns
   * - Register clock pins over 150 ps at typical
     - 59
     - 0
   * - Skew over every sink at slow, project's script
     - 0.856 ns
     - 0.541 ns
   * - M1.e markers
     - 4
     - 14

The two stale rows were removed. Each M1.e marker lies between an SRAM
macro's Metal1 at its top or bottom edge and a signal wire that the router
ran on Metal1 0.2 um outside the macro, for example net49721 from
(510.72, 682.92) to (611.52, 682.92) on its way into the window memory's
``A_ADDR[1]``. The router's own check passes these wires, so the fix is a
Metal1 keep-out along the macro edges before routing, which has not been
tried yet.

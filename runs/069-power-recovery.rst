Runs 069 to 079: the lp revision
================================

The lp revision lays the eco1 revision's function out again for less
workload power (doc/plan.rst, "Power recovery"). The measures come from
run 068's power table (``runs/power-068.rst``) and were judged after the
clock tree stage, before routing, on the flow's power report
(``make power-cts``, ``runs/power-report.rst``). Every run is built by
``make RUN=lp`` at 8 threads; runs 069 to 071 are trial folders of the
same make with the lp patch left out (``LP_PATCHES=``).

What the flow's report reads
----------------------------

The flow's report runs the locked bench's workload on each run's
synthesized netlist for its activity, and reports power at the typical
corner on the stage's database. Its clock network, logic and memories
read within 2.1% of sign-off's on runs 062 and 068, but the place-and-route
tool gives a register about half the internal power that sign-off's open
tool gives it with the same activity (16.98 against 30.09 mW on run 068),
so its register figure and its total only compare runs with each other.
On lp's netlist it also gave the vector buffer's write enable the duty of
its complement (0.963 against 0.037: the net that carries the synthesized
name is the inverted one after placement), which reads 4.0 mW of memory
power that the workload does not make. Sign-off's figure on the routed
layout is the one of record.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 40 16 36

   * - Run
     - Change
     - Flow power at the tree (mW)
     - Reading
   * - 069
     - eco1's RTL synthesized and laid out afresh with the final's
       settings, to the clock tree; no power measure
     - 49.06 (clock network 24.78, registers 16.92, logic 4.73,
       memories 2.63)
     - The reference for the measures at this stage
   * - 070
     - Run 069 with 4x leaf buffers (``CLOCK_LEAF_BUFFER``): 1,717
       leaves resized
     - 43.15 (clock network 18.94)
     - Saves 5.91 mW, of which 5.84 mW in the clock network, as the
       table predicted (5.9 mW). Setup +0.617 ns, hold +0.015 ns after
       the tree
   * - 071
     - Run 070 with the spare cells 1 um clear of the supply via pads
       (``SPARE_SUPPLY_CLEARANCE``), placement only
     - -
     - A spare flip-flop (13 um) found no room between two pads on any
       row, so a row's segment now widens by the sites that it skips. Once
       placed, 154 spare cells were legalized back within 1 um of a pad
       with the other cells, so lp holds its spares in place while the
       rest are legalized (run 072: 0 of 1,968 within the clearance)
   * - 072
     - lp: the RTL clock gates (``eco/lp-rtl.patch``, 88 gates), 4x
       leaves, spares clear of the pads, spare flip-flops on the nearest
       leaf of any branch
     - 37.07 (clock network 13.28, registers 12.04, logic 5.09,
       memories 6.66 of which 4.0 the enable read above)
     - The gates save 5.66 mW of the clock network and 4.78 mW of the
       registers' reading against run 070, for 0.33 mW more logic.
       Routing stopped: on global routing's estimate the pixel unit's gate
       took the clock 1.05 ns late, behind a 0.53 pF net from an 8x leaf
       to two gates 1.4 mm apart (hold -0.90 ns at fast, setup -1.58 ns at
       slow), and the repair that followed overflowed global routing
       (GRT-0232)
   * - 073
     - Run 072 with every tree net that reaches over 600 um split, one
       buffer a load
     - 45.83 (clock network 21.97)
     - 177 nets split with 1,005 16x buffers on the free-running tree:
       8.7 mW more. Not routed
   * - 074
     - Run 072 with only the tree nets to clock gates split over 600 um,
       with 8x buffers (``CLOCK_GATE_SPLIT_LENGTH``, ``_BUFFER``)
     - 37.22 (clock network 13.44)
     - 41 nets, 181 buffers: 0.16 mW. Global routing passed before its
       repair (7% of the die over capacity, "most such dies close"), but
       the repair buffered 6,650 wires over 500 um (4,181 on the final's
       run 062), most of them long only by the detours of a crowded route,
       and overflowed (GRT-0232)
   * - 075
     - Run 074 with the repair on global routes bounding wires at
       1,000 um (``ROUTE_MAX_WIRE_LENGTH``); the router's own optimum lies
       near 1,470 um
     - 37.22 (as run 074)
     - 3,199 buffers for 618 long wires; global routing closed, the
       router 0 violations, setup -0.748 ns on the extraction before the
       ECO stage. The ECO rounds closed timing (setup +0.045 ns, hold
       +0.028 ns at the start of round 3) but left 19 antenna nets and 2
       cut spacings, which its rounds did not look at; the ECO stage now
       repairs both after its rounds
   * - 076
     - Run 075 with the split buffers of a gate net kept for the gates
       (a tree buffer among the loads keeps the 16x), and the ECO stage's
       hold margin at 0.04 ns
     - 37.2 (as run 074)
     - On run 075 an 8x split buffer drove a 16x tree buffer 600 um away
       (0.37 ns of slew at its input), which put a lane subtree's clock
       0.4 ns late: the project's clock check read 3.484 ns of insertion
       and 0.624 ns of skew at slow. Run 076 read 2.971 ns and 0.636 ns:
       the new gates' small branches (lane read-back, push cycles,
       operands) stood 0.6 ns ahead of the latest sinks after the ECO
       rounds, against the 0.45 ns to which the stage balances them
   * - 077
     - Run 076 with the ECO stage balancing the clock's branches to within
       0.35 ns of the latest sink (``ECO_CLOCK_SKEW_TARGET``)
     - 37.2
     - Clock check 2.971 ns and 0.531 ns at slow. Sign-off's electrical
       check failed on the rounds' last routing: a scan-enable buffer
       (1x) at 4.36 ns of slew behind a detour, and 14 SRAM outputs over
       their 64 fF (112 fF at most), each with a load 420 to 530 um away
   * - 078
     - Run 077 with a last electrical check on the extraction of the ECO
       stage's last routing (``ECO_FINAL_ELECTRICAL``): the driver of a
       pin over its slew limit is made stronger, and an SRAM output with a
       load over 400 um away takes a buffer at its pin
     - 37.2
     - One driver made stronger and 13 SRAM outputs buffered in the first
       pass, nothing in the second. Setup +0.142 ns, hold +0.038 ns on the
       flow's report; clock check 2.970 ns and 0.530 ns at slow, 1.364 ns
       and 0.262 ns at fast; router and antenna violations 0. Its whole
       sign-off still found three SRAM outputs at 67 to 73 fF against
       64 fF, each with a load under 400 um away but a detoured wire
   * - 079
     - Run 078 with an SRAM output also buffered where its net carries
       over 0.055 pF at slow on the extraction (``ECO_SRAM_OUTPUT_LOAD``)
     - 37.2
     - 19 SRAM outputs buffered (18 in the first pass, 1 in the second).
       Setup +0.134 ns, hold +0.034 ns on the flow's report; clock check
       2.977 ns and 0.537 ns at slow, 1.366 ns and 0.264 ns at fast;
       router and antenna violations 0. The run of record

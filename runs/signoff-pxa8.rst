Sign-off of the 8-lane derivative
=================================

Run 105, release 1.5
--------------------

``make -j2 signoff RUN=pxa8 SIGNOFF_FLAGS=--record SIGNOFF_CORES=5`` on
flow run 105 (built by ``make RUN=pxa8`` at 8 threads from the scripts and
RTL of commit 51b70a3) ran the project's checks, then::

    signoff run signoff/pxa8.toml -D run=pxa8 -j 5 --record

in 80 minutes. Since the re-spin's configuration no longer sets
``extra_rules = false``, this whole run's drc took the kit's extra rules
too (862 rules, 0 markers), in six KLayout jobs, the longest of which set
its time. Excerpt of its output:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 20 s
   PASS  placement    3 of 3 items passed, 62 s
   PASS  structure    7 of 7 items passed, 75 s
   PASS  grid         7 of 7 items passed, 124 s
   PASS  bench        16 of 16 items passed, 132 s
   PASS  crossings    7 of 7 items passed, 198 s
   PASS  antenna      1 of 1 items passed, 227 s
   PASS  equiv        6 of 6 items passed, 319 s
   PASS  parasitics   3 of 3 items passed, 521 s
   PASS  electrical   19 of 19 items passed, 522 s
   PASS  slack        36 of 36 items passed, 524 s
   PASS  corners      12 of 12 items passed, 524 s
   PASS  coverage     3 of 3 items passed, 525 s
   PASS  macros       15 of 15 items passed, 645 s
   PASS  power        4 of 4 items passed, 890 s
   PASS  clocks       16 of 16 items passed, 1039 s
   PASS  constrained  19 of 19 items passed, 1039 s
   PASS  exceptions   3 of 3 items passed, 1040 s
   PASS  sdc          21 of 21 items passed, 1040 s
   PASS  rtl          7 of 7 items passed, 1134 s
   PASS  ir           2 of 2 items passed, 1206 s
   PASS  lvs          12 of 12 items passed, 1502 s
   PASS  routing      6 of 6 items passed, 1700 s
   PASS  gatesim      24 of 24 items passed, 2182 s
   PASS  mutants      2 of 2 items passed, 3291 s
   PASS  drc          3 of 3 items passed, 4656 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_push_cycles=2049 synth_cells=63628 die_area_um2=4.5144e+06 core_area_um2=4.4129e+06 cell_area_um2=1.2604e+06 wire_length_um=7.257e+06 power_mw=41.178 period_ns=7.692 setup_slack_ns=0.065154 hold_slack_ns=0.052182 timed_endpoints=39718 exceptions=21 excepted_endpoints=17865 max_delays_ns=46.692 multicycles=3
   SIGNOFF PASS pxa8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Slack by mode and corner (ns):

.. list-table::
   :header-rows: 1

   * - Check
     - slow
     - typical
     - fast
   * - Setup, func
     - +0.065
     - +1.509
     - +2.072
   * - Setup, shift
     - +2.325
     - +5.410
     - +7.097
   * - Hold, func
     - +0.209
     - +0.113
     - +0.052
   * - Hold, shift
     - +0.209
     - +0.113
     - +0.052

The worst setup path at slow is the lane 4 adder
(``u_mac.g_lane[4].operand[1]`` to ``u_mac.g_lane[4].u_lane.partial_low[27]``),
the worst hold at fast ``u_mac.g_lane[2].operand[0]`` to lane 2's
``coefficient_word[15]`` scan input. IR drop 0.097% (VDD) and 0.110%
(VSS), port skew 0.189 ns (``core_clk``) and 0.008 ns (``pclk``) at slow,
clock-pin slew 87.7 ps, workload power 41.18 mW, of which the memories
1.60 mW.

The project's checks in the same make: equivalence of the routed netlist
with pxa8's RTL (exit 0 after 58 s), scan shift through all 16 chains (560
or 561 flip-flops, and 88 on ``pclk``), the four-state reset check on
pxa8's RTL and routed netlist (``CTRL`` 0, ``CONFIG`` 0x0208), the clock
tree (2.733 ns and 0.516 ns at slow, 1.284 ns and 0.296 ns at fast, over
8,508 sinks with the 26 SRAM clock pins), no TopMetal2, utilization (55.4%
routed, 56.2% with the spare cells), the floorplan check, ``make views``
with ``make check-views`` (arcs within 0.02 ns at both corners). ``make
slack-table RUN=pxa8`` then held the flow's 200 worst endpoints of each
mode, corner and check within 0.015 ns of this run.

The release run on the same layout, ``signoff run signoff/pxa8.toml -D
run=pxa8 --release -j 5 --out build/signoff/release-pxa8``, took 38
minutes and left the extra rules out (590 rules, 0 markers), as a release
of this size does. It compared the 17 figures of the record:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 19 s
   PASS  bench        16 of 16 items passed, 40 s
   PASS  structure    7 of 7 items passed, 68 s
   PASS  grid         7 of 7 items passed, 112 s
   PASS  placement    3 of 3 items passed, 139 s
   PASS  antenna      1 of 1 items passed, 144 s
   PASS  crossings    7 of 7 items passed, 185 s
   PASS  equiv        6 of 6 items passed, 256 s
   PASS  coverage     3 of 3 items passed, 301 s
   PASS  electrical   19 of 19 items passed, 412 s
   PASS  parasitics   3 of 3 items passed, 415 s
   PASS  macros       15 of 15 items passed, 415 s
   PASS  slack        36 of 36 items passed, 418 s
   PASS  corners      12 of 12 items passed, 419 s
   PASS  clocks       16 of 16 items passed, 1032 s
   PASS  constrained  19 of 19 items passed, 1032 s
   PASS  exceptions   3 of 3 items passed, 1032 s
   PASS  sdc          21 of 21 items passed, 1033 s
   PASS  rtl          7 of 7 items passed, 1088 s
   PASS  lvs          12 of 12 items passed, 1587 s
   PASS  power        4 of 4 items passed, 1707 s
   PASS  routing      6 of 6 items passed, 1874 s
   PASS  gatesim      24 of 24 items passed, 1977 s
   PASS  ir           2 of 2 items passed, 1980 s
   PASS  drc          3 of 3 items passed, 2071 s
   PASS  mutants      2 of 2 items passed, 2256 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pxa8: 30 passed; not applicable: frozen, rebuilt, levels, faults

Run 086, release 1.4
--------------------


``make -j4 signoff RUN=pxa8 SIGNOFF_FLAGS=--record`` on flow run 086
(built by ``make RUN=pxa8`` at 8 threads from the scripts of commit
bea72f5), ran the project's checks, then::

    signoff run signoff/pxa8.toml -D run=pxa8 -j 10 --record

Excerpt of its output:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 20 s
   PASS  bench        16 of 16 items passed, 36 s
   PASS  placement    3 of 3 items passed, 38 s
   PASS  structure    7 of 7 items passed, 62 s
   PASS  antenna      1 of 1 items passed, 122 s
   PASS  grid         7 of 7 items passed, 128 s
   PASS  crossings    7 of 7 items passed, 176 s
   PASS  equiv        6 of 6 items passed, 216 s
   PASS  coverage     3 of 3 items passed, 224 s
   PASS  parasitics   3 of 3 items passed, 243 s
   PASS  electrical   19 of 19 items passed, 244 s
   PASS  slack        36 of 36 items passed, 248 s
   PASS  corners      12 of 12 items passed, 249 s
   PASS  macros       15 of 15 items passed, 312 s
   PASS  clocks       16 of 16 items passed, 525 s
   PASS  constrained  19 of 19 items passed, 525 s
   PASS  exceptions   3 of 3 items passed, 525 s
   PASS  sdc          21 of 21 items passed, 580 s
   PASS  gatesim      24 of 24 items passed, 722 s
   PASS  power        4 of 4 items passed, 777 s
   PASS  mutants      2 of 2 items passed, 879 s
   PASS  ir           2 of 2 items passed, 1034 s
   PASS  rtl          7 of 7 items passed, 1058 s
   PASS  routing      6 of 6 items passed, 1061 s
   PASS  lvs          12 of 12 items passed, 1348 s
   PASS  drc          3 of 3 items passed, 1451 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_push_cycles=2049 synth_cells=63365 die_area_um2=4.5144e+06 core_area_um2=4.4129e+06 cell_area_um2=1.2406e+06 wire_length_um=6.4061e+06 power_mw=44.083 period_ns=7.692 setup_slack_ns=0.051284 hold_slack_ns=0.039432 timed_endpoints=39718 exceptions=21 excepted_endpoints=17865 max_delays_ns=46.692 multicycles=3
   SIGNOFF PASS pxa8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's checks in the same make: equivalence of the routed netlist
with pxa8's RTL (exit 0 after 55 s), scan shift through all 16 chains (560
or 561 flip-flops, and 88 on ``pclk``), the four-state reset check on
pxa8's RTL and routed netlist (CTRL 0, CONFIG 0x0208), the clock tree
(2.579 ns and 0.536 ns at slow, 1.079 ns and 0.198 ns at fast, over 8,588
sinks with the 26 SRAM clock pins), no TopMetal2, utilization (54.3%
routed, 55.3% with the spare cells), the floorplan check (placed
utilization and street density listed open), ``make views`` with
``make check-views`` (arcs within 0.02 ns at both corners).

Slack by mode and corner (sign-off):

.. list-table::
   :header-rows: 1

   * - Check
     - func
     - shift
   * - Setup, slow
     - +0.051 ns
     - +2.240 ns
   * - Setup, typical
     - +1.297 ns
     - +5.315 ns
   * - Setup, fast
     - +1.960 ns
     - +7.036 ns
   * - Hold, slow
     - +0.187 ns
     - +0.187 ns
   * - Hold, fast
     - +0.0395 ns
     - +0.0394 ns

Other figures: IR drop 0.075% on VDD and 0.102% on VSS; clock-pin slew
83.6 ps at typical (at most 150); port skew at slow 0.174 ns on
``core_clk`` (at most 0.5) and 0.067 ns on ``pclk``; worst SRAM output load
52.8 fF at slow (at most 64); workload power 44.08 mW; 61,888 cells
(buffers and ties aside) of sign-off's 63,365 synthesized.

Flow against sign-off (``make slack-table RUN=pxa8``): every one of the
flow's 200 worst endpoints of each mode, corner and check lies within
0.05 ns of sign-off's; the worst setup endpoint reads +0.053 ns in the
flow and +0.051 ns at sign-off.

Release run
~~~~~~~~~~~

On the same layout, ``signoff run signoff/pxa8.toml --release -D run=pxa8
-j 10`` (the release bars, nothing open, the record compared with the rows
above):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 18 s
   PASS  bench        16 of 16 items passed, 37 s
   PASS  placement    3 of 3 items passed, 62 s
   PASS  structure    7 of 7 items passed, 99 s
   PASS  antenna      1 of 1 items passed, 140 s
   PASS  grid         7 of 7 items passed, 159 s
   PASS  crossings    7 of 7 items passed, 202 s
   PASS  equiv        6 of 6 items passed, 257 s
   PASS  parasitics   3 of 3 items passed, 274 s
   PASS  electrical   19 of 19 items passed, 275 s
   PASS  slack        36 of 36 items passed, 283 s
   PASS  corners      12 of 12 items passed, 284 s
   PASS  coverage     3 of 3 items passed, 363 s
   PASS  macros       15 of 15 items passed, 369 s
   PASS  constrained  19 of 19 items passed, 541 s
   PASS  clocks       16 of 16 items passed, 541 s
   PASS  exceptions   3 of 3 items passed, 597 s
   PASS  sdc          21 of 21 items passed, 651 s
   PASS  gatesim      24 of 24 items passed, 782 s
   PASS  power        4 of 4 items passed, 797 s
   PASS  mutants      2 of 2 items passed, 940 s
   PASS  rtl          7 of 7 items passed, 1088 s
   PASS  ir           2 of 2 items passed, 1089 s
   PASS  routing      6 of 6 items passed, 1122 s
   PASS  lvs          12 of 12 items passed, 1469 s
   PASS  drc          3 of 3 items passed, 1636 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pxa8: 30 passed; not applicable: frozen, rebuilt, levels, faults


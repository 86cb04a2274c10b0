Sign-off of the lp revision (run 079)
=====================================

``make -j4 signoff RUN=lp SIGNOFF_FLAGS=--record`` on flow run 079
(built by ``make RUN=lp`` at 8 threads from the scripts of
commit 4a5ee4a), ran the project's checks, then::

    signoff run signoff/pxa.toml -D run=lp -D variant=lp -D design=build/lp/design.json -j 10 --record

Excerpt of its output:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  bench        16 of 16 items passed, 47 s
   PASS  placement    3 of 3 items passed, 70 s
   PASS  structure    7 of 7 items passed, 129 s
   PASS  antenna      1 of 1 items passed, 194 s
   PASS  grid         7 of 7 items passed, 194 s
   PASS  crossings    7 of 7 items passed, 306 s
   PASS  equiv        6 of 6 items passed, 394 s
   PASS  parasitics   3 of 3 items passed, 413 s
   PASS  electrical   19 of 19 items passed, 415 s
   PASS  slack        36 of 36 items passed, 423 s
   PASS  corners      12 of 12 items passed, 424 s
   PASS  macros       15 of 15 items passed, 452 s
   PASS  coverage     3 of 3 items passed, 554 s
   PASS  gatesim      24 of 24 items passed, 828 s
   PASS  constrained  19 of 19 items passed, 837 s
   PASS  clocks       16 of 16 items passed, 837 s
   PASS  exceptions   3 of 3 items passed, 838 s
   PASS  sdc          21 of 21 items passed, 840 s
   PASS  frozen       4 of 4 items passed, 845 s
   PASS  power        4 of 4 items passed, 999 s
   PASS  mutants      2 of 2 items passed, 1055 s
   PASS  rtl          7 of 7 items passed, 1539 s
   PASS  ir           2 of 2 items passed, 1642 s
   PASS  routing      6 of 6 items passed, 1712 s
   PASS  lvs          12 of 12 items passed, 2003 s
   PASS  drc          3 of 3 items passed, 2189 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_push_cycles=1025 synth_cells=88663 die_area_um2=5.1045e+06 core_area_um2=5.0002e+06 cell_area_um2=1.6922e+06 wire_length_um=8.6844e+06 power_mw=43.827 period_ns=7.692 setup_slack_ns=0.13387 hold_slack_ns=0.034387 timed_endpoints=50826 exceptions=21 excepted_endpoints=22787 max_delays_ns=46.692 multicycles=3
   SIGNOFF PASS pxa-lp: 30 passed; not applicable: rebuilt, levels, faults, record

The project's checks in the same make: equivalence of the routed netlist
with lp's RTL (exit 0 after 41 s), scan shift through all 16 chains (743 or
744 flip-flops, and 88 on ``pclk``), the four-state reset check on lp's RTL
and routed netlist (CTRL 0, CONFIG 0x0210), the clock tree (2.977 ns and
0.537 ns at slow, 1.366 ns and 0.264 ns at fast, over 11,349 sinks and the
26 SRAM clock pins), no TopMetal2, utilization (59.0% routed, listed open
against 62%), supply pins equal to the base's (VDD 114 and VSS 117 shapes),
``make views`` with ``make check-views``, and ``make check-lp-rtl``.

Slack by mode and corner (sign-off):

.. list-table::
   :header-rows: 1

   * - Check
     - func
     - shift
   * - Setup, slow
     - +0.134 ns
     - +1.874 ns
   * - Setup, fast
     - +2.144 ns
     - +6.629 ns
   * - Hold, slow
     - +0.203 ns
     - +0.203 ns
   * - Hold, fast
     - +0.0344 ns
     - +0.0344 ns

Flow against sign-off (``make slack-table RUN=lp``): every one of the
flow's 200 worst endpoints of each mode, corner and check lies within
0.05 ns of sign-off's; the worst endpoints agree to 0.001 ns.

Release run
-----------

On the same layout, ``signoff run signoff/pxa.toml --release -D
variant=lp -D run=lp -D design=build/lp/design.json -j 10`` (the release
bars, nothing open, the record compared with the rows above):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 35 s
   PASS  bench        16 of 16 items passed, 44 s
   PASS  placement    3 of 3 items passed, 70 s
   PASS  structure    7 of 7 items passed, 136 s
   PASS  grid         7 of 7 items passed, 171 s
   PASS  antenna      1 of 1 items passed, 199 s
   PASS  crossings    7 of 7 items passed, 344 s
   PASS  parasitics   3 of 3 items passed, 401 s
   PASS  electrical   19 of 19 items passed, 404 s
   PASS  slack        36 of 36 items passed, 413 s
   PASS  corners      12 of 12 items passed, 415 s
   PASS  macros       15 of 15 items passed, 418 s
   PASS  coverage     3 of 3 items passed, 428 s
   PASS  equiv        6 of 6 items passed, 432 s
   PASS  gatesim      24 of 24 items passed, 792 s
   PASS  constrained  19 of 19 items passed, 846 s
   PASS  clocks       16 of 16 items passed, 846 s
   PASS  exceptions   3 of 3 items passed, 846 s
   PASS  sdc          21 of 21 items passed, 848 s
   PASS  frozen       4 of 4 items passed, 852 s
   PASS  power        4 of 4 items passed, 1002 s
   PASS  mutants      2 of 2 items passed, 1095 s
   PASS  rtl          7 of 7 items passed, 1491 s
   PASS  ir           2 of 2 items passed, 1581 s
   PASS  routing      6 of 6 items passed, 1656 s
   PASS  lvs          12 of 12 items passed, 1998 s
   PASS  drc          3 of 3 items passed, 2138 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pxa-lp: 31 passed; not applicable: rebuilt, levels, faults

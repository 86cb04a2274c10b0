Whole sign-off on runs 044 to 050
=================================

Base revision
-------------

``make signoff RUN=base SIGNOFF_FLAGS=--record`` ran three times on the 57%
outline. Each rebuilt the layout where its inputs had changed and passed
the project's own checks first: the four-state reset check, stage slack
against ``signoff/pending``, the floorplan check (placed utilization and
street density open as listed), the clock tree (insertion 2.226 ns and
skew 0.508 ns at slow, 1.041 and 0.267 ns at fast), scan shift through all
16 chains, equivalence of the routed netlist with the RTL, no TopMetal2
shape, and utilization (57.2% routed).

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Failing items
   * - 044
     - SIGNOFF FAIL, 28 passed
     - electrical: lane 11's ``A_MEN`` at 0.7239 ns and ``A_WEN`` at
       0.7135 ns (at most 0.5952), behind a 1x hold buffer
       (``runs/044-sram-input-slew.rst``)
   * - 047
     - stopped after ``electrical`` failed
     - electrical: ``fanout49033/A`` at 2.545 ns (at most 2.507), a buffer
       of the scan enable's tree behind 0.34 pF of detoured wire, which the
       flow's timer left unrepaired because both modes hold the scan enable
       by case analysis
   * - 049
     - SIGNOFF PASS pxa-base: 29 passed
     - none

Run 049 is the base revision's run of record, and wrote
``runs/signoff.csv``. Excerpt of its ``report.json``:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Setup (func, slow; worst of both modes and corners)
     - +0.029 ns, ``u_vecbuf.half_busy[1]`` to ``u_conv.cycle_count[9]``
   * - Hold (func, fast)
     - +0.072 ns, lane 9's ``product_last`` to lane 8's ``cfg_stage1``
       (scan input)
   * - Shift mode setup (slow)
     - +1.915 ns
   * - Slew, capacitance and fanout
     - 0 over; worst SRAM input slew 0.425 ns (limit 0.595)
   * - Clocks
     - latency 2.122 ns, port skew 0.145 ns (core_clk, slow), clock slew
       56.7 ps (limit 150)
   * - IR drop
     - 0.25% on VSS (2.98 mV), 0.11% on VDD
   * - Power on the workload
     - 56.10 mW (clock 18.15 mW)
   * - DRC, LVS, antenna, routing
     - 0 markers (kit deck, 590 rules; extra rules not run), LVS clean,
       no antenna violation
   * - Coverage, mutants
     - lines 99.87%, branches 98.68%; mutants 90%, control 85%
   * - Goals
     - die 5,104,517 um2 (at most 5,110,000), ``bench_push_cycles`` 1,025
       (at most 1,690)

The setup slack of +0.029 ns is thin: the path runs from the vector
buffer's street to the converter band. The flow's ECO stage read the
block at +0.491 ns on nominal extraction, and sign-off's maximum-RC
corner takes long wires 0.4 to 0.5 ns worse, as on runs 038 and 040.

A clean clone of commit 30b7aec ran ``.ci/run`` with an empty home in 20.5
minutes and passed. Its routed DEF and netlist of the base are
byte-identical to run 049's, so make rebuilds the base's database
unchanged.

Final revision
--------------

``make signoff RUN=final SIGNOFF_FLAGS=--record`` on flow run 050 (the
final revision of record, built by make from the committed scripts and
``eco/``). The project's own checks passed first: the four-state reset
check on the final RTL, stage slack, the floorplan check (placed
utilization and street density open as listed), the clock tree
(insertion 2.490 ns and skew 0.558 ns at slow, 1.173 and 0.298 ns at
fast), scan shift through all 16 chains, equivalence of the routed
netlist with the final RTL, no TopMetal2 shape, and utilization (59.1%
routed against 62% within 3 points). The sign-off command::

  SIGNOFF PASS pxa-final: 30 passed; not applicable: rebuilt, levels,
  faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Setup (func, slow)
     - +0.123 ns, ``u_regs.write`` to ``u_regs.response_rdata[1]``
   * - Hold (func, fast)
     - +0.028 ns, ``u_conv.stage_cfg_read[0]`` to a scan input of
       ``u_vecbuf.written``
   * - Shift mode setup (slow)
     - +2.113 ns
   * - Frozen against run 049's routed DEF
     - ports, pins, pin order and outline: 0 changes
   * - Clocks
     - port skew 0.233 ns (core_clk, slow), clock slew 57.2 ps
   * - IR drop
     - 0.18% on VSS (2.21 mV), 0.11% on VDD
   * - Power on the workload
     - 56.52 mW (clock 19.60 mW)
   * - DRC, LVS, antenna, routing
     - 0 markers (extra rules not run), LVS clean (205,107 instances),
       no antenna violation
   * - Coverage, mutants (final RTL)
     - lines 99.87%, branches 98.73%; mutants 90%, control 85%
   * - Goals
     - die 5,104,517 um2, ``bench_push_cycles`` 1,025

Both runs wrote their rows of ``runs/signoff.csv``. The hold slack of the
final revision, +0.028 ns at the fast corner on a scan input, is thin; the
flow read it at +0.049 ns.

Release runs
------------

``signoff run --release`` on the same two layouts, from commit 9659c52:

.. list-table::
   :header-rows: 1

   * - Revision
     - Verdict
   * - Base, run 049
     - ``SIGNOFF PASS pxa-base: 30 passed``; the record check compared 17
       figures with ``runs/signoff.csv`` and passed
   * - Final, run 050
     - ``SIGNOFF PASS pxa-final: 31 passed``; frozen and record passed

A clean clone of commit 9659c52 also ran ``.ci/run`` with an empty home in
about 20 minutes and passed.

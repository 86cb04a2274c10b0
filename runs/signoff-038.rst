Whole sign-off on runs 038 and 039
==================================

Run 038: whole sign-off, failed on two items
--------------------------------------------

``make signoff RUN=base SIGNOFF_FLAGS=--record`` on flow run 038 (stacked
columns, clock tree cells at their loads). The project's own checks passed
first: the four-state reset check, stage slack against ``signoff/pending``,
the floorplan check (utilization and street density open as listed), the
clock tree (insertion 2.225 ns, skew 0.397 ns at slow), scan shift through
all 16 chains, equivalence of the routed netlist with the RTL, no
TopMetal2 shape, and utilization (40.9%, open as listed).

The sign-off command then gave::

  SIGNOFF FAIL pxa-base (not signed off): 27 passed; failed: slack,
  electrical, record; not applicable: frozen, rebuilt, levels, faults

  fail setup/func/slow_1p08V_125C: -0.12614 ns (at least 0),
    u_conv.end_stage[3]$_SDFF_PP0_/Q to u_regs.idle_seen$_SDFF_PP0_/D;
    1 of 24663 endpoints miss
  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
    rebuffer42384/Y 329.2 fF (at most 300)
  fail pending/*: nothing fails under the pending row pxa:record: remove the row

The failing path runs from the converter band to the register region over
more than 2 mm of wire, through a ``nand3_1`` driving 68 fF and a chain of
``buf_1`` repeaters. The flow's own extraction read it at +0.38 ns and the
load at 294 fF: sign-off's slow corner takes maximum RC, 1.12 times the
kit's nominal capacitance, which costs long wires most. The record row was
stale once this run wrote ``runs/signoff.csv``.

Everything else passed, among it (figures from ``report.json``):

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - DRC (kit's deck, extra rules not run), LVS, antenna
     - 0 violations; LVS clean; the Metal1 M1.e markers of run 020 are gone
   * - Hold, both modes, all corners
     - +0.070 ns worst (fast)
   * - Setup, other corners and shift mode
     - +1.700 ns typical, +2.393 ns fast; shift +2.469 ns slow
   * - Clocks
     - skew 0.475 ns, port skew 0.217 ns, clock slew 42.9 ps
   * - IR drop
     - 0.13% (1.6 mV)
   * - Power on the workload
     - 56.96 mW (clock 18.90 mW)
   * - Gate-level simulation, equivalence, crossings, coverage, mutants
     - pass; lines 99.9%, branches 98.7%, mutants 90% and 85% (control)

The ECO stage now repairs within margins of sign-off's reading (run 039):
setup within 0.5 ns, slew and capacitance within 15% of their limits. A
partial run on run 039's layout (``--only slack,electrical,clocks``) passed
all three.

Run 039: whole sign-off, passed
-------------------------------

``make signoff RUN=base SIGNOFF_FLAGS=--record`` on flow run 039, the run
of record. The project's own checks passed as on run 038 (clock insertion
2.225 ns and skew 0.397 ns at slow; utilization 40.9% and street density
open as listed in ``signoff/pending``). The sign-off command::

  SIGNOFF PASS pxa-base: 29 passed; not applicable: frozen, rebuilt,
  levels, faults, record

Excerpt of ``report.json`` (figures; the same run wrote
``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``setup_slack_ns`` (func, slow; worst of both modes and corners)
     - +0.239
   * - ``hold_slack_ns`` (fast)
     - +0.070
   * - ``setup_slack_shift_slow_1p08V_125C_ns``
     - +2.474
   * - ``clock_latency_ns``, ``clock_skew_ns``, ``port_skew_ns``
     - 2.224, 0.475, 0.217
   * - ``clock_slew_ps``
     - 42.9
   * - ``ir_drop_pct``
     - 0.13
   * - ``power_mw`` (clock 18.90)
     - 56.96
   * - ``drc_violations``, ``router_violations``
     - 0, 0
   * - ``lines_percent``, ``branches_percent``
     - 99.9, 98.7
   * - ``mutants_percent``, ``control_mutants_percent``
     - 90, 85
   * - ``cell_area_um2``, ``placed_cells``
     - 1,609,483, 109,259
   * - ``die_width_um`` x ``die_height_um``, ``die_area_um2``
     - 2,876.0 x 2,163.26, 6,221,536
   * - ``core_width_um`` x ``core_height_um``
     - 2,855.52 x 2,139.48
   * - ``bench_push_cycles``
     - 1,025

Not run: the kit's extra DRC rules (``decks.extra_rules`` is false, as for a
design of over 10,000 cells) and density. Sign-off's own utilisation figure
(61.9%) counts the macros; the specification's 57% is over the core less the
macros, where run 039 has 40.9%, listed as missed in ``signoff/pending``.

From a clean checkout
---------------------

A fresh clone of the repository, with an empty HOME and an empty build
folder, ran ``.ci/run`` (``make ci``, 17 minutes; its routed DEF and
netlist are byte-identical to run 039's, its GDS differs in the header's
date) and then ``make signoff RUN=base``, which
passed::

  SIGNOFF PASS pxa-base: 29 passed; not applicable: lock, frozen, rebuilt,
  levels, faults

Its ``record`` check compared 17 figures with ``runs/signoff.csv`` and
passed. The locked limits were not compared there, since the clone had no
copy of the lock beside it.

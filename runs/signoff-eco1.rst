Sign-off of run 068: the eco1 change
====================================

The release run of the eco1 change, on run 068 as make built it in the
working copy from the scripts and change list of commit 397d20a:

.. code-block:: none

    signoff run signoff/pxa.toml --release -D variant=eco1 -D run=eco1 \
      -D design=build/eco1/design.json -j 10 --out build/signoff/release-eco1

It ran 44 minutes. The lines of its report (timings trimmed):

.. code-block:: none

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  coverage     3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  clocks       16 of 16 items passed
    PASS  frozen       11 of 11 items passed
            note: layer/Metal1: frozen.except allows 30 changes
    PASS  mutants      2 of 2 items passed
    PASS  power        4 of 4 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 1205 of 40177 compare points rest on 20000 random cycles
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       17 of 17 items passed
    SIGNOFF PASS pxa-eco1: 31 passed; not applicable: rebuilt, levels, faults

Its figures against the final revision's run 062 (whole sign-off of release
1.1):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run 068
     - Run 062
   * - Setup, slow, functional and shift modes
     - +0.152 ns, +1.754 ns
     - +0.152 ns, +1.778 ns
   * - Hold, fast, functional and shift modes
     - +0.0280 ns, +0.0280 ns
     - +0.0282 ns, +0.0282 ns
   * - Clock latency and skew, slow
     - 2.580 ns, 0.490 ns
     - 2.579 ns, 0.492 ns
   * - Clock-pin slew at typical (sign-off's bar of 150 ps)
     - 139 ps
     - 139 ps
   * - IR drop, static
     - 1.49 mV, 0.12%
     - 1.49 mV, 0.12%
   * - Power on the workload
     - 60.67 mW
     - 60.54 mW
   * - DRC (kit deck, extra rules not run), LVS
     - 0, clean
     - 0, clean
   * - Frozen: cells added, removed, moved, resized; nets rerouted
     - 0, 0, 0, 0; 119
     - (not frozen against a start)
   * - Synthesized cells (``files.synth``, the changed netlist)
     - 88,533
     - 88,502

The hold margin is 0.2 ps under the final's, +0.028 ns at the precision of
the targets, at the same endpoint as the final's
(``u_mac.g_lane[15].operand[10]``'s scan input, in the flow's report).

The release run compared its 17 figures with record rows that the first
whole sign-off of the change had written, on run 067, which failed on the
read strobe's fanout and on equivalence against a fresh synthesis
(``runs/065-metal-change-eco1.rst``), and found each within 2%. The rows
now in ``runs/signoff.csv`` come from the clean clone's ``make signoff
RUN=eco1`` below, on the same layout.

From a clean clone of commit f67c2d0, after ``.ci/run`` had rebuilt the
base, the final and the change there (their DEFs equal runs 064, 062 and
068 byte for byte), ``make -j4 signoff RUN=eco1 SIGNOFF_FLAGS=--record``
ran the project's checks (synthesis of the eco1 RTL for the equivalence
hints, the changed netlist, reset check, flow slack, clock tree, scan
shift, equivalence, TopMetal2, utilization, supply pins, Metal1 mask, views
and their read-back, all passing) and then the whole sign-off:

.. code-block:: none

    SIGNOFF PASS pxa-eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record

``lock`` does not apply there, because the clone has no lock copy beside
it, and ``record`` only wrote its rows.

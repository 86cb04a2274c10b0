036 to 038 Clock tree cells at their loads
==========================================

Run 034 missed the clock tree's skew and insertion limits on the stacked
outline (1.478 ns and 3.100 ns at the slow corner). Three runs mended it on
the same floorplan and placement rules.

Run 036
-------

* A unit's own cells keep the street that the floorplan fences them in
  (a property set at the floorplan, read by the fence step). Only repair
  and clock cells join the street where they stand.
* After the tree is built, each tree buffer and clock gate, from the leaves
  upwards, goes to the middle of its loads' pins and is legalized with
  every other cell locked. The cells that the clock ports drive stay.

Skew fell to 0.843 ns and the slowest clock slew to 0.623 ns, and routed
setup rose to +0.555 ns. The converter was still 0.55 ns late: its first
gated buffer's middle lay over the vector buffer, and a cell outside every
street's region is legalized into the channels, so it went to channel A-B,
720 um from the gate, which drove the wire::

  u_conv.u_clock_gate.u_cell/CLK   (322, 754)    0.727 ns
  clkbuf_0__001409_/A              (1040, 837)   1.318 ns, slew 0.623 ns

Run 037
-------

The median of the loads instead of the middle of their span, and every tree
cell pulled into the nearest street. Skew fell to 0.629 ns, but the median
of two or three loads is one of them: upper tree buffers went to the die's
east edge, and the converter's gate was fed over 1,450 um. Setup fell to
+0.050 ns on a vector buffer read. Rejected.

Run 038
--------

Run 036's middle of the span, with two changes:

* A middle over a macro or its keep-out moves to the nearest point of the
  nearest street, so no tree cell is banished to a channel.
* A clock gate and its subtree's first buffer stand together, at the point
  of the gate's own street nearest to where that buffer's loads would put
  it. The long wire is then driven by a 16x buffer, not by the gate.

The project's clock check on the routed, extracted layout::

  PASS slow: insertion delay 2.225 ns, limit 3.0 ns
  PASS slow: skew 0.397 ns, limit 0.6 ns
  PASS slow: slowest clock slew 0.184 ns
  PASS fast: insertion delay 1.081 ns, limit 3.0 ns
  PASS fast: skew 0.228 ns, limit 0.6 ns

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless named)
     - Run 034
     - Run 036
     - Run 037
     - Run 038
   * - Insertion delay
     - 3.100 ns
     - 2.569 ns
     - 2.415 ns
     - 2.225 ns
   * - Skew, every sink
     - 1.478 ns
     - 0.843 ns
     - 0.629 ns
     - 0.397 ns
   * - Slowest clock slew
     - 0.963 ns
     - 0.623 ns
     - 0.278 ns
     - 0.184 ns
   * - Converter's sinks
     - 2.20 to 3.10 ns
     - 2.43 to 2.57 ns
     - 2.31 to 2.42 ns
     - 2.09 to 2.23 ns
   * - Setup, routed (flow)
     - +0.022 ns
     - +0.555 ns
     - +0.050 ns
     - +0.209 ns
   * - Hold, routed, fast (flow)
     - +0.059 ns
     - +0.053 ns
     - +0.062 ns
     - +0.060 ns
   * - Cell area, routed
     - 1.638 mm2
     - 1.609 mm2
     - 1.617 mm2
     - 1.609 mm2
   * - Utilization, routed
     - 41.6%
     - not measured
     - not measured
     - 40.9%

All four routed with no overflow, 0 router and 0 antenna violations. Run
038's worst setup paths are the lanes' multipliers (coefficient word to
partial product), not wires. Its placement stage misses setup by 0.075 ns
on ideal clocks and estimated wires (listed in ``signoff/pending``); the
tree's stage and the routed layout meet it.

Run 039, the run of record, is run 038 with a wider margin in the ECO stage
(``runs/signoff-038.rst``); its tree is run 038's.

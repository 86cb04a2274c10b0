034 Stacked columns as the outline of record
============================================

The row-aligned outline of run 021 leaves the tail street 111% full with
the final revision's 0.15 mm2, so it cannot be the outline that both
revisions share. Run 034 makes the stacked columns of run 033 the default
(``flow/pxa/settings.mk``) and adds run 021's Metal1 keep-out along the
SRAM edges.

The layout routed clean, with no overflow, 0 router and 0 antenna
violations, and the floorplan check passes the final tail street at 57.3%.
Timing after the ECO stage was met, but thinly (+0.022 ns setup, +0.059 ns
hold), and the clock tree failed the project's own limits::

  FAIL slow: insertion delay 3.100 ns, limit 3.0 ns
  FAIL slow: skew 1.478 ns, limit 0.6 ns
  FAIL fast: skew 0.867 ns, limit 0.6 ns
  slowest clock slew 0.963 ns at clkbuf_0__001423_/A (behind lane 4's gate)

The sinks' arrivals by unit showed the cause: every lane and unit came in
between 1.6 and 2.2 ns, but the converter's 2,305 registers between 2.2 and
3.1 ns, and lanes 4 and 5 up to 2.8 ns. Two faults lay behind that.

* The converter's clock gate stood in street A3, 1,000 um from its
  registers in the converter band. The fence step that lets repair and
  clock cells join the street where they stand also moved the units' own
  cells: 268 of them (the gate, and converter cells at the band's east
  edge, within the reach of the lane streets) had left their street after
  placement.
* The tree builder put the first buffer of most gated subtrees at the edge
  of a channel, up to 720 um from its gate, so the gate's weak output drove
  the long wire. Behind lane 4's gate that gave 0.96 ns of slew.

The slow sample inputs needed six delay cells each for hold, because their
capture registers were clocked 0.73 ns after the mean arrival.

The fixes follow in runs 036 to 038 (``runs/036-clock-tree-at-its-loads.rst``).

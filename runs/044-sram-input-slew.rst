044 and 047 SRAM inputs behind far hold cells
=============================================

Run 044 is run 041 rebuilt by ``make signoff`` from the committed
settings. Its placement and tree equal run 041's, and every project check
passed (slow skew 0.508 ns, insertion 2.226 ns, 57.2% routed, scan shift
through all 16 chains, equivalence). The whole sign-off failed on one
check::

  FAIL  electrical   17 of 19 items passed
        fail slew/func/slow_1p08V_125C: 3 pins over; worst
        u_mac.g_lane[11].u_lane.u_matrix.u_macro/A_MEN 0.7239 ns (at most 0.5952),
        u_mac.g_lane[11].u_lane.u_matrix.u_macro/A_WEN 0.7135 ns

The flow's own timer read the same two pins at 0.63 ns on the ECO stage's
extraction. Each was driven by a 1x hold buffer that the ECO stage's own
hold repair had inserted, 410 um from the SRAM input, in a street at 84%
of its rows, and the ECO stage repaired slew before it repaired hold. The
routing stage had left more of the same: on its extraction 35 SRAM inputs
stood above the limit less the 15% margin (the vector buffer's
``A_DIN[12]`` at 1.62 ns), behind hold cells pushed along the street, and
the ECO stage's slew repair had mended those.

The ECO stage now

* strengthens the driver of each SRAM input over the limit less the
  margin on the routing stage's extraction, to the 4x or 2x cell of its
  kind, and puts a 4x buffer behind a delay cell, and
* repairs slew and capacitance again once its own hold cells stand.

On run 044's routed database the new stage strengthened 24 drivers and
buffered 11 delay cells, and the extracted layout has no slew violation
left in the flow's timer (2 before). Setup stayed at +0.517 ns and hold at
+0.059 ns. Run 047 is the same ECO stage in ``make signoff``.

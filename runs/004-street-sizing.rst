004 Street sizing and the first global route
============================================

The floorplan sizes each street from its lanes' synthesized cell area at the
target utilization. Repair, delay cells and the clock tree then add about 15%
in the streets, so they are now sized on that grown area (setting
``PLACE_GROWTH``). A lane comes to 44,700 to 45,300 um2 at synthesis, which
gives lane streets of 232 um.

Run 003 tried to hold every street to the block's average density instead.
The bands, channels and the register corner stay nearly empty whatever the
streets do, so the search ran to a 2,835 x 4,333 um die at 15% utilization.
We dropped it: streets are planned at the target utilization.

The design does not reach the target. With 1.32 mm2 of cells once the flops
are scan flops (81,533 cells), the 22 macros (2.17 mm2) and the column and
street arrangement give a 2,713 x 2,386 um die, and the placed design fills
35.5% of the core less the macros, against the specification's 57%. The
streets then stand well above that average (C1 at 74%), so the floorplan
check fails on both rules. This needs a decision on the outline.

The clock tree of run 004 missed setup by 1.513 ns on SRAM reads: the lane 3
matrix read register sat 750 um from its ``A_DOUT`` pin, at the far end of
the street::

  u_mac.g_lane[3].u_lane.u_matrix.u_macro/A_DOUT[9]   5.565 ns
  max_cap30156/X, max_cap30054/X, max_cap27303/X       2.593 ns
  u_mac.g_lane[3].u_lane.coefficient_word[9]/D        slack -1.513 ns

Run 005 holds every register within two gates of an SRAM output at its pin
while the incremental placement settles, and the tree then met setup.

The first global route of run 004 did not close: 15% of the die was over
capacity, and 1,881 nets had to enter street C1 across 1,241 tracks.

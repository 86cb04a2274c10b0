013 The MAC array's shared logic and the read-back chain
========================================================

The floorplan fenced every unit into the street of the macros that it owns.
The MAC array owns the sixteen matrix macros, so its own logic (the operand
tree's branch registers, register access, the read-back and the result
chain control) took the group of the last of its streets, C1, in the
south-east corner. From there every branch and every configuration word went
back across the die to the lanes, which run 011 saw as 2,095 nets into
street C1. The placed design of the old RTL shows it::

  u_mac.branch_operand        96 registers  x 1905 to 2138 um  y 219 to 367 um
  u_mac.lane_cfg_wdata        32 registers  x 1980 to 2304 um  y 321 to 412 um
  u_mac.matrix_cfg_rdata      32 registers  x 1934 to 2100 um  y 336 to 389 um

A unit that owns macros in several streets and is named at none of them in
the macro table is now left to the placer.

The RTL now passes the matrix read-back along a 32-bit chain through the
lanes instead of an OR of sixteen words. We counted the nets whose pins span
the boundary between rows 1 and 2 outside the converter band, on the placed
DEF, and traced each back through buffers to its source register:

.. list-table::
   :header-rows: 1

   * - Source
     - Old RTL, fence in C1
     - Read-back chain, no fence
   * - ``coefficient_word`` (read-back OR)
     - 641
     - 2
   * - ``matrix_cfg_rdata``
     - 32
     - 0
   * - ``readback_out`` (chain)
     - 0
     - 69
   * - ``hold`` (result chain)
     - 105
     - 120
   * - all
     - 1,212
     - 409

Global routing still stopped, with 4% of the die over capacity (12% in run
011). The crossing moved to the boundary between rows 3 and 4::

  [WARNING GRT-1285] 1789 nets must cross the edge of the area from (0.0, 0.0)
  to (2708.0, 1756.8) um, but at these settings the router counts 1070 tracks
  across it

The congestion map has its vertical overflow in both channels at every row
boundary and over column C beside the pixel memory. Unfenced, the MAC
array's logic and the sequencer settled in the north-east corner next to the
register block, above that boundary. 135 tie cells of the pixel memory's
unused inputs were legalized above the macro, away from its pins, and reach
them around it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (slow)
     - Hold WNS (fast)
     - Cell area
   * - place
     - 0.441 ns
     - 0.003 ns
     - 1,536,514 um2
   * - clock tree
     - 0.739 ns
     - 0.030 ns
     - 1,583,489 um2

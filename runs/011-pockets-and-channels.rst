011 Global routing congestion
=============================

Global routing still does not close. In run 010 a quarter of the die was
over capacity. Most of the excess lay over the SRAM rows, where only Metal5
runs across the macros, and in the gaps beside the narrower macros.

Three causes were found and mended in run 011:

* A macro narrower than its column (the 512x32 queue macros and the 256x32
  pixel and vector-buffer macros) left a pocket beside it, outside any
  street. Repair cells landed there and reached their street around the
  macro. The span of each row outside its street is now a placement
  blockage.
* Placement now also looks at routing demand (routability-driven global
  placement).
* The SRAM straps on Metal5 took one track in six over the macros. At a
  24 um pitch every VDD!, VDDARRAY! and VSS! pin is still crossed, and
  check_power_grid passes on both nets.

What remains is the vertical traffic between the macro rows. Vertical wires
cross a row only in the converter band, the two channels and the east band.
In run 011 1,636 nets must cross from row 1 to row 2 over 871 tracks. Two
kinds of signal dominate among the named nets crossing it: the matrix
read-back, an OR of 16 lanes' 32-bit words into one register in u_mac
(``u_mac.matrix_cfg_rdata``, ``coefficient_word``), and the repair buffers
of the lanes' broadcast buses. With 100 um channels and a 40 um east band
(run 012) the excess halves.

.. list-table::
   :header-rows: 1

   * - Run
     - Channels
     - Over capacity
     - Worst crossing
   * - 010
     - 50 um
     - 24% of die
     - 2,095 nets over 1,242 tracks
   * - 011
     - 50 um
     - 12% of die
     - 1,636 nets over 871 tracks
   * - 012
     - 100 um
     - 6% of die
     - 1,579 nets over 1,194 tracks

Detailed routing, the antenna repair, fill and extraction in the routing and
ECO scripts have not run yet, because global routing stops first.

015 Channels for the vertical traffic
=====================================

Vertical wires cross a macro row only where no macro stands: the converter
band, the two channels, the east band and the pockets beside the narrower
macros. Over the macros Metal2 to Metal4 are blocked and Metal5 runs across.
With the MAC array's logic and the read-back chain mended (run 013), the
overflow still sat in both channels at every row boundary, about 40 to 90
tracks short in each 50 um channel, and in the 20 um east band beside the
pixel memory. That is more than any one net group: the clock and reset
trees, scan_en, the result and read-back chains, the lane configuration and
the register block's buses to the tail, pixel and queue units share it.

Run 015 widened both channels to 100 um and the east band to 40 um, and
let global routing count half of the Metal2 tracks instead of 35%, since Metal2 is one of
the two vertical layers that cross the rows and the channels hold few cells.
The core grows from 2,688 to 2,808 um in width. Global routing then closed
without overflow; some edges use the share kept for the detailed router::

  [INFO GRT-9010] 2783 gcell edges exceed the adjusted capacity by 6480 tracks;
  all have free tracks.

Most of those edges lie in channel B-C at the upper row boundaries. Detailed
routing finished in 64 s with no violation, and the antenna cure in the
router took 759 jumpers and 9 diodes on top of one diode from
repair_antennas at a 30% margin::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (slow)
     - Hold WNS (slow)
     - Setup WNS (fast)
     - Hold WNS (fast)
     - Cell area
   * - place
     - 0.532 ns
     - 0.194 ns
     - 2.399 ns
     - 0.011 ns
     - 1,533,672 um2
   * - clock tree
     - 0.364 ns
     - 0.163 ns
     - 2.279 ns
     - 0.025 ns
     - 1,579,058 um2
   * - global route, before repair
     - 0.014 ns
     - 0.022 ns
     - 2.478 ns
     - -0.166 ns
     - 1,579,058 um2
   * - routed, extracted
     - 0.515 ns
     - 0.032 ns
     - 2.430 ns
     - 0.015 ns
     - 1,624,131 um2

The routing script first reported the routed timing without the extracted
wires: the tool keeps its estimates until the SPEF is read back, so the
stage now writes the SPEF and reads it before its report. The ECO script
read no wires at all in its first report for the same reason, and its setup
repair then resized 13,611 cells and rerouted 10,564 nets of a design that
met timing. It now reads the routing stage's SPEF and repairs only a check
that fails.

Not checked here: signoff's own routing, antenna and timing checks, and the
project's measurement of insertion delay and skew over every sink.

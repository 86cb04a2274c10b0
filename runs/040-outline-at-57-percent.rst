040 to 043 The outline at 57%
=============================

Run 039 passed sign-off in a die of 6.22 mm2 at 40.9% routed utilization.
The specification's 57% and the locked die-area goal (at most
5,110,000 um2) call for a core of about 4.99 mm2. Two measurements on run
039 named the room that held few cells:

* Placed area by region (run 039's routed DEF, cells by their RTL path):
  the tail street C3 held 30% of its area, kept for the final revision;
  the 300-um register region at the top of column A held 12%, most of the
  register block having gone to channel B-C; the channels held 13% and
  18%.
* The traffic across the macro rows (``runs/traffic-039.rst``): channel
  A-B already carries 110% of its usable vertical tracks at its peak and
  channel B-C 87%, so the channels cannot shrink. Over the macros Metal5
  carries at most 13 nets, and the streets' horizontal tracks set no
  street's height.

So the attempt takes out the reserved rooms and keeps the channels.

Run 040
-------

* No reserved room: the tail street is sized for the base's own tail and
  pixel logic, and the register block has no region of its own. It is not
  fenced and stands where its wires go (channel B-C and column C's spare
  street).
* Streets sized for their routed cells at one density: 1.19 times the
  synthesized logic (routing grew the lane streets by 19% on run 039) at
  76% of the street, so the lane streets of column B, the tallest column,
  set the core's height. Column C, one pair shorter in height, spreads
  its spare 160 um over its three streets.
* The placer's target density rises from 0.65 to 0.84, because the fenced
  streets hold about 80% of their rows.

The die is 2,883.68 x 1,770.14 um (5,104,590 um2), the core 2,863.68 x
1,750.14 um. Placed utilization is 53.5%, routed 57.7%
(``make check-utilization``). Placed area by region, then routed::

  A1 70.7% -> 74.9%    B1 71.6% -> 76.1%    C1 55.1% -> 58.3%
  A2 60.9% -> 66.1%    B2 71.9% -> 77.3%    C2 46.5% -> 49.7%
  A3 70.6% -> 75.5%    B3 72.8% -> 79.0%    C3 58.5% -> 61.8%
  A4 70.5% -> 74.7%    B4 71.9% -> 77.1%
  converter band 57.1% -> 60.3%, channel A-B 20.0% -> 22.1%,
  channel B-C 24.7% -> 27.6%, east band 14.1% -> 15.3%

Global routing left 10,150 gcell edges above the adjusted capacity by
13,625 tracks, all with free tracks, mostly along column A's east edge
beside the window memory's street (the converter's capture and window
nets). Detailed routing ended with 0 violations after 8 passes, in under
three minutes, and the antenna repair left 0. The placement's hold repair
inserted 2,688 buffers (run 039: 2,757).

The ECO stage ended at +0.183 ns setup (slow) and +0.054 ns hold (fast);
sign-off's timing groups on this layout passed (setup +0.050 ns, hold
+0.065 ns, port skew 0.333 ns). The routed stage's worst path was the
pixel ready input to the queue's output registers (-0.201 ns before the
ECO stage), launched from the mean clock arrival at 2.026 ns and captured
at 1.803 ns.

The project's clock check failed at the slow corner::

  PASS slow: insertion delay 2.380 ns, limit 3.0 ns
  FAIL slow: skew 0.735 ns, limit 0.6 ns
  PASS slow: slowest clock slew 0.438 ns
  PASS fast: skew 0.410 ns, limit 0.6 ns

The converter's gated registers took the clock at 1.645 to 1.857 ns and
lanes 6 and 8 from 1.72 ns, while free registers of lanes 4 and 5 took it
at up to 2.380 ns. The tree builder balances gated branches against free
ones coarsely, and moving the tree's cells to their loads shifted them
further. A try with repeaters every 150 um on the tree
(``-distance_between_buffers``) raised the insertion delay to 4.8 ns at
the clock tree stage and was stopped there.

Run 041
-------

Run 040's placement, with the gated branches balanced after the tree's
cells have moved: a branch whose earliest sink leads the latest register
by more than 0.25 ns (placement's estimate, which read the skew 0.25 ns
below the routed layout's) gets buffers in front of its gate, as far as
its own latest sink allows. The converter and lane 8 got two buffers,
lanes 6 and 9 one.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 039
     - Run 040
     - Run 041
   * - Die area
     - 6,221,536 um2
     - 5,104,590 um2
     - 5,104,590 um2
   * - Utilization, routed
     - 40.9%
     - 57.7%
     - 57.2%
   * - Setup after placement (slow)
     - -0.075 ns
     - +0.288 ns
     - +0.288 ns
   * - Setup after the ECO stage (slow)
     - +0.497 ns
     - +0.183 ns
     - +0.517 ns
   * - Hold after the ECO stage (fast)
     - +0.060 ns
     - +0.054 ns
     - +0.059 ns
   * - Insertion delay, slow / fast
     - 2.226 / 1.081 ns
     - 2.380 / 1.170 ns
     - 2.226 / 1.041 ns
   * - Skew, slow / fast
     - 0.397 / 0.228 ns
     - 0.735 / 0.410 ns
     - 0.508 / 0.267 ns
   * - Slowest clock slew (slow)
     - 0.184 ns
     - 0.438 ns
     - 0.274 ns
   * - Router violations
     - 0
     - 0
     - 0

Run 041 was built stage by stage from run 040's placement, not by make
from a clean folder.

Runs 042 and 043
----------------

Run 042 sized the streets at 78% (die 2,880.32 x 1,751.24 um, 5,044,076
um2), so that the placed utilization would reach the floorplan check's
lower bound of 54% (it gave 54.8%, and 57.9% routed). It routed clean, but
the clock tree came out differently: free registers of the MAC array took
the clock at 1.854 ns and lane 4's at 2.576 ns, a skew of 0.721 ns that
balancing the gates does not reach. Run 043 balanced the free tree's leaf
buffers too (110 branches delayed): the skew fell to 0.575 ns, but the
insertion delay rose to 2.576 ns and the vector buffer's read path closed
at +0.028 ns only, its macro clocked at 2.693 ns against 1.988 ns at the
capture register. Both were rejected, and run 041's outline and tree were
taken for the run of record.

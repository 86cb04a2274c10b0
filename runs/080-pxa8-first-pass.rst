8-lane derivative, runs 080 to 086
==================================

The derivative's RTL (``eco/pxa8-rtl.patch`` on lp's sources) synthesized
to 63,387 cells with 8,490 registers at its first synthesis, against the
16-lane lp revision's 88,663. The floorplan stage sized the streets from
that synthesis with the 16-lane block's column plan (``flow/pxa/macros_pxa8.tsv``).
Each run below changed one cause found in the run before it.

Outline
-------

Sized in its column's width, the tail street needed 411 um, and column C
(lane 7, the queue pair, the tail pair) set the core at 1,603 um while
columns A and B needed about 1,370. The planned utilization was 51.1%
(design review D1). With column C's streets also spanning channel B-C and
the east band (``WIDE_STREETS``) the plan read 56.7%, and the first
placement (run 080) 53.6%.

Reset synchronizer
------------------

Run 080's placement missed setup by 1.532 ns at slow. The core reset
synchronizer stood at column B's east edge (1,949, 1,009 um), pulled by
the tail street, and its kept tree reached the converter band's registers
1.5 ns late. Setup repair then read a first miss of 6.9 ns, judged the
target out of reach and stopped early, which also left
``u_seq.vec_read_half`` to ``u_vecbuf.read_written`` behind a chain of 1x
buffers::

  u_core_reset.stage1 -> u_conv.product_high[16]   -1.526 (VIOLATED)
  u_seq.vec_read_half -> u_vecbuf.read_written     -1.532 (VIOLATED)

Run 081 holds the synchronizer in channel A-B at the core's half height
during placement (``RESET_SYNC_CELLS``): setup +0.029 ns at placement.

Lane 7's street
---------------

Run 081's clock tree stage stopped in legalization (DPL-0036): lane 7's
street, the shortest of column C at 100 um, held 81.7% at placement and
had no room for nine tree buffers of lane 7's gates. Run 082 makes all
three of column C's streets wide.

Channels
--------

Run 082 met setup after the clock tree (+0.293 ns), but global routing
overflowed: 12% of the die over what detailed routing can fill, 6,848 gcell
edges short, vertically in both channels (x 1,050 to 1,200 and 1,950 to
2,100 um, y 300 to 1,200 um) and horizontally across the rows of streets
A2 to C2. The lane streets are half as high as the 16-lane block's, so
more of the vertical traffic turns in the channels, and column C's cells
now stand in channel B-C. Global routing on run 082's clock tree database
with less held back for the detailed router still failed:

.. list-table::
   :header-rows: 1

   * - Adjustments Metal2/3/4/5
     - Edges short
   * - 0.5/0.5/0.15/0.15 (run 082)
     - 6,848
   * - 0.4/0.4/0.1/0.1
     - 5,902
   * - 0.3/0.3/0.05/0.05
     - 3,671
   * - Channels of 150 um, 0.5/0.5/0.15/0.15 (run 083)
     - 0

Run 084 is run 083 at 8 threads. It routed with no router or antenna
violation.

Reset tree on routed wires
--------------------------

Run 084's extraction read setup at -0.686 ns, and its ECO stage ended its
third round at -0.608 ns::

  u_conv.u_window_mem.u_macro -> u_conv.capture[6]   -0.608 (VIOLATED)
  u_conv.end_stage[0] -> u_regs.idle_seen             -0.237 (VIOLATED)

The window memory's output reached its capture register through a gate
that the routing stage's repair had built 700 um away, at the street's
east end. That repair had rebuilt the capture logic because the reset tree
reached the converter's registers 0.78 ns late at global routing, through
the kept tree's 1x and 2x buffers with up to 0.28 pF each. Run 085 gives
the kept reset tree's buffers and inverters at least 4x drive
(``RESET_TREE_CELLS``, 1,000 cells): global routing then read -0.251 ns,
the routing's extraction +0.094 ns, and the ECO stage ended at +0.136 ns
with hold at +0.010 ns at fast.

Spares
------

Run 085's spares left 468 registers more than 150 um from a spare
flip-flop, up to 235 um, in channel B-C and the east band: the spare
clusters' strips were found as the core's widths that no street region
covers, and the wide streets' regions now cover those widths over part of
their height. Beside a wide street's column the strips are found from the
column's macros, and a strip cluster that falls in a street's region is
left to that region's clusters. Run 086 has 80 clusters (1,920 cells,
23,224 um2) and every register within 133 um of a spare of each kind.

Hold
----

Run 085's first ECO round aimed hold at 0.04 ns on the routing's
extraction, and its own extraction read +0.010 ns
(``u_trigger.sent_event[17]`` to ``u_tail.close_push_count``). The later
rounds stopped once hold was met. Later rounds now repair hold until it reaches 0.03 ns
(``ECO_HOLD_FLOOR``). On run 085's routing that took the third round to
+0.035 ns, and run 086 ended its second round at +0.040 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Note
   * - 080
     - place
     - -1.532
     - 0.000
     - reset synchronizer at column B's east edge
   * - 081
     - place
     - +0.029
     - +0.005
     - clock tree stage stopped (DPL-0036)
   * - 082
     - clock tree
     - +0.293
     - +0.041
     - global routing overflowed
   * - 083
     - clock tree
     - +0.338
     - +0.007
     - channels 150 um, global routing clean (4 threads)
   * - 084
     - ECO, round 3
     - -0.608
     - +0.013
     - window memory capture
   * - 085
     - ECO
     - +0.136
     - +0.010
     - 4x reset tree
   * - 086
     - ECO
     - +0.053
     - +0.040
     - spares in the strips, hold floor; layout of record

031 Two stacks around one channel (rejected)
============================================

With three columns the core's width is three macros, two channels, the
converter band and the east band. Two columns need one channel only, and
the converter band and the east band then serve one stack each, so run 031
tried two stacks on a taller outline, in the order of the data flow
(macro table ``flow/pxa/macros_stacks.tsv``):

* West stack, upwards: lanes 0 to 5, the window memory and vector buffer at
  the middle of the west edge facing the sample pins, lanes 12 and 13, lanes
  10 and 11, and the register block on top (250 um).
* East stack, upwards: the queue pair facing the pixel stream pins, the tail
  and pixel pair with its final-revision street, lanes 14 and 15, 6 and 7,
  8 and 9.
* One channel of 120 um between the stacks, east band 40 um, no north or
  south band.

The lanes keep the result chain's order (0 to 5, 12, 13, 10, 11, 8, 9, 6, 7,
14, 15, then the tail), which runs up the west stack and down the east one.
The settings, with the same street and tail sizing as run 030::

  MACRO_TABLE=flow/pxa/macros_stacks.tsv STACKING=columns STREET_DENSITY=62
  REGISTER_COLUMN=A REGISTER_HEIGHT=250 FINAL_TAIL_GROWTH=150000
  FINAL_TAIL_DENSITY=63 NORTH_BAND=0 SOUTH_BAND=0 CONVERTER_BAND=150
  CHANNEL=120 EAST_BAND=40

The core is 1,887.4 x 2,997.5 um (die 1,907.8 x 3,021.3 um), 5.66 mm2.
It saves no area over run 030, because the stacks are as tall as the
three columns are wide, and it routes far worse. Every vertical wire of
both stacks that cannot use the converter band or the east band needs the
one channel, and it overflows over its whole height::

  [WARNING GRT-1285] 1608 nets must cross the edge of the area from (0.0, 0.0)
  to (1907.8, 2642.4) um, but at these settings the router counts 938 tracks across it
  [WARNING GRT-9012] 14% of the die asks for more than detailed routing can fill,
  up to 203% near (907.2, 2649.6) um.
  Total          3303361       1739112           52.65%            15 / 17 / 88866

The first warning is the register region again, with a macro under it. The
east stack's streets, the tail street and the east band had almost no
overflow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 030
     - Run 031
   * - Core
     - 2,794.6 x 1,973.2 um
     - 1,887.4 x 2,997.5 um
   * - Utilization, placed
     - 45.6%
     - 43.6%
   * - Utilization, clock tree
     - 47.2%
     - 45.4%
   * - Setup WNS, placed (slow)
     - -0.006 ns
     - -0.064 ns (lane 13 matrix read, vector buffer read)
   * - Setup WNS, clock tree (slow)
     - 0.216 ns
     - 0.128 ns
   * - Global route overflow
     - 46,238 (7% of die)
     - 88,866 (14% of die)
   * - Tail street with the final revision
     - 62.5%
     - 60.9%

Not run: detailed routing, extraction and sign-off.

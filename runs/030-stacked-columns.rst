030 Stacked columns at the tightest outline
===========================================

The routed layout of run 016 fills 35.1% of the core less the macros,
against 57%. Its rows line up across the columns, so the queue pair pads
streets A2 and B2 by about 200 um and the tail street pads A3 and B3 by
about 125 um. The north and south bands are blocked behind the outer macros
and hold no cells, and the register corner is mostly empty.

Run 030 keeps the three columns, the pairs and the macro table, and changes
the outline only:

* Each column stacks its own pairs (setting ``STACKING = columns``), so no
  street takes the height of another column's pair. A shorter column
  spreads the difference over its streets.
* Lane streets are sized at 62% of their grown logic (``STREET_DENSITY``)
  instead of 57%, about 228 um for two lanes.
* The tail street is sized for the final revision: its base logic and
  0.15 mm2 at 63% (``FINAL_TAIL_GROWTH``, ``FINAL_TAIL_DENSITY``), 632 um.
* No north or south band. The outer macros stand at the core's edge, and
  pins that fall over them move into the nearest open span (band, channel
  or register region).
* The register block takes a 150 um region at the top of column A, the
  shortest column (``REGISTER_COLUMN``, ``REGISTER_HEIGHT``).
* Channels of 80 um, east band 40 um, converter band from its logic at 62%
  (241 um).

The run's settings, on make's command line::

  STACKING=columns STREET_DENSITY=62 REGISTER_COLUMN=A REGISTER_HEIGHT=150
  FINAL_TAIL_GROWTH=150000 FINAL_TAIL_DENSITY=63 NORTH_BAND=0 SOUTH_BAND=0
  CONVERTER_BAND=150 CHANNEL=80 EAST_BAND=40

The core is 2,794.6 x 1,973.2 um (die 2,815.0 x 1,996.9 um), 5.51 mm2
against 6.77. After the clock tree setup was met on the estimates (placement
missed by 6 ps on a tail memory read), but global routing stopped::

  [WARNING GRT-1285] 1599 nets must cross the edge of the area from (252.0, 1800.0)
  to (1022.4, 1996.9) um, but at these settings the router counts 1115 tracks across it
  [WARNING GRT-9012] 7% of the die asks for more than detailed routing can fill,
  up to 161% near (1008.0, 950.4) um.
  Total          3194056       1462711           45.79%            18 / 13 / 46238

The overflow lies in three places: the register region, whose only
crossings are its two sides because lane 5's macro lies under it; channel
A-B (80 um) from the vector buffer's row to the top; and street A2, which
at its minimum of 120 um carries the operand tree and the converter's
traffic towards the channel. Columns B and C, the east band and the tail
street had almost none.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 016
     - Run 030
   * - Core
     - 2,807.5 x 2,411.6 um
     - 2,794.6 x 1,973.2 um
   * - Utilization, placed
     - 33.1%
     - 45.6%
   * - Utilization, clock tree
     - 34.1%
     - 47.2%
   * - Setup WNS, placed (slow)
     - 0.594 ns
     - -0.006 ns (tail memory read)
   * - Setup WNS, clock tree (slow)
     - 0.650 ns
     - 0.216 ns
   * - Global route overflow
     - 0
     - 46,238 (7% of die)
   * - Tail street with the final revision
     - 114.5%
     - 62.5%

Not run: detailed routing, extraction and sign-off, since global routing
stopped.

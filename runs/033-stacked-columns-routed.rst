033 Stacked columns, routed
===========================

Run 033 is run 032 with the room that its first global route lacked:

* Channels of 120 um instead of 100, for the vertical traffic beside the
  vector buffer's pair and below the register region.
* Streets at least 160 um high instead of 120, which raises street A2
  (window memory and vector buffer) that carried the operand tree and the
  converter's traffic towards channel A-B. The queue street was already
  taller.

The settings::

  STACKING=columns STREET_DENSITY=62 REGISTER_COLUMN=A REGISTER_HEIGHT=300
  FINAL_TAIL_GROWTH=150000 FINAL_TAIL_DENSITY=63 NORTH_BAND=0 SOUTH_BAND=0
  CONVERTER_BAND=150 CHANNEL=120 EAST_BAND=40 MIN_STREET=160

The core is 2,855.5 x 2,139.5 um (die 2,876.0 x 2,163.3 um), 6.11 mm2
against 6.77 in run 016. Global routing closed with less load on the
detailed router's share than run 016 had, before and after the repair on
the routes::

  [INFO GRT-9010] 1047 gcell edges exceed the adjusted capacity by 1942 tracks; all have free tracks.
  [INFO RSZ-0038] Inserted 4105 buffers in 3479 nets.
  [INFO GRT-9010] 2162 gcell edges exceed the adjusted capacity by 3115 tracks; all have free tracks.

Detailed routing and the antenna repair finished clean::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.

The floorplan check on the routed DEF::

  FAIL utilization                  41.5% of the core less the macros, target 57% within 3 points
  FAIL street density               densest street A1 at 67.4%, block 41.5%, allowed 4 points over
  PASS final tail street            street C3 holds 163271 um2 of 533109 um2, 58.8% with the
                                    final revision's 150000 um2 (at most 65%)

The lane streets were sized at 62% of their logic grown by 15%, and came
out at 63 to 67%, because the lanes grew by about 19% to routing. They
still routed without violations.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 016
     - Run 033
   * - Core
     - 2,807.5 x 2,411.6 um
     - 2,855.5 x 2,139.5 um
   * - Utilization, placed
     - 33.1%
     - 38.5%
   * - Utilization, routed
     - 35.1%
     - 41.5%
   * - Setup WNS, placed (slow)
     - 0.594 ns
     - 0.012 ns
   * - Setup WNS, clock tree (slow)
     - 0.650 ns
     - 0.403 ns
   * - Setup WNS, global route before repair (slow)
     - -2.164 ns
     - -0.076 ns
   * - Setup WNS, routed and extracted (slow)
     - 0.667 ns
     - 0.040 ns
   * - Hold WNS, routed and extracted (fast)
     - 0.025 ns
     - -0.029 ns (6 sample inputs, ``smp_data[21]``)
   * - Gcell edges into the reserve, after repair
     - 2,463 (5,181 tracks)
     - 2,162 (3,115 tracks)
   * - Router and antenna violations
     - 0 and 0
     - 0 and 0
   * - Tail street with the final revision
     - 114.5%
     - 58.8%

Not run: the ECO stage (which repairs the port hold misses above), GDS,
sign-off, and the measurement of insertion delay and skew.

035 The outline at 57%
======================

The specification fixes the base revision's outline at 57% utilization
(standard cells over the core less the macros), computed from the first
full pass's routed cell area with the streets re-sized by their measured
cell area. This run computes that outline and builds it.

Routed cell area, without fill, tap and antenna cells: 1.609 mm2 (run 038;
1.638 mm2 in run 034). The 22 macros cover 2.171 mm2. At 57% the cells need
1.609 / 0.57 = 2.823 mm2 outside the macros, so a core of 4.99 mm2, for
example 2,650 x 1,885 um.

The floorplan script sizes each street from its units' cell area at
synthesis, grown by 15% (``PLACE_GROWTH``) for repair, hold cells and the
tree, at a street density (``STREET_DENSITY``). Raising that density is the
only way to shrink the outline, since the columns and the pairs' macro
heights are fixed by the macros. The floorplan stage alone was run at five
settings, on the synthesis of run 021, and reports the planned utilization
with growth:

.. list-table::
   :header-rows: 1

   * - Folder
     - Floorplan
     - Street density
     - Core (um)
     - Planned utilization
   * - u57
     - plan's rows: 50 um channels, 60 um north and south bands, 200 um
       converter band, 330 um tail street
     - 57%
     - 2,707.7 x 2,415.4
     - 35.6%
   * - u80
     - as u57
     - 80%
     - 2,693.8 x 2,177.3
     - 42.2%
   * - u100
     - as u57
     - 100%
     - 2,693.8 x 2,071.4
     - 45.7%
   * - s80
     - stacked columns: 50 um channels, no north or south band, 150 um
       register region, tail street for the final revision at 63%
     - 80%
     - 2,689.4 x 1,890.0
     - 53.8%
   * - s100
     - as s80
     - 100%
     - 2,653.4 x 1,848.4
     - 57.3%

On the plan's row-aligned floorplan 57% is out of reach at any density:
each row takes the height of its tallest street, and the bands, channels
and the tail street hold too few cells. Stacked columns reach 57% only with
every lane street at 100% of its grown logic and 50 um channels, which
overflowed global routing at 80 um (run 030).

The s100 outline was built to placement::

  STACKING=columns CHANNEL=50 NORTH_BAND=0 SOUTH_BAND=0 CONVERTER_BAND=150
  MIN_STREET=120 REGISTER_HEIGHT=150 REGISTER_COLUMN=A
  FINAL_TAIL_GROWTH=150000 FINAL_TAIL_DENSITY=63 STREET_DENSITY=100

The die is 2,673.4 x 1,868.4 um. Legalization failed after the repairs of
the placement stage::

  [INFO DPL-0009] Utilization: 77.1%
  [ERROR DPL-0036] Detailed placement failed, 3948 sites short: fixed cells,
  blockages and regions leave too few where these cells may stand.

The streets have no room for the cells that the repairs add, so the 57%
outline of this floorplan cannot be placed, and the clock tree, routing and
sign-off were not run on it. The outline of record stays the stacked columns
of run 033 (40.9% routed, run 038), with the 57% target listed as missed in
``signoff/pending``.

032 Stacked columns with 100 um channels and a taller register region
=====================================================================

Run 030 overflowed in the register region at the top of column A, in
channel A-B and in street A2. Run 032 keeps its outline rules and widens
the two parts that carry the most:

* Channels of 100 um, as in run 016, instead of 80.
* The register region at the top of column A is 300 um high instead of
  150. It has a macro under it, so its wires leave it sideways, and 1,599
  of them needed more than its 177 um sides held in run 030.

The settings::

  STACKING=columns STREET_DENSITY=62 REGISTER_COLUMN=A REGISTER_HEIGHT=300
  FINAL_TAIL_GROWTH=150000 FINAL_TAIL_DENSITY=63 NORTH_BAND=0 SOUTH_BAND=0
  CONVERTER_BAND=150 CHANNEL=100 EAST_BAND=40

Column A now sets the height, and columns B and C spread about 200 and
130 um over their streets. The core is 2,820.0 x 2,097.9 um (die 2,840.5 x
2,121.7 um), 5.92 mm2.

The first global route closed, but with four times the load on the
detailed router's share that run 016 had, and some edges over their free
tracks::

  [WARNING GRT-9016] 11195 gcell edges exceed the adjusted capacity by 22994 tracks,
  and 8 have more wires than free tracks; the tightest area is near (1051.2, 936.0) um.

Run 016 had 1,897 edges and 4,626 tracks there. On those routes the
register block's read-back (``u_regs.cfg_target`` to
``u_regs.response_rdata``) missed setup by 3.832 ns on detours, and the
repair on the routes inserted 9,216 buffers in 6,472 nets (4,716 in run
016). The incremental route then failed::

  [WARNING GRT-1285] 2373 nets must cross the edge of the area from (0.0, 1692.0)
  to (1310.4, 2121.7) um, but at these settings the router counts 1935 tracks across it
  Total          3516496       1710700           48.65%            15 / 13 / 62483

The overflow of the first route lay in channel A-B beside the vector
buffer's pair and below the register region, and in street A2. After the
repair it lay over the whole north-west corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 030
     - Run 032
   * - Core
     - 2,794.6 x 1,973.2 um
     - 2,820.0 x 2,097.9 um
   * - Utilization, placed
     - 45.6%
     - 40.5%
   * - Utilization, clock tree
     - 47.2%
     - 42.1%
   * - Setup WNS, placed (slow)
     - -0.006 ns
     - -0.146 ns (lane 3 matrix read)
   * - Setup WNS, clock tree (slow)
     - 0.216 ns
     - 0.009 ns
   * - Global route, first pass
     - 46,238 over capacity
     - closed, 22,994 tracks into the reserve
   * - Global route after repair
     - not reached
     - 62,483 over capacity (10% of die)
   * - Tail street with the final revision
     - 62.5%
     - 58.4%

Not run: detailed routing, extraction and sign-off.

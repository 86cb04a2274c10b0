016 First routed database and GDS
=================================

Run 016 takes the read-back chain RTL (82,820 cells at synthesis) through
every stage with the floorplan of run 015, in about 5 min on 8 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Make target
     - Time
   * - Synthesis
     - ``make synth``
     - 20 s
   * - Floorplan and power grid
     - ``make pdn``
     - 4 s
   * - Placement
     - ``make place``
     - 69 s
   * - Clock tree
     - ``make cts``
     - 57 s
   * - Routing (global, repair, antennas, detailed, fill, extraction)
     - ``make route``
     - 94 s, 49 s of it in detailed routing
   * - ECO
     - ``make eco``
     - 38 s
   * - GDS
     - ``make gds``
     - 20 s

Global routing closed without overflow, with 1,897 gcell edges in the share
kept for the detailed router. On the global routes the register block's idle
gather missed setup by 2.164 ns: a ``sg13g2_nor4_1`` drove 0.219 pF of
detoured wire (5.6 ns of slew). The repair on the global routes mended it.
The antenna cure needed one diode from repair_antennas and 645 jumpers and
one diode in the router::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.

On the extracted routes setup and hold were met, but the flow counted 8
SRAM inputs over their slew limit, and a first partial sign-off run found 13
(below). The ECO stage now repairs slew first, then setup and hold, each
only where it fails. With the flow's wire length cap, repair_design cut 368
routed nets again (372 buffers): the flow still read 0.118 ns of setup
slack, but sign-off read -0.355 ns on the register block's configuration
paths across the die (``u_regs.cfg_high`` to ``u_conv.memory_mask[32]``,
50 endpoints), against 0.400 ns before. Without the cap the repair took 20
buffers and 35 resized cells, and setup stayed where the route left it.

The ECO's hold path had been tried on run 015's database with the SRAM hold
margin raised to 0.25 ns: 237 hold endpoints took 199 delay cells, 919 nets
were routed again without violation, and one endpoint stayed 4 ps short.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (slow)
     - Hold WNS (slow)
     - Setup WNS (fast)
     - Hold WNS (fast)
     - TNS
   * - route, extracted
     - 0.667 ns
     - 0.178 ns
     - 2.259 ns
     - 0.025 ns
     - 0
   * - ECO, extracted
     - 0.667 ns
     - 0.178 ns
     - 2.259 ns
     - 0.025 ns
     - 0

The flow's timing is the nominal extraction's. Sign-off's slow corner reads
maximum RC and came out 0.27 ns worse on setup before the ECO (0.400 ns
against 0.667 ns).

The tree builder reports 10,913 sinks, 1,799 buffers in 11 to 13 levels,
and a register latency of 1.98 to 2.83 ns with 854 ps of skew at the slow
corner. The timer's latency report, which takes in the SRAM clock pins as
the early end, gives 0.84 to 2.95 ns after the tree and 0.75 to 2.81 ns on
the extracted routes.

The routed standard cells cover 1.614 mm2, 35.1% of the core less the
macros. Every lane street is already at 58 to 61%, because the streets are
sized at the target utilization. The rest of the core is taken by the
converter band, the channels, the north and south bands, the register corner
and the streets of rows 2 and 3, which the queue pair and the tail street
make taller than their lanes need.

The GDS is the routed DEF merged with the kit's cell and SRAM layouts in
KLayout. Every port has its shape on the drawing and pin datatypes and its
label on the label datatype, as the kit's cells have them. The merge was
seen to fail without the cell layouts and with a layer map that has no
labels.

The floorplan check first failed on this DEF: one scan link had been hung by
setup repair behind two inverters of the flop's functional fanout, deeper
than the check's search of 64 nets. The link is sound (two inversions); the
search now reaches 1,024 nets, and all 16 chains pass.

A partial sign-off run (antenna, electrical, slack and clocks) on the final
DEF before the slew repair found three kinds of miss::

  fail hold/shift/slow_1p08V_125C: -0.12241 ns, scan_in[2] to
       u_mac.g_lane[1].u_lane.partial_low[14]$_SDFFE_PP0P_/SCD
  fail slew/func/slow_1p08V_125C: 13 pins over; worst
       u_pixel.u_pixel_mem.u_macro/B_ADDR[4] 1.114 ns (at most 0.5952)
  fail slew/func/typ_1p20V_25C: 192.82 ps (at most 150),
       u_pixel.stage2_index[1]$_SDFF_PP0_/CLK; 59 of 10975 pins over

* The functional constraints hold scan_en low, so no stage times the shift
  paths, and the first flop of chain 2 is clocked after the mean arrival
  that its scan input counts from.
* The SRAM input slews, repaired since in the ECO stage, came from hold
  cells. The one on the pixel memory's ``B_ADDR[4]`` (``sg13g2_buf_1``)
  was legalized above the macro, away from its pins, as were 135 tie cells
  of that memory in run 013, and weak ``sg13g2_dlygate4sd1_1`` cells drive
  the vector buffer's data pins. The hold repair comes after the last slew
  repair in every stage.
* Clock slew at 59 registers exceeds the typical corner's 150 ps. The tree
  builder reported 562 ps at worst at a register at the slow corner.

Functional setup and hold passed at every corner, and so did the antenna
and routing checks. On the final DEF, after the ECO's slew repair, a second
partial run passed electrical (19 of 19) and read 0.399 ns of setup slack;
only the shift-mode hold of scan_in[2] failed (-0.122 ns). Not run: the
rest of sign-off, clocks again, the kit's DRC and LVS on the GDS, and the
project's own measurement of insertion delay and skew over every sink.

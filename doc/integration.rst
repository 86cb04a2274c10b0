Bologna-PXA integration notes
=============================

The pixel assembler is one flat hard block on IHP SG13G2, placed by the chip
between the digitizer to the west and the host link to the east. It takes
the 256-bit sample bus on its west edge, sends closed pixels from its east
edge, is configured over APB from the north and is tested through 16 scan
chains on the south edge. These notes give what the chip team needs to
place, connect, time and power it. Every figure names the flow run that
gave it. For now that is flow run 039, the signed-off layout of the base
revision. The outline will be rebuilt, so the figures of a later run go
into the same tables, and the outline and pin tables are generated.

The ports' behaviour, the registers and the reset rules are specified in
the interface note. The figures here come from the layout.

Outline and pins
----------------

The outline is a rectangle, with the block's own cells kept inside the core
rows. Pins sit on the die edge, 0.72 um deep, on Metal3 on the west and
east edges and on Metal2 on the north and south edges. The supply pins are
the TopMetal1 stripes of the block's grid.

.. include:: pin_table.inc

One VSS stripe near the east edge is drawn in three pieces, and each piece
is part of the VSS pin.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 20 16 50

   * - Clock
     - Frequency
     - Period
     - Source and relation
   * - ``core_clk``
     - 130 MHz
     - 7.692 ns
     - The digitizer's sample clock. Asynchronous to ``pclk``
   * - ``pclk``
     - 50 MHz
     - 20.0 ns
     - The APB clock. Asynchronous to ``core_clk``
   * - Both, in scan shift
     - 50 MHz
     - 20.0 ns
     - Shift clock of chains 0 to 14 (``core_clk``) and chain 15 (``pclk``)

The constraints take 0.23 ns of setup and 0.05 ns of hold uncertainty on
both clocks and 5% derates, early and late, on cells and wires.

Every APB transfer crosses into ``core_clk`` as a four-phase request and
acknowledge through two-stage synchronizers, with address and data held in
registers until the acknowledge returns. A transfer therefore takes wait
states, usually 6 to 10 ``pclk`` cycles and up to 16 for a matrix word. The
block's constraints bound the crossing wires by one ``core_clk`` period in
both directions, with no hold check. The chip must keep the two clocks
asynchronous and keep those bounds. A clock group or a false path between
the clocks would drop them.

Clock insertion
~~~~~~~~~~~~~~~

The digitizer and host-link blocks balance their trees to ours, and the
sample bus is captured without retiming. The port delays below count from
the mean clock arrival at the block's registers, and the constraints refer
them to the register nearest that mean. The table gives the arrival of
the rising ``core_clk`` edge at the registers of each interface, without
derates, read from the hand-off netlist and parasitics of flow run 039 by
``make check-views``.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Registers
     - Count
     - Slow (ns)
     - Fast (ns)
   * - ``core_clk``, every register (SRAMs aside)
     - 10,887
     - 1.901 to 2.318, mean 2.087
     - 0.825 to 1.030, mean 0.902
   * - Reference of the port delays
       (``u_mac.g_lane[12].u_lane.partial_high[1]``)
     - 1
     - 2.087
     - 0.901
   * - Capture of ``smp_*`` (west)
     - 258
     - 2.175 to 2.220
     - 0.941 to 0.962
   * - Capture of ``pix_ready`` (east)
     - 253
     - 1.902 to 1.977
     - 0.832 to 0.858
   * - Launch of ``pix_*`` (east)
     - 66
     - 1.903 to 1.977
     - 0.832 to 0.858
   * - ``pclk``, every register and the APB ports'
     - 88
     - 0.582 to 0.588
     - 0.249 to 0.252

Over every sink of ``core_clk``, the 26 SRAM clock pins included, the
insertion delay is 2.226 ns at slow and 1.081 ns at fast and the skew
0.397 ns and 0.228 ns (``make check-clock-tree`` on flow run 039, nominal
wires). The specification allows 3.0 ns and 0.6 ns. The whole sign-off of
flow run 039 read the mean ``core_clk`` arrival at 2.224 ns at slow and
1.038 ns at fast, and the port registers within 0.217 ns of it. Sign-off's
extraction gives the clock nets more resistance than the views' (see
"Views"), and its arrivals are about 0.14 ns later than those in the table
at both corners. The chip should allow for that difference when it
balances to the block.

Port budgets
------------

Each budget is a delay outside the block, counted from the mean clock
arrival at the block's registers, since the neighbours' registers sit at
the same arrival. An input delay is the time from that clock edge until the
data reaches the pin, and an output delay the time the data needs from the
pin to the neighbour's register. The minimum delay of every port is 0 ns.
The constraints drive each input with ``sg13g2_buf_4`` and load each output
with 10 fF, and the block has its own buffer at every pin.

.. list-table::
   :header-rows: 1
   :widths: 28 10 10 18 17 17

   * - Ports
     - Clock
     - Budget
     - Mode
     - Setup slack, slow
     - Hold slack, fast
   * - ``smp_data``, ``smp_valid``, ``smp_push`` in
     - ``core_clk``
     - 3.5 ns
     - functional
     - 1.946 ns
     - 0.101 ns
   * - ``pix_ready`` in
     - ``core_clk``
     - 3.8 ns
     - functional
     - 0.499 ns
     - 0.320 ns
   * - ``pix_data``, ``pix_valid``, ``pix_last`` out
     - ``core_clk``
     - 3.1 ns
     - functional
     - 2.679 ns
     - 0.175 ns
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata`` in
     - ``pclk``
     - 10.0 ns
     - functional
     - 6.552 ns
     - 0.167 ns
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr`` out
     - ``pclk``
     - 9.0 ns
     - functional
     - 9.583 ns
     - 0.162 ns
   * - ``scan_in`` in, ``scan_out`` out
     - own chain's
     - 6.0 ns
     - shift
     -
     -

The slacks are those of the hand-off netlist, parasitics and constraints of
flow run 039 (``make check-views``). ``pix_ready`` has the least setup
slack, since its budget is the largest of ``core_clk`` and it reaches 253
registers.

Ports without a clock relation keep only a bound on their wire, with no
hold check. ``core_rst_n`` and ``laser_trig`` have 3.0 ns to their first
synchronizer stage and ``presetn`` 6.0 ns in the functional mode, and all
three 10.0 ns in shift. In the functional mode the scan ports carry no data
and are bounded by one ``core_clk`` period, and in shift the functional
ports are bounded by one shift period.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 12 30 42

   * - Reset
     - Domain
     - Minimum length
     - Behaviour at the ports
   * - ``core_rst_n``
     - ``core_clk``
     - 8 ``pclk`` cycles (160 ns, 21 ``core_clk`` cycles)
     - Asserted asynchronously, released inside the block on ``core_clk``.
       ``pix_valid`` is low from the first edge in reset, and samples and
       triggers are ignored until 3 cycles after release. APB transfers end
       with ``PSLVERR`` meanwhile
   * - ``presetn``
     - ``pclk``
     - 8 ``pclk`` cycles (160 ns)
     - Asserted asynchronously, released inside the block on ``pclk``.
       ``apb_pready`` stays low. The core goes on

Both clocks must run during either reset. The host link must be reset with
``core_rst_n``, so that a pixel cut short by a core reset is never merged
with the next one. In scan mode the reset ports reach the flip-flops
directly.

Scan
----

Functional mode holds ``scan_en`` and ``scan_mode`` low. Shift holds both
high, with both clocks at 20 ns, and every clock gate is then open. Chain
``n`` runs from ``scan_in[n]`` to ``scan_out[n]``, and their positions are
in the pin table. The chains were stitched by placement in flow run 039.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chains
     - Clock
     - Flip-flops
     - Load at 20 ns
   * - 0 to 14
     - ``core_clk``
     - 725 or 726 each
     - 14.52 us for the longest
   * - 15
     - ``pclk``
     - 88
     - 1.76 us

No chain crosses a clock domain or ends on a synchronizer's first stage.
``make check-scan-shift`` shifts through all 16 chains of the routed
netlist.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, whose pins are the
TopMetal1 stripes in the pin table. The stripes run the whole height of the
die and feed Metal5 straps and the Metal1 rails below. The chip's grid
joins them from TopMetal2.

The specification allows a static IR drop of 3% per rail, shared between
the chip's grid and the block, since their drops add. The block's own drop
was 0.13% (1.6 mV) on the sustained workload in the sign-off of flow run
039, with every stripe fed along its whole length. We take 0.5% of the 3%
for the block, which leaves room for the final revision's extra logic, so
the chip's grid may drop up to 2.5% at the stripes. Where the chip's
TopMetal2 straps reach the stripes only at their crossings, the drop along
a stripe between two crossings counts against the chip's share.

Keep-outs and TopMetal2
-----------------------

- Metal1 to Metal5 are closed over the whole outline in the abstract. The
  chip routes over the block on TopMetal2 only.
- TopMetal1 holds nothing but the supply stripes, which are pins. The gaps
  between them are empty in the abstract and in the layout.
- TopMetal2 belongs to the chip, and the block draws nothing on it
  (``make check-top-metal`` on the GDS of flow run 039). The chip's own
  TopMetal2 must keep 5 um between lines where one is wider than 5 um and
  they run side by side for more than 50 um (the kit's TM2.bR), over the
  block as elsewhere.
- No halo is drawn into the abstract. The block's cells stay inside the
  core rows, about 10 um from every die edge (outline table), and the pins
  lie on the edge itself.

Views
-----

``make views`` writes the hand-off views of a run from its routed database,
``6_eco.odb``, into ``build/flow/RUN/views``, in one layout session for
each view. It reads what the flow has built and never starts the flow, so
``make gds views`` builds both. A content signature of the
database, the netlist, the GDS, the scripts and the settings makes every
view rebuild when any of them changes. ``manifest.txt`` lists the files
with their checksums, and the GDS that ``make gds`` wrote beside them.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - View
     - Files
     - Contents
   * - Layout
     - ``final/pxa.gds``
     - Routed DEF merged with the kit's cell and SRAM layouts (``make gds``)
   * - Abstract
     - ``pxa.lef``
     - Outline, pins on their layers, Metal1 to Metal5 closed, TopMetal1
       supply pins, nothing on TopMetal2
   * - Netlist
     - ``pxa.v``
     - The last stage's scan-inserted netlist, fill cells included, no
       supply connections
   * - Timing models
     - ``pxa_slow.lib``, ``pxa_fast.lib``
     - Functional mode, one corner to a session, from the extracted layout
   * - Parasitics
     - ``pxa_slow.spef``, ``pxa_fast.spef``
     - The kit's nominal extraction with 12% more and 12% less capacitance
   * - Constraints
     - ``pxa_func.sdc``, ``pxa_shift.sdc``
     - Each mode as the timer resolves it at both corners, flat, port
       delays referred to the reference registers above

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - Corner
     - Cells
     - SRAMs
     - Wires
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - nominal capacitance times 1.12
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - nominal capacitance times 0.88

Sign-off scales the capacitance of its own extraction by the same factors.
The kit's trusted rules hold one nominal model. Its open-source minimum and
maximum rules gave 2.3 and 3 times the nominal capacitance on this layout,
so we left them out.

The models' checks carry the block's 5% derates, and their delay arcs
(clock to output and the clock tree paths) are written without them. The
chip's own derates on the block's instance then apply to those arcs once,
as they did in the read-back. The models hold the clock tree's insertion as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs. With both
corners in one session, the fast model of flow run 039 took the slow
corner's minimum period (7.43 ns for 3.09 ns), so each model is written in
a session of its own. The clock ports' driving cell in the constraints
leaves the models unchanged, because they take the clock slew as a table
index. The flat constraints name no library in their driving cells, since
the timer names the slow one, which a session with the fast corner alone
cannot read.

Read-back
~~~~~~~~~

``make check-views`` reads every view once into the tool that takes it,
and ``make test-view-checks`` shows each of its checks failing on a
doctored view. On flow run 039 ``make views`` took under two minutes and
``make check-views`` about 20 s, and both check targets passed.

- **Abstract.** The layout tool reads ``pxa.lef`` beside the routed
  database, and our own script (``scripts/check_abstract.tcl``) compares
  them. The size is the die's, each of the 449 signal pins and 2 supply
  pins has the routed port's shapes on Metal2, Metal3 or TopMetal1,
  Metal1 to Metal5 are closed over the outline, and no other layer has an
  obstruction. A copy with one pin moved to Metal4 and a copy with a
  TopMetal2 obstruction both failed.
- **Netlist, parasitics and constraints.** The timer reads ``pxa.v`` with
  each corner's SPEF and each mode's SDC. Every driver with loads has
  parasitics (a SPEF without one net failed). Only 72 unused SRAM outputs
  have none.
- **Timing models.** Each model is one cell of a small wrapper netlist
  (``tests/views/pxa_wrapper.v``), timed under port arc constraints with no
  port delay and no uncertainty (``tests/views/port_arcs.sdc``), which give
  each interface's setup, hold and clock-to-output arcs. The same
  constraints on the netlist give the arcs of the layout, and the two must
  agree within 0.02 ns. The fast model against the slow netlist failed.

The block's own constraints cannot be read on the wrapper, because their
port delays refer to registers inside the block. The chip times the model
under its own constraints.

.. list-table:: Worst slack of flow run 039 (ns)
   :header-rows: 1
   :widths: 30 20 26 24

   * - Check
     - Hand-off views
     - Flow's own reports (``6_eco``)
     - Sign-off
   * - Functional setup, slow
     - +0.260
     - +0.497
     - +0.239
   * - Functional hold, slow
     - +0.312
     - +0.280
     - +0.292
   * - Functional setup, fast
     - +2.441
     - +2.396
     - +2.393
   * - Functional hold, fast
     - +0.096
     - +0.060
     - +0.070
   * - Shift setup, slow
     - +2.555
     - +2.935
     - +2.474
   * - Shift setup, fast
     - +7.071
     - +6.947
     - +6.815

The flow's reports read nominal wires at both corners, which is why its
slow setup is 0.24 ns better, and it asks 0.1 ns more hold slack at the SRAM
clock pins, which lowers its hold figures. The views come within 0.021 ns
of sign-off's setup at slow and 0.026 ns of its hold at fast, on the
optimistic side.

.. list-table:: Port arcs of flow run 039 (ns)
   :header-rows: 1
   :widths: 26 14 14 14 16 16

   * - Arc
     - Model, slow
     - Netlist, slow
     - Model, fast
     - Netlist, fast
     - Flow's reports
   * - ``smp_*`` setup
     - -0.176
     - -0.175
     - -0.241
     - -0.241
     -
   * - ``smp_*`` hold
     - 1.530
     - 1.528
     - 0.705
     - 0.705
     -
   * - ``pix_ready`` setup
     - 0.971
     - 0.971
     - 0.275
     - 0.275
     -
   * - ``pix_*`` clock to output, most
     - 3.715
     - 3.713
     - 1.493
     - 1.492
     -
   * - ``pix_*`` clock to output, least
     - 2.769
     - 2.768
     - 1.149
     - 1.148
     -
   * - APB input setup (``apb_psel``)
     - 2.602
     - 2.604
     - 0.924
     - 0.926
     - 2.474 at slow
   * - APB input hold (``apb_pwdata[29]``)
     - -0.017
     - -0.021
     - 0.024
     - 0.021
     - 0.020 at fast
   * - APB output clock to output, most
     - 1.805
     - 1.801
     - 0.697
     - 0.694
     -
   * - APB output clock to output, least
     - 1.111
     - 1.108
     - 0.455
     - 0.454
     - 0.467 at fast (``apb_prdata[29]``)

A setup or hold arc is the time the data must arrive before or stay after
the clock edge at the block's clock pin. The samples' setup arc is negative
because their capture registers sit 2.2 ns down the tree. The flow's
reports hold only the APB paths among their worst, and we derived those
arcs from the printed paths. They read nominal wires, hence the 0.13 ns on
the long ``apb_psel`` path.

On the first three nets below the clock root, sign-off's extraction gives
1.5 to 1.8 times the resistance of the views' extraction, at the same
capacitance. Extracting
with the technology LEF's resistance brought the mean ``core_clk`` arrival
within 0.05 ns of sign-off's and the fast hold slack to +0.068 ns, but it
read a setup miss of 0.085 ns at a lane's clock gate that sign-off does not
see, so the views keep the flow's own extraction.

Not checked:

- The GDS was not read back here. Sign-off's DRC and LVS read it for flow
  run 039, and ``make check-top-metal`` reads its TopMetal2.
- No other timer or router read the views, and the abstract was not placed
  or routed in a chip. Its antenna figures were written but not checked.
- The models cover the functional mode. Shift timing at the chip needs the
  netlist, the parasitics and ``pxa_shift.sdc``.
- The models leave out exceptions that name ``-through`` or ``-to`` points,
  which the timer reports. The port arcs compared above have none, and the
  reset, trigger and scan ports were not compared.
- There are no views at the typical corner, which sign-off also times, and
  no power views.

Revisions
---------

The final revision adds the slow tail component ("Slow tail component" in
the interface note), about 8% more logic, with its state in the unused half
of the tail SRAM. Its outline, pins, pin order and the 22 SRAM macros stay
those of the base revision, and everything inside may move. It is not
built yet. Its views will come from its own run through the same targets,
and its timing arcs, clock insertion and IR drop will differ from the
base's, so the chip must take that run's views and tables. Its sign-off
variant will hold the ports, pins, pin order and outline to the base's
routed layout.

Bologna-PXA integration notes
=============================

The pixel assembler is one flat hard block on IHP SG13G2, placed by the chip
between the digitizer to the west and the host link to the east. It takes
the 256-bit sample bus on its west edge, sends closed pixels from its east
edge, is configured over APB from the north and is tested through 16 scan
chains on the south edge. These notes give what the chip team needs to
place, connect, time and power it. Every figure names the flow run that
gave it. The base revision's figures come from flow run 049, its run of
record, which passed the whole sign-off in the outline sized for 57%
utilization. The final revision's come from flow run 050, which keeps run
049's outline and signal pins (see "Revisions"). The outline and pin
tables are generated from the routed layout.

The ports' behaviour, the registers and the reset rules are specified in
the interface note. The figures here come from the layout.

Outline and pins
----------------

The outline is a rectangle, with the block's own cells kept inside the core
rows. The outline and the signal pins are frozen for both revisions. Pins
sit on the die edge, 0.72 um deep, on Metal3 on the west and east edges
and on Metal2 on the north and south edges. The supply pins are the
TopMetal1 stripes of the block's grid.

.. include:: pin_table.inc

One VSS stripe near the east edge is drawn in three pieces, and each piece
is part of the VSS pin. Two of the pieces lie at other heights in the
final revision (see "Revisions").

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
derates, read from the hand-off netlist and parasitics of flow run 049 by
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
     - 1.794 to 2.357, mean 2.006
     - 0.737 to 0.978, mean 0.844
   * - Reference of the port delays
       (``u_conv.queue_word[1][45]``)
     - 1
     - 2.006
     - 0.843
   * - Capture of ``smp_*`` (west)
     - 258
     - 1.896 to 2.074
     - 0.810 to 0.860
   * - Capture of ``pix_ready`` (east)
     - 253
     - 1.914 to 2.041
     - 0.858 to 0.901
   * - Launch of ``pix_*`` (east)
     - 66
     - 1.916 to 2.030
     - 0.859 to 0.898
   * - ``pclk``, every register and the APB ports'
     - 88
     - 0.956 to 1.024
     - 0.393 to 0.414

Over every sink of ``core_clk``, the 26 SRAM clock pins included, the
insertion delay is 2.226 ns at slow and 1.041 ns at fast and the skew
0.508 ns and 0.267 ns (``make check-clock-tree`` on flow run 049, nominal
wires). The specification allows 3.0 ns and 0.6 ns. The whole sign-off of
flow run 049 read the mean ``core_clk`` arrival at 2.122 ns at slow and
0.971 ns at fast, and the port registers within 0.150 ns of it. Sign-off's
extraction gives the clock nets more resistance than the views' (see
"Views"), and its arrivals are about 0.12 ns later than those in the table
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
     - 1.140 ns
     - 0.062 ns
   * - ``pix_ready`` in
     - ``core_clk``
     - 3.8 ns
     - functional
     - 0.513 ns
     - 0.210 ns
   * - ``pix_data``, ``pix_valid``, ``pix_last`` out
     - ``core_clk``
     - 3.1 ns
     - functional
     - 2.469 ns
     - 0.148 ns
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata`` in
     - ``pclk``
     - 10.0 ns
     - functional
     - 5.753 ns
     - 0.139 ns
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr`` out
     - ``pclk``
     - 9.0 ns
     - functional
     - 8.373 ns
     - 0.150 ns
   * - ``scan_in`` in, ``scan_out`` out
     - own chain's
     - 6.0 ns
     - shift
     -
     -

The slacks are those of the hand-off netlist, parasitics and constraints of
flow run 049 (``make check-views``). ``pix_ready`` has the least setup
slack, since its budget is the largest of ``core_clk`` and it reaches 253
registers. The samples have the least hold slack, and their capture
registers hold the block's worst hold path at fast in the views.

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
in the pin table. The chains were stitched by placement in flow run 049.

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
the chip's grid and the block, since their drops add. We take 0.5% of the
3% for the block, so the chip's grid may drop up to 2.5% at the stripes.
Where the chip's TopMetal2 straps reach the stripes only at their
crossings, the drop along a stripe between two crossings counts against
the chip's share.

The block's share rests on sign-off's static analysis on the sustained
workload, with ideal supplies on every TopMetal1 pin shape, so that each
stripe is fed along its whole length. On flow run 049 (56.1 mW) it read
0.25% (3.0 mV) on VSS, at the Metal1 rails of channel B-C near
x = 1,950 um and y = 1,244 um, and 0.11% (1.3 mV) on VDD. The final
revision reads less (see "Revisions"). The worst rail thus takes half of
the block's share, and the other half is margin, because the analysis is
static and takes the workload's activity alone. There is no dynamic
analysis of the block.

Keep-outs and TopMetal2
-----------------------

- Metal1 to Metal5 are closed over the whole outline in the abstract. The
  chip routes over the block on TopMetal2 only.
- TopMetal1 holds nothing but the supply stripes, which are pins. The gaps
  between them are empty in the abstract and in the layout.
- TopMetal2 belongs to the chip, and the block draws nothing on it
  (``make check-top-metal`` on the GDS of flow runs 049 and 050). The
  chip's own TopMetal2 must keep 5 um between lines where one is wider
  than 5 um and they run side by side for more than 50 um (the kit's
  TM2.bR), over the block as elsewhere.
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
doctored view. On flow run 049 ``make views`` took under two minutes and
``make check-views`` about 20 s. The abstract, the netlist, the parasitics
and the constraints passed at both corners, and the models failed on their
APB arcs (below). ``make test-view-checks`` passed, each check failing on
its doctored view.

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

On flow run 049 the models' ``core_clk`` arcs agree with the netlist's
within 0.002 ns, but their APB arcs miss the 0.02 ns at both corners, by
up to 0.029 ns at slow and 0.020 ns at fast, so ``make check-views``
fails. The ``pclk`` pin sits near the north-west corner, and its wire runs
1.1 mm to the root of the ``pclk`` tree at the west end of the APB
registers (0.106 pF and 540 ohm at nominal). A model can hold that wire
only as the pin's capacitance, 0.135 pF at slow (0.036 pF on run 039),
and the driving buffer is slower on that lumped load than on the wire's
resistance in the netlist. The models therefore put the APB registers'
clock about 0.025 ns late, which makes their APB hold and clock-to-output
arcs pessimistic and their APB input setup arc optimistic by up to
0.021 ns, against 5.753 ns of setup slack at the budget. Where that
matters, the chip should time the APB ports with the netlist and
parasitics. The check stays as it is and fails on this run.

The block's own constraints cannot be read on the wrapper, because their
port delays refer to registers inside the block. The chip times the model
under its own constraints.

.. list-table:: Worst slack of flow run 049 (ns)
   :header-rows: 1
   :widths: 30 20 26 24

   * - Check
     - Hand-off views
     - Flow's own reports (``6_eco``)
     - Sign-off
   * - Functional setup, slow
     - +0.007
     - +0.491
     - +0.029
   * - Functional hold, slow
     - +0.248
     - +0.234
     - +0.271
   * - Functional setup, fast
     - +2.189
     - +2.145
     - +2.187
   * - Functional hold, fast
     - +0.062
     - +0.059
     - +0.072
   * - Shift setup, slow
     - +1.952
     - +2.427
     - +1.915
   * - Shift setup, fast
     - +6.929
     - +6.773
     - +6.806

The flow's reports read nominal wires at both corners, which is why its
slow setup is 0.46 ns better. The worst path at slow in the views and in
sign-off, from ``u_vecbuf.half_busy[1]`` to the converter's
``cycle_count``, has 1x cells driving 0.1 pF of wire, so the 12% more
capacitance costs it most. The
flow also asks 0.1 ns more hold slack at the SRAM clock pins, which lowers
its hold figures. The views come within 0.022 ns of sign-off's setup at
slow and 0.010 ns of its hold at fast, on the pessimistic side.

.. list-table:: Port arcs of flow run 049 (ns)
   :header-rows: 1
   :widths: 26 14 14 14 16 16

   * - Arc
     - Model, slow
     - Netlist, slow
     - Model, fast
     - Netlist, fast
     - Flow's reports
   * - ``smp_*`` setup
     - 0.714
     - 0.715
     - 0.085
     - 0.086
     -
   * - ``smp_*`` hold
     - 1.609
     - 1.608
     - 0.690
     - 0.689
     -
   * - ``pix_ready`` setup
     - 1.043
     - 1.043
     - 0.288
     - 0.288
     -
   * - ``pix_*`` clock to output, most
     - 3.839
     - 3.838
     - 1.542
     - 1.541
     -
   * - ``pix_*`` clock to output, least
     - 2.473
     - 2.472
     - 1.069
     - 1.068
     -
   * - APB input setup (``apb_psel``)
     - 2.954
     - 2.975
     - 1.027
     - 1.044
     - 2.828 at slow
   * - APB input hold (``apb_pwdata``)
     - 0.478
     - 0.452
     - 0.219
     - 0.200
     - 0.214 at fast
   * - APB output clock to output, most
     - 3.437
     - 3.408
     - 1.279
     - 1.259
     -
   * - APB output clock to output, least
     - 1.519
     - 1.496
     - 0.620
     - 0.602
     - 0.624 at fast (``apb_prdata[29]``)

A setup or hold arc is the time the data must arrive before or stay after
the clock edge at the block's clock pin. The samples' setup arc is small
because their capture registers sit about 2 ns down the tree. The flow's
reports hold only the APB paths among their worst, and we derived those
arcs from the printed paths (the hold arc at ``apb_pwdata[24]``, where the
views' worst is ``apb_pwdata[23]`` at slow and ``apb_pwdata[22]`` at
fast). They read nominal wires, hence the 0.15 ns on the long ``apb_psel``
path.

On the first three nets below the ``core_clk`` root of flow run 049,
sign-off's extraction gives 1.6 to 1.7 times the resistance of the views'
extraction, at the same capacitance. On flow run 039, extracting with the
technology LEF's resistance brought the mean ``core_clk`` arrival within
0.05 ns of sign-off's and the fast hold slack to +0.068 ns, but it read a
setup miss of 0.085 ns at a lane's clock gate that sign-off does not see,
so the views keep the flow's own extraction.

Not checked:

- The GDS was not read back here. Sign-off's DRC and LVS read it for flow
  run 049, and ``make check-top-metal`` reads its TopMetal2.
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
the interface note), with its state in the unused half of the tail SRAM.
It is flow run 050: the base RTL with the final RTL patch, laid out inside
the routed outline and pins of run 049. Its columns, streets, clock tree
and scan chains are its own, so the chip must take run 050's views and
figures for the final revision and never the base's.

Comparing the two routed DEFs, the die, the 449 signal pins (layer, shape,
position and order) and the supply stripes' positions are the same in both
revisions. The VSS stripe near the east edge differs. Its piece at 10.71
to 140.49 um is common, but its two other pieces lie at 313.11 to
450.45 um and 1,046.43 to 1,183.77 um in run 050, against 373.59 to
503.37 um and 1,159.83 to 1,297.17 um in run 049. The chip's grid should
therefore land on the full stripes, or take each revision's abstract.

.. list-table:: The two revisions
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base, run 049
     - Final, run 050
   * - Synthesized cells (registers)
     - 82,820 (10,975)
     - 88,524 (11,246)
   * - Utilization, routed (``make check-utilization``)
     - 57.2%
     - 59.1%, target 62%
   * - Flip-flops per ``core_clk`` chain
     - 725 or 726
     - 743 or 744
   * - ``core_clk`` insertion and skew over every sink, slow
       (``make check-clock-tree``)
     - 2.226 ns, 0.508 ns
     - 2.490 ns, 0.558 ns
   * - The same at fast
     - 1.041 ns, 0.267 ns
     - 1.173 ns, 0.298 ns
   * - Setup at slow, flow's ECO stage (nominal wires)
     - +0.491 ns
     - +0.285 ns
   * - Functional setup at slow, views
     - +0.007 ns
     - +0.026 ns
   * - Functional hold at fast, views
     - +0.062 ns
     - +0.075 ns
   * - ``core_clk`` at its registers, slow, views
     - 1.794 to 2.357 ns, mean 2.006 ns
     - 1.975 to 2.594 ns, mean 2.178 ns
   * - ``core_clk`` at its registers, fast, views
     - 0.737 to 0.978 ns, mean 0.844 ns
     - 0.854 to 1.122 ns, mean 0.940 ns
   * - Reference of the port delays
     - ``u_conv.queue_word[1][45]``
     - ``u_tail.slow_state_recharged[3]``
   * - ``pclk`` at its registers, slow and fast, views
     - 0.956 to 1.024 ns, 0.393 to 0.414 ns
     - 0.889 to 0.922 ns, 0.366 to 0.385 ns
   * - Setup slack at the budget, slow, views: ``smp_*``, ``pix_ready``,
       ``pix_*``, APB in, APB out
     - 1.140, 0.513, 2.469, 5.753, 8.373 ns
     - 1.924, 0.425, 2.544, 5.559, 8.289 ns
   * - Hold slack at the budget, fast, views, same order
     - 0.062, 0.210, 0.148, 0.139, 0.150 ns
     - 0.126, 0.260, 0.139, 0.147, 0.169 ns
   * - Whole sign-off
     - SIGNOFF PASS, 29 groups
     - SIGNOFF PASS, 30 groups (``frozen`` included)
   * - Setup at slow and hold at fast, sign-off
     - +0.029 ns, +0.072 ns
     - +0.123 ns, +0.028 ns
   * - Mean ``core_clk`` arrival at slow and fast, sign-off
     - 2.122 ns, 0.971 ns
     - 2.274 ns, 1.036 ns
   * - Port registers from that mean, sign-off
     - within 0.150 ns
     - within 0.233 ns
   * - Static IR drop, VSS and VDD, sign-off
     - 0.25%, 0.11%
     - 0.18%, 0.11%

The final revision's clock reaches its registers 0.15 to 0.17 ns later at
slow and 0.07 to 0.10 ns later at fast than the base's, on average (by
sign-off and by the views), and its port delays refer to that later mean.
The digitizer and host-link blocks must therefore balance to the revision
that is placed.

The final revision's longest scan chain takes 14.88 us to load at 20 ns.
``make check-scan-shift`` and ``make check-equivalence`` passed on run
050, and ``make check-top-metal`` found no TopMetal2 shape in its GDS.

The whole sign-off of run 050 passed, its ``frozen`` group finding no
change of ports, pins, pin order or outline against run 049. It did not
flag the VSS pieces above. Its worst hold at fast, +0.028 ns, lies on
paths from the converter into the vector buffer's ``written`` flags, which
the views read at +0.075 ns or more. There, sign-off's extraction makes
the capturing branch of the tree 0.13 ns later than the views' extraction
does, so on run 050 the views' hold figures at fast are about 0.05 ns
optimistic. The chip should take sign-off's hold slack for the final
revision.

``make views`` and ``make check-views`` ran on run 050 as on run 049. The
abstract has the same size and pins, and the netlist, parasitics and
constraints read back at both corners. As on run 049, the slow model's APB
arcs miss the netlist's, by up to 0.022 ns, for the same ``pclk`` wire
(0.112 pF at the model's pin), and the fast model agrees within 0.016 ns.

.. list-table:: Port arcs of flow run 050 (ns)
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Arc
     - Model, slow
     - Netlist, slow
     - Model, fast
     - Netlist, fast
   * - ``smp_*`` setup
     - -0.251
     - -0.249
     - -0.248
     - -0.247
   * - ``smp_*`` hold
     - 1.625
     - 1.624
     - 0.714
     - 0.714
   * - ``pix_ready`` setup
     - 0.949
     - 0.949
     - 0.312
     - 0.312
   * - ``pix_*`` clock to output, most
     - 3.966
     - 3.964
     - 1.543
     - 1.543
   * - ``pix_*`` clock to output, least
     - 2.811
     - 2.810
     - 1.139
     - 1.139
   * - APB input setup (``apb_psel``)
     - 3.235
     - 3.253
     - 1.135
     - 1.149
   * - APB input hold (``apb_pwdata``)
     - 0.368
     - 0.348
     - 0.180
     - 0.164
   * - APB output clock to output, most
     - 3.433
     - 3.411
     - 1.275
     - 1.259
   * - APB output clock to output, least
     - 1.460
     - 1.442
     - 0.599
     - 0.585

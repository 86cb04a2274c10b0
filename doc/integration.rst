Bologna-PXA integration notes
=============================

The pixel assembler is one flat hard block on IHP SG13G2, placed by the chip
between the digitizer to the west and the host link to the east. It takes
the 256-bit sample bus on its west edge, sends closed pixels from its east
edge, is configured over APB from the north and is tested through 16 scan
chains on the south edge. These notes give what the chip team needs to
place, connect, time and power it. Every figure names the flow run that
gave it. The figures are those of release 1.1. The base revision's come
from flow run 064, in the outline sized for 57% utilization. Run 064 is
run 061 with a later ECO stage, so its placement, scan chains and clock
tree are run 061's. The final revision's come from flow run 062, which
keeps the base's outline, signal pins and supply pins (see "Revisions").
The outline and pin tables are generated from the routed layout of
run 064.

The ports' behaviour, the registers and the reset rules are specified in
the interface note. The figures here come from the layout.

Outline and pins
----------------

The outline is a rectangle, with the block's own cells kept inside the core
rows. The outline and the signal pins are frozen for both revisions, and
since release 1.1 both revisions also have the same supply pins. Pins sit
on the die edge, 0.72 um deep, on Metal3 on the west and east edges and on
Metal2 on the north and south edges. The supply pins are the TopMetal1
stripes of the block's grid.

.. include:: pin_table.inc

The last VSS stripe is a full-height strap in the middle of the east band,
at x = 2,851.08 to 2,853.28 um (run 064), which the routing stage draws
with the grid. In release 1.0 that stripe lay at x = 2,854.14 to
2,856.34 um and was drawn in three pieces at heights that followed the
macros (10.71 to 140.49 um, 373.59 to 503.37 um and 1,159.83 to
1,297.17 um on run 049). The VSS pin therefore differs from release 1.0's
abstract in these shapes, and a chip grid that was drawn to release 1.0
must be checked against the new abstract. The VDD pin and the other 38
VSS stripes of run 064 are unchanged from run 049
(``scripts/check_supply_pins.py`` with run 049's routed DEF as the
reference).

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
     - 50 MHz at most
     - 20.0 ns at least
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
derates, read from the hand-off netlist and parasitics of flow run 064 by
``make check-views``. The parasitics are sign-off's own extraction (see
"Views").

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Registers
     - Count
     - Slow (ns)
     - Fast (ns)
   * - ``core_clk``, every register (SRAMs aside, the 166 spare
       flip-flops included)
     - 11,053
     - 2.270 to 2.737, mean 2.459
     - 1.003 to 1.328, mean 1.141
   * - Reference of the port delays
       (``u_mac.g_lane[13].u_lane.product[11]``)
     - 1
     - 2.465
     - 1.136
   * - Capture of ``smp_*`` (west)
     - 258
     - 2.381 to 2.549
     - 1.067 to 1.122
   * - Capture of ``pix_ready`` (east)
     - 253
     - 2.404 to 2.515
     - 1.215 to 1.263
   * - Launch of ``pix_*`` (east)
     - 66
     - 2.434 to 2.515
     - 1.224 to 1.263
   * - ``pclk``, every register and the APB ports'
     - 88
     - 0.934 to 1.025
     - 0.460 to 0.492

The east edge's registers take the clock about 0.02 ns after the mean at
slow and 0.10 ns after it at fast. The port slacks below include that.

Over every sink of ``core_clk`` (11,079 on run 064, the 26 SRAM clock
pins and the 166 spare flip-flops included), the insertion delay is
2.737 ns at slow and 1.328 ns at fast and the skew 0.467 ns and 0.325 ns
(``make check-clock-tree`` on flow run 064, on sign-off's parasitics), as
on run 061. The specification allows 3.0 ns and 0.6 ns. The latest sink at
slow is a spare flip-flop (``spare_12_flop_1``). A clock leaf takes at most
7 registers, so that every spare flip-flop finds a leaf with room near it.
The spare flip-flops' clock wires are 100 um long at the median and 576 um
at most (run 061, whose tree run 064 keeps). The whole sign-off of run 064
read the mean ``core_clk`` arrival at 2.459 ns at slow and 1.141 ns at
fast, and the 511 port registers within 0.090 ns and 0.122 ns of it. In
release 1.0 sign-off read the arrivals about 0.12 ns later than the views,
whose extraction then differed from sign-off's. The views now carry
sign-off's extraction, and sign-off's mean arrival lies within 0.001 ns of
the views' mean on both revisions (run 064 above, and run 062 at 2.579 ns
at slow and 1.140 ns at fast).

Release 1.0 quoted 2.226 ns of insertion and 0.508 ns of skew at slow for
run 049. Those figures came from the layout tool's own extraction, which
gave about a quarter of sign-off's wire resistance. Read on sign-off's
parasitics, run 049's tree had 2.524 ns and 0.609 ns (run record "051 to
054 Closure timed as sign-off times it").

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
     - 1.315 ns
     - 0.061 ns
   * - ``pix_ready`` in
     - ``core_clk``
     - 3.8 ns
     - functional
     - 0.134 ns
     - 0.340 ns
   * - ``pix_data``, ``pix_valid``, ``pix_last`` out
     - ``core_clk``
     - 3.1 ns
     - functional
     - 2.453 ns
     - 0.175 ns
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata`` in
     - ``pclk``
     - 10.0 ns
     - functional
     - 5.872 ns
     - 0.119 ns
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr`` out
     - ``pclk``
     - 9.0 ns
     - functional
     - 8.308 ns
     - 0.157 ns
   * - ``scan_in`` in, ``scan_out`` out
     - own chain's
     - 6.0 ns
     - shift
     -
     -

The slacks are those of the hand-off netlist, parasitics and constraints of
flow run 064 (``make check-views``). ``pix_ready`` has the least setup
slack, since its budget is the largest of ``core_clk`` and it reaches 253
registers. The samples have the least hold slack at fast, ahead of the APB
inputs.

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
       triggers are ignored until 3 cycles after release. An APB transfer
       whose setup phase begins while ``core_rst_n`` is low ends with
       ``PSLVERR`` by the fourth ``pclk`` edge after the one that samples
       its setup phase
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

Functional mode holds ``scan_en`` and ``scan_mode`` low. Scan test holds
``scan_mode`` high, with both clocks at 20 ns, and every clock gate is then
open. ``scan_en`` is high to shift and low to capture, and must settle at
every scan flip-flop and clock gate within one shift cycle. It is timed as
an input with the scan ports' budget (at most 6.0 ns after the mean clock
arrival) against both clocks, and a buffer tree of its own carries it.

.. list-table:: ``scan_en`` in shift mode, flow's report on the routed extraction
   :header-rows: 1

   * - Revision, run
     - Tree delay, slow
     - Setup slack, slow
     - Hold slack, fast
   * - base, 128
     - 6.61 ns
     - +6.08 ns
     - +0.61 ns
   * - final, 121
     - 6.11 ns
     - +6.46 ns
     - +0.51 ns
   * - eco1, 122
     - 5.18 ns
     - +7.41 ns
     - +0.50 ns
   * - lp, 126
     - 5.03 ns
     - +7.45 ns
     - +0.55 ns
   * - pxa8, 123
     - 9.10 ns
     - +3.49 ns
     - +0.95 ns

The tree delay runs from the port to the latest scan flip-flop. The setup
slack is the worst of both clocks, where a path from the ``pclk`` budget to
a ``core_clk`` flip-flop is bounded at one 20 ns shift cycle. ``make
check-slack`` prints these figures and fails when a path is missing or
missed (``scripts/check_scan_enable.py``). Chain
``n`` runs from ``scan_in[n]`` to ``scan_out[n]``, and their positions are
in the pin table. The chains of flow run 064 were stitched by placement
(run 061's placement). The spare flip-flops (166 on run 064) are in no
chain, and their reset holds them at 0 in shift as well.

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
netlist, and passed on runs 121, 122 and 123 (release 1.6).

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, whose pins are the
TopMetal1 stripes in the pin table, the east band's VSS strap included.
The stripes run the whole height of the die and feed Metal5 straps and the
Metal1 rails below. The chip's grid joins them from TopMetal2.

The specification allows a static IR drop of 3% per rail, shared between
the chip's grid and the block, since their drops add. We take 0.5% of the
3% for the block, so the chip's grid may drop up to 2.5% at the stripes.
Where the chip's TopMetal2 straps reach the stripes only at their
crossings, the drop along a stripe between two crossings counts against
the chip's share.

The block's share rests on sign-off's static analysis on the sustained
workload, with ideal supplies on every TopMetal1 pin shape, so that each
stripe is fed along its whole length.

.. list-table:: Static IR drop, sign-off
   :header-rows: 1
   :widths: 22 14 32 32

   * - Run
     - Power
     - VSS
     - VDD
   * - 064, base
     - 59.5 mW
     - 0.15% (1.8 mV), at the clock root buffer near x = 1,134 um,
       y = 1,751 um
     - 0.10% (1.2 mV), at a clock leaf buffer near x = 1,949 um,
       y = 1,316 um
   * - 062, final
     - 60.5 mW
     - 0.12% (1.5 mV), at a clock buffer near x = 823 um, y = 616 um
     - 0.11% (1.4 mV)

The worst rail takes less than a third of the block's share. On release
1.0's run 049 the base read 0.25% on VSS. The rest of the share is margin,
because the analysis is static and takes the workload's activity alone.
There is no dynamic analysis of the block.

Keep-outs and TopMetal2
-----------------------

- Metal1 to Metal5 are closed over the whole outline in the abstract. The
  chip routes over the block on TopMetal2 only.
- TopMetal1 holds nothing but the supply stripes, which are pins. The gaps
  between them are empty in the abstract and in the layout.
- TopMetal2 belongs to the chip, and the block draws nothing on it
  (``make check-top-metal`` on the GDS of flow runs 064 and 062). The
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
     - The last stage's extraction, made as sign-off makes it, with 12%
       more and 12% less capacitance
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

Since release 1.1 the routed stages are extracted as sign-off extracts
them, by OpenROAD's extractor (OpenRCX) with the kit's rules and the cuts'
resistance from the technology LEF. The views copy that extraction of the
last stage, and sign-off scales the capacitance of its own by the same
factors, so the views, the flow's last report and sign-off time the same
wires. Release 1.0's views carried the layout tool's own extraction, which
gave about a quarter of sign-off's wire resistance. The kit's trusted
rules hold one nominal model. Its open-source minimum and maximum rules
gave 2.3 and 3 times the nominal capacitance on this layout, so we left
them out.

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
doctored view. On flow run 064 ``make views`` took about one and a half
minutes and ``make check-views`` about 30 s, at two threads. The abstract,
the netlist, the parasitics, the constraints and the models passed at both
corners. ``make test-view-checks`` was last run on flow run 049, where each
check failed on its doctored view. It was not run on runs 064 and 062.

- **Abstract.** The layout tool reads ``pxa.lef`` beside the routed
  database, and our own script (``scripts/check_abstract.tcl``) compares
  them. The size is the die's, each of the 449 signal pins and 2 supply
  pins has the routed port's shapes on Metal2, Metal3 or TopMetal1,
  Metal1 to Metal5 are closed over the outline, and no other layer has an
  obstruction. On run 049 a copy with one pin moved to Metal4 and a copy
  with a TopMetal2 obstruction both failed.
- **Netlist, parasitics and constraints.** The timer reads ``pxa.v`` with
  each corner's SPEF and each mode's SDC. Every driver with loads has
  parasitics (a SPEF without one net failed on run 049). Only drivers
  without loads have none: on run 064 the open outputs of the 1,494 spare
  cells that are not ties, 72 unused SRAM outputs and three inputs that
  the logic does not use (``apb_penable`` and ``apb_paddr[1:0]``).
- **Timing models.** Each model is one cell of a small wrapper netlist
  (``tests/views/pxa_wrapper.v``), timed under port arc constraints with no
  port delay and no uncertainty (``tests/views/port_arcs.sdc``), which give
  each interface's setup, hold and clock-to-output arcs. The same
  constraints on the netlist give the arcs of the layout, and the two must
  agree within 0.02 ns. The fast model against the slow netlist failed
  (run 049).

On flow run 064 the models' arcs agree with the netlist's within 0.006 ns
at both corners, the APB arcs included. Each clock pin's root buffer now
stands at the pin, so the ``pclk`` pin drives a short wire and the input of
one ``sg13g2_buf_16`` (0.019 pF at slow in the model). In release 1.0 the
``pclk`` pin drove a 1.1-mm wire to the root of its tree, which a model can
hold only as the pin's capacitance (0.135 pF at slow on run 049), and the
APB arcs missed the netlist's by up to 0.029 ns.

The block's own constraints cannot be read on the wrapper, because their
port delays refer to registers inside the block. The chip times the model
under its own constraints.

.. list-table:: Worst slack of flow run 064 (ns)
   :header-rows: 1
   :widths: 30 20 26 24

   * - Check
     - Hand-off views
     - Flow's report stage (``6_eco``)
     - Sign-off
   * - Functional setup, slow
     - +0.119
     - +0.119
     - +0.120
   * - Functional hold, slow
     - +0.167
     - +0.167
     - +0.162
   * - Functional setup, fast
     - +2.156
     - +2.156
     - +2.156
   * - Functional hold, fast
     - +0.055
     - +0.055
     - +0.056
   * - Shift setup, slow
     - +2.562
     - +2.562
     - +2.559
   * - Shift setup, fast
     - +7.294
     - +7.294
     - +7.294

Since release 1.1 the flow's report stage times the last stage's
extraction at sign-off's corners under the block's constraints alone,
without the 0.1 ns of extra hold margin that the flow asks at the SRAM
clock pins, so its worst slacks are the views'. On run 064 sign-off's
worst slacks lie within 0.005 ns of them, and ``make slack-table`` found
the flow's 200 worst endpoints of each mode and check within 0.017 ns of
sign-off's. Run 061, the base before it, missed setup in shift mode from
``presetn`` at sign-off, which run 064's ECO stage repaired
(``runs/signoff-064.rst``). On run 049 the flow's reports read the layout
tool's own extraction, and its slow setup was 0.46 ns better than
sign-off's (+0.491 ns against +0.029 ns).

.. list-table:: Port arcs of flow run 064 (ns)
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Arc
     - Model, slow
     - Netlist, slow
     - Model, fast
     - Netlist, fast
   * - ``smp_*`` setup
     - 0.056
     - 0.059
     - -0.227
     - -0.225
   * - ``smp_*`` hold
     - 2.128
     - 2.125
     - 0.970
     - 0.968
   * - ``pix_ready`` setup
     - 0.939
     - 0.940
     - 0.086
     - 0.087
   * - ``pix_*`` clock to output, most
     - 4.272
     - 4.266
     - 1.889
     - 1.886
   * - ``pix_*`` clock to output, least
     - 2.944
     - 2.942
     - 1.413
     - 1.411
   * - APB input setup (``apb_psel``)
     - 2.865
     - 2.865
     - 0.964
     - 0.964
   * - APB input hold (``apb_pwdata``)
     - 0.476
     - 0.474
     - 0.288
     - 0.287
   * - APB output clock to output, most
     - 3.463
     - 3.461
     - 1.357
     - 1.356
   * - APB output clock to output, least
     - 1.520
     - 1.518
     - 0.680
     - 0.679

A setup or hold arc is the time the data must arrive before or stay after
the clock edge at the block's clock pin. The samples' setup arc is small,
and negative at fast, because their capture registers sit about 2.4 ns
down the tree at slow. The flow's report stage prints the APB input paths
among its worst, at the same slack as the views (5.872 ns at the budget
from ``apb_psel`` at slow), so the flow's reports no longer get a column
of their own here.

Not checked:

- The GDS was not read back here. Sign-off's DRC and LVS passed on the
  GDS of runs 064 and 062, and ``make check-top-metal`` read the
  TopMetal2 of both.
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
It is flow run 062: the base RTL with the final RTL patch, laid out inside
the base's routed outline and pins, which it reads from the base's routed
DEF. Its columns, streets, clock tree, scan chains and spare cells are its
own, so the chip must take run 062's views and figures for the final
revision and never the base's.

Both revisions fit the same slot in the chip. Comparing the two routed
DEFs, the die and the 449 signal pins (layer, shape, position and order)
are the same in both, and so are the supply pins, shape by shape: 114
TopMetal1 shapes of VDD and 117 of VSS (``make check-supply-pins
RUN=final``, which CI also runs). In release 1.0 two pieces of the east
VSS stripe lay at other heights in the final revision than in the base.
The full-height strap in the east band has removed that difference, so
either revision's abstract serves for both.

.. list-table:: The two revisions
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base, run 064
     - Final, run 062
   * - Synthesized cells (registers), as sign-off counts them
     - 82,798 (10,975)
     - 88,502 (11,246)
   * - Spare cells (``spare_*``), clusters and cells
     - 83, 1,992 (166 flip-flops)
     - 82, 1,968 (164 flip-flops)
   * - Utilization, routed, the function's cells
       (``make check-utilization``)
     - 57.3% (58.1% with the spare cells)
     - 59.6% (60.4% with the spare cells), target 62%
   * - Flip-flops per ``core_clk`` chain
     - 725 or 726
     - 743 or 744
   * - ``core_clk`` sinks, SRAM clock pins and spare flip-flops included
     - 11,079
     - 11,348
   * - ``core_clk`` insertion and skew over every sink, slow
       (``make check-clock-tree``, sign-off's parasitics)
     - 2.737 ns, 0.467 ns
     - 2.861 ns, 0.493 ns
   * - The same at fast
     - 1.328 ns, 0.325 ns
     - 1.308 ns, 0.292 ns
   * - Setup at slow and hold at fast, flow's report stage
     - +0.119 ns, +0.055 ns
     - +0.152 ns, +0.028 ns
   * - Functional setup at slow, views
     - +0.119 ns
     - +0.152 ns
   * - Functional hold at fast, views
     - +0.055 ns
     - +0.028 ns
   * - Shift setup at slow, views
     - +2.562 ns
     - +1.785 ns
   * - ``core_clk`` at its registers, slow, views
     - 2.270 to 2.737 ns, mean 2.459 ns
     - 2.369 to 2.861 ns, mean 2.580 ns
   * - ``core_clk`` at its registers, fast, views
     - 1.003 to 1.328 ns, mean 1.141 ns
     - 1.017 to 1.308 ns, mean 1.140 ns
   * - Reference of the port delays
     - ``u_mac.g_lane[13].u_lane.product[11]``
     - ``u_mac.g_lane[11].u_lane.partial_low[0]``
   * - ``pclk`` at its registers, slow and fast, views
     - 0.934 to 1.025 ns, 0.460 to 0.492 ns
     - 0.947 to 0.992 ns, 0.455 to 0.478 ns
   * - Setup slack at the budget, slow, views: ``smp_*``, ``pix_ready``,
       ``pix_*``, APB in, APB out
     - 1.315, 0.134, 2.453, 5.872, 8.308 ns
     - 1.593, 0.319, 2.275, 4.974, 8.173 ns
   * - Hold slack at the budget, fast, views, same order
     - 0.061, 0.340, 0.175, 0.119, 0.157 ns
     - 0.280, 0.206, 0.170, 0.136, 0.153 ns
   * - Whole sign-off
     - SIGNOFF PASS, 29 groups
     - SIGNOFF PASS, 30 groups (``frozen`` included)
   * - Setup at slow and hold at fast, sign-off
     - +0.120 ns, +0.056 ns
     - +0.152 ns, +0.028 ns
   * - Shift setup at slow, sign-off
     - +2.559 ns
     - +1.778 ns
   * - Mean ``core_clk`` arrival at slow and fast, sign-off
     - 2.459 ns, 1.141 ns
     - 2.579 ns, 1.140 ns
   * - Port registers from that mean, sign-off
     - within 0.090 ns at slow, 0.122 ns at fast
     - within 0.219 ns at slow, 0.089 ns at fast
   * - Clock-pin slew at typical, sign-off (at most 150 ps)
     - 77 ps (``spare_11_flop_0``)
     - 139 ps (``spare_49_flop_1``)
   * - Static IR drop, VSS and VDD, sign-off
     - 0.15%, 0.10%
     - 0.12%, 0.11%
   * - Power on the sustained workload, sign-off
     - 59.5 mW
     - 60.5 mW
   * - DRC (kit deck, extra rules not run) and LVS, sign-off
     - 0 markers, LVS clean
     - 0 markers, LVS clean

The eco1 revision (release 1.2) is the final revision changed in metal
alone, flow run 068: the same cells in the same places, the same clock
tree, outline, signal and supply pins (``make check-supply-pins RUN=eco1``:
equal), and Metal1's mask unchanged. It adds ``CTRL.slow`` and reads
``CONFIG`` revision 2 (interface note, "Eco1 revision"). Chain 6 holds one
more flip-flop (745), so it takes one more shift cycle. Its views come from
``make views RUN=eco1``; ``make check-views RUN=eco1`` passed with the
port arcs within 0.002 ns of the netlist, and sign-off's slack, clock
latency and skew differ from the final's by 2 ps at most
(``runs/signoff-eco1.rst``), so the chip's timing of the final revision
holds for it.

The lp revision (release 1.3) has the eco1 revision's function and
``CONFIG`` value, laid out again from its own RTL for less power (flow run
079): the base's outline, signal pins, pin order and supply pins (sign-off
``frozen`` against run 064: 0 changes; ``make check-supply-pins RUN=lp``:
equal), but its own cells, clock tree and chains (16, of 743 or 744 and 88
flip-flops). Its views come from ``make views RUN=lp``, one layout session
for each view and corner; ``make check-views RUN=lp`` passed at both
corners. Its port skew at slow is 0.142 ns on ``core_clk`` and 0.097 ns on
``pclk`` (sign-off ``clocks``), and its clock reaches the registers at a
mean of 2.67 ns at slow and 1.21 ns at fast, so the chip balances to lp's
own views where lp is placed. Workload power is 43.83 mW against eco1's
60.67 mW (``runs/signoff-lp.rst``).

The 8-lane derivative, level ``pxa8`` (release 1.4, flow run 086), is a
block of its own for the chip's smaller variant, which pushes every 16 us
(2,080 core cycles). Its top module ``pxa`` has the same ports, port names
and edges, so either block fits the same instance, but not the same slot:
its die is 2,983.52 x 1,513.10 um against 2,883.68 x 1,770.14 um, and its
pins stand at positions of their own on the same edges (samples and push
marker in the west edge's middle third, pixel stream on the east edge at
the queue street, APB, laser trigger, clock and reset on the north edge,
scan on the south). Its views, with the abstract's pins, come from ``make
views RUN=pxa8``; ``make check-views RUN=pxa8`` passed at both corners.
``CONFIG`` reads ``0x0208``, the host writes the matrix at the same
addresses, and the interface note's "8-lane derivative" gives what else
the host sees differently. Its clock reaches the port registers at a mean
of 2.285 ns at slow and 0.994 ns at fast, with 0.174 ns of port skew on
``core_clk`` at slow (``runs/signoff-pxa8.rst``), so the chip balances to
its own views. Its chains hold 560 or 561 flip-flops (88 on ``pclk``), so
a shift takes 561 cycles.

Release 1.5 replaces that layout with flow run 105 in the same die
(2,983.52 x 1,513.10 um) and on the same edges, from RTL whose lanes load
the matrix write data and mask only for a write. The host sees no
difference. The chip takes the views of run 105 (``make views RUN=pxa8``,
read back by ``make check-views RUN=pxa8``): its clock reaches the port
registers at a mean of 2.453 ns at slow and 1.123 ns at fast, with 0.189
ns of port skew on ``core_clk`` at slow, and its workload power is 41.18
mW against run 086's 44.08 mW (``runs/signoff-pxa8.rst``).

On average the final revision's clock reaches its registers 0.12 ns later
than the base's at slow and at the same time at fast (means of 2.580 ns
against 2.459 ns and 1.140 ns against 1.141 ns in the views), and its port
delays refer to its own mean. The digitizer and host-link blocks must
therefore balance to the revision that is placed.

The final revision's longest scan chain takes 14.88 us to load at 20 ns.
``make check-scan-shift`` and ``make check-equivalence`` passed on run
062, and ``make check-top-metal`` found no TopMetal2 shape in its GDS.

The whole sign-off of run 062 passed (``SIGNOFF PASS pxa-final: 30
passed``). Its ``frozen`` group found no change of ports, pins, pin order
or outline against the base's routed DEF. On run 060 sign-off's
``clocks`` group had failed on the clock-pin slew at the typical corner,
sign-off's own bar of 150 ps and not the specification's: 207 ps at the
spare flip-flop ``spare_81_flop_0``, at the end of a clock wire of up to
1.55 mm. With leaves of at most 7 registers, the final's spare clock wires
run 114 um at the median and 1,114 um at most. On run 062 the worst clock
pin of the block is a spare flip-flop's (``spare_49_flop_1``), at 139 ps.
The latest sink of the final's tree at slow is a lane register
(``u_mac.g_lane[5].operand[17]``).

The whole sign-off of the base's run 064 passed (``SIGNOFF PASS pxa-base:
29 passed``, ``frozen`` not applying to the base). Its thinnest margins
are the hold at fast, +0.056 ns at the scan input of
``u_mac.g_lane[12].u_lane.partial_high[19]``, and the setup at slow,
+0.120 ns at the enable of lane 1's clock gate. The views read the same
endpoints at +0.055 ns and +0.119 ns.

The final revision's thinnest margin in the views is the hold at fast,
+0.028 ns at the scan input of ``u_mac.g_lane[15].operand[10]``, which
sign-off reads alike.

``make views`` and ``make check-views`` ran on run 062 as on run 064 and
passed. The abstract has the same size and pins, the netlist, parasitics
and constraints read back at both corners, and the models agree with the
netlist within 0.002 ns.

.. list-table:: Port arcs of flow run 062 (ns)
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Arc
     - Model, slow
     - Netlist, slow
     - Model, fast
     - Netlist, fast
   * - ``smp_*`` setup
     - -0.342
     - -0.341
     - -0.316
     - -0.315
   * - ``smp_*`` hold
     - 1.583
     - 1.581
     - 0.754
     - 0.752
   * - ``pix_ready`` setup
     - 0.632
     - 0.633
     - 0.126
     - 0.126
   * - ``pix_*`` clock to output, most
     - 4.575
     - 4.573
     - 1.873
     - 1.872
   * - ``pix_*`` clock to output, least
     - 3.264
     - 3.262
     - 1.400
     - 1.400
   * - APB input setup (``apb_psel``)
     - 3.779
     - 3.781
     - 1.269
     - 1.270
   * - APB input hold (``apb_pwdata``)
     - 0.412
     - 0.410
     - 0.263
     - 0.262
   * - APB output clock to output, most
     - 3.575
     - 3.573
     - 1.413
     - 1.411
   * - APB output clock to output, least
     - 1.502
     - 1.500
     - 0.669
     - 0.668

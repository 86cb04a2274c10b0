Power report of the flow
========================

The flow reports workload power itself, so that power measures for the lp
revision can be judged at placement or after the clock tree, before
routing. The report is made in two steps:

- The locked bench's workload (``+test=workload``, core clock at the
  functional constraints' period of 7.692 ns) runs in the simulator on the
  run's synthesized netlist, with the kit's cell and SRAM models, and writes
  the switching activity of the block from 1 us (after both resets) to the
  end of the run, as SAIF. A run that the bench does not pass gives no
  activity. The activity is made once for each content of the netlist, the
  bench, the workload case and the models.
- ``flow/pxa/power.tcl`` runs in the place-and-route tool on a stage's
  database, with the typical corner's Liberty (cells at 1.20 V and 25 C,
  and the SRAMs' typical views), the functional constraints, and either
  parasitics estimated from placement with the flow's layer RC (placement
  and clock tree) or the routed layout's extraction. It writes
  ``reports/<stage>.power``: the total, internal, switching and leakage
  power, the groups clock network, registers, logic and memories, and the
  share of pins that took their activity from the file.

Commands::

    make power-place RUN=final      # 3_place.odb, estimated parasitics
    make power-cts RUN=final        # 4_cts.odb, estimated parasitics
    make power-route RUN=eco1       # 6_eco.odb (else 5_route.odb) and its extraction
    make power-activity RUN=eco1    # the activity alone

For ``RUN=lp`` the reports go to the run's own ``reports/`` folder. For
the released runs (base, final, eco1) they go to ``build/power/$(RUN)/``,
and nothing in the run's build folder is read as a target or written.

How the activity meets the database
-----------------------------------

The simulator writes the nets of the flat netlist (and its ports), not the
pins of each cell, and it writes nothing below modules marked as cells, so
the run reads a copy of the kit's cell models without those marks. The
script gives each net's toggle rate and duty to every pin on the database's
net of the same name. Placement keeps the synthesized nets' names, and the
nets that it adds (buffers, the clock tree, the reset trees, tie and spare
cells) take the activity propagated through the cells. Behind a clock gate
the tree's buffers and the registers' clock pins take the gate output's
rate that way, so a gated register is not counted at the clock's full rate.

The report fails (exit 1, and no figure in ``reports/<stage>.power``) when
the activity file is missing or cannot be read, or when fewer than 90% of
the registers' data and output pins, or of the clock gates' enable and
output pins, took their activity from the file.

Figures
-------

Eco1 revision, run 068, and final revision, run 062, each with the
activity of its own synthesized netlist (eco1: the final's netlist with the
change list applied). Sign-off's figures are from the release runs of
``signoff run --release`` on the same layouts. All in mW.

.. list-table::
   :header-rows: 1

   * - Group
     - Final 062, placed
     - Final 062, clock tree
     - Final 062, routed
     - Final 062, sign-off
     - Eco1 068, routed
     - Eco1 068, sign-off
   * - Clock network
     - 1.88
     - 21.77
     - 22.13
     - 22.14
     - 22.14
     - 22.13
   * - Registers
     - 17.13
     - 16.95
     - 16.95
     - 30.10
     - 16.98
     - 30.09
   * - Logic
     - 4.98
     - 5.04
     - 5.66
     - 5.78
     - 5.71
     - 5.82
   * - Memories
     - 2.53
     - 2.52
     - 2.52
     - 2.52
     - 2.63
     - 2.62
   * - Internal
     - 20.50
     - 32.59
     - 32.96
     - 46.23
     - 33.11
     - 46.33
   * - Switching
     - 5.97
     - 13.66
     - 14.28
     - 14.28
     - 14.31
     - 14.30
   * - Leakage
     - 0.024
     - 0.026
     - 0.027
     - 0.027
     - 0.027
     - 0.027
   * - Total
     - 26.50
     - 46.28
     - 47.26
     - 60.54
     - 47.45
     - 60.67

Annotation of run 068 routed: 21,449 of 22,820 register data and output
pins (94.0%) and 38 of 40 clock gate enable and output pins from the file,
84,894 of the file's nets found in the database and 5,380 not found (nets
that placement and the change renamed or took away). The misses among the
registers are the spare flip-flops, which the synthesized netlist does not
have.

Durations on this machine: the workload run took 153 to 246 s (eco1 and
final netlists, two simulator threads, beside other jobs), and each report
7 to 11 s in the tool, about 40 s with make's own start.

Against sign-off
----------------

- Switching power, the clock network, logic, memories and leakage agree
  with sign-off within 2.1% on both routed layouts, so the activity and the
  extraction are read as sign-off reads them.
- Registers are 13.1 mW (44%) under sign-off's sequential figure on both
  layouts, and this is the whole of the difference in the total (47.45
  against 60.67 mW on run 068). It lies in the registers' internal power at
  equal pin activity: an APB register (``u_apb.held_wdata[8]``, clock at
  1e8 transitions/s, data at 8.1e5) is given 1.10 uW of internal power here
  and 1.87 uW by sign-off, and a gated lane register (clock at 8.1e7) 0.88
  against 1.76 uW. The power engine of the place-and-route tool prices a
  register's clock pin lower than sign-off's does. This is not resolved.
  Until it is, the report's register group is read as a relative figure,
  and the total is not a stand-in for sign-off's figure.
- The clock tree stage reads 0.98 mW (2.1%) under the routed figure of the
  same revision, most of it in the tree's wire (switching 13.66 against
  14.28 mW), so power measures on the clock tree can be judged at that
  stage.
- Placement has no clock tree. Its clock network is only the clock nets'
  and gates' own power (1.9 mW against 22.1 routed), so a placement figure
  judges the logic, register and memory groups alone, never the clock.

Failure on a bad input
----------------------

An activity file with the block's nets renamed (``u_`` made ``x_`` at the
start of each name, the copy in ``build/power-report/renamed.saif``) fails
the report::

    make power-route RUN=eco1 POWER_DIR=build/power-report/bad POWER_ACTIVITY=build/power-report/renamed.saif
    FAIL power: 44.8% of the register pins have activity from build/power-report/renamed.saif, under 90% (build/power-report/bad/reports/6_eco.power.failed)
    make: *** [flow/power.mk:95: power-route] Error 1

What the report leaves out
--------------------------

- Glitches: the simulator runs the netlist with zero delay, so only
  functional transitions are counted, as in sign-off's figure.
- The first microsecond of the run (resets and the first cycles), under
  0.2% of the 646 us workload.
- Power of the clock tree and of the reset and repair buffers is estimated
  from activity propagated through the cells, not simulated, and the
  spare cells and the eco1 change's cells carry propagated or constant
  activity.
- The activity comes from the synthesized netlist, not from the layout's.
  A measure that changes the function's netlist (a new clock gate, an
  enable) needs a new synthesis for its activity; the make target reruns
  the simulation when the netlist changes.
- Power is reported at the typical corner and in the functional mode only.
  Scan shift and the other bench tests are not run.
- The place and clock tree figures use the layer RC that the flow sets,
  not an extraction.

Runs 065 to 068: the eco1 change in metal
=========================================

The eco1 revision puts the slow tail component behind ``CTRL.slow`` and
reads ``CONFIG`` revision 2. It is made in metal alone on run 062, the final
revision's signed-off layout, with ``make eco RUN=eco1``
(``flow/pxa/metal.tcl``) and the gate-level list ``eco/eco1-netlist.txt``.
Before mapping, the RTL change is 8 generic cells against the final
revision: one flip-flop, three AND, one OR and one MUX in the register block,
and two AND in the tail (Yosys ``techmap`` counts of ``pxa_regs`` and
``pxa_tail``). Mapped onto spares it takes 29 cells, because the spares
are 2-input cells of one polarity, the ``slow`` enable crosses the block,
the scan chain takes the flop through a MUX2, and the read strobe's driver
had room for one more load only.

What the change holds
---------------------

- No cell is added, removed, moved or resized. Metal1, the supply grid and
  TopMetal1 and TopMetal2 stay as they were. The stage's own DEF check
  compares every component, every supply shape and the Metal1 wire of all
  nets together, and ``make check-metal-mask`` compares the merged Metal1
  of both GDS files (0 shapes added or taken away).
- A pin that leaves a net takes its Metal1 stub and Via1 along, so that the
  mask of Metal1 is kept. Only the branch above Metal1 is cut back to its
  junction.
- The new wiring is laid by a second router session that holds every other
  wire as fixed shapes, and lays only the change's nets on Metal2 to
  Metal5. Where a pin cannot be reached among those wires, the upper wiring
  of the nets beside it (within 1 um) is laid again between their own
  Via1, whose Metal1 stays.

Spares used (run 068)
---------------------

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Kind
     - Used
     - For
   * - NAND2
     - 9
     - the reset gating of the slow state (3), bits 9 and 26 (2), the write
       gating, the ``CTRL`` read decode (2), the write-back hold
   * - Inverter
     - 5
     - data polarity for bits 9, 26 and ``CONFIG`` bit 9, the flop's reset
       AND, the reset's active-low copy
   * - AND-OR, as NAND2 or inverter
     - 4
     - ``CONFIG`` bits 8 and 9
   * - NOR2
     - 3
     - the write enable, the ``CTRL`` and ``CONFIG`` read strobes
   * - MUX2
     - 3
     - the flop's load, its scan input, ``CTRL`` bit 2
   * - Buffer
     - 4
     - repeaters of ``slow`` across the block (3), the read strobe's copy
   * - Flip-flop
     - 1
     - ``u_regs.slow``, on ``run``'s clock leaf

The spares lie 44 um (median) and 167 um at most from their targets. The
change adds 5,042 um of wire on 29 new nets and 2,156 um of branches on 19
existing nets, and cuts 684 um of branches. The upper wiring of 51 nets was
laid again (6,990 um taken, 7,189 um laid): the nets that lose a pin
through a junction via, and 33 neighbours in the way of a pin.
``reports/7_metal.tsv`` lists every spare, net and length.

What failed on the way
----------------------

The stage ran 24 times on the change, the last of them run 068. The
failures, in the order in which they were met:

- ``response_rdata[8]``'s data input hangs on its driver by Metal1, so no
  gate can go in front of it without new Metal1. ``CONFIG`` enters one gate
  earlier, at the drivers' ``A2`` inputs, whose nets have Via1 only.
- Freeing a pin from its net took the pin's Metal1 stub away. Stubs now go
  with the pin. Where the old net's wire runs straight through the pin's
  Via1, the via clashes with what the net keeps, and that net's upper
  wiring is laid again (three reset nets, five tie nets).
- With every other wire held, 27 pins had no access point, spare outputs
  most of them. Passing their spares over drove the scan MUX2 330 um away.
  Laying again the upper wiring of the nets beside such a pin reached them
  all with the nearest spares. Bits 9 and 26 of the slow state could not
  be reached at their reset inputs, so their data inputs are gated.
- Shorts at junction vias (15) and minimum-area faults on Via1 left without
  wire above (3): the junction check above, and dead Via1 inside a pin are
  removed, elsewhere padded.
- One antenna on a neighbour whose wiring was laid again, where the scratch
  router saw no gates: bridged in metal, without a diode.

Run 065, the first complete one, failed setup by 0.530 ns on
``response_rdata[8]``: the ``CONFIG`` gates sat 230 um from the read data,
and the decode loaded the read strobe's inverted net, on the read-back's
critical path. Run 066 puts those gates beside the read data and decodes
``CONFIG`` from nets off that path. Its hold fell to +0.026 ns on lane scan
inputs, far from the change: new wires ran at minimum spacing along 75
clock nets (up to +13 fF on ``clock_split_18_4_net``). Run 067 keeps the
clock tree's non-default spacing around every clock wire in the scratch
session, which restores the final's hold.

The whole sign-off of run 067 failed on two checks. ``electrical`` found
the read strobe's buffer (``rebuffer43233``) driving 9 inputs against the
library's 8: the ``CONFIG`` decode had become its second new load. Run 068
takes the strobe to both read-backs through one spare buffer. ``equiv``
left 78 registers of the tail's multipliers undecided against a fresh
synthesis of the eco1 RTL, whose multipliers are built otherwise than the
final's. Sign-off now compares the layout with the changed netlist, the
final's synthesized netlist with the change list applied
(``scripts/apply_change.py``), which the project's equivalence check
proves equal to the eco1 RTL in 82 s.

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 18 36

   * - Run
     - Setup, slow
     - Hold, fast
     - Hold, slow
     - Worst path
   * - 062
     - +0.152 ns
     - +0.028 ns
     - +0.066 ns
     - final revision, before the change
   * - 065
     - -0.530 ns
     - +0.025 ns
     - +0.062 ns
     - ``select_index`` to ``response_rdata[8]`` through the ``CONFIG`` gates
   * - 066
     - +0.152 ns
     - +0.026 ns
     - +0.061 ns
     - lane scan inputs, clock coupling
   * - 067
     - +0.152 ns
     - +0.028 ns
     - +0.065 ns
     - as run 062
   * - 068
     - +0.152 ns
     - +0.028 ns
     - +0.065 ns
     - as run 062

Slack through the changed logic, the flow's timing on its extraction as
sign-off reads it (``report_checks`` on runs 062 and 068):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Endpoint
     - Setup 062
     - Setup 068
     - Hold 062
     - Hold 068
   * - ``response_rdata[2]`` (``CTRL`` bit 2)
     - +1.640
     - +1.136
     - +0.288
     - +0.400
   * - ``response_rdata[8]`` (``CONFIG``)
     - +1.562
     - +1.033
     - +0.341
     - +0.348
   * - ``response_rdata[9]`` (``CONFIG``)
     - +1.671
     - +0.972
     - +0.292
     - +0.297
   * - ``run`` scan input, after ``slow``
     - +5.924
     - +6.143
     - +0.368
     - +0.305
   * - ``slow`` flop (``spare_65_flop_1``)
     -
     - +1.953
     -
     - +0.351
   * - ``slow_state_recharged[8]`` (reset gated)
     - +1.482
     - +1.422
     - +0.362
     - +0.372
   * - ``slow_state_recharged[9]`` (data gated)
     - +1.621
     - +1.043
     - +0.305
     - +0.414
   * - ``slow_state_recharged[26]`` (data gated)
     - +1.551
     - +1.104
     - +0.306
     - +0.404
   * - ``slow_decay_valid``
     - +3.168
     - +3.538
     - +0.358
     - +0.358

Checks on run 068
-----------------

- Equivalence of the routed netlist with the eco1 RTL: equivalent (exit 0).
  The changed netlist, which sign-off compares the layout with, was proved
  equal to the eco1 RTL too (82 s).
- Scan: chain 6 holds 745 flops (744 before), the other 15 chains are
  unchanged, and the shift simulation passes all 16 chains.
- Router check on the touched nets: 0 violations; antennas: 0 after one
  bridge.
- The stage's DEF check: no cell moved, Metal1 and supply unchanged, 117
  nets rewired, all in the change's list. ``make check-metal-mask``: PASS.
- Sign-off's ``[frozen]`` table on its own: base layers, placement, clock
  tree, ports, pins, pin order and outline unchanged; Metal1 changes only
  in the 29 new Via1 of the change's nets and one Via1 taken off a freed
  tie pin.

Not checked here: spares are chosen by distance alone, never by slack, and
no way was found to reach every pin of the change without laying again the
upper wiring of some neighbours.

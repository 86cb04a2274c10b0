Restart, end of push and scan enable, runs 107 to 128
=====================================================

Release 1.6 changes the base RTL, so every revision is laid out again:
base, final, eco1, lp and pxa8. Three faults of the RTL and two weak
checks were mended in one pass.

RTL faults
----------

A write that set ``run`` while the engine still finished the run before
was accepted, as the refusal rules allowed, and the new run then met the
old run's work in three ways.

- The trigger closed the open pixel in the first cycle in which it saw
  ``run`` set again (``last_close`` in ``pxa_trigger.sv``), without the
  push still in conversion, which then joined no pixel or the new run's
  first one.
- With the old run's trigger close and that early close both pending,
  the first could not fold into the push and got a pass of its own one
  cycle after the sequencer had started the push. The tail's assertion
  ``result_valid |-> head_push && !alone_active`` then failed.
- A close folded into the new run's first push one cycle after the last
  result of the push before reached the output queue before the previous
  close's copy had finished, and the queue loaded its header over the
  slot that it was still filling, so a pixel was lost.

We chose to refuse such a write. ``pxa_regs.sv`` now ends a ``CTRL``
write that sets ``run`` while the engine is not idle with ``PSLVERR`` and
no effect, so a new run starts only when every push, close and copy of
the run before is done. The trigger's run-start branch of the last close
can no longer be reached and was removed.

The converter cut a push only at a marker seen while ``run`` was set, so
a marker after ``run`` was cleared let the last push go on summing the
next transient up to window 127's end or the time-out. ``pxa_conv.sv``
now cuts the push in progress at any valid marker.

Tests
-----

The model refuses the write and cuts at every marker, and the case
generator appends new sessions to the ``cut`` and ``spacing`` cases of
all four case sets. The words that the files held before are unchanged.

- ``spacing``: three runs whose restart write is refused, during the last
  push (the push then joins the last pixel, 3 pushes), during a last push
  that serves a trigger close (pixel 0 leaves before pixel 1), and after
  the last push ended while it is compensated, with a marker 100 cycles
  after the write. Each run reads ``CTRL`` back (``run`` clear), the
  counters, tail words and the last pixel's totals.
- ``cut``: windows reach past the push period, so the next marker cuts
  every push, and ``run`` is cleared during the fifth. The sixth marker
  comes with ``run`` clear and must cut it (5 pushes, ``cut`` and
  ``last``).

.. list-table:: Testbench on the RTL before and after the mend
   :header-rows: 1

   * - Revision
     - ``cut`` before
     - ``cut`` after
     - ``spacing`` before
     - ``spacing`` after
   * - base
     - 3 errors (last pixel's totals, ``PUSHES_CUT``)
     - pass, 8 pixels
     - 4 errors (``PSLVERR`` 0 where 1 was due, ``CTRL`` reads 1, pixel 1
       with 2 pushes where 3 were due, watchdog)
     - pass, 27 pixels
   * - final, eco1, lp, pxa8
     - not run
     - pass
     - not run
     - pass

Two model tests were added (``tests/test_model.py``), and both fail on
the model before the mend.

Scan enable timed
-----------------

Both constraint files held ``scan_en`` by case analysis, so no path from
it to the scan flip-flops' SCE pins or the clock gates' test enables was
timed. The shift mode now holds only ``scan_mode``, and ``scan_en`` takes
the scan ports' budget, 6.0 ns maximum and 0.0 ns minimum, against both
clocks.

Timed as it stood, the enable's net wrecked the layouts. Timing-driven
placement and timing repair rebuilt its 8,500 to 11,000 loads into chains
of inverters, and global routing overflowed.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 107 base, 108 pxa8
     - ``scan_en`` timed in shift mode
     - base: the ECO stage's incremental route overflowed (GRT-0232).
       pxa8: global routing 793 gcell edges short, the tree 2,054 cells
       and 0.88 m of half-perimeter wire
   * - 109 base, 110 pxa8
     - held constant while the cells are placed, tree repaired with the
       case analysis lifted
     - base met (+0.038 ns). pxa8: 801 edges short, tree 1,650 cells and
       1.07 m of wire (0.60 m with the enable constant throughout)
   * - 111 base
     - own tree built after placement (``build_enable_tree``)
     - -0.052 ns. Timing repair sized the tree down and strung inverters
       through it (3,042 cells, 1.85 m)
   * - 112 base, 113 pxa8
     - tree held (dont_touch) after its electrical repair
     - met, but the tree is built of 1x repeaters and reaches its last
       flop at 18.59 ns (base, +0.870 ns) and 18.26 ns (pxa8, +1.258 ns)
   * - 114 pxa8, 115 base
     - tree buffers raised to 4x (2x at the leaves, 8x above level 1)
       before the tree is held
     - base +6.033 ns on ``scan_en`` (arrival 13.57 ns). pxa8 ended at
       -0.647 ns on the vector buffer's read into ``u_vecbuf.element[17]``
       through 12 buffers, so pxa8 keeps the tree as sized
       (``SCAN_ENABLE_RAISE = 0``), which is run 113

The tree on pxa8's placement holds 1,349 cells and 0.17 m of wire.

Outlines
--------

Run 115's base came out one row taller than release 1.0's die (2,883.68 x
1,773.92 um, 5,115,400 um2, over the goal of 5,110,000), because the
floorplan sizes the columns from the synthesized cells and the mend added
a few. final, eco1 and lp (runs 116 to 118) followed it through their
outline of the base's DEF, and pxa8's run 113 came out one site wider
than release 1.5 (4,515,090 um2, over 4,515,000). The outlines of release
1.0 and 1.5, die and signal pins, are now committed files, written from
the floorplans of commit 6a36078, and every revision lays its columns out
inside its own. The floorplan raises the street density until the columns
fit (base 76.2%, lp 76.7%).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 119 lp
     - release 1.0's outline
     - the clock tree stage's locked legalization left 15 split buffers
       without a row (DPL-0036). The stage now retries with the other
       cells free (run 126)
   * - 120 base
     - release 1.0's outline
     - -1.274 ns: the ECO rounds' electrical repair put one more buffer at
       the vector buffer's SRAM pin each pass, 16 in all, before
       ``u_vecbuf.element[19]``; the route stage had read +0.01 to +0.15 ns
   * - 124, 125 base
     - tree as sized; a last sizing pass
     - -1.542 and -1.247 ns on the same read
   * - 127 base
     - SRAM output nets held in the ECO stage's electrical repair
       (``ECO_KEEP_SRAM_OUTPUTS``, base only)
     - +0.032 ns setup, +0.045 ns hold; the clock tree stage reads -0.135
       ns on placement estimates (listed). Sign-off failed its electrical
       check: with the nets held, ``u_vecbuf.u_buffer_mem.u_macro/B_DOUT[19]``
       drove 78.94 fF at slow, over the SRAM's 64 fF
   * - 128 base
     - run 127's routing with the ECO stage's electrical check on the last
       routing (``ECO_FINAL_ELECTRICAL``), as lp and pxa8 run it
     - 3 SRAM outputs buffered at their pins; +0.031 ns setup, +0.045 ns
       hold

Layouts of record
-----------------

.. list-table:: Flow's report on the routed extraction, slow and fast corners
   :header-rows: 1

   * - Revision
     - Run
     - Setup slow
     - Hold fast
     - ``scan_en`` setup slack, slow
   * - base
     - 128
     - +0.031
     - +0.045
     - +6.075
   * - final
     - 121
     - +0.110
     - +0.029
     - +6.463
   * - eco1
     - 122
     - +0.119
     - +0.030
     - +7.414
   * - lp
     - 126
     - +0.020
     - +0.044
     - +7.452
   * - pxa8
     - 123
     - +0.038
     - +0.045
     - +3.488

Every run routed with 0 router and 0 antenna violations. Sign-off results
are in ``runs/signoff-107.rst``.

Flow gate
---------

``scripts/check_stage.py`` keyed a pending row by stage and kind alone and
never compared the figure. Its key now carries the revision, and the row
must begin with the worst slack that it lists. lp's placement now meets
(+0.139 ns, run 126), so its row was removed, and so does every other
placement. The base's clock tree stage reads -0.135 ns on placement
estimates (run 127), listed under ``flow_cts_setup_base``.

Not run
-------

The kit's extra DRC rules did not run on these layouts. The eco1
revision is no longer a change in metal of the final revision, and its
metal-only flow did not run on the new final layout. final, eco1 and pxa8
were built before the clock tree stage's retry and the ECO stage's
``repair_electrical`` were added, which change nothing where the locked
legalization passes and the setting is empty; they were not rebuilt at
the release commit.

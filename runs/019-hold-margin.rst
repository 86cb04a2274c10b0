019 Hold margin for sign-off's corners
======================================

Run 018 met hold in the flow with 0.002 ns to spare at the fast corner, but
sign-off missed it at two corners, in both modes, on one lane path::

  fail hold/func/typ_1p20V_25C: -0.01767 ns, u_mac.g_lane[7].command_word[0]
       to u_mac.g_lane[7].u_lane.memory_address[0]; 1 endpoint misses
  fail hold/func/fast_1p32V_m40C: -0.038317 ns, same path; 10 endpoints miss

Sign-off's fast corner reads minimum RC, where the flow reads nominal RC,
and its typical corner is not timed in the flow. The capture register is
also the latest sink of the tree (2.38 ns at the slow corner). Hold repair
on the global routes and in the ECO stage now aims at 0.06 ns
(``ROUTE_HOLD_MARGIN``), and the ECO stage runs whenever hold is under that
margin.

Run 019 is the ECO stage alone, on a copy of run 018's routed database: it
added 188 hold buffers, rerouted the nets that they touched without a
router violation, and left setup where it was. Only the ECO stage ran, so
the margin at the global routes is untried, and no GDS was written.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, routed)
     - Run 018
     - Run 019
   * - Setup, func, slow
     - 0.424 ns
     - 0.419 ns
   * - Hold, func, slow / typical / fast
     - 0.058 / -0.018 / -0.038 ns
     - 0.161 / 0.080 / 0.023 ns
   * - Hold, shift, slow / typical / fast
     - 0.058 / -0.018 / -0.038 ns
     - 0.162 / 0.080 / 0.023 ns
   * - Electrical
     - 19 of 19
     - 19 of 19
   * - Skew over every sink, slow / fast
     - 0.557 / 0.280 ns
     - 0.558 / 0.281 ns
   * - Insertion, slow / fast
     - 2.381 / 1.071 ns
     - 2.382 / 1.072 ns

Sign-off's only remaining item in these groups is the pending row for the
shift-mode hold, which no longer fails. The clocks check was run on run 018
(clock-pin slew 93 ps at the typical corner, at
``u_conv.u_window_mem.u_macro/A_CLK``) and not again here, since the ECO
stage leaves the tree alone. The skew of 0.558 ns is within the
specification's 0.6 ns with little to spare: the operand tree's branch
registers arrive first (1.82 ns) and a few lane registers last.

018 Leaf buffers legalized around locked cells
==============================================

Run 017 legalized its 1,600 re-centred leaf buffers together with the rest
of the placement, and the legalizer moved other cells by up to 335 um. The
SRAM read registers and the tail unit's logic were among them, which cost
0.98 ns of setup at the clock tree stage (0.661 ns here against -0.323 ns)
and left three SRAM outputs over their 64 fF limit at sign-off. Every other
cell is now locked while the leaf buffers are legalized, and released
afterwards. The skew on the placement stayed at 0.42 ns.

Two repair settings changed as well:

* Setup repair on the global routes aims at 0.2 ns of slack, because
  sign-off extracts the slow corner at maximum RC and read 0.17 to 0.27 ns
  worse than the flow's nominal extraction in runs 016 and 017.
* The ECO stage also repairs capacitance. Note that the flow reads the
  single-port SRAMs' output limit from the platform's Liberty as zero (the
  value is written there as a quoted string), so it reports all 1,152 of
  their data outputs as over and cannot judge them. Only sign-off's reading
  of 64 fF is meaningful for these pins.

Sign-off (slack, clocks, electrical) on the routed layout::

  PASS  electrical   19 of 19 items passed
  fail hold/func/typ_1p20V_25C: -0.01767 ns, u_mac.g_lane[7].command_word[0]
       to u_mac.g_lane[7].u_lane.memory_address[0]; 1 of 24644 endpoints miss
  fail hold/func/fast_1p32V_m40C: -0.038317 ns, same path; 10 endpoints miss

The flow repaired hold to 0.002 ns at its fast corner, but sign-off's fast
corner reads minimum RC and lost 0.04 ns on that path, and the flow does not
time the typical corner at all. Run 019 takes this up.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, routed)
     - Run 017
     - Run 018
   * - Setup, func, slow
     - -0.175 ns
     - 0.424 ns
   * - Hold, func, slow / typical / fast
     - 0.091 / 0.037 / 0.007 ns
     - 0.058 / -0.018 / -0.038 ns
   * - Hold, shift, slow / typical / fast
     - 0.092 / 0.037 / 0.007 ns
     - 0.058 / -0.018 / -0.038 ns
   * - SRAM outputs over 64 fF
     - 3
     - 0
   * - Clock-pin slew, typical
     - 94 ps
     - 93 ps
   * - Skew over every sink, slow / fast
     - 0.563 / 0.312 ns
     - 0.557 / 0.280 ns
   * - Insertion, slow / fast
     - 2.436 / 1.121 ns
     - 2.381 / 1.071 ns

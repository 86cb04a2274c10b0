048 to 050 The final revision in the frozen outline
===================================================

The final revision is built by ``make gds RUN=final``: the base RTL with
``eco/final-rtl.patch``, synthesized to 88,524 cells, laid out with the
base's scripts in the die and at the pins of the base's routed DEF
(``OUTLINE_DEF``). Its settings in ``eco/final.mk`` differ from the base's
in three ways:

* Column C's spare height goes to the tail and pixel street
  (``SPARE_STREETS = C,3``), and the streets take the lowest density from
  76% up at which the columns fit the frozen core (76.2%). The tail street
  grows from 331.8 to 443.9 um, and lanes 14 and 15 and the queue keep
  streets of their own size (193.6 and 160.0 um).
* Tree nets whose loads lie more than 1,500 um from their driver in all get
  a buffer per load (runs 045 and 046).
* The branch balance target, below.

Run 048 balanced the branches to within 0.25 ns, as the base does. After
the ECO stage setup stood at -0.553 ns (slow), on the vector buffer's
spread logic and on paths inside the lanes::

  -0.553  u_seq.vec_read_half        -> u_vecbuf.read_written
  -0.243  lane 3 SRAM (A_DOUT[30])   -> u_mac.g_lane[3].u_lane.coefficient_word[30]
  -0.113  lane 6 coefficient_word[1] -> u_mac.g_lane[6].u_lane.partial_low[27]

In lane 6 the launching register took the clock at 2.417 ns and the
capturing one at 2.177 ns, in lane 3 the SRAM at 2.427 ns and the capture
register at 2.215 ns. The balance had delayed the lanes' gates, and with
them the gated registers and the SRAMs, towards the latest free register,
while the free registers that they feed stayed early. Setup repair on the
routed layout could not recover it: with area weighted ten times higher
it ended at the same -0.399 ns at its first step and was taken back.

Two trials from run 048's placement, each through the ECO stage at four
threads:

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup after routing (slow)
     - Setup after the ECO stage
     - Skew, slow
   * - Split tree nets, balance to 0.45 ns
     - +0.111 ns
     - +0.285 ns
     - 0.558 ns
   * - No split, balance to 0.25 ns
     - -0.962 ns
     - not run further
     - not measured

Run 050 is the first trial's settings, built by make from a clean folder
at eight threads, and gave the same figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 048
     - Run 050
   * - Setup after the ECO stage (slow)
     - -0.553 ns
     - +0.285 ns
   * - Hold after the ECO stage (fast)
     - +0.044 ns
     - +0.049 ns
   * - Insertion delay, slow / fast
     - not measured
     - 2.490 / 1.173 ns
   * - Skew, slow / fast
     - not measured
     - 0.558 / 0.298 ns
   * - Utilization, placed / routed
     - 56.0% / 59.4%
     - 56.0% / 59.1%
   * - Router violations
     - 0
     - 0

On run 050 every project check passed: stage slack, the floorplan check
(placed utilization and street density open as listed), the clock tree,
scan shift through all 16 chains (743 to 744 flops each), equivalence of
the routed netlist with the final RTL (57 s), no TopMetal2 shape, and
59.1% routed against the final revision's 62% within 3 points. Its
sign-off is in ``runs/signoff-049.rst``.

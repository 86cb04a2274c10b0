001 Hold repair ahead of setup repair
=====================================

The first placement of the RTL met setup after the setup repair (0.101 ns of
slack) and lost it again in the hold repair that followed. That repair put
2,656 delay cells on the SRAM inputs, which carry the flow's extra 0.1 ns of
hold margin, and the legalizer then pushed the tail unit's cells aside in
street C3. The recharge product of the tail ended on long, weakly driven
wires::

  u_pixel.total_value[12]/Q     fanout 4   0.114 pF   0.785 ns
  _073045_/Y  (sg13g2_inv_1)    fanout 5   0.128 pF   0.999 ns
  u_tail.charge_low[21]/D                             slack -0.500 ns

We moved hold repair ahead of setup repair: the delay cells are placed and
legalized first, and setup repair then works on the cells where they stand.
A short second hold repair catches what setup repair disturbs.

.. list-table::
   :header-rows: 1

   * - Run
     - Order
     - Setup WNS (slow)
     - Setup TNS
     - Hold WNS (fast)
   * - 001
     - setup, then hold
     - -0.500 ns
     - -2.57 ns
     - 0.031 ns
   * - 002
     - hold, setup, hold
     - 0.062 ns
     - 0
     - 0.023 ns

The clock tree of run 002 met setup (0.025 ns) but had a latency of 2.08 to
3.90 ns and 1.82 ns of skew, which run 008 takes up.

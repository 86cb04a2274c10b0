008 Clock tree depth
====================

The first trees had 12 to 15 levels and a latency of 2.1 to 3.9 ns, above the
specification's 3.0 ns. Fanout is limited to 8 by the library, and the
tree builder priced its trunks on the lower metals, so it put repeaters every
few hundred microns across the 2.7 mm die. Building with sg13g2_buf_16 and
sg13g2_buf_8 alone changed little. Routing the trunks on Metal4 and Metal5,
whose resistance is a quarter of Metal2's, cut the depth to 10 or 11 levels.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Latency
     - Skew (tree)
     - Depth
   * - 006
     - default buffers
     - 2.14 to 3.12 ns
     - 0.98 ns
     - 12 to 14
   * - 008
     - buf_16 and buf_8
     - 2.15 to 3.17 ns
     - 1.02 ns
     - 10 to 15
   * - 008
     - trunks on Metal4 and Metal5
     - 1.90 to 2.61 ns
     - 0.71 ns
     - 10 to 11
   * - 011
     - as above
     - 1.86 to 2.67 ns
     - 0.81 ns
     -

The insertion delay now meets 3.0 ns at the slow corner, but the skew does
not yet meet 0.6 ns. The tree builder balances the branches behind the clock
gates against the free ones coarsely, and the timer's own report counts the
gates' clock pins too (1.64 ns of setup skew in run 011). Both figures are
the tree builder's, before routing; the project's own measurement of latency
and skew over all sinks, macros included, was not run.

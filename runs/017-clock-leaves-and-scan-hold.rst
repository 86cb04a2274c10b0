017 Leaf buffers, skew and hold in shift mode
=============================================

A partial sign-off run on the routed layout of run 016 left three misses in
timing: hold in shift mode from the scan inputs, clock-pin slew at the
typical corner, and a skew of 0.856 ns over every sink at the slow corner
(``make check-clock-tree``), against 0.6 ns::

  fail hold/shift/slow_1p08V_125C: -0.1224 ns, scan_in[2] to
       u_mac.g_lane[1].u_lane.partial_low[14]$_SDFFE_PP0P_/SCD
  fail slew/func/typ_1p20V_25C: 192.82 ps (at most 150),
       u_pixel.stage2_index[1]$_SDFF_PP0_/CLK; 59 of 10975 pins over

Leaf buffers
------------

The slow clock edges and most of the skew came from the leaves of the tree.
The tree builder put 984 of its 1,600 leaf buffers in the channels and the
east band, outside the streets' regions, 200 to 420 um from the registers
that they drive, and some leaf nets spanned 900 um::

  clknet_leaf_130__001409_  buffer at (964, 1111) um, its 8 converter
  registers at x 10 to 31 um, y 1444 to 1478 um; 0.575 ns at the slow corner

The stage now puts each leaf buffer back in the middle of its registers and
legalizes it in that street. Leaf clusters are also held to a span of
100 um, and the builder spends no skew on data paths (``-may_skew 0
-useful_skew 0``), since the limit counts every sink. On the placement the
skew over every sink fell from 0.90 to 0.42 ns, and the slowest
register edge from 0.57 to 0.20 ns at the slow corner. We also tried
centring the upper levels of the tree (0.86 ns of skew), a 60 um cluster
span (0.64 ns), a slew limit at the registers (0.92 ns) and
``repair_clock_tree`` after the tree (no change), and dropped them.

Shift mode
----------

The functional constraints hold ``scan_en`` low and leave the scan inputs
without a hold check, so no stage saw these paths. Every stage now reads
both modes, the shift constraints in a mode of their own with its own slow
and fast scenes, and repair works on all four scenes. The functional
constraints are read into their own mode first, since the first mode named
takes over the default one and would drop what it holds. After the
extracted wires are read, the constraints are read again, so that the port
delays' reference register is picked on the extracted tree, as sign-off
picks it. Each stage writes the shift figures to ``reports/STAGE.shift``.

Setup repair was also keeping fewer port buffers, so the flow now keeps
every port buffer (the place-and-route hooks).

Result
------

Hold in shift mode and the clock-pin slew now pass sign-off, and the skew
over every sink at the slow corner is 0.563 ns on the routed layout
(``make check-clock-tree``: insertion 2.436 ns, earliest 1.874 ns at the
operand tree's branch registers, latest at the output queue). The run
failed two other checks::

  fail setup/func/slow_1p08V_125C: -0.17452 ns, u_tail.tail_word[57] to
       u_tail.charge_low[23]; 12 of 24663 endpoints miss
  fail capacitance/func/slow_1p08V_125C: 3 pins over; worst
       u_mac.g_lane[2].u_lane.u_matrix.u_macro/A_DOUT[25] 113.6 fF (at most 64)

Legalizing 1,600 leaf buffers at once moved other cells by up to 335 um,
the SRAM read registers among them. The tail word's fanout then crossed its
street through 16 buffers (3.2 ns), and three SRAM outputs drove long wires.
The ECO stage repaired slew only, although the flow counted these
capacitance misses too. Run 018 takes both up.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, routed)
     - Run 016
     - Run 017
   * - Setup, func, slow
     - 0.399 ns
     - -0.175 ns
   * - Hold, func, slow / typical / fast
     - 0.174 / 0.094 / 0.030 ns
     - 0.091 / 0.037 / 0.007 ns
   * - Hold, shift, slow / typical / fast
     - -0.122 / -0.107 / -0.099 ns
     - 0.092 / 0.037 / 0.007 ns
   * - Clock-pin slew, typical
     - 193 ps, 61 pins over 150 ps
     - 94 ps
   * - Skew over every sink, slow / fast
     - 0.856 / 0.465 ns
     - 0.563 / 0.312 ns
   * - Insertion, slow / fast
     - 2.681 / 1.250 ns
     - 2.436 / 1.121 ns

The flow run took 12.6 min on 4 threads, against about 6 min before. Every
timing update now covers two modes, and a sign-off run shared the machine.

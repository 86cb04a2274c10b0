055 to 059 Spare clocks on the leaves, ECO rounds and the tree on the extraction
=================================================================================

Run 053 passed the whole sign-off, but the project's clock check, which now
reads the ECO stage's extraction at each corner, failed it::

  slow    11079      2.970     2.104    0.866 2.163-2.505     0.409       none
  FAIL slow: skew 0.866 ns, limit 0.6 ns

The latest sinks were lane 4's operand registers behind ten levels, six of
them driving 1.4 to 2.6 mm of wire, and the 166 spare flip-flops, which
the tree builder had taken as sinks, had made the tree one level deeper
than run 049's (read on sign-off's SPEF, run 049's own tree had 2.524 ns
and 0.609 ns).

Changes
-------

* The clock tree stage takes the spare flip-flops off the clock before
  the builder runs and puts each on the nearest free-running leaf whose
  driver has fewer than 8 loads.
* The ECO stage balances ``core_clk``'s branches again on the extraction:
  from the root down, a subtree whose earliest sink is more than 0.45 ns
  ahead of the latest takes buffers in front of its first cell, as far as
  its own latest sink allows (``ECO_CLOCK_SKEW_TARGET``).
* The ECO stage repairs in up to three rounds, each on the extraction of
  the one before (``ECO_ROUNDS``), and stops once setup and hold meet.

Runs
----

* Run 055 took every free-running net that drives a register as a leaf,
  upper nets included. Its global route overflowed by 49,329 tracks at
  first, and the router still had 1,017 violations after 22 minutes, so
  it was stopped.
* Run 056 is the base with leaves that drive no tree cell. The tree came
  out with 10 levels (12 on run 053). The ECO stage added one clock
  buffer and closed in two rounds.
* Run 057 is the final revision with run 055's leaves: a spare flop on an
  upper net took the clock at 0.96 ns, and the skew read 1.689 ns. Its
  single ECO round ended at -0.170 ns on the converter's clock gate
  enable, which the round's own estimate had read at +0.11 ns before its
  hold cells went in.
* Run 058 is the final revision with run 056's leaves and two ECO rounds
  (-0.033 ns on the tail's recharge product), and run 059 the same with
  three.

.. list-table:: Setup at slow, on the extraction of each step (ns)
   :header-rows: 1

   * - Run
     - Routed
     - After round 1
     - After round 2
     - After round 3
     - Hold at fast, last
   * - 056, base
     - -0.825
     - +0.039
     - not run
     - not run
     - +0.057
   * - 059, final
     - -0.694
     - -0.192
     - -0.033
     - +0.063
     - +0.011

The round's own estimate of its last repairs read +0.071 ns on run 059,
and its extraction +0.063 ns.

.. list-table:: ``make check-clock-tree`` on sign-off's parasitics
   :header-rows: 1

   * - Run
     - Slow: insertion, skew
     - Fast: insertion, skew
   * - 053, spares as the builder's sinks
     - 2.970 ns, 0.866 ns
     - 1.421 ns, 0.496 ns
   * - 056, base
     - 2.614 ns, 0.514 ns
     - 1.326 ns, 0.330 ns
   * - 059, final
     - 2.814 ns, 0.564 ns
     - 1.250 ns, 0.281 ns

The spare flops' clock wires run from 105 um (median) to 1,551 um on run
056 and from 117 um to 1,142 um on run 059, because the leaves with room
are few. On run 056 the latest sink at slow is a spare flop at the end of
such a wire. The final revision keeps the base's supply pins
(``make check-supply-pins RUN=final``: VDD 114 and VSS 117 shapes, equal).
The final's hold at fast, +0.011 ns, is the thinnest margin of both
revisions.

Runs 060 to 062
---------------

Run 060 is run 056 with the ECO rounds repairing slew and capacitance too:
a buffer of the routing stage drove 2.8 mm of wire at 361 fF against
300 fF, which sign-off's ``electrical`` failed and the first round's repair
had left. Its whole sign-off then failed ``clocks``::

  fail slew/func/typ_1p20V_25C: 207.43 ps (at most 150), spare_81_flop_0/CLK; 10 of 11141 pins over

The ten pins were spare flip-flops at the ends of clock wires of up to
1.55 mm, because the free-running leaves near them were full at 8 loads.
Runs 061 (base) and 062 (final) build leaves of at most 7 registers
(``CTS_CLUSTER_SIZE``), so that a leaf nearby has room. The longest spare
clock wire fell to 576 um in the base. In the final it is still 1,114 um,
because the lane streets' registers are gated and free-running leaves stand
elsewhere, and run 059, with 1,142 um, had passed ``clocks``.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at slow, hold at fast (flow)
     - Slow: insertion, skew
     - Fast: insertion, skew
   * - 061, base
     - +0.097 ns, +0.055 ns
     - 2.737 ns, 0.467 ns
     - 1.328 ns, 0.325 ns
   * - 062, final
     - +0.152 ns, +0.028 ns
     - 2.861 ns, 0.493 ns
     - 1.308 ns, 0.292 ns

051 to 054 Closure timed as sign-off times it
=============================================

Release 1.0's last stage read the base's worst path
(``u_vecbuf.half_busy[1]`` to ``u_conv.cycle_count[9]``) at +0.532 ns on
its own extraction, and sign-off read +0.029 ns. Loading sign-off's SPEF
into the flow's own timer on run 049's database gave +0.027 ns, so the
timer agreed and the extraction did not. Over the 45,825 nets above 5 fF,
sign-off's nominal SPEF had 0.977 times the flow's capacitance and 4.10
times its resistance (medians). The open extractor that sign-off runs, with
the kit's rules and the cuts' resistance from the technology LEF,
reproduced sign-off's SPEF on every net.

The route and ECO stages now write their DEF and have it extracted that
way. The slow corner reads the SPEF with its capacitance unit at 1.12 and
the fast corner at 0.88, as sign-off reads them, and each timing scene
gets its own file. A report stage times the ECO stage's extraction under
the constraints alone (without the flow's extra hold margin at the SRAM
clock pins) and writes the worst 200 endpoints of every scene, which
``make slack-table`` holds against the whole sign-off's.

The same runs carry the spare cells, the east band's VSS strap and the
clock roots at their pins (``doc/plan.rst``, "Late changes").

Runs
----

* Run 051 built the grid with the east band's strap in the grid stage.
  The placer saw the strap's via stacks as a small change in its input and
  came out elsewhere. Global routing then overflowed by 48,175 tracks
  (13,573 on run 049) in the lane streets A3 and B3, far from the band,
  and stopped (GRT-0232, 8,171 tracks left after repair).
* Run 052 is run 051's tree routed with the overflow allowed. The router
  was clean in 5 minutes, but it detoured: a 1x buffer behind lane 11's
  matrix SRAM drove 1,382 um of wire for a 362-um hop (63 fF estimated,
  272 fF extracted). On sign-off's extraction the routed layout read
  -0.868 ns, and the ECO stage ended at -0.490 ns.
* Run 053 keeps release 1.0's placement. The grid stage is unchanged and
  the routing stage builds the grid again with the strap. The spares are
  legalized into the placement after its last global placement (cells move
  by 23 um at most). Global routing passed, and the router was clean.
* Run 054 builds the strap in the grid stage and puts the spares in ahead
  of the incremental placement. It routed clean too, from a global route
  that overflowed less than run 049's, so run 051's congestion was the
  placer's swing and not the strap. Run 053's order stays, because it
  keeps the known placement of both revisions.

.. list-table::
   :header-rows: 1

   * - Run
     - Routed, sign-off's extraction
     - ECO's own estimate
     - ECO stage, extracted
     - Hold, fast
   * - 052
     - -0.868 ns
     - -0.261 ns
     - -0.490 ns
     - +0.039 ns
   * - 053
     - -0.304 ns
     - +0.124 ns
     - +0.151 ns
     - +0.053 ns
   * - 054
     - +0.075 ns
     - +0.210 ns
     - +0.115 ns
     - +0.030 ns

The ECO stage's estimate of its own repairs differed from their
extraction by +0.03, -0.10 and -0.23 ns on these runs. The margins stay at
0.1 ns for setup and 0.03 ns for hold, and the stage runs one round, so
the first number is the one that the base's closure rests on.

The clock tree on sign-off's parasitics
---------------------------------------

The project's clock check now reads the ECO stage's extraction at each
corner. On run 053 it fails::

  slow    11079      2.970     2.104    0.866 2.163-2.505     0.409       none
  FAIL slow: skew 0.866 ns, limit 0.6 ns

Release 1.0's figures (0.508 ns on run 049) came from the old extraction.
Read on sign-off's SPEF, run 049's tree has 2.524 ns of insertion and
0.609 ns of skew at the slow corner. The tree is built and balanced on
placement estimates, which sign-off's wire resistance makes late by up to
0.45 ns at the deepest branches, and run 053's 166 spare flip-flops hang
on the free-running tree, which the builder made one level deeper. The
skew at the slow corner was listed in ``signoff/pending``
(``clock_skew_slow``) until runs 056 and 059 hung the spare flip-flops
from leaves with free fanout and balanced the branches again on the
extraction (``runs/056-spares-on-the-leaves.rst``).

Run 053 passed the whole sign-off (``SIGNOFF PASS pxa-base: 29
passed``, setup +0.155 ns and hold +0.052 ns) before the clock check
failed it. Its flow-to-sign-off table (``make slack-table``) gave the
five worst endpoints of each mode and check within 0.005 ns. One of the
flow's 200 worst endpoints differed by more than 0.05 ns, the shift
mode's output hold at ``scan_out[6]`` (flow +0.121 ns, sign-off
+0.197 ns), where the flow is the pessimistic side.

Sign-off of release 1.1, runs 064 and 062
=========================================

Release 1.1's runs of record are flow run 064 (base) and flow run 062
(final), built by the committed flow (``runs/053-timed-as-signed-off.rst``
and ``runs/056-spares-on-the-leaves.rst``). The final revision's ECO stage
was run again with the last ECO script and gave run 062's DEF byte for
byte.

Runs 053, 060 and 061 failed on the way, each at a check that the flow did
not yet time:

.. list-table::
   :header-rows: 1

   * - Run
     - Whole sign-off
     - Cause and fix
   * - 053
     - ``SIGNOFF PASS pxa-base: 29 passed``, but the project's clock check
       failed (0.866 ns of skew at slow)
     - spare flip-flops as the tree builder's sinks; they go on the leaves
       after the tree is built (run 056)
   * - 060
     - ``electrical``: ``max_cap55726/X`` 361.5 fF against 300; ``clocks``:
       clock-pin slew 207 ps at typical against 150 at ten spare flops
     - the ECO rounds repair slew and capacitance; leaves of 7 registers
       (run 061)
   * - 061
     - ``slack``: -0.149 ns in shift mode at slow from ``presetn`` to
       ``u_apb.apb_prdata[29]``, behind 40 buffers in series
     - the ECO stage times setup in both modes and takes such a chain out
       (run 064)

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Revision
     - Command
     - Verdict
   * - Base, run 064
     - ``signoff run signoff/pxa.toml --record``
     - ``SIGNOFF PASS pxa-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``
   * - Final, run 062
     - ``signoff run signoff/pxa.toml -D variant=final -D run=final -D design=build/final/design.json --record``
     - ``SIGNOFF PASS pxa-final: 30 passed; not applicable: rebuilt, levels, faults, record``

.. list-table:: Main figures (sign-off)
   :header-rows: 1

   * - Figure
     - Base, run 064
     - Final, run 062
   * - Setup at slow, functional
     - +0.120 ns
     - +0.152 ns
   * - Setup at slow, shift
     - +2.559 ns
     - +1.778 ns
   * - Hold at fast
     - +0.056 ns
     - +0.028 ns
   * - Mean ``core_clk`` arrival at slow, port registers from it
     - 2.459 ns, 0.124 ns
     - 2.579 ns, 0.219 ns
   * - Clock-pin slew at typical
     - 76.5 ps
     - 139 ps
   * - Static IR drop
     - 0.15% (1.82 mV)
     - 0.12%
   * - Power on the sustained workload
     - 59.5 mW
     - 60.5 mW
   * - DRC (kit deck, extra rules not run) and LVS
     - 0, clean
     - 0, clean

Flow against sign-off
---------------------

``make slack-table`` holds the report stage's 200 worst endpoints of each
mode, corner and check against the whole sign-off's. On run 062 every one
of them agrees within 0.008 ns (setup at slow: flow +0.152 ns, sign-off
+0.152 ns at ``u_vecbuf.element[6]``; hold at fast: +0.028 ns at
``u_mac.g_lane[15].operand[10]``'s scan input on both). On run 064 they agree within 0.006 ns (setup at slow: sign-off +0.120 ns and flow +0.119 ns at lane 1's clock gate enable; hold at fast: +0.056 and +0.055 ns at a scan input of lane 12), and the shift mode's output hold at ``scan_out[6]``, which differed by 0.076 ns on run 053, is no longer among the differences over 0.05 ns.

The project's own checks on both runs: ``make check-clock-tree`` (base
2.737/0.467 ns at slow and 1.328/0.325 ns at fast, final 2.861/0.493 and
1.308/0.292), scan shift through all 16 chains, equivalence of the routed
netlist with the RTL (exit 0), no TopMetal2 shape, utilization (base 57.3%
on the function's cells, final 59.6%), ``make check-supply-pins RUN=final``
(VDD 114 and VSS 117 shapes, equal) and ``make check-views`` on both.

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

The release runs, ``signoff run signoff/pxa.toml --release`` on each
revision, gave ``SIGNOFF PASS pxa-base: 30 passed`` and ``SIGNOFF PASS
pxa-final: 31 passed`` (record included, and frozen for the final). A first
release run of the final revision was stopped by the machine's memory limit
while three sign-off runs and a CI run shared it, and was run again alone.

Flow against sign-off
---------------------

``make slack-table`` holds the report stage's 200 worst endpoints of each
mode, corner and check against the whole sign-off's. On run 062 every one
of them agrees within 0.008 ns (setup at slow: flow +0.152 ns, sign-off
+0.152 ns at ``u_vecbuf.element[6]``; hold at fast: +0.028 ns at
``u_mac.g_lane[15].operand[10]``'s scan input on both). On run 064 they agree within 0.006 ns (setup at slow: sign-off +0.120 ns and flow +0.119 ns at lane 1's clock gate enable; hold at fast: +0.056 and +0.055 ns at a scan input of lane 12), and the shift mode's output hold at ``scan_out[6]``, which differed by 0.076 ns on run 053, is no longer among the differences over 0.05 ns.

The tables below are ``make slack-table``'s output for the two runs
(slacks in ns), as the script wrote them.

Base, run 064
~~~~~~~~~~~~~

.. list-table:: Setup, func mode, slow corner
   :header-rows: 1

   * - Endpoint
     - Worst by
     - Sign-off (ns)
     - Flow (ns)
     - Flow less sign-off (ns)
   * - ``u_mac.g_lane[1].u_lane.u_clock_gate.u_cell/GATE``
     - both
     - 0.120
     - 0.119
     - -0.001
   * - ``u_mac.g_lane[5].u_lane.u_clock_gate.u_cell/GATE``
     - both
     - 0.128
     - 0.127
     - -0.001
   * - ``u_conv.peaks_sum[3][1]$_SDFF_PP0_/D``
     - both
     - 0.139
     - 0.138
     - -0.001
   * - ``u_outq.pix_data[9]$_SDFFE_PP0P_/D``
     - both
     - 0.140
     - 0.134
     - -0.006
   * - ``u_mac.g_lane[2].u_lane.u_clock_gate.u_cell/GATE``
     - both
     - 0.149
     - 0.148
     - -0.002
   * - Worst endpoint of each side
     -
     - 0.120
     - 0.119
     - -0.001
   * - Widest difference of the flow's 200 endpoints, at ``u_vecbuf.element[6]$_SDFFE_PP0P_/D``
     -
     - 0.477
     - 0.460
     - -0.017

.. list-table:: Setup, shift mode, slow corner
   :header-rows: 1

   * - Endpoint
     - Worst by
     - Sign-off (ns)
     - Flow (ns)
     - Flow less sign-off (ns)
   * - ``u_mac.g_lane[5].command_word[2]$_SDFF_PP0_/D``
     - both
     - 2.559
     - 2.562
     - +0.003
   * - ``u_mac.g_lane[4].command_word[6]$_SDFF_PP0_/D``
     - both
     - 2.722
     - 2.727
     - +0.005
   * - ``u_mac.g_lane[5].command_word[6]$_SDFF_PP0_/D``
     - both
     - 2.722
     - 2.727
     - +0.005
   * - ``u_seq.element_valid$_SDFF_PP0_/D``
     - both
     - 2.894
     - 2.897
     - +0.003
   * - ``u_mac.g_lane[15].operand[13]$_SDFF_PP0_/D``
     - both
     - 2.996
     - 3.000
     - +0.003
   * - Worst endpoint of each side
     -
     - 2.559
     - 2.562
     - +0.003
   * - Widest difference of the flow's 200 endpoints, at ``u_mac.g_lane[4].u_lane.accumulator[8]$_SDFFE_PP0P_/D``
     -
     - 3.486
     - 3.495
     - +0.009

.. list-table:: Hold, func mode, fast corner
   :header-rows: 1

   * - Endpoint
     - Worst by
     - Sign-off (ns)
     - Flow (ns)
     - Flow less sign-off (ns)
   * - ``u_mac.g_lane[12].u_lane.partial_high[19]$_SDFFE_PP0P_/SCD``
     - both
     - 0.056
     - 0.055
     - +0.000
   * - ``u_mac.g_lane[13].u_lane.memory_half_mask[0]$_SDFF_PP1_/SCD``
     - both
     - 0.059
     - 0.059
     - +0.000
   * - ``u_mac.g_lane[12].u_lane.partial_last$_SDFF_PP0_/SCD``
     - both
     - 0.064
     - 0.064
     - +0.000
   * - ``u_mac.g_lane[2].u_lane.coefficient_word[59]$_SDFFE_PP0P_/SCD``
     - sign-off
     - 0.065
     - 0.065
     - +0.000
   * - ``u_conv.in_data[63]$_SDFF_PP0_/D``
     - both
     - 0.066
     - 0.061
     - -0.005
   * - ``u_conv.in_data[48]$_SDFF_PP0_/D``
     - flow
     - 0.069
     - 0.064
     - -0.005
   * - Worst endpoint of each side
     -
     - 0.056
     - 0.055
     - +0.000
   * - Widest difference of the flow's 200 endpoints, at ``u_conv.in_data[30]$_SDFF_PP0_/D``
     -
     - 0.091
     - 0.086
     - -0.005

.. list-table:: Hold, shift mode, fast corner
   :header-rows: 1

   * - Endpoint
     - Worst by
     - Sign-off (ns)
     - Flow (ns)
     - Flow less sign-off (ns)
   * - ``u_mac.g_lane[12].u_lane.partial_high[19]$_SDFFE_PP0P_/SCD``
     - both
     - 0.056
     - 0.055
     - +0.000
   * - ``u_mac.g_lane[13].u_lane.memory_half_mask[0]$_SDFF_PP1_/SCD``
     - both
     - 0.059
     - 0.059
     - +0.000
   * - ``u_mac.g_lane[12].u_lane.partial_last$_SDFF_PP0_/SCD``
     - both
     - 0.064
     - 0.064
     - +0.000
   * - ``u_mac.g_lane[2].u_lane.coefficient_word[59]$_SDFFE_PP0P_/SCD``
     - both
     - 0.065
     - 0.065
     - +0.000
   * - ``u_mac.g_lane[12].u_lane.memory_half_mask[0]$_SDFF_PP1_/SCD``
     - both
     - 0.066
     - 0.066
     - +0.000
   * - Worst endpoint of each side
     -
     - 0.056
     - 0.055
     - +0.000
   * - Widest difference of the flow's 200 endpoints, at ``u_mac.g_lane[6].u_lane.memory_data[21]$_DFF_P_/SCD``
     -
     - 0.132
     - 0.126
     - -0.005

PASS flow and sign-off agree within 0.050 ns on the endpoints listed and on every endpoint of the flow's table

Final, run 062
~~~~~~~~~~~~~~

.. list-table:: Setup, func mode, slow corner
   :header-rows: 1

   * - Endpoint
     - Worst by
     - Sign-off (ns)
     - Flow (ns)
     - Flow less sign-off (ns)
   * - ``u_vecbuf.element[6]$_SDFFE_PP0P_/D``
     - both
     - 0.152
     - 0.152
     - +0.000
   * - ``u_vecbuf.element[10]$_SDFFE_PP0P_/D``
     - both
     - 0.158
     - 0.158
     - +0.000
   * - ``u_mac.g_lane[7].u_lane.partial_high[27]$_SDFFE_PP0P_/D``
     - both
     - 0.170
     - 0.169
     - -0.001
   * - ``u_mac.g_lane[9].u_lane.partial_high[26]$_SDFFE_PP0P_/D``
     - both
     - 0.171
     - 0.169
     - -0.002
   * - ``u_regs.response_rdata[18]$_DFFE_PP_/D``
     - both
     - 0.177
     - 0.176
     - -0.001
   * - Worst endpoint of each side
     -
     - 0.152
     - 0.152
     - +0.000
   * - Widest difference of the flow's 200 endpoints, at ``u_vecbuf.element[0]$_SDFFE_PP0P_/D``
     -
     - 0.413
     - 0.405
     - -0.008

.. list-table:: Setup, shift mode, slow corner
   :header-rows: 1

   * - Endpoint
     - Worst by
     - Sign-off (ns)
     - Flow (ns)
     - Flow less sign-off (ns)
   * - ``u_mac.g_lane[10].operand[4]$_SDFF_PP0_/D``
     - both
     - 1.778
     - 1.785
     - +0.007
   * - ``u_mac.g_lane[8].operand[10]$_SDFF_PP0_/D``
     - both
     - 1.791
     - 1.799
     - +0.007
   * - ``u_mac.g_lane[0].operand[6]$_SDFF_PP0_/D``
     - both
     - 1.989
     - 1.996
     - +0.007
   * - ``u_mac.g_lane[6].u_lane.accumulator[6]$_SDFFE_PP0P_/D``
     - both
     - 2.070
     - 2.078
     - +0.008
   * - ``u_mac.g_lane[8].u_lane.coefficient_word[0]$_SDFFE_PP0P_/D``
     - both
     - 2.072
     - 2.080
     - +0.008
   * - Worst endpoint of each side
     -
     - 1.778
     - 1.785
     - +0.007
   * - Widest difference of the flow's 200 endpoints, at ``u_mac.g_lane[10].operand[11]$_SDFF_PP0_/D``
     -
     - 2.242
     - 2.251
     - +0.009

.. list-table:: Hold, func mode, fast corner
   :header-rows: 1

   * - Endpoint
     - Worst by
     - Sign-off (ns)
     - Flow (ns)
     - Flow less sign-off (ns)
   * - ``u_mac.g_lane[15].operand[10]$_SDFF_PP0_/SCD``
     - both
     - 0.028
     - 0.028
     - +0.000
   * - ``u_mac.g_lane[14].operand_last$_SDFF_PP0_/SCD``
     - both
     - 0.029
     - 0.029
     - +0.000
   * - ``u_mac.g_lane[7].command_word[4]$_SDFF_PP0_/SCD``
     - both
     - 0.029
     - 0.029
     - +0.000
   * - ``u_mac.g_lane[15].operand[11]$_SDFF_PP0_/SCD``
     - both
     - 0.032
     - 0.032
     - +0.000
   * - ``u_mac.g_lane[8].command_word[1]$_SDFF_PP0_/SCD``
     - both
     - 0.033
     - 0.033
     - +0.000
   * - Worst endpoint of each side
     -
     - 0.028
     - 0.028
     - +0.000
   * - Widest difference of the flow's 200 endpoints, at ``u_vecbuf.written[0][87]$_SDFFE_PP0P_/SCD``
     -
     - 0.124
     - 0.124
     - -0.001

.. list-table:: Hold, shift mode, fast corner
   :header-rows: 1

   * - Endpoint
     - Worst by
     - Sign-off (ns)
     - Flow (ns)
     - Flow less sign-off (ns)
   * - ``u_mac.g_lane[15].operand[10]$_SDFF_PP0_/SCD``
     - both
     - 0.028
     - 0.028
     - +0.000
   * - ``u_mac.g_lane[14].operand_last$_SDFF_PP0_/SCD``
     - both
     - 0.029
     - 0.029
     - +0.000
   * - ``u_mac.g_lane[7].command_word[4]$_SDFF_PP0_/SCD``
     - both
     - 0.029
     - 0.029
     - +0.000
   * - ``u_mac.g_lane[15].operand[11]$_SDFF_PP0_/SCD``
     - both
     - 0.032
     - 0.032
     - +0.000
   * - ``u_mac.g_lane[8].command_word[1]$_SDFF_PP0_/SCD``
     - both
     - 0.033
     - 0.033
     - +0.000
   * - Worst endpoint of each side
     -
     - 0.028
     - 0.028
     - +0.000
   * - Widest difference of the flow's 200 endpoints, at ``u_vecbuf.written[0][87]$_SDFFE_PP0P_/SCD``
     -
     - 0.124
     - 0.124
     - -0.001

PASS flow and sign-off agree within 0.050 ns on the endpoints listed and on every endpoint of the flow's table

The project's own checks on both runs: ``make check-clock-tree`` (base
2.737/0.467 ns at slow and 1.328/0.325 ns at fast, final 2.861/0.493 and
1.308/0.292), scan shift through all 16 chains, equivalence of the routed
netlist with the RTL (exit 0), no TopMetal2 shape, utilization (base 57.3%
on the function's cells, final 59.6%), ``make check-supply-pins RUN=final``
(VDD 114 and VSS 117 shapes, equal) and ``make check-views`` on both.

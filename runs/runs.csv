run,change,stage,setup_wns_slow_ns,setup_tns_slow_ns,hold_wns_fast_ns,hold_tns_fast_ns,overflow,cell_area_um2,instances,worst_paths,power_mw
001,first placement of the RTL; setup repair then hold repair,place,-0.500,-2.57,0.031,0.00,,1442978,96128,tail recharge product (u_pixel.total_value to u_tail.charge_low),
002,hold repair ahead of setup repair,place,0.062,0.00,0.023,0.00,,1456468,97488,met,
002,hold repair ahead of setup repair,cts,0.025,0.00,0.025,0.00,,1530336,101959,met; latency 2.08 to 3.90 ns; tree skew 1.82 ns,
003,street density held to the block average,floorplan,,,,,,,,rejected: die 2834.72 x 4332.98 um at 15% utilization,
004,streets sized on placed area (growth 1.15),place,0.056,0.00,0.019,0.00,,1454038,97160,met,
004,streets sized on placed area (growth 1.15),cts,-1.513,-5.75,0.009,0.00,,1498644,99017,lane 3 matrix read (A_DOUT to coefficient_word 750 um away); vector buffer read,
004,streets sized on placed area (growth 1.15),global route,,,,,15% of die,,,1881 nets into street C1 against 1241 tracks,
005,SRAM read registers held at their pins,place,0.070,0.00,0.021,0.00,,1452055,97302,met,
005,SRAM read registers held at their pins,cts,0.033,0.00,0.029,0.00,,1506502,100292,met; latency 2.40 to 3.33 ns; tree skew 0.93 ns,
005,SRAM read registers held at their pins,global route,,,,,19% of die,,,over the SRAM rows 1 and 2 and channel B-C,
006,flow platform LEF and Liberty (as sign-off reads),place,-0.917,-31.82,0.029,0.00,,1453128,97328,core reset (u_core_reset.stage1 to 10400 registers),
006,flow platform LEF and Liberty (as sign-off reads),cts,-1.137,-62.71,0.000,0.00,,1506992,100491,core reset,
007,placement copies of reset registers (tool option),place,-0.936,-32.55,0.029,0.00,,1453128,97328,core reset; no copy made; reverted,
007,placement copies of reset registers (tool option),cts,-2.080,-192.44,-0.006,-0.01,,1516214,100995,core reset; reverted,
008,port buffers; wire length cap 500 um; scan_en buffered,place,-0.197,-0.47,0.020,0.00,,1471518,99913,core reset,
008,clock trunks on Metal4 and Metal5,cts,-0.125,-3.30,0.025,0.00,,1554152,105317,queue read on port A; latency 1.90 to 2.61 ns; tree skew 0.71 ns,
009,reset trees kept after repair_design,place,0.078,0.00,0.002,0.00,,1470832,100333,met (queue reads lead),
010,port budgets by mode; queue two-cycle read on both ports,place,0.514,0.00,0.015,0.00,,1475082,100829,met,
010,port budgets by mode; queue two-cycle read on both ports,cts,0.100,0.00,0.024,0.00,,1546751,104155,met; latency 1.92 to 2.80 ns; tree skew 0.88 ns,
010,port budgets by mode; queue two-cycle read on both ports,global route,,,,,24% of die,,,2095 nets into street C1 against 1242 tracks; east gap beside the queue macros,
011,blocked pockets beside narrow macros; routability-driven placement; macro straps at 24 um,place,0.336,0.00,0.015,0.00,,1488817,102802,lane multiplier (u_mac.g_lane[3] operand to partial_high); tail charge product; register read-back,
011,blocked pockets beside narrow macros; routability-driven placement; macro straps at 24 um,cts,0.322,0.00,0.025,0.00,,1525985,102717,lane multiplier (lane 10); pix_ready; converter gain product; tail decay; latency 1.86 to 2.67 ns; tree skew 0.81 ns,
011,blocked pockets beside narrow macros; routability-driven placement; macro straps at 24 um,global route,,,,,12% of die,,,1636 nets across the row 1 to row 2 boundary against 871 tracks,
012,as 011 with 100 um channels and a 40 um east band,place,0.379,0.00,0.001,0.00,,1492827,103335,met,
012,as 011 with 100 um channels and a 40 um east band,cts,0.354,0.00,0.023,0.00,,1524522,102534,met,
012,as 011 with 100 um channels and a 40 um east band,global route,,,,,6% of die,,,1579 nets across the row 1 to row 2 boundary against 1194 tracks,
013,MAC array logic left to the placer; matrix read-back as a chain (RTL),place,0.441,0.00,0.003,0.00,,1536514,105047,met,
013,MAC array logic left to the placer; matrix read-back as a chain (RTL),cts,0.739,0.00,0.030,0.00,,1583489,105259,met; latency 0.81 to 2.89 ns; tree skew 2.07 ns,
013,MAC array logic left to the placer; matrix read-back as a chain (RTL),global route,,,,,4% of die,,,1789 nets across the row 3 to row 4 boundary against 1070 tracks; 409 across rows 1 to 2 (was 1212),
014,sequencer and MAC array logic fenced in street A2 (rejected),place,0.136,0.00,0.002,0.00,,1538201,105119,met,
014,sequencer and MAC array logic fenced in street A2 (rejected),cts,-0.869,-15.28,0.033,0.00,,1628629,110570,converter peak sums (u_conv.threshold_shadow to peaks_sum); tail recharge; lane configuration,
014,sequencer and MAC array logic fenced in street A2 (rejected),global route,,,,,12% of die,,,1657 nets across the row 2 to row 3 boundary against 859 tracks,
015,100 um channels; 40 um east band; half of Metal2 kept for global routes,place,0.532,0.00,0.011,0.00,,1533672,104257,met,
015,100 um channels; 40 um east band; half of Metal2 kept for global routes,cts,0.364,0.00,0.025,0.00,,1579058,104759,met; latency 0.82 to 2.75 ns; tree skew 1.93 ns,
015,100 um channels; 40 um east band; half of Metal2 kept for global routes,global route,0.014,0.00,-0.166,-4.32,0,1579058,104759,no overflow; 2783 gcell edges into the detailed router's share (channel B-C),
015,100 um channels; 40 um east band; half of Metal2 kept for global routes,route,0.515,0.00,0.015,0.00,0,1624131,110099,extracted; 0 router violations; 0 antenna violations; utilization 35.3%,
016,full flow to GDS on run 015's floorplan; routing and ECO stages time on the extracted SPEF,place,0.594,0.00,0.016,0.00,,1520973,102732,met,
016,full flow to GDS on run 015's floorplan; routing and ECO stages time on the extracted SPEF,cts,0.650,0.00,0.026,0.00,,1567692,103435,met; latency 0.84 to 2.95 ns; tree skew 2.12 ns,
016,full flow to GDS on run 015's floorplan; routing and ECO stages time on the extracted SPEF,global route,-2.164,-3.67,-0.193,-11.44,0,1567692,103435,no overflow; register block idle gather (u_regs.run to idle_seen) on a detour; repaired before detailed routing,
016,full flow to GDS on run 015's floorplan; routing and ECO stages time on the extracted SPEF,route,0.667,0.00,0.025,0.00,0,1613515,108827,extracted; 0 router violations; 0 antenna violations; utilization 35.1%,
016,full flow to GDS on run 015's floorplan; routing and ECO stages time on the extracted SPEF,eco,0.667,0.00,0.025,0.00,0,1613579,108847,slew at 8 SRAM inputs repaired (20 buffers; 35 cells resized); 0 router violations; 0 antenna violations,
017,leaf buffers back at their registers; tree without skew on purpose; shift mode timed in every stage,place,0.423,0.00,0.027,0.00,,1521046,102627,met,
017,leaf buffers back at their registers; tree without skew on purpose; shift mode timed in every stage,cts,-0.323,-0.49,0.029,0.00,,1577325,104443,SRAM read (lane 2 A_DOUT[25] through a 0.16 pF buffer) and lane multiplier after leaf legalization moved cells up to 335 um; latency 1.95 to 2.37 ns; skew 0.42 ns over every sink,
017,leaf buffers back at their registers; tree without skew on purpose; shift mode timed in every stage,route,-0.048,-0.13,0.035,0.00,0,1644471,342796,pix_ready to u_outq.pix_data; 0 router violations; shift hold 0.129 ns slow and 0.016 ns fast,
017,leaf buffers back at their registers; tree without skew on purpose; shift mode timed in every stage,eco,0.003,0.00,0.035,0.00,0,1644995,342721,sign-off: setup -0.175 ns (u_tail.tail_word to charge_low); 3 SRAM DOUT pins over 64 fF; shift hold met; clock-pin slew 94 ps at typical; skew 0.563 ns slow,
018,as 017 with other cells locked while the leaf buffers are legalized; setup margin 0.2 ns on global routes; ECO repairs capacitance,place,0.423,0.00,0.027,0.00,,1521046,102627,met,
018,as 017 with other cells locked while the leaf buffers are legalized; setup margin 0.2 ns on global routes; ECO repairs capacitance,cts,0.661,0.00,0.028,0.00,,1581221,104659,met; skew 0.42 ns over every sink on the placement,
018,as 017 with other cells locked while the leaf buffers are legalized; setup margin 0.2 ns on global routes; ECO repairs capacitance,route,0.812,0.00,-0.011,-0.01,0,1625358,345851,lane 6 operand_last to accumulator (hold); 0 router violations,
018,as 017 with other cells locked while the leaf buffers are legalized; setup margin 0.2 ns on global routes; ECO repairs capacitance,eco,0.812,0.00,0.002,0.00,0,1625579,345836,sign-off: setup 0.424 ns; electrical passes; hold -0.018 ns typical and -0.038 ns fast (lane 7 command_word[0] to memory_address[0]); skew 0.557 ns slow,
019,ECO stage of run 018 again with a hold margin of 0.06 ns,eco,0.813,0.00,0.059,0.00,0,1627608,345908,sign-off: setup 0.419 ns; hold 0.161 / 0.080 / 0.023 ns (slow / typical / fast) in both modes; electrical passes; skew 0.558 ns slow and 0.281 ns fast; no GDS,
020,run of record: runs 017 to 019 and the floorplan options at their defaults on the current RTL,place,0.423,0.00,0.027,0.00,,,,met,
020,run of record: runs 017 to 019 and the floorplan options at their defaults on the current RTL,cts,0.661,0.00,0.028,0.00,,1581221,104659,met,
020,run of record: runs 017 to 019 and the floorplan options at their defaults on the current RTL,route,0.724,0.00,0.019,0.00,0,1630489,346047,0 router violations; 0 antenna violations,
020,run of record: runs 017 to 019 and the floorplan options at their defaults on the current RTL,eco,0.724,0.00,0.063,0.00,0,1631826,346053,insertion 2.368 ns and skew 0.541 ns at slow over every sink; utilization 35.5%,
021,Metal1 obstruction 0.3 um around each SRAM before routing,route,0.733,0.00,0.061,0.00,0,,,0 router violations; 0 antenna violations; no Metal1 wire within 0.22 um of an SRAM edge (11 on run 020),
021,Metal1 obstruction 0.3 um around each SRAM before routing,eco,0.733,0.00,0.061,0.00,0,1631799,346052,insertion 2.371 ns and skew 0.541 ns at slow; scan shift and equivalence pass,
030,stacked columns; lane streets at 62%; tail street for the final revision; no north or south band; 80 um channels,place,-0.006,-0.01,0.004,0.00,,1523697,103904,tail memory read (u_tail.u_tail_mem to tail_word[20]); utilization 45.6%,
030,stacked columns; lane streets at 62%; tail street for the final revision; no north or south band; 80 um channels,cts,0.216,0.00,0.031,0.00,,1579524,105668,met; utilization 47.2%,
030,stacked columns; lane streets at 62%; tail street for the final revision; no north or south band; 80 um channels,global route,,,,,7% of die,,,46238 over capacity; 1599 nets out of the register region against 1115 tracks; channel A-B and street A2,
031,two stacks around one 120 um channel (rejected),place,-0.064,-0.12,0.002,0.00,,1521491,103384,lane 13 matrix read; vector buffer read; utilization 43.6%,
031,two stacks around one 120 um channel (rejected),cts,0.128,0.00,0.033,0.00,,1583808,105508,met; utilization 45.4%,
031,two stacks around one 120 um channel (rejected),global route,,,,,14% of die,,,88866 over capacity; 1608 nets across the register region's edge against 938 tracks; the channel over its whole height,
032,stacked columns as 030 with 100 um channels and a 300 um register region,place,-0.146,-0.15,0.002,0.00,,1515690,102736,lane 3 matrix read; utilization 40.5%,
032,stacked columns as 030 with 100 um channels and a 300 um register region,cts,0.009,0.00,0.015,0.00,,1577423,104983,met; utilization 42.1%,
032,stacked columns as 030 with 100 um channels and a 300 um register region,global route,-3.832,-292.79,-0.588,-79.22,10% of die,1577423,104983,first pass closed with 22994 tracks into the reserve; register read-back on detours; 9216 repair buffers; then 62483 over capacity in the north-west corner,
033,stacked columns as 032 with 120 um channels and streets of 160 um or more,place,0.012,0.00,-0.001,-0.00,,1515294,102427,met; utilization 38.5%,
033,stacked columns as 032 with 120 um channels and streets of 160 um or more,cts,0.403,0.00,0.024,0.00,,1581652,104763,met,
033,stacked columns as 032 with 120 um channels and streets of 160 um or more,global route,-0.076,-0.08,-0.290,-45.63,0,1581652,104763,no overflow; 2162 gcell edges into the detailed router's share after repair (run 016: 2463),
033,stacked columns as 032 with 120 um channels and streets of 160 um or more,route,0.040,0.00,-0.029,-0.06,0,1636126,314710,extracted; 0 router violations; 0 antenna violations; utilization 41.5%; final tail street 58.8%; hold at 6 sample inputs,
034,stacked columns of run 033 as the default outline with the Metal1 keep-out of run 021,place,0.012,0.00,-0.001,-0.00,,1515294,102427,met; utilization 38.5%,
034,stacked columns of run 033 as the default outline with the Metal1 keep-out of run 021,cts,0.403,0.00,0.024,0.00,,1581652,104763,met,
034,stacked columns of run 033 as the default outline with the Metal1 keep-out of run 021,global route,-0.076,-0.08,-0.290,-45.63,0,1581652,104763,no overflow,
034,stacked columns of run 033 as the default outline with the Metal1 keep-out of run 021,route,-0.028,-0.03,-0.032,-0.39,0,1636090,314811,0 router violations; 0 antenna violations,
034,stacked columns of run 033 as the default outline with the Metal1 keep-out of run 021,eco,0.022,0.00,0.059,0.00,0,1637667,314876,sample inputs behind six delay cells; clock skew 1.478 ns and insertion 3.100 ns at slow (limits 0.6 and 3.0); utilization 41.6%,
035,the outline at 57%: stacked columns with 50 um channels and lane streets at 100%,place,,,,,,,,DPL-0036: 3948 sites short at 77.1%; not placed,
036,units keep their own streets; clock tree cells moved to the middle of their loads,place,-0.075,-0.31,0.002,0.00,,1514594,102233,lane 3 multiplier; utilization 38.5%,
036,units keep their own streets; clock tree cells moved to the middle of their loads,cts,0.100,0.00,0.039,0.00,,1567950,104177,met,
036,units keep their own streets; clock tree cells moved to the middle of their loads,route,0.555,0.00,0.051,0.00,0,1608810,316130,0 router violations; 0 antenna violations,
036,units keep their own streets; clock tree cells moved to the middle of their loads,eco,0.555,0.00,0.053,0.00,0,1609282,316163,skew 0.843 ns and insertion 2.569 ns at slow; converter's first gated buffer in channel A-B 720 um from its gate,
037,as 036 with the median of the loads and every tree cell pulled into a street,cts,-0.023,-0.08,0.038,0.00,,1566114,104153,lane multipliers,
037,as 036 with the median of the loads and every tree cell pulled into a street,eco,0.050,0.00,0.062,0.00,0,1616509,316793,skew 0.629 ns at slow; upper tree buffers taken to one of two loads (converter gate fed over 1450 um),
038,as 036 with each clock gate and its first buffer together in the gate's street and off-street middles pulled into the nearest street,place,-0.075,-0.31,0.002,0.00,,1514594,102233,lane 3 multiplier; utilization 38.5%,
038,as 036 with each clock gate and its first buffer together in the gate's street and off-street middles pulled into the nearest street,cts,0.044,0.00,0.040,0.00,,1562585,103825,met,
038,as 036 with each clock gate and its first buffer together in the gate's street and off-street middles pulled into the nearest street,global route,-0.129,-0.13,-0.122,-5.35,0,1562585,103825,no overflow; 1814 gcell edges into the detailed router's share after repair,
038,as 036 with each clock gate and its first buffer together in the gate's street and off-street middles pulled into the nearest street,route,0.209,0.00,0.041,0.00,0,1608362,316390,0 router violations; 0 antenna violations,
038,as 036 with each clock gate and its first buffer together in the gate's street and off-street middles pulled into the nearest street,eco,0.209,0.00,0.060,0.00,0,1608926,316400,insertion 2.225 ns and skew 0.397 ns at slow (1.081 and 0.228 fast); utilization 40.9%,
039,run of record: run 038 with the ECO stage repairing setup within 0.5 ns and slew and capacitance within 15% of their limits,eco,0.497,0.00,0.060,0.00,0,1609483,316390,0 router violations; 0 antenna violations; sign-off slack and electrical pass (they failed on run 038 by -0.126 ns and one 329 fF load),
040,57% outline: no reserved tail room or register region; streets at 76% of 1.19 x synthesized logic; placement density 0.84,place,0.288,0.00,0.026,0.00,,1513052,102166,met; 53.5% placed; die 5104590 um2,
040,57% outline: no reserved tail room or register region; streets at 76% of 1.19 x synthesized logic; placement density 0.84,route,-0.201,-4.00,0.039,0.00,0,1630605,223926,pix_ready to u_outq.pix_data; 0 router violations; 0 antenna violations,
040,57% outline: no reserved tail room or register region; streets at 76% of 1.19 x synthesized logic; placement density 0.84,eco,0.183,0.00,0.054,0.00,0,1631657,223926,57.7% routed; skew 0.735 ns at slow (limit 0.6); sign-off timing setup +0.050 and hold +0.065 ns,
041,run 040's placement with the gated clock branches balanced after the tree's cells move,eco,0.517,0.00,0.059,0.00,0,1617688,224266,57.2% routed; insertion 2.226 ns and skew 0.508 ns at slow (1.041 and 0.267 fast),
042,as 041 with the streets at 78%,place,-0.002,-0.00,0.025,0.00,,1516437,102621,lane 2 SRAM read to coefficient_word; 54.8% placed; die 5044076 um2,
042,as 041 with the streets at 78%,eco,0.436,0.00,0.062,0.00,0,1604305,217725,57.9% routed; skew 0.721 ns at slow (free leaves of the MAC array early); rejected,
043,run 042's placement with the free tree's leaves balanced as well as the gates,eco,0.028,0.00,0.054,0.00,0,1608767,217081,skew 0.575 ns at slow but insertion 2.576 ns and the vector buffer's read late (macro clock at 2.69 ns); rejected,
045,final revision trial in run 042's outline and pins; streets sized at 79% in the frozen core,eco,0.329,0.00,0.055,0.00,0,1677836,199272,60.6% routed; tail street 72.7% routed; 0 router violations,
044,run 041 rebuilt by make signoff from the committed settings (the run of record's candidate),eco,0.517,0.00,0.059,0.00,0,1617688,224266,sign-off fails electrical only: lane 11's A_MEN and A_WEN at 0.72 ns against 0.595 behind a 1x hold buffer; 28 checks pass; die 5104590 um2,
046,run 045's placement with tree nets split where their loads lie over 1500 um from the driver,eco,0.440,0.00,0.060,0.00,0,1667171,200833,skew 0.620 ns and insertion 2.340 ns at slow (0.994 and 2.689 on run 045); clock slew 0.256 ns (0.789),
047,run 044 with the ECO stage strengthening the drivers of SRAM inputs over the limit and repairing slew after its hold cells,eco,0.517,0.00,0.059,0.00,0,1617882,224225,sign-off fails electrical only: 2.55 ns at fanout49033/A of the scan enable's tree (limit 2.51),
048,final revision in the frozen outline of run 047 (tail street 443.9 um from column C's spare height; tree nets split; branches balanced to 0.25 ns),eco,-0.553,-1.50,0.044,0.00,0,1680289,206773,u_seq.vec_read_half to u_vecbuf.read_written; lanes' gated registers clocked 0.24 ns after the free ones they feed,
049,base run of record: run 047 with the scan enable's and test mode's trees repaired with their case analysis lifted,eco,0.491,0.00,0.059,0.00,0,1618218,224237,SIGNOFF PASS pxa-base (29 passed): setup +0.029 and hold +0.072 ns; skew 0.508 ns; 57.2% routed; die 5104517 um2,
050,final revision of record: run 048 with the branches balanced to 0.45 ns,eco,0.285,0.00,0.049,0.00,0,1670651,205107,59.1% routed; insertion 2.490 ns and skew 0.558 ns at slow (1.173 and 0.298 fast); equivalence proved; 16 chains shift,
051,east band VSS strap in the grid stage; clock roots at their pins; routed stages extracted as sign-off extracts them (no spares),route,0.270,0.00,0.003,0.00,8171,1598671,108779,placement moved by the strap's via stacks; global route overflowed (48175 tracks at first; GRT-0232) in lane streets A3 and B3,
052,run 051's clock tree routed with the overflow allowed; ECO on sign-off's extraction,eco,-0.490,-10.33,0.039,0.00,0,1645147,224470,router clean in 5 minutes but detoured: lane 11's matrix read behind 1382 um of wire for a 362-um hop (-0.868 ns routed),
053,release 1.0's placement; spares legalized after the last placement; strap added in the routing stage; ECO on sign-off's extraction,eco,0.151,0.00,0.053,0.00,0,1648938,223051,routed -0.304 ns (vector buffer read to element[6]) closed by the ECO; clock skew 0.866 ns at slow on sign-off's parasitics (spare flops on the builder's sinks),
054,strap in the grid stage and spares ahead of the incremental placement (alternative order),eco,0.115,0.00,0.030,0.00,0,1619298,202570,routed clean from a global route that overflowed less than run 049's: run 051's congestion was the placer's swing,
055,spare flip-flops on free-running leaves once the tree is built (leaves taken as any net driving a register),route,0.214,0.00,0.044,0.00,,1617356,109550,stopped in detailed routing: global route 49329 tracks over at first; 1017 router violations after 22 minutes,
056,base: spare flops on leaves that drive no tree cell; ECO balances core_clk on the extraction (0.45 ns) and repairs in rounds,eco,0.039,0.00,0.057,0.00,0,1644928,223374,routed -0.825 ns (lane 4's clock gate enable) closed in two rounds; skew 0.514 ns and insertion 2.614 ns at slow on sign-off's parasitics,
057,final revision with run 055's leaves and one ECO round,eco,-0.170,-0.17,0.064,0.00,0,1705512,202946,a spare flop on an upper tree net (0.96 ns): skew 1.689 ns at slow; -0.170 ns at the converter's clock gate enable after the round's hold cells,
058,final revision with run 056's leaves and two ECO rounds,eco,-0.033,-0.04,0.011,0.00,0,1705786,204372,-0.033 ns on the tail's recharge product (u_pixel.total_value to u_tail.charge_high),
059,final: run 058 with a third ECO round,eco,0.063,0.00,0.011,0.00,0,1705877,204356,skew 0.564 ns and insertion 2.814 ns at slow on sign-off's parasitics; supply pins equal to run 056's,
060,base of record: run 056 with the ECO rounds also repairing slew and capacitance (max_cap55726 drove 2.8 mm at 361 fF against 300),eco,0.033,0.00,0.057,0.00,0,1644968,223380,no slew or capacitance violation left outside the SRAM outputs; skew and insertion as run 056,
061,base of record: run 060 with leaves of at most 7 registers so that spare flip-flops find room near them,eco,0.097,0.00,0.055,0.00,0,1645532,222247,skew 0.467 ns and insertion 2.737 ns at slow on sign-off's parasitics; spare clock wires at most 576 um (1551 on run 060),
062,final of record: run 059 with the same leaves,eco,0.152,0.00,0.028,0.00,0,1708693,203526,skew 0.493 ns and insertion 2.861 ns at slow; spare clock wires at most 1114 um; supply pins equal to run 061's,
063,run 061 with the ECO stage repairing setup in both modes,eco,0.097,0.00,0.055,0.00,0,1645532,222247,shift mode -0.144 ns from presetn behind 40 buffers in series (5.8 ns on run 060's 9); setup repair finds nothing to change,
064,base of record: run 063 with the ECO rounds taking a failing reset port's buffer chain out before their electrical repair,eco,0.119,0.00,0.055,0.00,0,1644761,222277,presetn's 43 buffers removed and the net buffered again: shift setup +2.562 ns at slow; no slew or capacitance violation outside the SRAM outputs,
065,eco1: run 062 changed in metal on 28 spare cells; Metal1 stubs carried with freed pins and neighbours' upper wiring laid again where a pin is out of reach,metal,-0.530,-0.74,0.025,0.00,0,1708693,203526,select_index to response_rdata[8] through CONFIG gates 230 um from the read data; the read strobe's inverted net loaded,
066,run 065 with the CONFIG gates beside the read data and CONFIG decoded off the read-back's critical path,metal,0.152,0.00,0.026,0.00,0,1708693,203526,lane scan inputs: new wires at minimum spacing along 75 clock nets (up to +13 fF),
067,run 066 with the clock tree's spacing kept around every clock wire,metal,0.152,0.00,0.028,0.00,0,1708693,203526,as run 062; whole sign-off failed: read strobe buffer at fanout 9 and equiv undecided against a fresh synthesis,
068,eco1 of record: run 067 with one spare buffer taking the read strobe to both read-backs; sign-off against the changed netlist,metal,0.152,0.00,0.028,0.00,0,1708693,203526,as run 062; 0 router and antenna violations; Metal1 mask equal to run 062's,
069,lp baseline: eco1's RTL synthesized and laid out afresh to the clock tree (final's settings; no power measure),cts,0.701,0.00,-0.009,-0.01,,1665655,110624,flow power report at the tree: 49.06 mW (clock network 24.78; registers 16.92; logic 4.73; memories 2.63),49.06
070,run 069 with 4x leaf buffers (1717 leaves resized),cts,0.617,0.00,0.015,0.00,,1644260,110698,clock network 24.78 -> 18.94 mW; saving 5.91 mW against run 069,43.15
071,run 070 with spare cells 1 um clear of the supply via pads; placement only,place,,,,,,,,first try: no room for a 13 um spare flop between pads on any row (segment now widens by the sites skipped); 154 spares legalized back within the clearance until held in place (run 072),
072,lp: RTL clock gates (eco/lp-rtl.patch; 88 gates) + 4x leaves + spares clear of pads + spare flops on any leaf,cts,0.381,0.00,0.035,0.00,,1644654,110113,flow report 37.07 mW (clock network 13.28; registers 12.04 against 16.82); routing stopped: global routing read the pixel gate's clock 1.05 ns late (0.53 pF net to two gates 1.4 mm apart) and overflowed after repair (GRT-0232),37.07
073,run 072 with every tree net over 600 um split,cts,0.429,0.00,0.037,0.00,,1687151,110943,177 nets split with 1005 16x buffers: clock network 21.97 mW (+8.69); not routed,45.83
074,run 072 with only the nets to clock gates split over 600 um (41 nets; 181 8x buffers),cts,0.156,0.00,0.037,0.00,,1640274,110061,clock network 13.44 mW; routing stopped: repair on global routes buffered 6650 wires over 500 um and overflowed (GRT-0232),37.22
075,run 074 with the repair on global routes bounding wires at 1000 um (ROUTE_MAX_WIRE_LENGTH),eco,0.045,0.00,0.028,0.00,0,1690790,205403,3199 buffers for 618 long wires; router 0 violations after routing (setup -0.748 ns on the extraction); ECO rounds closed timing but left 19 antenna nets and 2 cut spacings (now repaired in the stage),37.22
076,run 075 with the split buffers of gate nets kept for the gates (tree loads keep 16x) and the ECO's hold margin at 0.04 ns,eco,0.128,0.00,0.038,0.00,0,1692445,204861,clock check: insertion 2.971 ns and skew 0.636 ns at slow (limit 0.6): the new gates' small branches 0.6 ns ahead after the ECO rounds; run 075's 8x split buffer 600 um from a 16x one had read 3.484 ns,
077,run 076 with the ECO stage balancing the clock to within 0.35 ns of the latest sink,eco,0.142,0.00,0.036,0.00,0,1691955,204773,clock check 2.971/0.531 ns slow (pass); sign-off electrical failed: a scan-enable buffer at 4.36 ns of slew behind a detour and 14 SRAM outputs over 64 fF (112 fF at most),
078,run 077 with a last electrical check on the ECO stage's extraction (1 driver made stronger; 13 SRAM outputs buffered at the pin),eco,0.142,0.00,0.038,0.00,0,1692151,204754,clock check 2.970/0.530 ns slow and 1.364/0.262 ns fast; router and antenna 0,
079,lp of record: run 078 with SRAM outputs also buffered where their nets carry over 0.055 pF at slow (19 buffered),eco,0.134,0.00,0.034,0.00,0,1692238,204751,clock check 2.977/0.537 ns slow and 1.366/0.264 ns fast; run 078's sign-off electrical check had found 3 SRAM outputs at 67 to 73 fF with loads under 400 um away,
080,pxa8 first placement: the 8-lane RTL (63387 synthesized cells) in its own outline (die 2921.12 x 1528.22 um) with the queue and tail streets wide,place,-1.532,-273.64,0.000,0.00,,1197693,81753,core reset synchronizer pulled to column B's east edge: its tree into the converter band's registers -1.526 ns; u_seq.vec_read_half to u_vecbuf.read_written -1.532 ns behind 1x buffers once setup repair had stopped early (target out of reach),
081,run 080 with the core reset synchronizer held in channel A-B at the core's half height during placement,cts,0.029,0.00,0.005,0.00,,1194868,81574,met at placement; the clock tree stage stopped (DPL-0036): lane 7's 100-um street at 81.7% had no room for 9 tree buffers,
082,run 081 with column C's streets all wide,route,0.293,0.00,0.041,0.00,6848,1226779,83292,global routing overflowed (GRT-0116; 6848 gcell edges short) in both channels and across the rows of streets A2-C2; adjustments of 0.4/0.4/0.1/0.1 and 0.3/0.3/0.05/0.05 on its clock tree database left 5902 and 3671 edges short,
083,run 082 with channels of 150 um (trial at 4 threads),route,0.338,0.00,0.007,0.00,0,1212112,81423,global routing on its clock tree database: no gcell edge short (6% of the die over 115%); clock tree stage met,
084,run 083 at 8 threads: first full pass of pxa8 (routed with 0 router and 0 antenna violations; setup -0.686 ns at slow on the routing's extraction),eco,-0.608,-2.34,0.013,0.00,0,1252386,174369,window memory to u_conv.capture[6] -0.608 ns: at global routing the kept reset tree's 1x and 2x buffers reached the converter's registers 0.78 ns late and the repair there rebuilt the capture logic 700 um from the SRAM's pins; u_conv.end_stage to u_regs.idle_seen -0.237 ns; stopped after the ECO stage's third round,
085,run 084 with the kept reset tree's buffers and inverters at 4x drive or more,eco,0.136,0.00,0.010,0.00,0,1239518,174849,met; thinnest hold u_trigger.sent_event[17] to u_tail.close_push_count at fast (+0.010 ns) after the first round's hold cells were extracted,
086,run 085 with spare clusters in channel B-C and the east band beside the wide streets and later ECO rounds repairing hold to 0.03 ns: pxa8 layout of record,eco,0.053,0.00,0.040,0.00,0,1240634,174959,met; thinnest setup u_tail.clear_active to u_regs.idle_seen at slow; every register within 133 um of a spare of each kind (run 085: 235 um),
100,pxa8 re-spin: streets and band sized on run 086's routed cells (57.3% planned),route,0.319,,,,1367,,,global routing stopped: 1367 gcell edges short; peak 200% in street A2,
101,run 100 with lane streets of at least 120 um and the band at least 250 um (55.9% planned),route,0.227,,,,70,,,63 to 70 gcell edges short after the route stage's repairs (GRT-0232),
102,run 101 with the band at 265 um (55.1% planned),route,-0.652,,,,65,,,58 to 65 gcell edges short after the repairs,
103,release 1.4's outline with channel B-C at 156 um and the east band at 32 um,route,,,,,27,,,27 gcell edges short,
104,run 103 with street A2 at 134.8 um,route,,,,,452,,,452 gcell edges short,
105,release 1.4's plan with the lanes' write data and mask loaded on writes only: pxa8 layout of release 1.5,eco,0.065,0.00,0.052,0.00,0,,176423,met; see runs/100-pxa8-respin.rst,
106,run 101's outline with Metal3 held back 0.4,route,,,,,10,,,10 gcell edges short,
107,base with the restart and end-of-push mend and scan_en timed in shift mode,eco,,,,,10394,,,ECO round 1's incremental routing overflowed (GRT-0232): the timing repair had rebuilt scan_en's tree into inverter chains; route stage -0.741 ns,
108,pxa8 as run 107,route,0.340,0.00,0.045,0.00,793,1247512,85852,global routing overflowed (GRT-0116; 793 gcell edges short); scan_en's tree 2054 cells and 0.88 m of half-perimeter wire at the clock tree stage,
109,run 107 with scan_en held constant while the cells are placed and its tree repaired with the case analysis lifted,eco,0.038,0.00,0.029,0.00,0,,,met; not kept (its build folder was rebuilt by run 111),
110,pxa8 as run 109,route,0.280,0.00,0.045,0.00,801,1255184,86596,global routing overflowed (801 gcell edges short) at street A2; scan_en's tree 1650 cells and 1.07 m of wire at placement,
111,run 109 with scan_en's own buffer tree built after placement,eco,-0.052,-0.05,0.030,0.00,0,1629582,202425,timing repair sized the tree down and strung inverters through it (3042 cells; 1.85 m of wire),
112,run 111 with the tree held after its electrical repair,eco,0.092,0.00,0.035,0.00,0,1637986,202032,met; scan_en 18.59 ns at slow against 19.46 required (+0.870 ns) behind 1x repeaters,
113,pxa8 as run 112,eco,0.045,0.00,0.046,0.00,0,1244232,177395,met; scan_en +1.258 ns; placement -0.230 ns at slow,
114,pxa8 as run 113 with the tree's buffers raised before it is held,eco,-0.647,-1.42,0.036,0.00,0,1246700,176985,vector buffer macro to u_vecbuf.element[17] through 12 buffers; scan_en +7.029 ns,
115,base as run 112 with the tree's buffers raised (one row taller than release 1.0's die: 5115400 um2 over the goal),eco,0.077,0.00,0.033,0.00,0,1644670,201687,met; scan_en +6.033 ns at slow (arrival 13.57 ns),
116,final as run 115 in run 115's outline,eco,0.155,0.00,0.036,0.00,0,1712988,202997,met; scan_en +6.419 ns,
117,eco1 laid out from its RTL as run 116,eco,0.071,0.00,0.018,0.00,0,1715303,226167,met; thinnest hold +0.018 ns at fast; scan_en +7.629 ns,
118,lp as run 116,eco,0.102,0.00,0.043,0.00,0,1680167,205843,met; placement +0.332 ns; scan_en +7.454 ns,
119,lp in release 1.0's outline (flow/pxa/outline_base.def),cts,,,,,,,,detailed placement failed: 15 clock split buffers found no free piece of row with every other cell locked (DPL-0036),
120,base in release 1.0's outline,eco,-1.274,-2.35,0.046,0.00,0,,,vector buffer macro to u_vecbuf.element[19] through 16 buffers that the ECO rounds put at the SRAM pin; route stage -0.364 ns,
121,final in release 1.0's outline: final layout of record,eco,0.110,0.00,0.029,0.00,0,,,met; SIGNOFF PASS pxa-final: 30 passed,
122,eco1 in release 1.0's outline: eco1 layout of record,eco,0.119,0.00,0.030,0.00,0,1704507,222570,met; SIGNOFF PASS pxa-eco1: 30 passed,
123,pxa8 in release 1.5's outline (flow/pxa/outline_pxa8.def): pxa8 layout of record,eco,0.038,0.00,0.045,0.00,0,,,met; placement +0.281 ns; SIGNOFF PASS pxa8: 29 passed,
124,run 120 with the scan enable's tree as sized (trial),eco,-1.542,-5.29,0.034,0.00,0,1636485,198400,the same vector buffer read,
125,run 120 with a last setup sizing pass (trial),eco,-1.247,-1.25,0.046,0.00,0,1625795,199262,the same vector buffer read,
126,run 119 with the split buffers legalized with their neighbours free: lp layout of record,eco,0.020,0.00,0.044,0.00,0,,,met,
127,run 120 with the SRAMs' output nets held in the ECO stage's electrical repair (sign-off: B_DOUT[19] 78.94 fF over 64),eco,0.032,0.00,0.045,0.00,0,1625672,199284,met; clock tree stage -0.135 ns (listed),
128,run 127's routing with the ECO stage's electrical check on the last routing (3 SRAM outputs buffered): base layout of record,eco,0.031,0.00,0.045,0.00,0,1625715,199275,met; clock tree stage -0.135 ns (listed),

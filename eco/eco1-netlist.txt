# CTRL SLOW BIT
# The spare flip-flop takes CTRL bit 2 while the engine is idle, reset
# synchronously as the other control registers are, and joins the scan
# chain just ahead of the run bit.
cell slow_load      nor      A=net:net35877 B=net:_001815_ Y=eco1_slow_load
cell slow_next      mux      A0=u_regs.slow A1=net:u_regs.wdata[2] S=eco1_slow_load X=eco1_slow_next
cell slow_reset     nand     A=eco1_slow_next B=net:net16146 Y=eco1_slow_reset
cell slow_data      inverter A=eco1_slow_reset Y=eco1_slow_data
cell slow_scan      mux      A0=eco1_slow_data A1=pin:u_regs.run$_SDFFE_PP0P_:SCD S=pin:u_regs.run$_SDFFE_PP0P_:SCE X=eco1_slow_scan
cell slow           flop     D=eco1_slow_scan RESET_B=tie:high Q=u_regs.slow clock=core_clk
pin u_regs.run$_SDFFE_PP0P_ SCD u_regs.slow

# SLOW REPEATERS
# From the control registers to the read-back and on to the tail
cell slow_repeat_1  buffer   A=u_regs.slow X=eco1_slow_1 at=1550,1220
cell slow_repeat_2  buffer   A=eco1_slow_1 X=eco1_slow_2 at=2120,1290
cell slow_repeat_3  buffer   A=eco1_slow_2 X=eco1_slow_3 at=2300,1400

# CTRL READ-BACK
# Bit 2 of a register read of CTRL. The read strobe's driver has one load
# left under the library's fanout limit, so a buffer takes the strobe to
# both read-backs.
cell read_strobe    buffer   A=net:net40052 X=eco1_read_strobe at=1990,1375
cell ctrl_index     nand     A=net:_001818_ B=net:_001817_ Y=eco1_ctrl_index_n
cell ctrl_slow      nand     A=eco1_read_strobe B=eco1_slow_2 Y=eco1_ctrl_slow_n at=1990,1375
cell ctrl_read      nor      A=eco1_ctrl_index_n B=eco1_ctrl_slow_n Y=eco1_ctrl_read at=1990,1375
cell ctrl_bit_2     mux      A0=pin:u_regs.response_rdata[2]$_DFFE_PP_:D A1=tie:high S=eco1_ctrl_read X=eco1_rdata_2
pin u_regs.response_rdata[2]$_DFFE_PP_ D eco1_rdata_2

# CONFIG REVISION
# A register read of CONFIG gives revision 2: bit 8 cleared, bit 9 set. The
# flops' data inputs hang on their drivers by Metal1, so the change enters
# one gate earlier, at the inverted read data of the drivers' A2 inputs. The
# decode of CONFIG loads neither the select flops nor the read strobe's
# weaker polarity, both on the read-back's critical path, and the gates on
# the read data sit beside it. AND-OR cells serve as NAND2 and inverters,
# their B1 left tied low.
cell config_index   nor      A=net:_002738_ B=net:_002792_ Y=eco1_config_index at=1990,1140
cell config_read_n  andor    A1=eco1_read_strobe A2=eco1_config_index Y=eco1_config_read_n at=2005,1340
cell config_data_8  andor    A1=pin:_115456_:A2 A2=pin:_115456_:A2 Y=eco1_rdata_8 at=2015,1360
cell config_clear_8 andor    A1=eco1_rdata_8 A2=eco1_config_read_n Y=eco1_rdata_8_n at=2015,1360
pin _115456_ A2 eco1_rdata_8_n
cell config_set_9   andor    A1=pin:_115458_:A2 A2=eco1_config_read_n Y=eco1_rdata_9_n at=1995,1360
cell config_data_9  inverter A=eco1_rdata_9_n Y=eco1_rdata_9 at=1995,1360
pin _115458_ A2 eco1_rdata_9

# TAIL SLOW SUBTRAHEND
# Each bit of the slow state's top 24 bits has one gate input on the core
# reset, whichever polarity, that forces its next state to zero. Moved onto
# the reset or'ed with slow clear, the bits hold zero while slow is clear.
cell tail_hold_1    nand     A=eco1_slow_3 B=net:net13013 Y=eco1_tail_hold_1
cell tail_hold_2    nand     A=eco1_slow_3 B=net:net13013 Y=eco1_tail_hold_2
cell tail_hold_3    nand     A=eco1_slow_3 B=net:net13013 Y=eco1_tail_hold_3
cell tail_hold_n    inverter A=eco1_tail_hold_1 Y=eco1_tail_hold_n
pin _126440_ C1 eco1_tail_hold_1
pin _126442_ C1 eco1_tail_hold_1
pin _126444_ C1 eco1_tail_hold_1
pin _126445_ C1 eco1_tail_hold_1
pin _126447_ C1 eco1_tail_hold_1
pin _126448_ C1 eco1_tail_hold_1
pin _126446_ C1 eco1_tail_hold_2
pin _126449_ C1 eco1_tail_hold_2
pin _126450_ C1 eco1_tail_hold_2
pin _126451_ C1 eco1_tail_hold_2
pin _126460_ C1 eco1_tail_hold_2
pin _126457_ C1 eco1_tail_hold_2
pin _126453_ C1 eco1_tail_hold_3
pin _126454_ C1 eco1_tail_hold_3
pin _126455_ C1 eco1_tail_hold_3
pin _126461_ C1 eco1_tail_hold_3
pin _126462_ C1 eco1_tail_hold_3
pin _126463_ C1 eco1_tail_hold_3
pin _095018_ B1 eco1_tail_hold_n
pin _094691_ B1 eco1_tail_hold_n
pin _079592_ B1 eco1_tail_hold_n
pin _115371_ B1 eco1_tail_hold_n

# Bits 9 and 26 have no way to their reset inputs among the wires that
# stay, so their data inputs are gated instead.
cell tail_gate_9    nand     A=pin:u_tail.slow_state_recharged[9]$_SDFF_PP0_:D B=eco1_slow_3 Y=eco1_tail_state_9_n
cell tail_data_9    inverter A=eco1_tail_state_9_n Y=eco1_tail_state_9
pin u_tail.slow_state_recharged[9]$_SDFF_PP0_ D eco1_tail_state_9
cell tail_gate_26   nand     A=pin:u_tail.slow_state_recharged[26]$_SDFF_PP0_:D B=eco1_slow_3 Y=eco1_tail_state_26_n
cell tail_data_26   inverter A=eco1_tail_state_26_n Y=eco1_tail_state_26
pin u_tail.slow_state_recharged[26]$_SDFF_PP0_ D eco1_tail_state_26

# TAIL SLOW WRITE-BACK
cell decay_hold     nand     A=eco1_slow_3 B=net:net25685 Y=eco1_decay_hold
pin _114197_ B eco1_decay_hold

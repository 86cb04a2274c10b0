# CLOCKS
# No uncertainty and no port delay, so that each slack is an arc of the
# block: setup and hold at the inputs, clock to output at the outputs.
create_clock -name core_clk -period 7.692 [get_ports core_clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_propagated_clock [all_clocks]

# FUNCTIONAL MODE
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORTS
set_input_delay 0.0 -clock core_clk [get_ports {smp_data[*] smp_valid smp_push pix_ready}]
set_output_delay 0.0 -clock core_clk [get_ports {pix_data[*] pix_valid pix_last}]
set_input_delay 0.0 -clock pclk [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay 0.0 -clock pclk [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

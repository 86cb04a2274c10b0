# CLOCKS
create_clock -name core_clk -period 20.0 [get_ports core_clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST INPUTS
# Scan mode holds scan_mode high: the clock gates are open and the reset
# ports reach the flops directly. scan_en is timed as an input (SCAN PORTS
# below), since it changes between shift and capture.
set_case_analysis 1 [get_ports scan_mode]

# MODE FIGURES
set async_bound_core 10.0
set async_bound_apb 10.0
set crossing_bound 20.0

source [file join [file dirname [info script]] pxa_common.sdc]

# SCAN PORTS
set_input_delay {*}$core_outside -max 6.0 $scan_core_in
set_input_delay {*}$core_outside -min 0.0 $scan_core_in
set_output_delay {*}$core_outside -max 6.0 $scan_core_out
set_output_delay {*}$core_outside -min 0.0 $scan_core_out
set_input_delay {*}$apb_outside -max 6.0 $scan_apb_in
set_input_delay {*}$apb_outside -min 0.0 $scan_apb_in
set_output_delay {*}$apb_outside -max 6.0 $scan_apb_out
set_output_delay {*}$apb_outside -min 0.0 $scan_apb_out
# The scan enable changes at each step between shift and capture and must
# settle at every scan flop and clock gate within one shift cycle: it takes
# the scan ports' budget against both clocks, since chain 15 shifts on pclk.
set scan_enable [get_ports scan_en]
set_input_delay {*}$core_outside -max 6.0 $scan_enable
set_input_delay {*}$core_outside -min 0.0 $scan_enable
set_input_delay {*}$apb_outside -max 6.0 -add_delay $scan_enable
set_input_delay {*}$apb_outside -min 0.0 -add_delay $scan_enable

# FUNCTIONAL PORTS
set idle_inputs [get_ports {smp_data[*] smp_valid smp_push pix_ready}]
set idle_outputs [get_ports {pix_data[*] pix_valid pix_last}]
set idle_apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set idle_apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay -clock core_clk 0.0 $idle_inputs
set_output_delay -clock core_clk 0.0 $idle_outputs
set_input_delay -clock pclk 0.0 $idle_apb_inputs
set_output_delay -clock pclk 0.0 $idle_apb_outputs
# The functional ports are held still while the chains shift, so they carry
# no data and keep only a bound of one shift period on their wires.
set_max_delay -ignore_clock_latency $crossing_bound -from [concat $idle_inputs $idle_apb_inputs]
set_max_delay -ignore_clock_latency $crossing_bound -to [concat $idle_outputs $idle_apb_outputs]
# No hold check on ports that carry no data, for the same reason.
set_false_path -hold -from [concat $idle_inputs $idle_apb_inputs]
set_false_path -hold -to [concat $idle_outputs $idle_apb_outputs]

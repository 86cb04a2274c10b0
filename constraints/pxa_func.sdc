# CLOCKS
create_clock -name core_clk -period 7.692 [get_ports core_clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST INPUTS
# Functional mode holds scan_en and scan_mode low: every flop takes its data
# input, the clock gates follow their enables, and the resets are synchronized.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# MODE FIGURES
set async_bound_core 3.0
set async_bound_apb 6.0
set crossing_bound 7.692

source [file join [file dirname [info script]] pxa_common.sdc]

# SAMPLES
set samples [get_ports {smp_data[*] smp_valid smp_push}]
set_input_delay {*}$core_outside -max 3.5 $samples
set_input_delay {*}$core_outside -min 0.0 $samples

# PIXEL STREAM
set_input_delay {*}$core_outside -max 3.8 [get_ports pix_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports pix_ready]
set pixel_outputs [get_ports {pix_data[*] pix_valid pix_last}]
set_output_delay {*}$core_outside -max 3.1 $pixel_outputs
set_output_delay {*}$core_outside -min 0.0 $pixel_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 10.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 9.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# SCAN PORTS
set_input_delay -clock core_clk 0.0 $scan_core_in
set_output_delay -clock core_clk 0.0 $scan_core_out
set_input_delay -clock pclk 0.0 $scan_apb_in
set_output_delay -clock pclk 0.0 $scan_apb_out
# The chains stand still in functional mode, so their ports carry no data and
# keep only a bound of one core period on their wires.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports {scan_in[*]}]
set_max_delay -ignore_clock_latency $crossing_bound -to [get_ports {scan_out[*]}]
# No hold check on ports that carry no data, for the same reason.
set_false_path -hold -from [get_ports {scan_in[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

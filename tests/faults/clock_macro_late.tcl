# deliberate test bug: the tail SRAM's clock wire takes 1.5 ns more, and the constraints limit clock slew to 0.3 ns, for the clock tree check
set clock_pin [get_pins u_tail.u_tail_mem.u_macro/A_CLK]
set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
set_assigned_delay -net -from $driver -to $clock_pin 1.5
set_max_transition -clock_path 0.3 [get_clocks core_clk]
puts "fault: [get_full_name $driver] to [get_full_name $clock_pin] takes 1.5 ns"

s/-max [0-9.]* \[get_ports -filter "direction == output" me_\*\]/-max 6.9 [get_ports -filter "direction == output" me_*]/
s/\[get_ports cfg_clk_phase\]/[get_ports cfg_clock_phase]/
s/^set_max_transition 0\.75 \[current_design\]$/set_max_transition 1.5 [current_design]/
/^set_max_transition -clock_path /d

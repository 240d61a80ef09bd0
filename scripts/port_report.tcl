foreach lef $::env(PORT_LEFS) {
  read_lef $lef
}
foreach lib $::env(PORT_LIBS) {
  read_liberty $lib
}
read_def $::env(PORT_DEF)
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PORT_SPEF)

# The transition at each port, the larger of rise and fall
set count 0
foreach port [concat [all_inputs] [all_outputs]] {
  set pin [sta::get_port_pin $port]
  puts [format "PORT %s %s %.4f" [get_full_name $port] [get_property $port direction] [get_property $pin slew_max]]
  incr count
}
puts "PORT_DONE $count"

foreach lef $::env(NETLIST_LEFS) {
  read_lef $lef
}
read_def $::env(NETLIST_DEF)

# PHYSICAL-ONLY CELLS
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [lsearch -exact $physical $name] >= 0 } {
    continue
  }
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if { [lsearch -exact {POWER GROUND} [$mterm getSigType]] < 0 } {
      incr signal_pins
    }
  }
  if { $signal_pins == 0 || [string match CORE_ANTENNACELL* [$master getType]]
       || [string match CORE_SPACER* [$master getType]] || [string match CORE_WELLTAP* [$master getType]] } {
    lappend physical $name
  }
}
puts "netlist: physical-only masters removed: [lsort $physical]"

if { [info exists ::env(NETLIST_TARGET)] } {
  write_verilog -remove_cells $physical $::env(NETLIST_TARGET)
}

# SUPPLY FORM
# The chip's LVS compares every instance with the layout, antenna diodes and
# fillers included, so none is removed here.
if { [info exists ::env(NETLIST_SUPPLY_TARGET)] } {
  write_verilog -include_pwr_gnd $::env(NETLIST_SUPPLY_TARGET)
}

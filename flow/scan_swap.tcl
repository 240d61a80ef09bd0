set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE NET
set scan_en_port [$block findBTerm scan_en]
if { $scan_en_port == "NULL" } {
  error "scan swap: the design has no scan_en port"
}
set scan_en [$scan_en_port getNet]
if { $scan_en == "NULL" } {
  set scan_en [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en
}

# SWAP
# The twins carry SCD and SCE beside the pins of the plain flop, so the swap
# rebuilds each instance under its own name instead of using swapMaster.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![dict exists $::env(SCAN_TWINS) $master] } {
    continue
  }
  set twin [$db findMaster [dict get $::env(SCAN_TWINS) $master]]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if { [$iterm getNet] != "NULL" && $kind ne "POWER" && $kind ne "GROUND" } {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_en
  incr swapped
}

# Every register left must be a scan flop: a master with a CLK pin and a Q
# output but no SCE pin has no twin in the table.
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master findMTerm CLK] != "NULL" && [$master findMTerm Q] != "NULL"
       && [$master findMTerm SCE] == "NULL" } {
    lappend plain [$inst getName]
  }
}
puts "scan swap: $swapped flops swapped"
if { [llength $plain] > 0 } {
  error "scan swap: [llength $plain] flops have no scan twin, such as [lindex $plain 0]"
}

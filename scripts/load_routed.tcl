# DESIGN
foreach lef $::env(REPORT_LEFS) {
  read_lef $lef
}
define_corners {*}$::env(REPORT_CORNERS)
foreach corner $::env(REPORT_CORNERS) {
  foreach lib $::env(REPORT_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_def $::env(REPORT_DEF)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# The platform has one set of extraction rules, so both corners read the
# same SPEF. It is written once and shared by the modes.
set spef $::env(REPORT_SPEF)
if { ![file exists $spef] } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(REPORT_RULES)
  write_spef $spef.tmp
  file rename -force $spef.tmp $spef
}
foreach corner $::env(REPORT_CORNERS) {
  read_spef -corner $corner $spef
}

# CLOCK TREES
# A net belongs to the tree whose root instance its drivers lead back to,
# through buffers, inverters and clock gates.
set tree_of_net {}

proc clock_tree { net } {
  global tree_of_net
  set path {}
  set tree ""
  for {set depth 0} {$depth < 64 && $net != "NULL"} {incr depth} {
    set name [$net getName]
    if { [dict exists $tree_of_net $name] } {
      set tree [dict get $tree_of_net $name]
      break
    }
    lappend path $name
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    foreach {root pattern} $::env(REPORT_ROOTS) {
      if { [$inst getName] eq $pattern } {
        set tree $root
      }
    }
    if { $tree ne "" } {
      break
    }
    set next "NULL"
    foreach input [$inst getITerms] {
      if { [$input isInputSignal] && [[$input getMTerm] getName] in {A CLK} } {
        set next [$input getNet]
      }
    }
    set net $next
  }
  foreach name $path {
    dict set tree_of_net $name $tree
  }
  return $tree
}

proc register_tree { inst } {
  foreach pin {CLK GATE_N GATE} {
    set iterm [$inst findITerm $pin]
    if { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
      return [clock_tree [$iterm getNet]]
    }
  }
  return ""
}

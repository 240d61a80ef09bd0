foreach lef $::env(SPEF_LEFS) {
  read_lef $lef
}
read_def $::env(SPEF_DEF)

# PARASITICS
# The layout tool's own extraction moved the worst slacks by up to 15 ps from
# sign-off's, so the hand-off SPEF is extracted as sign-off extracts it, with the
# platform's rules and the capacitance unit scaled for the max and min RC corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(SPEF_RULES)
set raw $::env(SPEF_TARGET).raw
write_spef $raw

set source [open $raw]
set target [open $::env(SPEF_TARGET).tmp w]
set scaled 0
while { [gets $source line] >= 0 } {
  if { [regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> unit name] } {
    set line "*C_UNIT [expr {$unit * $::env(SPEF_SCALE)}] $name"
    set scaled 1
  }
  puts $target $line
  if { $scaled } {
    break
  }
}
fcopy $source $target
close $source
close $target
if { !$scaled } {
  error "no *C_UNIT line in $raw"
}
file delete $raw
file rename -force $::env(SPEF_TARGET).tmp $::env(SPEF_TARGET)

if { [info exists ::env(CAPTURE_FLOP_DISTANCE)] } {
  source $::env(FLOW_DIR)/capture_place.tcl
  release_capture_flops
}
source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/spares.tcl

# CAPTURE FLOPS AT THEIR PINS
# The two-port macros' A and B data pins alternate along the whole pin edge,
# so the placer pulls a capture flop toward the channel mouth where its
# fan-out leaves, hundreds of um from its data-out pin, and the pin's load
# and slew then cost the RRB read tenths of a nanosecond; on the way the
# timing-driven placer strings inverters onto the long net. Each flop whose
# D pin is the only sink of a data-out pin is therefore put in the channel in
# front of that pin, in the first row at least CAPTURE_FLOP_DISTANCE um from
# the macro's edge, just past the halo, by the floorplan, and held there
# (FIRM). A layout whose plan gives no distance (the L) leaves its capture
# flops to the placer.

# Each data-out pin that drives the D pin of one flop and nothing else:
# a list of {iterm flop}. The count of pins that drive something else is
# left in ::capture_other.
proc capture_pairs {} {
  set block [ord::get_db_block]
  set pairs {}
  set ::capture_other 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne "RM_IHPSG13_2P_512x32_c2_bm_bist" } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![regexp {^[AB]_DOUT\[[0-9]+\]$} [[$iterm getMTerm] getName]] } {
        continue
      }
      set net [$iterm getNet]
      if { $net eq "NULL" } {
        continue
      }
      set sinks {}
      foreach other [$net getITerms] {
        if { $other ne $iterm } {
          lappend sinks $other
        }
      }
      if { [llength $sinks] == 0 } {
        continue
      }
      set sink [lindex $sinks 0]
      set flop [$sink getInst]
      if { [llength $sinks] != 1 || [[$sink getMTerm] getName] ne "D" || ![[$flop getMaster] isSequential] } {
        incr ::capture_other
        continue
      }
      lappend pairs [list $iterm $flop]
    }
  }
  return $pairs
}

# The row that a flop of this height takes at or beyond a distance from the
# macro edge, on the pin side, with a site at the x wanted: {row x y}.
proc capture_site { box pin_x pin_y distance width height } {
  set block [ord::get_db_block]
  set up [expr {$pin_y - [$box yMin] > [$box yMax] - $pin_y}]
  set best ""
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if { [$rbox xMin] > $pin_x - $width / 2 || [$rbox xMax] < $pin_x + $width / 2 } {
      continue
    }
    set y [$rbox yMin]
    if { $up } {
      if { $y < [$box yMax] + $distance } {
        continue
      }
      set score [expr {$y - [$box yMax]}]
    } else {
      if { $y + $height > [$box yMin] - $distance } {
        continue
      }
      set score [expr {[$box yMin] - $y}]
    }
    if { $best eq "" || $score < [lindex $best 0] } {
      set site [[$row getSite] getWidth]
      set x [expr {[$rbox xMin] + round(($pin_x - $width / 2.0 - [$rbox xMin]) / double($site)) * $site}]
      set best [list $score $row $x $y]
    }
  }
  return [lrange $best 1 end]
}

# Each capture flop goes to the nearest legal site in front of its pin and
# stays there (FIRM) through the rest of the flow, so that legalization and
# repair move the cells around it and not the flop.
proc place_capture_flops {} {
  set block [ord::get_db_block]
  set distance [expr {round($::env(CAPTURE_FLOP_DISTANCE) * [$block getDefUnits])}]
  set placed 0
  foreach pair [capture_pairs] {
    lassign $pair iterm flop
    set box [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] found pin_x pin_y
    if { !$found } {
      error "capture_place: no shape for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set width [[$flop getMaster] getWidth]
    set height [[$flop getMaster] getHeight]
    set site [capture_site $box $pin_x $pin_y $distance $width $height]
    if { $site eq "" } {
      error "capture_place: no row in front of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lassign $site row x y
    $flop setOrient [$row getOrient]
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
    incr placed
  }
  puts "Capture flops: $placed fixed in front of their data-out pins, at least $::env(CAPTURE_FLOP_DISTANCE) um from the macro edge, $::capture_other data-out pins drive something else"
  if { $placed == 0 || $::capture_other != 0 } {
    error "capture_place: $placed capture flops, $::capture_other data-out pins without a single flop"
  }
}

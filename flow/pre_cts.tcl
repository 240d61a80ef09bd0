# SRAM CLOCK PINS
# The tree builder would put every SRAM on a macro tree of its own, clocked
# well ahead of the flops that launch into it, so the SRAM clock pins are
# taken off their nets here and hung on the leaf nets of their interface
# flops once the register tree is built (post_cts.tcl).
set block [ord::get_db_block]
set ::sram_clock_pins {}

proc sram_port_flops { inst prefix root_net } {
  set flops {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { ![string match ${prefix}_* $pin] || [string match *CLK $pin] } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set frontier [list $net]
    for {set depth 0} {$depth < 3 && [llength $frontier] > 0} {incr depth} {
      set next {}
      foreach current $frontier {
        foreach other [$current getITerms] {
          set cell [$other getInst]
          if { $cell == $inst } {
            continue
          }
          set master [$cell getMaster]
          if { [$master getType] ne "CORE" } {
            continue
          }
          set toward_sram [expr {[$iterm isInputSignal] && [$other isOutputSignal]}]
          set from_sram [expr {[$iterm isOutputSignal] && [$other isInputSignal]}]
          if { !$toward_sram && !$from_sram } {
            continue
          }
          if { [$master isSequential] } {
            set clock_pin [$cell findITerm CLK]
            if { $clock_pin != "NULL" && [$clock_pin getNet] == $root_net } {
              dict set flops [$cell getName] 1
            }
            continue
          }
          foreach hop [$cell getITerms] {
            set hop_net [$hop getNet]
            if { $hop_net == "NULL" || [$hop_net getSigType] ne "SIGNAL" } {
              continue
            }
            if { ($toward_sram && [$hop isInputSignal]) || ($from_sram && [$hop isOutputSignal]) } {
              lappend next $hop_net
            }
          }
        }
      }
      set frontier $next
    }
  }
  return [dict keys $flops]
}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  foreach prefix {A B} {
    set iterm [$inst findITerm ${prefix}_CLK]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      continue
    }
    set root_net [$iterm getNet]
    set flops [sram_port_flops $inst $prefix $root_net]
    lappend ::sram_clock_pins [list [$inst getName] ${prefix}_CLK [$root_net getName] $flops]
    puts "SRAM clock pin [$inst getName]/${prefix}_CLK on [$root_net getName]: [llength $flops] interface flops"
    $iterm disconnect
  }
}

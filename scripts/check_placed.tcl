# Fails on an illegal macro or an unconnected supply pin in a placed layout.
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set failures 0

# MACROS
set die [$block getDieArea]
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  incr macros
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    puts "FAIL macro [$inst getName] is not fixed"
    incr failures
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "FAIL macro [$inst getName] lies outside the die"
    incr failures
  }
  if {[lsearch {R0 MX} [$inst getOrient]] < 0} {
    puts "FAIL macro [$inst getName] has orientation [$inst getOrient]"
    incr failures
  }
}
if {$macros != 8} {
  puts "FAIL $macros macros placed, 8 expected"
  incr failures
}

# Overlaps and legality of every cell, macros included.
if {[catch {check_placement -verbose} message]} {
  puts "FAIL check_placement: $message"
  incr failures
}

# SUPPLY PINS
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_supplies > 0} {
  puts "FAIL $open_supplies supply pins unconnected"
  incr failures
}

puts "placed check: $macros macros, $open_supplies unconnected supply pins, $failures failures"
if {$failures > 0} {
  exit 1
}

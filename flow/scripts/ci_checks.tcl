# Placement checks for CI

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# Count every object query in the constraints that matches nothing
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::unchecked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::unchecked_COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
puts "Checks: reading $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)
foreach query $unmatched {
  fail "constraint query matches nothing: $query"
}

# Report unconstrained endpoints, unclocked registers and missing port delays
set report $::env(OBJECTS_DIR)/check_setup_[file rootname [file tail $::env(CHECK_SDC)]].txt
check_setup -verbose > $report
set stream [open $report]
set findings [string trim [read $stream]]
close $stream
if {$findings ne ""} {
  foreach line [lrange [split $findings "\n"] 0 19] {
    puts "  $line"
  }
  fail "check_setup reports problems, listed in $report"
}

# Hold every macro inside the core, fixed, on the grid and clear of the others
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macro [$inst getName] is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "Checks: [llength $macros] macros"

# Hold every supply pin on its net, and each net to a connected grid. Cells that are not yet legalized sit off the rails, so the grid check covers the grid and the fixed instances.
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr floating
      if {$floating <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "power grid of $net: $message"
  }
}

if {$failures} {
  puts "Checks: $failures failures"
  exit 1
}
puts "Checks: constraints, macros and supplies pass"

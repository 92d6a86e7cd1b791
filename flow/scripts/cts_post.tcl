# After the clock tree

# Split the widest leaves
source $::env(FLOW_SCRIPTS)/clock_leaves.tcl

# Cut the widest first-level nets into groups, each with a buffer of its own beside the first-level buffer
source $::env(FLOW_SCRIPTS)/clock_groups.tcl

# Collect the buffered nets below a clock net, stopping at clock gates
proc clock_tree_nets {root} {
  set nets [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {![string match "BUF*" [$master getName]] && ![string match "CKINV*" [$master getName]] && ![string match "INV*" [$master getName]]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Find the leaf nets that drive register clock pins, each with its driver's location
proc register_leaves {root} {
  set leaves {}
  foreach net [clock_tree_nets $root] {
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [string match "*DF*" [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers == 0} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend leaves [list $net $x $y]
      }
    }
  }
  return $leaves
}

# Give each register file a clock buffer of its own, fed from the parent of the register leaf nearest its clock pins
# Hanging the pins on the leaf itself stretched that leaf across the macro channel, which slowed its edge and delayed its registers.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set hung 0
set index 0
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set key "$inst_name $net_name"
  if {![info exists macro_clock_net($key)]} {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf [register_leaves [$block findNet $net_name]] {
      lassign $leaf net x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 40 "Clock tree: no register leaf of $net_name for $inst_name/$pin_name."
    }

    # Find the net that feeds the leaf's buffer
    set parent ""
    foreach leaf_iterm [$best getITerms] {
      if {[$leaf_iterm isOutputSignal]} {
        foreach input [[$leaf_iterm getInst] getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] ne "POWER" && [[$input getNet] getSigType] ne "GROUND"} {
            set parent [$input getNet]
          }
        }
      }
    }
    if {$parent eq ""} {
      utl::error FLW 42 "Clock tree: no parent net above [$best getName] for $inst_name."
    }

    # Place the buffer in the channel beside the macro's pin edge
    set buffer [odb::dbInst_create $block $buffer_master "clkbuf_regfile_$index"]
    set net [odb::dbNet_create $block "clknet_regfile_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    set box [$inst getBBox]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
      set buffer_x [expr {[$box xMin] - [$buffer_master getWidth] - 1000}]
    } else {
      set buffer_x [expr {[$box xMax] + 1000}]
    }
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED
    set macro_clock_net($key) $net
    puts [format "Clock tree: %s fed from %s by %s, leaf %s %.1f um away" $inst_name [$parent getName] [$buffer getName] [$best getName] [ord::dbu_to_microns $best_distance]]
    incr index
  }
  $iterm connect $macro_clock_net($key)
  incr hung
}
if {$hung != [llength $::macro_clock_pins]} {
  utl::error FLW 41 "Clock tree: $hung of [llength $::macro_clock_pins] register-file clock pins hung on the tree."
}

# Balance the local trees by their means, then by their windows of register arrival on the own check's terms
source $::env(FLOW_SCRIPTS)/clock_balance.tcl
detailed_placement
source $::env(FLOW_SCRIPTS)/clock_window.tcl

# Keep repair off the balanced tree until the end of this stage
source $::env(FLOW_SCRIPTS)/clock_freeze.tcl
clock_freeze 1

# Order the scan chains by leaf
source $::env(FLOW_SCRIPTS)/scan_reorder.tcl

# Re-read the constraints with the tree built, which moves the port budgets onto the mean register arrival
set ::clock_tree_built 1
source $::env(CONSTRAINTS_DIR)/earwig_vpf_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

# Repair slew, capacitance and fanout once more. The clock-gate copies share their enable net across the die, and the reordered chains have new scan-in wires, which placement's repair never saw.
repair_design_helper
detailed_placement
estimate_parasitics -placement

# Save the built tree before repair, so that the shift of hold and setup slack from this stage to the routed layout can be measured on it
write_db $::env(RESULTS_DIR)/4_1_tree.odb

# Repair setup and hold at both corners, then legalize
repair_timing_helper

# Repair hold once more, because the first pass can stop with a few endpoints still short
repair_timing_helper -hold
detailed_placement
check_placement -verbose
clock_freeze 0
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

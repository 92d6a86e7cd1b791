# ECO steps

# Note where every cell stands and what it is, so that moved, resized and new cells can be found after repair
proc eco_note_cells {} {
  array unset ::before
  foreach inst [[ord::get_db_block] getInsts] {
    set ::before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }
}

proc eco_changed_cells {} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![info exists ::before($name)] || [lrange $::before($name) 0 1] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Legalize only the new, moved and resized cells. Every other cell is locked in place, so that its nets keep their wires.
# A cell that the clock steps moved keeps its master, so its place is compared too: locked, the five leaf buffers that the ECO moved stayed off the site grid and stopped the release run in the placement check (DPL-0033).
proc eco_legalize {} {
  set block [ord::get_db_block]
  set locked 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists ::before($name)] && [lrange $::before($name) 0 1] eq [list [$inst getLocation] [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      incr locked
    }
  }
  puts "ECO: $locked cells locked for legalization"
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists ::before($name)] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus [lindex $::before($name) 2]
    }
  }
  check_placement -verbose
}

# The router takes the flow's own arguments (detail_route.tcl of the flow scripts)
proc eco_route {report} {
  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  detailed_route -output_drc $::env(REPORTS_DIR)/$report {*}$route_args -verbose 1
  if {![design_is_routed]} {
    utl::error FLW 51 "ECO: the design has unrouted nets after detailed routing."
  }
}

# Read the constraints as built, with the port budgets on the tree, and annotate each corner from the extracted parasitics
proc eco_read_timing {spef title} {
  set ::clock_tree_built 1
  source $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  puts "ECO: $title"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_checks -path_delay min -group_path_count 1 -format full_clock_expanded
}

# Delay each endpoint that repair left under the margin with a buffer at its pin, one a round, where setup has 30 ps to spare
proc eco_mend_hold {margin} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set added 0
  array set skipped {}
  for {set round 1} {$round <= 3} {incr round} {
    set pins {}
    foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
      lappend pins [$end pin]
    }
    if {[llength $pins] == 0} {
      break
    }
    foreach pin [lsort -unique $pins] {
      if {[get_property $pin slack_max] < 30} {
        set skipped([get_full_name $pin]) 1
        continue
      }
      set place [[[sta::sta_to_db_pin $pin] getInst] getLocation]
      insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins [list $pin] \
        -location [list [expr {[lindex $place 0] / double($micron)}] [expr {[lindex $place 1] / double($micron)}]] \
        -buffer_name eco_hold_mend -net_name eco_hold_mend_net
      incr added
    }
  }
  puts "ECO: $added hold buffers put at endpoints that repair left under $margin ps; [array size skipped] left for lack of setup slack"
}

# The slower flavour of a cell with the same layout: the SLVT, LVT and RVT cells of the library differ only in their threshold implant, so a swap leaves every pin and wire as routed
proc eco_slower_master {name} {
  if {[regexp {^(.*)_ASAP7_75t_SL$} $name -> base]} {
    set next ${base}_ASAP7_75t_L
  } elseif {[regexp {^(.*)_ASAP7_75t_L$} $name -> base]} {
    set next ${base}_ASAP7_75t_R
  } else {
    return ""
  }
  if {[[ord::get_db] findMaster $next] eq "NULL" || [llength [get_lib_cells -quiet */$next]] == 0} {
    return ""
  }
  return $next
}

# Repair hold without new cells or wires: on the worst hold path of each endpoint under the margin, swap cells to their slower flavour, nearest the endpoint first and the launching register last.
# A swap is kept only if every path through the cell keeps the setup guard, its inputs lose no hold slack below the margin, and its output slew stays under the slew cap at every corner; otherwise the cell gets its master back.
proc eco_swap_hold {margin setup_guard slew_cap} {
  set swaps 0
  set undone 0
  array set tried {}
  for {set round 1} {$round <= 8} {incr round} {
    # Paths found before a swap refer to the timing graph as it was, so only the endpoints' names are kept and each path is found again
    set endpoints {}
    foreach end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $margin] {
      lappend endpoints [get_full_name [$end pin]]
    }
    if {[llength $endpoints] == 0} {
      break
    }
    set progress 0
    foreach endpoint_name $endpoints {
      set endpoint [get_pins -quiet $endpoint_name]
      if {[llength $endpoint] == 0} {
        set endpoint [get_ports $endpoint_name]
      }
      if {[get_property $endpoint slack_min] >= $margin} {
        continue
      }
      set end [find_timing_paths -path_delay min -to $endpoint]
      set cells {}
      set registers {}
      foreach point [lreverse [get_property $end points]] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set sta_inst [get_cells -of_objects $pin]
        set inst [sta::sta_to_db_inst $sta_inst]
        if {[$inst isDoNotTouch] || [info exists tried([$inst getName])]} {
          continue
        }
        if {[[$inst getMaster] isSequential]} {
          lappend registers [list $inst $sta_inst]
        } else {
          lappend cells [list $inst $sta_inst]
        }
      }
      foreach cell [concat $cells $registers] {
        lassign $cell inst sta_inst
        set name [$inst getName]
        set tried($name) 1
        set old [[$inst getMaster] getName]
        set new [eco_slower_master $old]
        if {$new eq ""} {
          continue
        }
        set inputs {}
        foreach pin [get_pins -of_objects $sta_inst] {
          if {[get_property $pin direction] eq "input" && [llength [get_nets -quiet -of_objects $pin]] > 0} {
            dict set inputs [get_full_name $pin] [get_property $pin slack_min]
          }
        }
        replace_cell $sta_inst $new
        set keep 1
        foreach pin [get_pins -of_objects $sta_inst] {
          set full [get_full_name $pin]
          if {[get_property $pin direction] eq "output" && [llength [get_nets -quiet -of_objects $pin]] > 0} {
            if {[get_property $pin slack_max] < $setup_guard || [get_property $pin slew_max] > $slew_cap} {
              set keep 0
            }
          } elseif {[dict exists $inputs $full]} {
            set after [get_property $pin slack_min]
            if {$after < [dict get $inputs $full] && $after < $margin} {
              set keep 0
            }
          }
        }
        if {$keep} {
          incr swaps
          set progress 1
        } else {
          replace_cell $sta_inst $old
          incr undone
        }
        if {[get_property $endpoint slack_min] >= $margin} {
          break
        }
      }
    }
    if {!$progress} {
      break
    }
  }
  set left [llength [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $margin]]
  puts "ECO: $swaps cells swapped to a slower flavour for hold, $undone swaps undone by the setup, hold or slew guard; $left endpoints left under $margin ps"
  return $left
}

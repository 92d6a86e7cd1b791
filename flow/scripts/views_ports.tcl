# Port timing of the routed block for the timing models

proc views_ps {seconds} {
  return [format %.2f [sta::time_sta_ui $seconds]]
}

# Note a port whose path passes through a register-file macro, whose Liberty is typical only
set ::views_macro_ports {}

proc views_note_macro {port end} {
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} continue
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend ::views_macro_ports $port
      return
    }
  }
}

# Clock-to-output of every clocked output at the late and early side, from the clock edge at the clock port.
# Each path is read before the next search, because a search frees the paths of the one before.
proc views_output_arrivals {} {
  set found {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      set arc [dict create load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]]
      foreach side {late early} path_delay {max min} {
        set end [lindex [sta::find_timing_paths -${rf}_to $port -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1] 0]
        if {$end eq ""} break
        views_note_macro $name $end
        dict set arc clock [get_full_name [get_property $end startpoint_clock]]
        dict set arc $side [views_ps [$end data_arrival_time]]
      }
      if {[dict exists $arc early]} { dict set found $name $rf $arc }
    }
  }
  return $found
}

# Setup and hold of every input at its registers, as a model gives them: from the clock edge at the clock port, without uncertainty.
# Paths under a path delay exception are returned apart, because a check value does not describe them.
proc views_input_checks {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set found {}
  set excepted {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    foreach rf {rise fall} {
      foreach side {max min} check {setup hold} {
        foreach end [sta::find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
          set clock [get_full_name [$end target_clk]]
          if {![$end is_check]} {
            dict set excepted $name $clock 1
            continue
          }
          views_note_macro $name $end
          set start [get_property [lindex [get_property $end points] 0] arrival]
          set delay [expr {[views_ps [$end data_arrival_time]] - $start}]
          set margin [views_ps [$end margin]]
          set latency [views_ps [$end target_clk_delay]]
          if {$check eq "setup"} {
            set value [expr {$delay + $margin - $latency}]
          } else {
            set value [expr {$latency + $margin - $delay}]
          }
          dict set found $name $clock $check $rf [format %.2f $value]
        }
      }
    }
  }
  return [list $found $excepted]
}

# Earliest and latest clock arrival at the clock pins of the registers and macros
proc views_insertion {} {
  set found {}
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
      if {$path in {"" NULL} || ![regexp {\(clock prop} [$path tag]]} continue
      set clock [get_full_name [lindex [get_property $pin clocks] 0]]
      set time [views_ps [$path arrival]]
      if {![dict exists $found $clock $side] || ($side eq "min" ? $time < [dict get $found $clock $side] : $time > [dict get $found $clock $side])} {
        dict set found $clock $side $time
        dict set found $clock ${side}_pin [get_full_name $pin]
        dict set found $clock ${side}_macro [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
      }
    }
  }
  return $found
}

# Value of a one-dimensional table at a load, interpolated or extrapolated as OpenSTA does
proc views_table_at {index values load} {
  set last [expr {[llength $index] - 2}]
  set at 0
  while {$at < $last && $load > [lindex $index [expr {$at + 1}]]} { incr at }
  set x0 [lindex $index $at]
  set x1 [lindex $index [expr {$at + 1}]]
  set y0 [lindex $values $at]
  set y1 [lindex $values [expr {$at + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc views_numbers {line} {
  regexp {\("([^"]*)"\)} $line -> text
  return [lmap value [split $text ,] { string trim $value }]
}

proc views_set_numbers {line numbers} {
  set text [join [lmap value $numbers { format %.5f $value }] ", "]
  return [regsub {\("[^"]*"\)} $line "(\"$text\")"]
}

# Rewrite the arcs of a written model from the block's own timing.
# Clock-to-output tables are shifted so that a parent, which adds the pin capacitance to its load and applies its derate,
# gets the block's own arrival at the given side; setup and hold take the block's derated values.
proc views_edit_model {lines outputs checks excepted side derate} {
  set edited {}
  set pin ""
  set related ""
  set kind ""
  set table ""
  set index {}
  set capacitance 0
  set changed 0
  set used {}
  foreach line $lines {
    if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> pin]} {
      set related ""
      set kind ""
      set capacitance 0
    } elseif {[regexp {^\s*capacitance\s*:\s*([0-9.eE+-]+)} $line -> capacitance]} {
    } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> kind]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\(} $line -> table]} {
      set index {}
    } elseif {[regexp {^\s*index_1\(} $line]} {
      set index [views_numbers $line]
    } elseif {[regexp {^\s*values\(} $line]} {
      set rf [expr {[string match *rise* $table] ? "rise" : "fall"}]
      if {$kind eq "rising_edge" && $table in {cell_rise cell_fall}} {
        if {![dict exists $outputs $pin $rf]} { error "views: no block timing for the $rf arc of $pin" }
        set own [dict get $outputs $pin $rf]
        if {[dict get $own clock] ne $related} { error "views: $pin is clocked by [dict get $own clock] in the block and by $related in the model" }
        set values [views_numbers $line]
        set load [expr {[dict get $own load] + $capacitance}]
        set offset [expr {[dict get $own $side] / $derate - [views_table_at $index $values $load]}]
        set line [views_set_numbers $line [lmap value $values { expr {$value + $offset} }]]
        incr changed
      } elseif {$kind in {setup_rising hold_rising} && $table in {rise_constraint fall_constraint}} {
        set check [expr {$kind eq "setup_rising" ? "setup" : "hold"}]
        if {[dict exists $checks $pin $related $check $rf]} {
          set line [views_set_numbers $line [list [dict get $checks $pin $related $check $rf]]]
          dict set used $pin $related $check $rf 1
          incr changed
        } elseif {![dict exists $excepted $pin $related]} {
          error "views: no block timing for the $check arc of $pin to $related ($rf)"
        }
      }
    }
    lappend edited $line
  }
  dict for {pin clocks} $checks {
    dict for {clock kinds} $clocks {
      dict for {check edges} $kinds {
        foreach rf [dict keys $edges] {
          if {![dict exists $used $pin $clock $check $rf]} { error "views: the model has no $check arc of $pin to $clock ($rf)" }
        }
      }
    }
  }
  puts "views: $changed model arcs set from the block's own timing"
  return $edited
}

# Remove the check arcs of paths that the block times under a path delay exception alone, because a parent would time them as a plain check
proc views_drop_excepted {lines checks excepted} {
  set kept {}
  set group {}
  set depth 0
  set pin ""
  foreach line $lines {
    if {$depth == 0} {
      regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> pin
      if {![regexp {^\s*timing\(\)\s*\{} $line]} {
        lappend kept $line
        continue
      }
    }
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth > 0} continue
    regexp {related_pin\s*:\s*"?([^";]+)"?} [join $group \n] -> related
    if {[dict exists $excepted $pin $related] && ![dict exists $checks $pin $related]} {
      puts "views: arcs of $pin to $related left out, because the block times that path under a path delay exception"
    } else {
      lappend kept {*}$group
    }
    set group {}
  }
  return $kept
}

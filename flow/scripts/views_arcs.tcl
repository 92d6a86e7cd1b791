# Timing model at a parent against the block's own timing

set views $::env(VIEWS_DIR)
set name $::env(VIEWS_CORNER)
set model $::env(VIEWS_MODEL)
set side [dict get {ss late ff early} $name]
set tolerance 1.0
source $views/check/earwig_vpf_${name}_block.tcl

# Place the block alone in a parent, with the ports of its netlist
read_liberty $model
set file [open $views/earwig_vpf.v]
set declarations {}
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range port]} {
    lappend declarations [list $line $port]
  } elseif {[llength $declarations]} {
    break
  }
}
close $file
set ports [lmap declaration $declarations { lindex $declaration 1 }]
set parent [open $views/check/earwig_vpf_parent.v w]
puts $parent "module earwig_vpf_parent ([join $ports {, }]);"
foreach declaration $declarations { puts $parent [lindex $declaration 0] }
puts $parent "  earwig_vpf u_block ([join [lmap port $ports { format .%s(%s) $port $port }] {, }]);"
puts $parent "endmodule"
close $parent
read_verilog $views/check/earwig_vpf_parent.v
link_design earwig_vpf_parent

# Constrain the parent as the block is: its clocks at the ports, propagated, and the loads and derates of the plain constraints
dict for {clock info} $block_clocks {
  create_clock -name $clock -period [dict get $info period] [get_ports [dict get $info port]]
}
set_propagated_clock [all_clocks]
set file [open $views/earwig_vpf_func.sdc]
foreach line [split [read $file] \n] {
  if {[regexp {^set_timing_derate -(early|late) \S+$} $line] || [regexp {^set_load } $line]} { eval $line }
}
close $file
dict for {port edges} $block_outputs {
  set_output_delay 0 -clock [dict get $edges rise clock] [get_ports $port]
}
dict for {port clocks} $block_checks {
  foreach clock [dict keys $clocks] {
    set_input_delay 0 -add_delay -clock $clock [get_ports $port]
  }
}

proc arc_group {port} {
  foreach pattern {pix0_ pix1_ m_axi_ar m_axi_r ft_ ahb_ scan_} {
    if {[string match $pattern* $port]} { return $pattern* }
  }
  return $port
}

# Compare clock-to-output at both sides, the side that this model serves within the tolerance
set failures {}
set rows {}
dict for {port edges} $block_outputs {
  dict for {rf own} $edges {
    set group [arc_group $port]
    foreach kind {late early} path_delay {max min} {
      set end [lindex [sta::find_timing_paths -${rf}_to [get_ports $port] -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1] 0]
      if {$end eq ""} {
        lappend failures "no $kind path to $port ($rf) at the parent"
        continue
      }
      set parent [sta::time_sta_ui [$end data_arrival_time]]
      set difference [expr {$parent - [dict get $own $kind]}]
      dict lappend rows "$group [dict get $own clock] $kind" [list [dict get $own $kind] $parent $difference $port]
      if {$kind eq $side && abs($difference) > $tolerance} {
        lappend failures [format "%s clock-to-output of %s (%s): %.2f ps at the parent, %.2f ps in the block" $kind $port $rf $parent [dict get $own $kind]]
      }
    }
  }
}

# Compare setup and hold, as the latest and earliest time from the clock edge at which an input may change
dict for {port clocks} $block_checks {
  dict for {clock checks} $clocks {
    set period [dict get $block_clocks $clock period]
    dict for {check edges} $checks {
      dict for {rf own} $edges {
        set path_delay [expr {$check eq "setup" ? "max" : "min"}]
        set end [lindex [sta::find_timing_paths -${rf}_from [get_ports $port] -to [get_clocks $clock] -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1] 0]
        if {$end eq ""} {
          lappend failures "no $check path from $port ($rf) to $clock at the parent"
          continue
        }
        set slack [sta::time_sta_ui [$end slack]]
        set parent [expr {$check eq "setup" ? $period - $slack : -$slack}]
        set difference [expr {$parent - $own}]
        dict lappend rows "[arc_group $port] $clock $check" [list $own $parent $difference $port]
        if {abs($difference) > $tolerance} {
          lappend failures [format "%s of %s (%s) to %s: %.2f ps at the parent, %.2f ps in the block" $check $port $rf $clock $parent $own]
        }
      }
    }
  }
}

# Summarize by interface: the worst value of each side and the largest difference
set report {}
lappend report [format "%-12s %-5s %-6s %10s %10s %10s  %s" group clock arc block model difference "largest at"]
foreach key [lsort [dict keys $rows]] {
  lassign $key group clock kind
  set values [dict get $rows $key]
  set pick [expr {$kind in {late setup hold} ? "max" : "min"}]
  set own [tcl::mathfunc::$pick {*}[lmap value $values { lindex $value 0 }]]
  set parent [tcl::mathfunc::$pick {*}[lmap value $values { lindex $value 1 }]]
  set worst [lindex [lsort -real -decreasing -index 2 [lmap value $values { lreplace $value 2 2 [expr {abs([lindex $value 2])}] }]] 0]
  lappend report [format "%-12s %-5s %-6s %10.2f %10.2f %10.2f  %s" $group $clock $kind $own $parent [lindex $worst 2] [lindex $worst 3]]
}

# Compare the clock insertion, which a parent derates like any other delay
set file [open $model]
set text [read $file]
close $file
dict for {clock own} $block_insertion {
  set port [dict get $block_clocks $clock port]
  foreach kind {min max} derate {0.95 1.05} {
    set at [string first "pin(\"$port\")" $text]
    set at [expr {$at < 0 ? -1 : [string first "timing_type : ${kind}_clock_tree_path;" $text $at]}]
    if {$at < 0 || ![regexp -start $at {values\("([0-9.]+)"\)} $text -> tree]} {
      lappend failures "no $kind clock tree path for $port in the model"
      continue
    }
    lappend report [format "%-12s %-5s %-6s %10.2f %10.2f %10.2f  %s" insertion $clock $kind [dict get $own $kind] [expr {$tree * $derate}] [expr {$tree * $derate - [dict get $own $kind]}] [dict get $own ${kind}_pin]]
  }
  lappend report [format "%-12s %-5s %-6s %10.2f" "mean" $clock arrival [dict get $block_clocks $clock mean]]
}
puts "views: [file tail $model] at a parent against the block, in ps\n[join $report \n]"
set file [open $views/check/[file rootname [file tail $model]]_arcs.txt w]
puts $file [join $report \n]
close $file

if {[llength $failures]} {
  puts "views: [llength $failures] differences over $tolerance ps\n[join [lrange $failures 0 19] \n]"
  if {$::env(VIEWS_STRICT)} { exit 1 }
}

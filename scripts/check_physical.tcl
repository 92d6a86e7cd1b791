# Physical figures

# Run as: PHYSICAL_ODB=db.odb PHYSICAL_STAGE=place|cts|final openroad -exit -no_init scripts/check_physical.tcl
# PHYSICAL_SITES names the slice site file (default: slice_sites.txt beside the database), PHYSICAL_SDC the clocks (default: the functional constraints) and PHYSICAL_SPEF the extracted parasitics at stage final (default: 6_final.spef beside the database).
set root [file dirname [file dirname [file normalize [info script]]]]
set odb_file $::env(PHYSICAL_ODB)
set stage [expr {[info exists ::env(PHYSICAL_STAGE)] ? $::env(PHYSICAL_STAGE) : "final"}]
set sites_file [expr {[info exists ::env(PHYSICAL_SITES)] ? $::env(PHYSICAL_SITES) : [file join [file dirname $odb_file] slice_sites.txt]}]
set sdc_file [expr {[info exists ::env(PHYSICAL_SDC)] ? $::env(PHYSICAL_SDC) : [file join $root constraints earwig_vpf_func.sdc]}]
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) [file join $::env(FLOW_HOME) platforms asap7]
}
if {$stage ni {place cts final}} {
  puts "physical: stage '$stage' is none of place, cts, final"
  puts "PHYSICAL CHECK FAIL"
  exit 1
}

# Bounds
set utilization_limit 75.0
set slvt_limit 35.0
set skew_share 0.05
set slice_distance 1.5
set slice_share_limit 98.0

set failures 0
proc judge {passed name text} {
  global failures
  if {$passed} {
    puts "PASS $name: $text"
  } else {
    puts "FAIL $name: $text"
    incr failures
  }
}

# Read both corners' Liberty and the database
set libraries [file join $::env(PLATFORM_DIR) lib NLDM]
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach file [glob [file join $libraries asap7sc7p5t_*_{LVT,SLVT}_${tag}_nldm_2*.lib*] \
                     [file join $libraries asap7sc7p5t_INVBUF_RVT_${tag}_nldm_2*.lib*]] {
    read_liberty -corner $corner $file
  }
  read_liberty -corner $corner [file join $libraries fakeregfile_128x64.lib]
}
puts "physical: reading $odb_file at stage $stage"
read_db $odb_file
set block [ord::get_db_block]
proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Sort the instances into standard cells, physical-only cells and macros
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt_cells 0
set slvt_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
    set slvt_area [expr {$slvt_area + $area}]
  }
}

# Check utilization, counted as standard cells and macros over the core
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "FIGURE core_area_um2 %.1f" $core_area]
puts [format "FIGURE cell_area_um2 %.1f" $cell_area]
puts [format "FIGURE macro_area_um2 %.1f" $macro_area]
puts [format "FIGURE utilization_pct %.2f" $utilization]
judge [expr {$cells > 0 && $utilization <= $utilization_limit}] utilization \
  [format "%.2f%% of the core, bound %.1f%%" $utilization $utilization_limit]

# Check the SLVT share of the standard cells, fill, taps and decaps aside
set slvt_share [expr {$cells ? 100.0 * $slvt_cells / $cells : 100.0}]
puts "FIGURE standard_cells $cells"
puts "FIGURE slvt_cells $slvt_cells"
puts [format "FIGURE slvt_share_pct %.2f" $slvt_share]
puts [format "FIGURE slvt_area_share_pct %.2f" [expr {$cell_area > 0 ? 100.0 * $slvt_area / $cell_area : 0}]]
judge [expr {$cells > 0 && $slvt_share <= $slvt_limit}] slvt_share \
  [format "%d of %d cells, %.2f%%, bound %.1f%%" $slvt_cells $cells $slvt_share $slvt_limit]

# Check the slice registers against their scripted sites
set recorded 0
set within 0
set missing 0
set farthest 0.0
if {[file exists $sites_file]} {
  set stream [open $sites_file]
  foreach line [split [read $stream] "\n"] {
    if {![regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s} $line -> name site_x site_y]} {
      continue
    }
    incr recorded
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![$inst isPlaced]} {
      incr missing
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {hypot([um $x] - $site_x, [um $y] - $site_y)}]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance <= $slice_distance} {
      incr within
    }
  }
  close $stream
}
set slice_share [expr {$recorded ? 100.0 * $within / $recorded : 0.0}]
puts "FIGURE slice_registers $recorded"
puts "FIGURE slice_registers_missing $missing"
puts [format "FIGURE slice_farthest_um %.3f" $farthest]
puts [format "FIGURE slice_within_pct %.2f" $slice_share]
judge [expr {$recorded > 0 && $slice_share >= $slice_share_limit}] slice \
  [format "%d of %d registers within %.1f um of their sites in %s, %.2f%%, bound %.1f%%" \
    $within $recorded $slice_distance [file tail $sites_file] $slice_share $slice_share_limit]

# Time the clock network at both corners
read_sdc $sdc_file
source [file join $root flow scripts layer_rc.tcl]
set_propagated_clock [all_clocks]

# Measure the tree without OCV derates, which the sign-off timing applies on its own
set_timing_derate -early 1.0
set_timing_derate -late 1.0
if {$stage eq "final"} {
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  judge [expr {$routed > 0}] routing "$routed nets with routed wires to extract"

  # Time the flow's extracted parasitics, one annotation for each corner. An extraction inside this session timed the same layout about 160 ps faster at SS than the flow's SPEF of the same extraction rules did (286.2 against 447.5 ps of mean insertion on run full_03_third_pass), while the sign-off's reference register read 439.1 ps.
  set spef_file [expr {[info exists ::env(PHYSICAL_SPEF)] ? $::env(PHYSICAL_SPEF) : [file join [file dirname $odb_file] 6_final.spef]}]
  if {![file exists $spef_file]} {
    judge 0 parasitics "no extracted parasitics at $spef_file"
    puts "PHYSICAL CHECK FAIL"
    exit 1
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $spef_file
  }
  judge 1 parasitics "extracted parasitics read from [file tail $spef_file] for both corners"
} else {
  estimate_parasitics -placement
}

# Collect the rising-edge arrival at every register clock pin, by clock and corner
sta::find_timing -full_update
array set arrivals {}
foreach pin [all_registers -clock_pins] {
  set kind [expr {[string match fakeregfile* [get_property [$pin instance] ref_name]] ? "macro" : "flop"}]
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
      lappend arrivals($kind,$clock,$corner) [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
}

# Report insertion delay and skew, with the skew judged at the slow corner once the tree is built
if {$stage eq "place"} {
  puts "NOTE: placement database without a clock tree, so the clock figures below are pre-CTS and not judged"
}
foreach clock {clk hclk} {
  set period [get_property [get_clocks $clock] period]
  foreach corner {slow fast} {
    if {![info exists arrivals(flop,$clock,$corner)]} {
      judge 0 ${clock}_${corner}_skew "no register clock pin of $clock timed at the $corner corner"
      continue
    }
    set values $arrivals(flop,$clock,$corner)
    set earliest [tcl::mathfunc::min {*}$values]
    set latest [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set skew [expr {$latest - $earliest}]
    set prefix clock_${clock}_${corner}
    puts "FIGURE ${prefix}_sinks [llength $values]"
    puts [format "FIGURE %s_insertion_min_ps %.1f" $prefix $earliest]
    puts [format "FIGURE %s_insertion_max_ps %.1f" $prefix $latest]
    puts [format "FIGURE %s_insertion_mean_ps %.1f" $prefix $mean]
    puts [format "FIGURE %s_skew_ps %.1f" $prefix $skew]
    if {[info exists arrivals(macro,$clock,$corner)]} {
      set macro_values $arrivals(macro,$clock,$corner)
      puts [format "FIGURE %s_macro_insertion_min_ps %.1f" $prefix [tcl::mathfunc::min {*}$macro_values]]
      puts [format "FIGURE %s_macro_insertion_max_ps %.1f" $prefix [tcl::mathfunc::max {*}$macro_values]]
    }
    set bound [expr {$skew_share * $period}]
    if {$stage ne "place" && $corner eq "slow"} {
      judge [expr {$skew <= $bound}] ${clock}_${corner}_skew \
        [format "%.1f ps over %d register clock pins, bound %.1f ps (%.0f%% of %.1f ps)" \
          $skew [llength $values] $bound [expr {100 * $skew_share}] $period]
    }
  }
}

puts "physical: $failures failed at stage $stage"
if {$failures} {
  puts "PHYSICAL CHECK FAIL"
  exit 1
}
puts "PHYSICAL CHECK PASS"

# Scan chain stitching by location

# Chains 0 to 14 hold core-clock flops and chain 15 the fabric-clock flops
set core_chains 15
set fabric_chain 15

# Synchronizer first stages, which must feed only their own second stage and so never end a chain
set synchronizer_first_stages {*sync?stage1*}

set block [ord::get_db_block]

# Find the clock port behind a pin through buffers, inverters and clock gates
proc clock_port_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Collect the scan flops by clock domain
set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port_of [$inst findITerm CLK]]
  switch $port {
    clk {lappend core_flops $inst}
    hclk {lappend fabric_flops $inst}
    default {utl::error FLW 30 "Scan: [$inst getName] is clocked from '$port', not clk or hclk."}
  }
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Order a band of flops east along its lower half and back west along its upper half, so that both ends lie at the west edge with the scan pins
proc out_and_back {insts} {
  set by_y {}
  foreach inst $insts {
    lassign [centre_of $inst] x y
    lappend by_y [list $y $x $inst]
  }
  set by_y [lsort -real -index 0 $by_y]
  set half [expr {[llength $by_y] / 2}]
  set ordered {}
  foreach entry [lsort -real -index 1 [lrange $by_y 0 [expr {$half - 1}]]] {
    lappend ordered [lindex $entry 2]
  }
  foreach entry [lsort -real -decreasing -index 1 [lrange $by_y $half end]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Find the flop that a synchronizer first stage feeds, through the reset gating in front of its D pin
proc second_stage_of {inst} {
  set prefix [string range [$inst getName] 0 [string last / [$inst getName]]]
  set nets [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        set cell [$load getInst]
        set master [[$cell getMaster] getName]
        if {[string match SDFH* $master]} {
          if {[[$load getMTerm] getName] eq "D" && [string first $prefix [$cell getName]] == 0 && $cell ne $inst} {
            return $cell
          }
          continue
        }
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal]} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return NULL
}

# Move each synchronizer first stage just ahead of its second stage, in whichever chain holds that
proc keep_synchronizers_together {chains patterns} {
  set first_stages {}
  set stripped {}
  foreach chain $chains {
    set rest {}
    foreach inst $chain {
      set matched 0
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          set matched 1
        }
      }
      if {$matched} {
        set partner [second_stage_of $inst]
        if {$partner eq "NULL"} {
          utl::error FLW 31 "Scan: synchronizer stage [$inst getName] feeds no second stage."
        }
        dict set first_stages [$partner getName] $inst
      } else {
        lappend rest $inst
      }
    }
    lappend stripped $rest
  }
  set result {}
  foreach chain $stripped {
    set ordered {}
    foreach inst $chain {
      if {[dict exists $first_stages [$inst getName]]} {
        lappend ordered [dict get $first_stages [$inst getName]]
        dict unset first_stages [$inst getName]
      }
      lappend ordered $inst
    }
    lappend result $ordered
  }
  if {[dict size $first_stages]} {
    utl::error FLW 32 "Scan: [dict size $first_stages] synchronizer second stages are on no chain."
  }
  return $result
}

# Split the core flops into horizontal bands of equal count, south to north, one chain each
set by_y {}
foreach inst $core_flops {
  lappend by_y [list [lindex [centre_of $inst] 1] $inst]
}
set by_y [lsort -real -index 0 $by_y]
set total [llength $by_y]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {($chain * $total) / $core_chains}]
  set last [expr {(($chain + 1) * $total) / $core_chains - 1}]
  set band {}
  foreach entry [lrange $by_y $first $last] {
    lappend band [lindex $entry 1]
  }
  lappend chains [out_and_back $band]
}
lappend chains [out_and_back $fabric_flops]
set chains [keep_synchronizers_together $chains $synchronizer_first_stages]

# Stitch each chain from its scan_in port to its scan_out port
proc net_of_port {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

set scan_out_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]
set core_x_min [$core xMin]
set core_y_min [$core yMin]
set core_y_max [expr {[$core yMax] - [$scan_out_master getHeight]}]
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [lindex $chains $chain]
  set previous [net_of_port $block "scan_in\[$chain\]"]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$output getNet]
    puts $record "$chain [$inst getName]"
  }

  # Take the scan output off its tie cell
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  if {$tied ne "NULL"} {
    $port disconnect
    if {[llength [$tied getBTerms]] == 0} {
      set loads 0
      set ties {}
      foreach iterm [$tied getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend ties [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach tie $ties {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $tied
      }
    }
  }
  # Drive the port through a buffer beside it, as the flow does for every other output
  set buffer [odb::dbInst_create $block $scan_out_master "scan_out_buffer_$chain"]
  set port_net [odb::dbNet_create $block "scan_out_net_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  $port connect $port_net
  set port_box [$port getBBox]
  $buffer setLocation [expr {max([$port_box xMax], $core_x_min)}] [expr {min(max([$port_box yMin], $core_y_min), $core_y_max)}]
  $buffer setPlacementStatus PLACED
  puts [format "Scan: chain %2d, %5d flops on %s" $chain [llength $flops] [expr {$chain == $fabric_chain ? "hclk" : "clk"}]]
}
close $record

# Scan chain trace and netlist export

# Run as: SCAN_ODB=db.odb SCAN_RECORD=scan_chains.txt SCAN_WORK=dir openroad -exit -no_init scripts/check_scan_shift.tcl
set odb_file $::env(SCAN_ODB)
set record_file $::env(SCAN_RECORD)
set work $::env(SCAN_WORK)
set chain_count 16
set failures 0

# Read the flow's chain record, one line per flop in shift order
array set recorded {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set recorded($chain) {}
}
set stream [open $record_file]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*([0-9]+)\s+(\S+)\s*$} $line -> chain name]} {
    lappend recorded($chain) $name
  }
}
close $stream

puts "scan_trace: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Follow a net through buffers and inverters to the scan inputs and scan outputs that it reaches
proc link_ends {net} {
  set ends {}
  set pending [list [list $net 0]]
  array set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net inversions
    if {$net eq "NULL" || [info exists seen([$net getId])]} {
      continue
    }
    set seen([$net getId]) 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
        lappend ends [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend ends [list flop $inst $inversions]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend pending [list [output_net $inst] $inversions]
      } elseif {[regexp {^INV} $master]} {
        lappend pending [list [output_net $inst] [expr {$inversions + 1}]]
      }
    }
  }
  return $ends
}

# Count the scan flops
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

# Trace each chain from scan_in to scan_out
array set on_chain {}
set summary [open $work/chains.txt w]
set order [open $work/chain_order.txt w]
set plusargs [open $work/plusargs.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set flops {}
  set link_inverters 0
  set status "open after [llength $flops] flops"
  while {$net ne "NULL" && [llength $flops] <= $scan_flops} {
    set ends [link_ends $net]
    set next_flops {}
    set next_ports {}
    foreach end $ends {
      lassign $end kind object inversions
      if {$kind eq "flop"} {
        lappend next_flops [list $object $inversions]
      } else {
        lappend next_ports [list $object $inversions]
      }
    }
    if {[llength $next_flops] == 1 && [llength $next_ports] == 0} {
      lassign [lindex $next_flops 0] inst inversions
      if {[info exists on_chain([$inst getId])]} {
        set status "reaches [$inst getName] a second time"
        break
      }
      set on_chain([$inst getId]) $chain
      lappend flops [$inst getName]
      incr link_inverters $inversions
      set net [[$inst findITerm QN] getNet]
      continue
    }
    if {[llength $next_flops] == 0 && [llength $next_ports] == 1} {
      lassign [lindex $next_ports 0] name inversions
      incr link_inverters $inversions
      set status [expr {$name eq "scan_out\[$chain\]" ? "ok" : "ends at $name"}]
      break
    }
    set status "forks or stops after [llength $flops] flops ([llength $next_flops] scan inputs, [llength $next_ports] scan outputs)"
    break
  }

  # Compare with the record
  set expected [llength $recorded($chain)]
  set differing 0
  for {set index 0} {$index < max($expected, [llength $flops])} {incr index} {
    if {[lindex $flops $index] ne [lindex $recorded($chain) $index]} {
      incr differing
    }
  }
  if {$status ne "ok" || $expected == 0 || $differing} {
    puts "scan_trace: FAIL chain $chain: $status, [llength $flops] flops traced, $expected recorded, $differing positions differ"
    incr failures
  }
  set parity [expr {($expected + $link_inverters) % 2}]
  puts $summary "$chain [llength $flops] $expected $link_inverters $parity {$status}"
  puts $plusargs "+chain_length_$chain=$expected +chain_invert_$chain=$parity"
  foreach name $flops {
    puts $order "$chain $name"
  }
  puts [format "scan_trace: chain %2d, %5d flops traced, %5d recorded, %d inverters on links, %s" \
    $chain [llength $flops] $expected $link_inverters $status]
}
close $summary
close $order
close $plusargs

set unchained [expr {$scan_flops - [array size on_chain]}]
if {$unchained} {
  puts "scan_trace: FAIL $unchained of $scan_flops scan flops are on no chain"
  incr failures
}

# Write the netlist for simulation
write_verilog $work/netlist.v
puts "scan_trace: netlist written, $scan_flops scan flops, $failures trace failures"
if {$failures} {
  puts "SCAN TRACE FAIL"
} else {
  puts "SCAN TRACE PASS"
}

# Scan chain order by clock leaf

# Read the chains as stitched
set block [ord::get_db_block]
set chain_file $::env(RESULTS_DIR)/scan_chains.txt
set stream [open $chain_file]
array unset chain_flops
foreach line [split [read $stream] "\n"] {
  if {[regexp {^(\d+) (\S+)$} $line -> chain name]} {
    lappend chain_flops($chain) $name
  }
}
close $stream

# Order each chain by leaf. The leaves follow one another in the order in which the stitched chain first reaches them, and each leaf keeps its flops in their stitched order, so the chain still runs out and back along the die but crosses from one leaf to the next once. A synchronizer's first stage goes with the stage after it, which is its second stage.
set crossings_before 0
set crossings_after 0
set record [open $chain_file w]
foreach chain [lsort -integer [array names chain_flops]] {
  set names $chain_flops($chain)
  set leaves {}
  array unset members
  array unset group
  set previous_leaf ""
  for {set index [expr {[llength $names] - 1}]} {$index >= 0} {incr index -1} {
    set inst [$block findInst [lindex $names $index]]
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {[string match {*sync?stage1*} [$inst getName]] && $previous_leaf ne ""} {
      set leaf $previous_leaf
    }
    set previous_leaf $leaf
    set group($index) $leaf
  }
  set last_leaf ""
  for {set index 0} {$index < [llength $names]} {incr index} {
    set leaf $group($index)
    if {![info exists members($leaf)]} {
      lappend leaves $leaf
    }
    lappend members($leaf) [lindex $names $index]
    if {$last_leaf ne "" && $leaf ne $last_leaf} {
      incr crossings_before
    }
    set last_leaf $leaf
  }
  set ordered {}
  foreach leaf $leaves {
    lappend ordered {*}$members($leaf)
  }
  incr crossings_after [expr {[llength $leaves] - 1}]

  # Stitch again from the scan input to the scan output buffer
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach name $ordered {
    set inst [$block findInst $name]
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "${name}_scan"]
    }
    set previous [$output getNet]
    puts $record "$chain $name"
  }
  set buffer_input [[$block findInst "scan_out_buffer_$chain"] findITerm A]
  $buffer_input disconnect
  $buffer_input connect $previous
}
close $record
puts "Scan: chains ordered by clock leaf, $crossings_before leaf crossings before and $crossings_after after"

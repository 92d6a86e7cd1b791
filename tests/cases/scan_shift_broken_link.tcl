# Scan chain with one broken link

# Run as: SCAN_ODB=db.odb SCAN_RECORD=scan_chains.txt SCAN_BAD_ODB=bad.odb openroad -exit -no_init tests/cases/scan_shift_broken_link.tcl
set chain 3
set position 100

# Find the flop at the position and the one ahead of it in the record
set names {}
set stream [open $::env(SCAN_RECORD)]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*([0-9]+)\s+(\S+)\s*$} $line -> number name] && $number == $chain} {
    lappend names $name
  }
}
close $stream
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
set ahead [$block findInst [lindex $names [expr {$position - 2}]]]
set flop [$block findInst [lindex $names [expr {$position - 1}]]]
if {$ahead eq "NULL" || $flop eq "NULL"} {
  puts "broken_link: chain $chain has no flop at position $position"
  exit 1
}

# Feed the flop from the scan input of the one ahead, which leaves that flop out of the chain
set shared [[$ahead findITerm SI] getNet]
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect $shared
puts "broken_link: [$flop getName] now shifts from [$shared getName], beside [$ahead getName]"
write_db $::env(SCAN_BAD_ODB)

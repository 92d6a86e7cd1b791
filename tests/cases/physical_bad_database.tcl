# Physical database with bad figures

# Run as: PHYSICAL_ODB=db.odb PHYSICAL_SITES=slice_sites.txt PHYSICAL_BAD_ODB=bad.odb PHYSICAL_BAD_SITES=bad_sites.txt openroad -exit -no_init tests/cases/physical_bad_database.tcl
read_db $::env(PHYSICAL_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

# Shrink the core to 60% of its height, which lifts a utilization near 53% to about 88%
set core [$block getCoreArea]
set shrunk [odb::Rect]
$shrunk init [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + int(0.6 * [$core dy])}]
$block setCoreArea $shrunk
puts "bad_database: core height [ord::dbu_to_microns [$core dy]] um cut to [ord::dbu_to_microns [$shrunk dy]] um"

# Swap every LVT cell that has an SLVT twin
set swapped 0
foreach inst [$block getInsts] {
  if {[regexp {^(.*)_ASAP7_75t_L$} [[$inst getMaster] getName] -> base]} {
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
      incr swapped
    }
  }
}
puts "bad_database: $swapped LVT cells swapped to SLVT"

# Delay one leaf of each clock tree by twelve buffers
set buffer_master [$db findMaster BUFx2_ASAP7_75t_SL]
foreach {clock pattern} {clk u_pipe1/* hclk u_regs/*} {
  set sink NULL
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
      set sink $inst
      break
    }
  }
  set leaf [[$sink findITerm CLK] getNet]
  set loads {}
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  lassign [$sink getLocation] x y
  set previous $leaf
  for {set index 1} {$index <= 12} {incr index} {
    set buffer [odb::dbInst_create $block $buffer_master bad_${clock}_delay_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block bad_${clock}_delay_net_$index]
    [$buffer findITerm Y] connect $previous
  }
  foreach load $loads {
    $load disconnect
    $load connect $previous
  }
  puts "bad_database: [llength $loads] $clock flops on [$leaf getName] delayed by twelve buffers"
}
write_db $::env(PHYSICAL_BAD_ODB)

# Shift every slice site 2 um east
set input [open $::env(PHYSICAL_SITES)]
set output [open $::env(PHYSICAL_BAD_SITES) w]
set shifted 0
foreach line [split [read $input] "\n"] {
  if {[regexp {^(\S+)\s+([-0-9.]+)\s+(.*)$} $line -> name site_x rest]} {
    puts $output [format "%s %.3f %s" $name [expr {$site_x + 2.0}] $rest]
    incr shifted
  }
}
close $input
close $output
puts "bad_database: $shifted slice sites shifted 2 um east"

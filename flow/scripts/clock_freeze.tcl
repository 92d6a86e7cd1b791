# Clock network freeze
# Timing repair swaps clock buffers to a faster Vt where that helps a path. After the tree stage's balance of run full_08_clean_pass, repair_timing swapped the trunk and the west branch (six BUFx24) and one delay buffer from LVT to SLVT, which moved the local trees' register arrivals by 20 to 43 ps, each by how many of them it passed, and the register skew from 47.9 to 47.1 ps with the trees balanced no more (runs/cts_09_frozen_window.rst). Every buffer and inverter of the clock network is therefore dont_touch while timing is repaired, so that repair leaves the balanced tree as it is.

# Every buffer and inverter that the clock ports reach through buffers, inverters and clock gates, up to the register and register-file clock pins
proc clock_network_insts {} {
  set block [ord::get_db_block]
  set insts {}
  set queue {}
  foreach port {clk hclk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      utl::error FLW 70 "Clock freeze: no net on port $port."
    }
    lappend queue [$bterm getNet]
  }
  array set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || [string match *DF* $master] || [info exists seen([$inst getName])]} {
        continue
      }
      if {![regexp {^(BUF|INV|CKINV|ICG)} $master]} {
        continue
      }
      set seen([$inst getName]) 1

      # Clock gates stay free, because repair buffers their shared enable nets (RSZ-3006 with the gates dont_touch). Every ICG master is dont_use, so repair cannot swap them.
      if {![string match ICG* $master]} {
        lappend insts $inst
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $insts
}

# Mark the clock network dont_touch (1) or free it again (0)
proc clock_freeze {on} {
  set insts [clock_network_insts]
  if {[llength $insts] == 0} {
    utl::error FLW 71 "Clock freeze: no clock network cell found."
  }
  foreach inst $insts {
    $inst setDoNotTouch $on
  }
  puts "Clock freeze: [expr {$on ? {dont_touch set on} : {dont_touch taken off}}] [llength $insts] clock network cells"
}

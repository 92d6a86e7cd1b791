# Clock network freeze

# Setup repair swapped the trunk and the west branch to SLVT after the balance of run full_08_clean_pass, which unbalanced the trees by up to 23 ps. Keep the clock buffers and inverters dont_touch while timing is repaired.

# Find the clock buffers and inverters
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

      # Leave clock gates free, because repair buffers their shared enable nets (RSZ-3006). Every ICG master is dont_use.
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

# Set or clear dont_touch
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

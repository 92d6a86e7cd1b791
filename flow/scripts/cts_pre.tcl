# Before the clock tree

# Take the register-file clock pins off the clock net. The tree builder would put the macros on a tree of their own, clocked well before the registers, so they are hung on the register tree after it is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  foreach name {rclk wclk} {
    set iterm [$inst findITerm $name]
    lappend ::macro_clock_pins [list [$inst getName] $name [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $::macro_clock_pins] register-file clock pins taken off the tree"

# Scan flop swap

# Swap every DFFHQN for the SDFH of the same drive and flavour. ORFS's scan_replace crashes on this platform, and odb swaps only masters with the same pins, so each flop is rebuilt under its own name.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}
set swapped 0
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF|ICG)} [$master getName]]} {
    continue
  }
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive flavour]} {
    if {![string match ICG* [$master getName]] && ![string match SDFH* [$master getName]]} {
      lappend others "[$inst getName] ([$master getName])"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    utl::error FLW 20 "Scan: no SDFHx${drive}_ASAP7_75t_$flavour for [$inst getName]."
  }
  set name [$inst getName]
  set connections {}
  foreach pin {D CLK QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# Stop on any other register, because it would leave a flop off the chains
if {[llength $others]} {
  utl::error FLW 21 "Scan: [llength $others] registers have no scan equivalent: [lrange $others 0 9]"
}
puts "Scan: $swapped flops swapped to SDFH, scan enable on [$scan_enable getName]"

# Before global routing

# Leave more of M2 and M3 free. In the first full pass they carried 43% and 36% of the global routes against 8 to 26% on M4 to M7, and M2 held most of the detailed router's violations.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4

# Route the clock tree's top levels at twice the default spacing and the default width. At twice the width too, the detailed router left 89 non-rectangular shapes on these nets where the wide wires met vias and pins (run full_03_third_pass).
set block [ord::get_db_block]
set rule [$block findNonDefaultRule clock_top]
if {$rule eq "NULL"} {
  create_ndr -name clock_top -spacing {*2} -width {*1}
  set rule [$block findNonDefaultRule clock_top]
}
foreach layer [[ord::get_db_tech] getLayers] {
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule ne "NULL"} {
    $layer_rule setWidth [$layer getWidth]
    $layer_rule setSpacing [expr {2 * [$layer getSpacing]}]
  }
}

# Give the rule to the top-level nets alone, from the trunk to the taps
set top_nets 0
foreach net [$block getNets] {
  if {[regexp {^h?clk_(root|tree)\S*_net$} [$net getName]]} {
    $net setNonDefaultRule $rule
    incr top_nets
  } elseif {[$net getNonDefaultRule] ne "NULL" && [[$net getNonDefaultRule] getName] eq "clock_top"} {
    $net setNonDefaultRule NULL
  }
}
if {$top_nets == 0} {
  utl::error FLW 50 "Clock tree: no top-level clock net found for the spacing rule."
}
puts "Clock tree: spacing rule clock_top on $top_nets top-level nets"

# Final timing by corner

# Annotate each corner on its own, because a single read_spef leaves fast-corner hold a few ps off
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Report setup and hold slack at each corner
set rpt $::env(REPORTS_DIR)/6_final_corners.rpt
set report [open $rpt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach side {max min} check {setup hold} {
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    set line [format "%-5s %-6s worst slack %8.1f ps  total negative slack %10.1f ps" $corner $check $worst $total]
    puts $report $line
    puts "Final: $line"
  }
}
close $report

# Keep the worst paths of each corner beside the figures
sta::redirect_file_append_begin $rpt
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -format full_clock_expanded -group_path_count 5
  report_checks -path_delay min -scenes $corner -format full_clock_expanded -group_path_count 5
  report_clock_skew -setup -scenes $corner
}
sta::redirect_file_end

# ============================================================================
# place_report.tcl : dxb_top worst paths by crossbar and ring segment
# ============================================================================

# STA instances whose paths match a pattern; the flat names keep the
# escaped slashes of the hierarchy
proc cells_matching {pattern} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [inst_path $inst]]} {
      lappend cells [get_cells [$inst getName]]
    }
  }
  if {![llength $cells]} {
    stage_fail "no instance matches $pattern"
  }
  return $cells
}

# ----------------------------------------------------------------------------
# Segments
# ----------------------------------------------------------------------------

# Each segment is named by where its paths start and end
set segments {
  "tile to forward input"    u_tile*              u_xbar_fwd/u_in*
  "forward head to centre"   u_xbar_fwd/u_in*     u_xbar_fwd/u_half*
  "forward centre"           u_xbar_fwd/u_half*   u_xbar_fwd/u_half*
  "forward centre to port"   u_xbar_fwd/u_half*   u_xbar_fwd/u_port*
  "response head to centre"  u_xbar_rsp/u_in*     u_xbar_rsp/u_half*
  "response centre"          u_xbar_rsp/u_half*   u_xbar_rsp/u_half*
  "response centre to tile"  u_xbar_rsp/u_half*   u_tile*
  "ring hop"                 u_tile*              u_tile*
  "configuration to tile"    tile_cfg_*           u_tile*
}

set summary [open $out_dir/reports/3_place_segments.txt w]
puts $summary [format "%-26s %10s  %s" segment "slack ps" endpoint]
set detail $out_dir/reports/3_place_segment_paths.txt
file delete $detail

foreach {name from to} $segments {
  set ends [find_timing_paths -path_delay max -from [cells_matching $from] -to [cells_matching $to] \
    -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    puts $summary [format "%-26s %10s" $name "none"]
    continue
  }
  set worst [lindex $ends 0]
  puts $summary [format "%-26s %10.1f  %s" $name [get_property $worst slack] \
    [get_full_name [get_property $worst endpoint]]]
  report_checks -path_delay max -from [cells_matching $from] -to [cells_matching $to] \
    -fields {fanout cap slew} -digits 1 >> $detail
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
foreach {name ports} {
  "core inputs"   {core*_cmd_* core*_done_* core*_wr_valid core*_wr_data* core*_ref_ready}
  "slice inputs"  {slc*_fwd_credit slc*_rsp_*}
  "apb inputs"    {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}
} {
  set ends [find_timing_paths -path_delay max -from [get_ports $ports] -group_path_count 1 -sort_by_slack]
  if {[llength $ends]} {
    puts $summary [format "%-26s %10.1f  %s" $name [get_property [lindex $ends 0] slack] \
      [get_full_name [get_property [lindex $ends 0] endpoint]]]
  }
}
foreach {name ports} {
  "core outputs"  {core*_cmd_ready core*_done_ready core*_wr_ready core*_ref_valid core*_ref_data*}
  "slice outputs" {slc*_fwd_valid slc*_fwd_flit* slc*_rsp_credit}
  "apb outputs"   {apb_prdata* apb_pready apb_pslverr}
} {
  set ends [find_timing_paths -path_delay max -to [get_ports $ports] -group_path_count 1 -sort_by_slack]
  if {[llength $ends]} {
    puts $summary [format "%-26s %10.1f  %s" $name [get_property [lindex $ends 0] slack] \
      [get_full_name [get_property [lindex $ends 0] endpoint]]]
  }
}
close $summary

# ============================================================================
# clock_report.tcl : dxb_top tree against the tiles' insertion delay
# ============================================================================

# The tile's insertion delay is the clock tree path of its timing view, the
# latency of its registers behind its clk pin. A missing arc stops the stage.
proc view_insertion {lib_file} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set pin [string first {pin("clk")} $text]
  set path [string first max_clock_tree_path $text $pin]
  if {$pin < 0 || $path < 0} {
    stage_fail "$lib_file has no max_clock_tree_path on clk"
  }
  if {![regexp {cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} [string range $text $path end] -> rise]} {
    stage_fail "$lib_file: no rise value on the clock tree path"
  }
  return $rise
}

# Register latency of the top against each tile's clk pin arrival plus its
# insertion delay, at both corners, with the tree's worst clock pin slew
proc report_tile_clock {stage} {
  global out_dir tile_lib_slow tile_lib_fast
  set file $out_dir/reports/${stage}_tile_clock.txt
  set out [open $file w]
  foreach {corner lib side} [list slow $tile_lib_slow max fast $tile_lib_fast min] {
    set insertion [view_insertion $lib]
    set latencies {}
    foreach pin [all_registers -clock_pins] {
      if {[string match u_tile*/* [get_full_name $pin]]} continue
      lappend latencies [get_property $pin arrival_${side}_rise]
    }
    set latencies [lsort -real $latencies]
    set count [llength $latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / $count}]
    puts $out "corner $corner, view insertion delay [format %.1f $insertion] ps"
    puts $out [format "%-22s %8.1f ps  (%d pins, %.1f to %.1f)" "top register mean" $mean $count \
      [lindex $latencies 0] [lindex $latencies end]]
    puts $out [format "%-10s %10s %10s %10s %10s %10s" tile "tap ps" "pin ps" "slew ps" "tile ps" "offset ps"]
    for {set t 0} {$t < 8} {incr t} {
      set tap [get_property [get_pins clock_tap_$t/Y] arrival_${side}_rise]
      set pin [get_pins u_tile$t/clk]
      set arrival [get_property $pin arrival_${side}_rise]
      set slew [get_property $pin slew_${side}]
      set latency [expr {$arrival + $insertion}]
      puts $out [format "%-10s %10.1f %10.1f %10.1f %10.1f %+10.1f" u_tile$t $tap $arrival $slew $latency [expr {$latency - $mean}]]
    }
    puts $out ""
  }
  close $out
}

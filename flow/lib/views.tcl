# ============================================================================
# views.tcl : abstract LEF or one corner's timing model
# ============================================================================

source flow/lib/platform.tcl
source $::env(BLOCK_DIR)/setup.tcl
set out_dir $::env(OUT_DIR)
set view    $::env(VIEW)
set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef [cell_lefs $vt_list] {
  read_lef $lef
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
if {$view eq "abstract"} {
  read_db $out_dir/6_final.odb
  write_abstract_lef -bloat_occupied_layers $out_dir/$design_name.lef
  exit
}

# ----------------------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------------------

# One corner a session, since with several loaded the fast view takes the
# slow corner's clock to output and hides hold misses at the top
set lib_dir $out_dir/lib
unpack_liberty $lib_dir [list $view] $vt_list
source $platform_dir/liberty_suppressions.tcl
foreach lib [liberty_files $lib_dir $view $vt_list] {
  read_liberty $lib
}
read_db $out_dir/6_final.odb

# The SDC leaves the clock port without a driver for the views
set ::timing_model 1
set ::clock_tree_built 1
read_sdc $sdc_func
read_spef $out_dir/6_final.spef
set_propagated_clock [all_clocks]

# write_timing_model adds any source latency to the model
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design_name}_$view -cell_name $design_name \
  $out_dir/${design_name}_$view.lib

# ----------------------------------------------------------------------------
# Clock pins at this corner
# ----------------------------------------------------------------------------
set slew 0
set latencies {}
foreach pin [all_registers -clock_pins] {
  set slew [expr {max($slew, [get_property $pin slew_max])}]
  lappend latencies [get_property $pin arrival_max_rise]
}
set out [open $out_dir/reports/views_${view}_clock.txt w]
puts $out [format "%-24s %8.1f ps" "clock pin slew max" $slew]
puts $out [format "%-24s %8.1f ps" "latency min" [tcl::mathfunc::min {*}$latencies]]
puts $out [format "%-24s %8.1f ps" "latency max" [tcl::mathfunc::max {*}$latencies]]
close $out

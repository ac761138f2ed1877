# ============================================================================
# common.tcl : OpenROAD session setup shared by every stage
# ============================================================================

set block_dir $::env(BLOCK_DIR)
set out_dir   $::env(OUT_DIR)
source flow/lib/platform.tcl
source $block_dir/setup.tcl

set_thread_count $::env(THREADS)
file mkdir $out_dir/reports

# ----------------------------------------------------------------------------
# Corners and libraries
# ----------------------------------------------------------------------------
set lib_dir $out_dir/lib
unpack_liberty $lib_dir {SS FF} $vt_list

source $platform_dir/liberty_suppressions.tcl
define_corners slow fast
foreach lib [liberty_files $lib_dir SS $vt_list] {
  read_liberty -corner slow $lib
}
foreach lib [liberty_files $lib_dir FF $vt_list] {
  read_liberty -corner fast $lib
}

read_lef $tech_lef
foreach lef [cell_lefs $vt_list] {
  read_lef $lef
}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

# Stop the stage with a message that make shows
proc stage_fail {message} {
  puts stderr "FLOW-ERROR: $message"
  exit 1
}

# Time stamp in the log at the start of each step
proc step {name} {
  global step_start
  set now [clock milliseconds]
  if {[info exists step_start]} {
    puts [format "step time %.1f s" [expr {($now - $step_start) / 1000.0}]]
  }
  set step_start $now
  puts "step $name at [clock format [expr {$now / 1000}] -format %T]"
}

proc load_design {} {
  global design_name out_dir
  read_verilog $out_dir/1_synth.v
  link_design $design_name
}

# Wire parasitics and dont-use list, after a design is loaded. The derates
# come with the SDC.
proc timing_setup {} {
  global platform_dir dont_use
  source $platform_dir/setRC.tcl
  set_dont_use [get_lib_cells $dont_use]
}

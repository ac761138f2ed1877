# ============================================================================
# tile_views.tcl : dxb_tile abstract and timing views
# ============================================================================

source flow/lib/platform.tcl
source flow/dxb_tile/setup.tcl

set view     $::env(VIEW)
set tile_db  $::env(TILE_DB)
set view_dir $::env(VIEW_DIR)
set lib_dir  $::env(LIB_DIR)
file mkdir $view_dir

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Every layer the tile routes on is blocked over its whole outline, so the
# top reaches the tile only at its pins and crosses it on M7
if {$view eq "abstract"} {
  read_lef $tech_lef
  foreach lef [cell_lefs $vt_list] {
    read_lef $lef
  }
  read_db $tile_db
  write_abstract_lef -bloat_occupied_layers $view_dir/$design_name.lef
  exit
}

# ----------------------------------------------------------------------------
# One corner
# ----------------------------------------------------------------------------

# Each corner is written in a session of its own. With two corners loaded,
# the fast view takes the slow corner's clock-to-output and hides hold
# misses at the top.
set corner [dict get {slow SS fast FF typical TT} $view]
unpack_liberty $lib_dir [list $corner] $vt_list
source $platform_dir/liberty_suppressions.tcl
foreach lib [liberty_files $lib_dir $corner $vt_list] {
  read_liberty $lib
}
read_db $tile_db

# Once the tile has its clock tree, the clock is propagated, so the view's
# clock tree path carries the tile's insertion delay and the top's tree is
# balanced to it. A routed tile brings its own parasitics.
set clock_net [[[ord::get_db_block] findBTerm $clock_port] getNet]
set ::clock_tree_built [expr {[llength [$clock_net getITerms]] < 50}]
source $platform_dir/setRC.tcl
set spef [file rootname $tile_db].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# The clock port gets no driving cell here, because write_timing_model
# would add its delay to every arc of the view
set ::timing_model 1
read_sdc $sdc_func
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
}

write_timing_model -library_name ${design_name}_$view -cell_name $design_name \
  $view_dir/${design_name}_$view.lib

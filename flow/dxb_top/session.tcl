# ============================================================================
# session.tcl : OpenROAD session with the tile's views
# ============================================================================

source flow/lib/common.tcl
source flow/lib/floorplan_util.tcl
source flow/lib/report.tcl

# ----------------------------------------------------------------------------
# Tile views
# ----------------------------------------------------------------------------
foreach file [list $tile_lef $tile_lib_slow $tile_lib_fast] {
  if {![file exists $file]} {
    stage_fail "tile view $file is missing"
  }
}
read_lef $tile_lef
read_liberty -corner slow $tile_lib_slow
read_liberty -corner fast $tile_lib_fast

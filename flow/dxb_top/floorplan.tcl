# ============================================================================
# floorplan.tcl : dxb_top outline, tiles, pins, regions and grid
# ============================================================================

source $::env(BLOCK_DIR)/session.tcl
source flow/lib/scan.tcl

load_design

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
swap_scan_flops

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The die height stacks the south port strip, the tile and the crossbar
# strip, whose height is set by the wires that cross its densest cut
set block [ord::get_db_block]
set tile  [[ord::get_db] findMaster $tile_master]
set tile_width  [microns [$tile getWidth]]
set tile_height [microns [$tile getHeight]]

set channel [expr {$tile_pitch - $tile_width}]
if {$channel > $max_channel || $channel < 2 * $tile_halo_x} {
  stage_fail [format "channel of %.3f um between tiles is outside 2 x halo to %.1f um" $channel $max_channel]
}
set strip_bottom [expr {$tile_y + $tile_height}]
set die_height   [expr {ceil(($strip_bottom + $strip_height + $core_margin) / $row_height) * $row_height}]
set strip_top    [expr {$die_height - $core_margin}]
set last_tile_end [expr {$tile_x0 + 7 * $tile_pitch + $tile_width}]
if {$last_tile_end > $die_width - $core_margin - $tile_halo_x} {
  stage_fail [format "tile 7 ends at %.3f um, past the core" $last_tile_end]
}

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] $strip_top]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "die %.3f x %.3f um, tile %.3f x %.3f um, channel %.3f um, strip %.3f to %.3f um" \
  $die_width $die_height $tile_width $tile_height $channel $strip_bottom $strip_top]

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
proc tile_x {t} {
  global tile_x0 tile_pitch
  expr {$tile_x0 + $t * $tile_pitch}
}

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    lappend tiles [$inst getName]
  }
}
if {[lsort $tiles] ne [lmap t {0 1 2 3 4 5 6 7} {expr {"u_tile$t"}}]} {
  stage_fail "expected tiles u_tile0 to u_tile7, found: $tiles"
}

for {set t 0} {$t < 8} {incr t} {
  set inst [$block findInst u_tile$t]
  $inst setOrient R0
  $inst setLocation [dbu [tile_x $t]] [dbu $tile_y]
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $tile_halo_x -halo_width_y $tile_halo_y

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Span in um of the tile's own pins that match a pattern, from its west edge
proc tile_pin_span {pattern} {
  global tile
  set low  1e9
  set high -1e9
  foreach mterm [$tile getMTerms] {
    if {![string match $pattern [$mterm getName]]} continue
    set box [$mterm getBBox]
    set low  [expr {min($low, [microns [$box xMin]])}]
    set high [expr {max($high, [microns [$box xMax]])}]
  }
  if {$low > $high} {
    stage_fail "no tile pin matches $pattern"
  }
  list $low $high
}

# Core ports sit under their tile in the tile's own order, so each port
# buffer in the south strip drives a short vertical wire
for {set t 0} {$t < 8} {incr t} {
  foreach group {cmd done wr ref} {
    lassign [tile_pin_span core_${group}_*] low high
    pins_on_edge bottom [expr {[tile_x $t] + $low}] [expr {[tile_x $t] + $high}] [list core${t}_${group}_*]
  }
}

# Slice ports over their slice's column, west to east, forward flits from
# the port register in the west half and responses into the input buffer in
# the east half
for {set s 0} {$s < 8} {incr s} {
  set west [expr {[tile_x $s] + 1}]
  set mid  [expr {[tile_x $s] + $tile_width / 2}]
  set east [expr {[tile_x $s] + $tile_width - 1}]
  pins_on_edge top $west $mid [list slc${s}_fwd_*]
  pins_on_edge top $mid $east [list slc${s}_rsp_*]
}

# West edge: test ports beside the tiles, clocks and resets at the foot of
# the strip, APB beside the register file
set clock_low [expr {$strip_bottom - 8}]
pins_on_edge left 2 $clock_low {scan_en test_mode scan_in* scan_out*}
pins_on_edge left $clock_low $strip_bottom {clk rst_n pclk presetn}
pins_on_edge left $strip_bottom [expr {$die_height - 2}] {apb_*}

place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Crossbar regions
# ----------------------------------------------------------------------------

# A region holds the instances whose paths match any of its patterns. Cells
# of no region may still be placed inside it.
proc strip_region {name patterns llx lly urx ury} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [dbu $llx] [dbu $lly] [dbu $urx] [dbu $ury]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach pattern $patterns {
    set matched 0
    foreach inst [$block getInsts] {
      if {[string match $pattern [inst_path $inst]]} {
        $group addInst $inst
        incr matched
      }
    }
    if {!$matched} {
      stage_fail "region $name: no instance matches $pattern"
    }
    incr count $matched
  }
  puts [format "region %-8s %6d cells in %.1f x %.1f um" $name $count [expr {$urx - $llx}] [expr {$ury - $lly}]]
}

# Forward input buffers sit just above their tile. Each slice's port
# register takes the north edge over its column, with the slice's response
# input buffer beside it. Each half's relays, arbiters and output registers
# sit at the half's centre, between its second and third columns, so no
# head wire runs further than about 400 um.
set in_top    [expr {$strip_bottom + 12}]
set rsp_low   [expr {$strip_top - 18}]
set half_span 50

for {set t 0} {$t < 8} {incr t} {
  set west [tile_x $t]
  set east [expr {$west + $tile_width}]
  strip_region fwd_in$t [list u_xbar_fwd/u_in$t/*] \
    $west [expr {$strip_bottom + $tile_halo_y}] $east $in_top
  strip_region slice$t [list u_xbar_fwd/u_port$t/* u_xbar_rsp/u_in$t/*] $west $rsp_low $east $strip_top
}

foreach half {0 1} {
  set centre [expr {[tile_x [expr {4 * $half + 1.5}]] + $tile_width / 2}]
  strip_region half$half [list u_xbar_fwd/u_half$half/* u_xbar_rsp/u_half$half/*] \
    [expr {$centre - $half_span}] $in_top [expr {$centre + $half_span}] $rsp_low
}

# The register that gathers the eight tiles' row-done holds sits at the
# strip's centre, over the channel between tiles 3 and 4. Placed by
# wirelength at the west end (run 26), its path from tile 7 crossed the die
# and missed setup by 43 ps at global route.
set done_x [expr {[tile_x 4] - $channel / 2}]
strip_region done [list done_hold_any*] \
  [expr {$done_x - 10}] $in_top [expr {$done_x + 10}] [expr {$in_top + 10}]

# APB slave and register file at the west end, beside their pins
strip_region regs [list u_apb/* u_regs/* u_apb_reset_sync/*] \
  $core_margin $in_top [expr {[tile_x 1] + $tile_width / 2 - $half_span - 2}] $rsp_low

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
source $block_dir/pdn.tcl

# ----------------------------------------------------------------------------
# Checks and database
# ----------------------------------------------------------------------------
global_connect
check_supply_connections
report_floorplan $out_dir/reports/2_floorplan.txt
write_db $out_dir/2_floorplan.odb

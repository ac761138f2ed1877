# ============================================================================
# pdn.tcl : dxb_top power grid from the bumps to tiles and cells
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Bump landing
# ----------------------------------------------------------------------------

# Bumps lie on the package's 50 um grid at 25 + 50i, VDD in even columns.
# M9 is at most 2 um wide, so each 16 um pad is three 2 um straps at 7 um
# that run the full height under the bump column. pdngen drops straps of one
# net that stand closer than 6 um.
set bump_pitch  50.0
set bump_origin 25.0
set pad_size    16.0
set pad_straps  {-7.0 0.0 7.0}
set m9_width    2.0

set die_box    [$block getDieArea]
set die_top    [microns [$die_box yMax]]
set core_box   [$block getCoreArea]
set core_west  [microns [$core_box xMin]]
set core_south [microns [$core_box yMin]]

# ----------------------------------------------------------------------------
# Cell and strip grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 pairs every 3 um, a twenty-fourth of the tile pitch, with one pair in
# the middle of every channel. Those pairs run unbroken from the south port
# strip to the crossbar strip and feed the rails of both. The strip's cells
# reach a strap over at most 1.5 um of M1 rail. Under the peak load, a grid
# trial on the placed top (uniform activity, the top's own cells' power
# scaled to the load) put the worst VDD drop among those cells at about
# 2.9% with pairs every 12 um, 1.9% every 6 um, 1.65% every 6 um with M6
# pairs 5.4 um apart, and 1.25% every 3 um, whose global route had no
# overflow and 0.3% more wire.
set m5_pitch     3.0
set m5_pair      0.312
set channel_mid  [expr {$tile_x0 + $tile_width + $channel / 2}]
set m5_offset    [expr {fmod($channel_mid - $m5_pair / 2 - $core_west, $m5_pitch)}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset

# M6 and M7 carry the strip's own current up to M8. M6 runs along the strip
# beside about 1,500 signal tracks, so its pairs stay 10.8 um apart. The
# last pair lies within one pitch of the strip's north edge. With the last
# pair 14 um short of the edge and M7 pairs every 12 um, the slice regions
# along the north edge were fed through 14 um of M5 alone, and sign-off's
# VDD drop there was 2.00% against 1.9% (run 27). On run 27's layout, with
# the grid built again and the same sources, an own static analysis at a
# uniform activity put the worst drop at 4.75% as built, 2.75% with this
# pair, 2.48% with M5 and M7 pairs every 6 um, 2.34% with this pair and M7
# every 6 um (kept: M7 carried 0.1% of the signal wires in run 28's global
# route), and 1.45% with all three.
set m6_pitch  10.8
set m6_first  [expr {ceil(($strip_bottom + $tile_halo_y - $core_south) / $row_height) * $row_height + 1.593}]
set m6_straps [expr {int(ceil(($strip_top - $core_south - $m6_first - 0.672) / $m6_pitch))}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_first \
  -number_of_straps $m6_straps
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 6.0 -offset [expr {fmod($m5_offset, 6.0)}]

# The south port strip and the channels between the tiles. Fed only by the
# channels' M5 pairs, which run 125 um up to the strip's M6, the port
# buffers under the tiles dropped 64 mV (9.1%), 52 mV of it on those pairs
# (run 23, sign-off run 24). A second set of M6 pairs, 10.8 um apart from
# the south strip to the tiles' north edge, crosses the M5 and M7 stubs of
# the south strip under every tile and, in every channel, the channel's M5
# pair and an M7 pair over it, which join the M8 straps every 6 um.
set m6_south_first 1.2
set m6_south_straps [expr {int(($strip_bottom - $core_south - $m6_south_first) / 10.8) + 1}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset $m6_south_first \
  -number_of_straps $m6_south_straps
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch $tile_pitch \
  -offset [expr {fmod($channel_mid - 0.336 - $core_west, $tile_pitch)}]

# M8 straps alternate VDD and VSS every 3 um across the whole die
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0 -extend_to_boundary

foreach {net first} [list VDD $bump_origin VSS [expr {$bump_origin + $bump_pitch}]] {
  foreach shift $pad_straps {
    set offset [expr {$first + $shift - $core_west}]
    add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch [expr {2 * $bump_pitch}] \
      -offset $offset -nets $net -extend_to_boundary
  }
}

# The deck wants 45 nm between V6 cuts and wider spacing between V8 cuts than
# pdngen's default arrays give
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Tile landing
# ----------------------------------------------------------------------------

# M7 straps at the same place in every tile, VDD and VSS 2.7 um apart, land
# on the tile's M6 supply pins. Only the bump offset differs between copies.
# The grid's halo is one row below and above the tile. Below, the core
# grid's M5 and M7 stubs then reach the south strip's M6 pair and the M8
# straps over it. Above, the ground rail of the strip's first row lies on
# the edge of the two-row placement halo. A grid halo of two rows left that
# rail without a via to M5, fed along up to 33 um of rail from the channels.
set tile_grid_north $row_height
define_pdn_grid -macro -cells $tile_master -name tile -voltage_domains CORE \
  -halo [list $tile_halo_x $row_height $tile_halo_x $tile_grid_north]
add_pdn_stripe -grid tile -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.35
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tile -layers {M7 M8}

pdngen

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------

# Every pad gets a feed point on each of its straps at its centre and 7 um
# above and below, for the sign-off drop analysis
set pads [open $out_dir/bump_pads.txt w]
puts $pads [format "%-4s %-5s %9s %9s" net layer x_um y_um]
for {set column 0} {$bump_origin + $column * $bump_pitch + $pad_size / 2 <= $die_width} {incr column} {
  set net [expr {$column % 2 ? "VSS" : "VDD"}]
  set x [expr {$bump_origin + $column * $bump_pitch}]
  for {set row 0} {$bump_origin + $row * $bump_pitch + $pad_size / 2 <= $die_top} {incr row} {
    set y [expr {$bump_origin + $row * $bump_pitch}]
    foreach shift $pad_straps {
      foreach lift {-7.0 0.0 7.0} {
        puts $pads [format "%-4s %-5s %9.3f %9.3f" $net M9 [expr {$x + $shift}] [expr {$y + $lift}]]
      }
    }
  }
}
close $pads

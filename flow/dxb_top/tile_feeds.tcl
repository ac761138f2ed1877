# ============================================================================
# tile_feeds.tcl : feed buffers over the tiles' broadcast inputs
# ============================================================================

# A net that reaches four or more tiles (the configuration bus, cg_open,
# margin, test_mode) had its trunk routed along the tiles' north edge, where
# the gcells lie half over the tiles, and the configuration bus alone left
# about 30,000 units of overflow there. Each tile input of such a net gets a
# buffer just above its pin, so the trunk joins the buffers inside the strip.
# The buffers of each net stand one row above those of the net before, over
# 24 rows, so that the trunks of a bus run on different tracks.
set block [ord::get_db_block]
set feed_master  [[ord::get_db] findMaster $feed_buffer]
set strip_bottom [expr {$tile_y + [microns [[[ord::get_db] findMaster $tile_master] getHeight]]}]

set feeds 0
set fed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set pins {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] < 4} continue

  set y [dbu [expr {$strip_bottom + 1.0 + ($fed_nets % 24) * $row_height * 2}]]
  incr fed_nets
  foreach iterm $pins {
    set name "tile_feed_[incr feeds]"
    set buffer [odb::dbInst_create $block $feed_master $name]
    set leaf [odb::dbNet_create $block ${name}_net]
    $iterm disconnect
    $iterm connect $leaf
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    set box [$iterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] $y
    $buffer setPlacementStatus PLACED
  }
}
puts "tile feeds: $feeds buffers on $fed_nets nets"
global_connect
detailed_placement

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

# A net that a tie cell drives gets no feed buffers: its tile inputs are
# given a tie cell each below (run 23: one TIELO reached 32 feed buffers
# across the strip, 2.5 ns slew)
proc tie_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set feeds 0
set fed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [tie_driven $net]} continue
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

# A tie cell for each load of a tie net, next to it, since the resizer
# repairs no constant net
foreach {cell port} {TIELOx1_ASAP7_75t_R L TIEHIx1_ASAP7_75t_R H} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 2 $library/$cell/$port
}
global_connect
detailed_placement

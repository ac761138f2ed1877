# ============================================================================
# flat_timing.tcl : one mode and corner of the flat timing
# ============================================================================

set mode         $::env(FLAT_MODE)
set corner       $::env(FLAT_CORNER)
set session_dir  $::env(FLAT_SESSION_DIR)
set lib_dir      $::env(FLAT_LIB_DIR)
set top_netlist  $::env(FLAT_TOP_NETLIST)
set tile_netlist $::env(FLAT_TILE_NETLIST)
set top_spef     $::env(FLAT_TOP_SPEF)
set tile_spef    $::env(FLAT_TILE_SPEF)
set placed       $::env(FLAT_PLACED)
set path_count   10

file mkdir $session_dir
set result [open $session_dir/result.txt w]

proc record {key args} {
  global result
  puts $result [string trimright "$key [join $args]"]
  flush $result
}

# Time stamp in the log at the start of each step
proc step {name} {
  puts "step $name at [clock format [clock seconds] -format %T]"
}

proc give_up {message} {
  record fail $message
  puts stderr "flat_timing: $message"
  exit 1
}

proc in_ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

record mode $mode
record corner $corner

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
step libraries
source flow/lib/platform.tcl

# Timing groups on output ports of a few kit cells
suppress_msg 1212

set vt_list {R L SL}
foreach lib [liberty_files $lib_dir $corner $vt_list] {
  if {![file exists $lib]} {
    give_up "Liberty file $lib is missing"
  }
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
step netlists
foreach netlist [list $tile_netlist $top_netlist] {
  if {![file exists $netlist]} {
    give_up "netlist $netlist is missing"
  }
  read_verilog $netlist
}
if {![link_design dxb_top]} {
  give_up "dxb_top does not link"
}

# Every leaf must be a kit cell with timing. The tile has no Liberty view
# here, so a tile that is not read as gates would show as a black box. Taps,
# fillers and decaps have no Liberty cell and are counted apart.
step cells
set unlinked {}
set leaf_count 0
set physical_count 0
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} continue
  if {[get_property $instance liberty_cell] ne "NULL"} {
    incr leaf_count
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$} [get_property $instance ref_name]]} {
    incr physical_count
  } else {
    lappend unlinked "[get_full_name $instance] ([get_property $instance ref_name])"
  }
}
record leaf_cells $leaf_count
record physical_cells $physical_count
if {[llength $unlinked]} {
  give_up "[llength $unlinked] cells without a Liberty cell, first [lindex $unlinked 0]"
}

set tiles [lsort -dictionary [lmap tile [get_cells -filter "ref_name == dxb_tile" *] {get_full_name $tile}]]
if {[llength $tiles] != 8} {
  give_up "[llength $tiles] instances of dxb_tile, not 8"
}
foreach tile $tiles {
  if {![get_property [get_cells $tile] is_hierarchical]} {
    give_up "$tile is not a gate netlist"
  }
  record tile_cells $tile [llength [get_cells $tile/*]]
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Hierarchy in a flat layout's names is kept by the divider that each SPEF
# declares, which can differ from the netlist's. A SPEF that names an
# instance, pin or net that the netlist lacks belongs to another netlist.
proc read_parasitics {file args} {
  if {![file exists $file]} {
    give_up "SPEF $file is missing"
  }
  set stream [open $file]
  set divider /
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    if {[string match {\*D_NET*} $line]} break
  }
  close $stream

  sta::set_path_divider $divider
  sta::redirect_string_begin
  set status [read_spef {*}$args $file]
  set messages [sta::redirect_string_end]
  sta::set_path_divider /
  puts -nonewline $messages
  if {!$status} {
    give_up "SPEF $file could not be read"
  }
  set warnings [regexp -all -inline -line {^Warning.*$} $messages]
  if {[llength $warnings]} {
    give_up "SPEF $file $args does not match the netlist ([llength $warnings] warnings, first: [lindex $warnings 0])"
  }
}

# ----------------------------------------------------------------------------
# Nets across the tile boundary
# ----------------------------------------------------------------------------

# A net that crosses a tile pin is in two files, the top's part in the top's
# SPEF and the tile's part in the tile's, and the timer keeps only the network
# read last. The two parts are joined at the tile pin into one network per
# net, written to boundary.spef and read after both files, so that no load
# beyond a tile pin loses its wire.

# SPEF names keep their backslashes, so lines are split on blanks and never
# read as Tcl lists
proc words {line} {
  regexp -all -inline {\S+} $line
}

# Header, name map and the nets that keep selects, of one SPEF
proc scan_spef {file keep} {
  set stream [open $file]
  set header {}
  set names {}
  set ports {}
  set nets {}
  set section header
  set block {}
  while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {$line eq ""} continue
    switch -glob -- $line {
      {\*NAME_MAP} { set section names; continue }
      {\*PORTS} { set section ports; continue }
      {\*POWER_NETS} - {\*GROUND_NETS} { set section other; continue }
      {\*D_NET *} { set section net; set block [list $line]; continue }
    }
    switch $section {
      header {
        lappend header $line
      }
      names {
        if {[regexp {^\*(\d+)\s+(\S+)$} $line -> index name]} {
          dict set names $index $name
        }
      }
      ports {
        dict set ports [string map {\\ {}} [resolve_name $names [lindex [words $line] 0]]] 1
      }
      net {
        lappend block $line
        if {$line eq "*END"} {
          set name [resolve_name $names [lindex [words [lindex $block 0]] 1]]
          if {[{*}$keep $names $block]} {
            dict set nets $name $block
          }
          set section between
        }
      }
    }
  }
  close $stream
  return [dict create header $header names $names ports $ports nets $nets]
}

proc resolve_name {names token} {
  if {[regexp {^\*(\d+)(.*)$} $token -> index rest] && [dict exists $names $index]} {
    return "[dict get $names $index]$rest"
  }
  return $token
}

proc header_value {spef key} {
  foreach line [dict get $spef header] {
    set fields [words $line]
    if {[lindex $fields 0] eq $key} {
      return [lrange $fields 1 end]
    }
  }
  return ""
}

# Connections of a net block as {kind name} pairs, names resolved
proc connections {names block} {
  set found {}
  foreach line $block {
    if {[regexp {^\*([PI])\s+(\S+)} $line -> kind name]} {
      lappend found $kind [resolve_name $names $name]
    }
  }
  return $found
}

proc keep_tile_port_net {names block} {
  foreach {kind name} [connections $names $block] {
    if {$kind eq "P"} {
      return 1
    }
  }
  return 0
}

proc keep_top_boundary_net {names block} {
  foreach {kind name} [connections $names $block] {
    if {$kind eq "I" && [regexp {^u_tile\d+:} $name]} {
      return 1
    }
  }
  return 0
}

# The tile's part of a net, named as seen from the top
proc tile_node {tile divider port_names net top_net offset names token} {
  set node [resolve_name $names $token]
  if {[dict exists $port_names [string map {\\ {}} $node]]} {
    return "$tile:$node"
  }
  if {[regexp {^(.*):(\d+)$} $node -> owner index] && $owner eq $net} {
    return "$top_net:[expr {$offset + $index}]"
  }
  if {[string first : $node] >= 0} {
    return "$tile$divider$node"
  }
  give_up "node $node of the tile net $net is neither a pin nor a port"
}

proc write_boundary_spef {top_file tile_file out_file} {
  set tile_spef [scan_spef $tile_file keep_tile_port_net]
  set top_spef  [scan_spef $top_file keep_top_boundary_net]

  set divider [header_value $top_spef *DIVIDER]
  foreach key {*DIVIDER *DELIMITER *BUS_DELIMITER *T_UNIT *C_UNIT *R_UNIT} {
    if {[header_value $top_spef $key] ne [header_value $tile_spef $key]} {
      give_up "$top_file and $tile_file differ in $key"
    }
  }
  if {[header_value $top_spef *DELIMITER] ne ":"} {
    give_up "$top_file does not use ':' between instance and pin"
  }

  # Tile nets by the port that they reach
  set tile_names [dict get $tile_spef names]
  set port_net {}
  dict for {net block} [dict get $tile_spef nets] {
    foreach {kind name} [connections $tile_names $block] {
      if {$kind eq "P"} {
        dict set port_net [string map {\\ {}} $name] $net
      }
    }
  }
  set port_names $port_net

  set out [open $out_file w]
  foreach line [dict get $top_spef header] {
    puts $out $line
  }
  set top_names [dict get $top_spef names]
  set count 0
  dict for {top_net block} [dict get $top_spef nets] {
    # Tile parts of this net, each once
    set parts {}
    foreach {kind name} [connections $top_names $block] {
      if {$kind eq "I" && [regexp {^(u_tile\d+):(.*)$} $name -> tile pin]} {
        set pin [string map {\\ {}} $pin]
        if {![dict exists [dict get $tile_spef ports] $pin]} {
          give_up "$tile_file has no port $pin, which $top_net reaches"
        }
        # A port that nothing inside the tile reads has no net there
        if {![dict exists $port_net $pin]} {
          continue
        }
        dict set parts [list $tile [dict get $port_net $pin]] 1
      }
    }

    set conn {}
    set caps {}
    set resistors {}
    set total [lindex [words [lindex $block 0]] 2]
    set section ""
    foreach line [lrange $block 1 end-1] {
      if {$line in {*CONN *CAP *RES}} {
        set section $line
        continue
      }
      set fields [lmap field [words $line] {resolve_name $top_names $field}]
      switch $section {
        *CONN { lappend conn $fields }
        *CAP  { lappend caps [lrange $fields 1 end] }
        *RES  { lappend resistors [lrange $fields 1 end] }
      }
    }

    set offset 0
    foreach part [dict keys $parts] {
      lassign $part tile net
      incr offset 1000000
      set tile_block [dict get $tile_spef nets $net]
      set total [expr {$total + [lindex [words [lindex $tile_block 0]] 2]}]
      set section ""
      foreach line [lrange $tile_block 1 end-1] {
        if {$line in {*CONN *CAP *RES}} {
          set section $line
          continue
        }
        set fields [words $line]
        switch $section {
          *CONN {
            if {[lindex $fields 0] eq "*I"} {
              lappend conn [lreplace $fields 1 1 [tile_node $tile $divider $port_names $net $top_net \
                $offset $tile_names [lindex $fields 1]]]
            }
          }
          *CAP - *RES {
            set nodes [lmap token [lrange $fields 1 end-1] {
              tile_node $tile $divider $port_names $net $top_net $offset $tile_names $token
            }]
            set entry [concat $nodes [lindex $fields end]]
            if {$section eq "*CAP"} {
              lappend caps $entry
            } else {
              lappend resistors $entry
            }
          }
        }
      }
    }

    puts $out "\n*D_NET $top_net $total\n*CONN"
    foreach fields $conn {
      puts $out [join $fields]
    }
    puts $out "*CAP"
    set index 0
    foreach fields $caps {
      puts $out "[incr index] [join $fields]"
    }
    puts $out "*RES"
    set index 0
    foreach fields $resistors {
      puts $out "[incr index] [join $fields]"
    }
    puts $out "*END"
    incr count
  }
  close $out
  return $count
}

proc read_all_parasitics {} {
  global tiles tile_spef top_spef session_dir
  foreach tile $tiles {
    read_parasitics $tile_spef -path $tile
  }
  read_parasitics $top_spef
  read_parasitics $session_dir/boundary.spef
}

step parasitics
if {!$placed} {
  record boundary_nets [write_boundary_spef $top_spef $tile_spef $session_dir/boundary.spef]
  read_all_parasitics
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
step constraints
set sdc constraints/dxb_top/$mode.sdc
if {![file exists $sdc]} {
  give_up "SDC $sdc is missing"
}

# Placed netlists have no clock tree, so their clocks stay ideal
if {!$placed} {
  set ::clock_tree_built 1
}
source $sdc
if {!$placed} {
  set_propagated_clock [all_clocks]
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The SDC's port loads reach a port net's delay only once its parasitics are
# read again, and every port net is the top's
if {!$placed} {
  read_parasitics $top_spef
  read_parasitics $session_dir/boundary.spef
}

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
step annotation
if {!$placed} {
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    give_up "report_parasitic_annotation gave no counts"
  }
  # A driver whose pin is on no net (the clock tree's dummy loads, clkload*,
  # leave their outputs open) has no wire to annotate. Such pins are counted
  # apart; every other unannotated driver counts as missing parasitics.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set listing [sta::redirect_string_end]
  # The listing names the unannotated drivers under its first count, then
  # the partially annotated drivers with their unannotated loads under the
  # second; only the first part is read here
  set listed 0
  set open_outputs 0
  set section 0
  foreach line [split $listing \n] {
    set name [string trim $line]
    if {[string match "Found *" $name]} {
      incr section
      continue
    }
    if {$name eq "" || $section != 1} continue
    set pin [get_pins -quiet $name]
    if {$pin eq "" && [get_ports -quiet $name] eq ""} {
      give_up "unannotated driver '$name' is neither a pin nor a port"
    }
    incr listed
    if {$pin ne "" && [$pin net] eq "NULL"} {
      incr open_outputs
    }
  }
  if {$listed != $unannotated} {
    give_up "report_parasitic_annotation listed $listed unannotated drivers, counted $unannotated"
  }
  set drivers 0
  foreach pin [get_pins -hierarchical -filter "direction == output" *] {
    if {![get_property $pin is_hierarchical]} {
      incr drivers
    }
  }
  incr drivers [llength [all_inputs]]
  record drivers [expr {$drivers - $open_outputs}]
  record open_outputs $open_outputs
  # Open outputs are annotated by neither count below; partially annotated
  # drivers always lie on a net
  record unannotated [expr {$unannotated - $open_outputs}]
  record partially_annotated $partial
  set annotation_file [open $session_dir/annotation.rpt w]
  puts $annotation_file $listing
  close $annotation_file
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
step slack
record setup_wns [in_ps [sta::worst_slack_cmd max]]
record setup_tns [in_ps [sta::total_negative_slack_cmd max]]
record hold_wns  [in_ps [sta::worst_slack_cmd min]]
record hold_tns  [in_ps [sta::total_negative_slack_cmd min]]

check_setup -verbose -unconstrained_endpoints > $session_dir/unconstrained.rpt
set unconstrained 0
set stream [open $session_dir/unconstrained.rpt]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s+\S} $line]} {
    incr unconstrained
  }
}
close $stream
record unconstrained $unconstrained

# ----------------------------------------------------------------------------
# Worst paths by place
# ----------------------------------------------------------------------------

# A path inside a tile starts and ends in one tile, a boundary path passes a
# tile pin, and a top path starts and ends outside the tiles. Each path is
# kept as text, because the next search frees its path ends.
proc worst_paths {side args} {
  global path_count
  set found {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count $path_count \
                      -endpoint_path_count 1 -sort_by_slack {*}$args] {
    lappend found [list [sta::time_sta_ui [$path_end slack]] \
      [get_full_name [[[$path_end path] start_path] pin]] [get_full_name [$path_end pin]]]
  }
  return $found
}

proc record_paths {group side paths} {
  global path_count
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  foreach entry [lrange [lsort -real -index 0 $paths] 0 [expr {$path_count - 1}]] {
    lassign $entry slack start end
    record path $group $check [format %.1f $slack] $start $end
  }
}

step paths
set register_names [lmap cell [all_registers -cells] {get_full_name $cell}]
set top_registers  [get_cells -quiet [lsearch -all -inline -not -glob $register_names u_tile*]]
set tile_pins      [get_pins -of_objects [get_cells $tiles]]

foreach side {max min} {
  step "boundary $side"
  record_paths boundary $side [worst_paths $side -through $tile_pins]
  report_checks -path_delay $side -through $tile_pins -group_path_count $path_count \
    -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance input_pin} > $session_dir/boundary_$side.rpt

  step "inside $side"
  set inside {}
  foreach tile $tiles {
    set own [get_cells [lsearch -all -inline -glob $register_names $tile/*]]
    lappend inside {*}[worst_paths $side -from $own -to $own]
  }
  record_paths inside $side $inside

  step "top $side"
  record_paths top $side [worst_paths $side -from [concat $top_registers [all_inputs]] \
    -to [concat $top_registers [all_outputs]]]
}

record done
close $result

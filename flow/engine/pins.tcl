source flow/engine/settings.tcl
set read_lefs 0
source flow/common/libraries.tcl
source flow/engine/macros.tcl
read_db $build_dir/pdn.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc um { value } {
  return [ord::dbu_to_microns $value]
}
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]

proc ports_matching { patterns } {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$::block getBTerms] {
      if { [string match $pattern [$bterm getName]] } {
        lappend matched [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Tracks of a layer along one axis between low and high, leaving out those
# within clearance of a supply wire on the layer.
proc free_tracks { layer_name axis low high clearance } {
  set layer [$::tech findLayer $layer_name]
  set grid [$::block findTrackGrid $layer]
  if { $axis eq "y" } {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set blocked {}
  foreach net [$::block getNets] {
    if { ![$net isSpecial] } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if { [$wire isVia] || [$wire getTechLayer] ne $layer } {
          continue
        }
        if { $axis eq "y" } {
          lappend blocked [list [um [$wire yMin]] [um [$wire yMax]]]
        } else {
          lappend blocked [list [um [$wire xMin]] [um [$wire xMax]]]
        }
      }
    }
  }
  set free {}
  foreach track $tracks {
    set position [um $track]
    if { $position < $low || $position > $high } {
      continue
    }
    set clear 1
    foreach span $blocked {
      if { $position > [lindex $span 0] - $clearance && $position < [lindex $span 1] + $clearance } {
        set clear 0
        break
      }
    }
    if { $clear } {
      lappend free $position
    }
  }
  return $free
}

# Spread the names evenly over the free tracks, in order.
proc spread { names tracks } {
  set count [llength $names]
  if { $count > [llength $tracks] } {
    utl::error FLW 110 "$count pins for [llength $tracks] free tracks"
  }
  set step [expr { double([llength $tracks] - 1) / max(1, $count - 1) }]
  set placed {}
  for { set i 0 } { $i < $count } { incr i } {
    lappend placed [lindex $names $i] [lindex $tracks [expr { int(round($i * $step)) }]]
  }
  return $placed
}

proc edge_pins { placed layer edge } {
  set size [um [[$::tech findLayer $layer] getWidth]]
  foreach { name position } $placed {
    switch $edge {
      west { set location [list 0 $position]; set pin_size [list 0.48 $size] }
      east { set location [list $::die_width $position]; set pin_size [list 0.48 $size] }
      south { set location [list $position 0]; set pin_size [list $size 0.48] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $pin_size \
      -force_to_die_boundary -placed_status
  }
}

proc macros_named { name } {
  set found {}
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] getName] eq $name } {
      lappend found $inst
    }
  }
  return $found
}

# RING PINS
# West inputs and east outputs share offsets and layers, so that engines abut:
# the feed ring on M4, the result ring on M6. They sit within the band's height,
# clear of the base buffers in the west corners.
set band_low 0.0
set band_high $die_height
foreach tile [macros_named aln_tile] {
  set box [$tile getBBox]
  if { [um [$box yMin]] < $die_height / 2 } {
    set band_low [expr { max($band_low, [um [$box yMax]]) }]
  } else {
    set band_high [expr { min($band_high, [um [$box yMin]]) }]
  }
}
set west_macros_x 0.0
foreach buffer [macros_named fakeram_256x64] {
  set box [$buffer getBBox]
  set west_macros_x [expr { max($west_macros_x, [um [$box xMax]]) }]
  if { [um [$box yMax]] < $die_height / 2 } {
    set band_low [expr { max($band_low, [um [$box yMax]]) }]
  } else {
    set band_high [expr { min($band_high, [um [$box yMin]]) }]
  }
}
set ring_low [expr { $band_low + 2.0 }]
set ring_high [expr { $band_high - 2.0 }]

foreach { ring layer } [list feed $feed_layer result $result_layer] {
  set tracks [free_tracks $layer y $ring_low $ring_high $strap_clearance]
  set inputs [ports_matching [list ${ring}_in_data* ${ring}_in_engine* ${ring}_in_valid]]
  set outputs [ports_matching [list ${ring}_out_data* ${ring}_out_engine* ${ring}_out_valid]]
  set west [spread $inputs $tracks]
  set east [spread $outputs $tracks]
  edge_pins $west $layer west
  edge_pins $east $layer east
}

# SOUTH PINS UNDER THE WEST REGION
# Test, configuration clock and reset, and the register port, between the
# reference buffers and the first tile.
set first_tile_x $die_width
foreach tile [macros_named aln_tile] {
  set first_tile_x [expr { min($first_tile_x, [um [[$tile getBBox] xMin]]) }]
}
set south_west [ports_matching { test_mode scan_en scan_in* scan_out* cfg_rst_n cfg_clk reg_req reg_write \
  reg_addr* reg_wdata* reg_ack reg_rdata* }]
set tracks [free_tracks $south_layer x [expr { $west_macros_x + 1.0 }] [expr { $first_tile_x - 1.0 }] $strap_clearance]
edge_pins [spread $south_west $tracks] $south_layer south

# CLOCK AND RESET
# The clock enters at the middle of the south edge, under the channel between
# tiles 2 and 3, and rises through it to the centre of the band.
set bottom_tiles {}
foreach tile [macros_named aln_tile] {
  if { [um [[$tile getBBox] yMin]] < $die_height / 2 } {
    lappend bottom_tiles [list [um [[$tile getBBox] xMin]] [um [[$tile getBBox] xMax]]]
  }
}
set bottom_tiles [lsort -real -index 0 $bottom_tiles]
set channel_x0 [lindex $bottom_tiles 2 1]
set channel_x1 [lindex $bottom_tiles 3 0]
set centre [expr { ($channel_x0 + $channel_x1) / 2.0 }]
set tracks [free_tracks $south_layer x [expr { $channel_x0 + 1.0 }] [expr { $channel_x1 - 1.0 }] $strap_clearance]
set tracks [lsort -real -command { apply { { a b } {
  expr { abs($a - $::centre) < abs($b - $::centre) ? -1 : 1 } } } } $tracks]
set clock_x [lindex $tracks 0]
set reset_x [lindex $tracks end]
foreach track $tracks {
  if { abs($track - $clock_x) >= 1.0 } {
    set reset_x $track
    break
  }
}
edge_pins [list clk $clock_x rst_n $reset_x] $south_layer south

# Every port must have a place by now.
set unplaced {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND" && [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] > 0 } {
  utl::error FLW 111 "ports without a place: [join $unplaced]"
}

write_db $build_dir/pins.odb

source flow/engine/settings.tcl
source flow/common/libraries.tcl
source flow/engine/macros.tcl
source flow/engine/query.tcl
read_verilog $build_dir/synth.v
link_design $design

set block [ord::get_db_block]
proc um { value } {
  return [ord::dbu_to_microns $value]
}

# Round down to a multiple of step, in microns.
proc snap { value step } {
  return [expr { floor($value / $step + 1e-6) * $step }]
}

# MACROS BY QUERY
set tiles [masters_named aln_tile]
set traceback_banks [masters_named fakeram_256x128]
set base_buffers [masters_named fakeram_256x64]
if { [llength $tiles] != 12 || [llength $traceback_banks] != 24 || [llength $base_buffers] != 4 } {
  utl::error FLW 100 "expected 12 tiles, 24 traceback and 4 base buffer macros,\
    found [llength $tiles], [llength $traceback_banks] and [llength $base_buffers]"
}

# Tile order follows the chain: the east outputs of tile k drive the west
# inputs of tile k+1, with no register between them.
set chain [tile_chain $tiles]

# Each tile writes its traceback word into its own pair of banks.
set tile_banks [dict create]
foreach tile $chain {
  set banks {}
  foreach load [block_loads [[$tile findITerm {tb_data[0]}] getNet] 3] {
    if { [[[$load getInst] getMaster] getName] eq "fakeram_256x128" } {
      lappend banks [$load getInst]
    }
  }
  set banks [lsort -unique $banks]
  if { [llength $banks] != 2 } {
    utl::error FLW 103 "[$tile getName] writes [llength $banks] traceback banks"
  }
  dict set tile_banks $tile [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $banks]
}

# Feed word bits 62:0 carry query bases and 125:63 reference bases, so the
# buffers that feed bit 0 reaches are the query buffers.
set reached {}
foreach load [block_loads [[$block findBTerm {feed_in_data[0]}] getNet] 8] {
  if { [string match wd_in* [[$load getMTerm] getName]] } {
    lappend reached [$load getInst]
  }
}
set query_buffers {}
set reference_buffers {}
foreach buffer $base_buffers {
  if { [lsearch -exact $reached $buffer] >= 0 } {
    lappend query_buffers $buffer
  } else {
    lappend reference_buffers $buffer
  }
}
if { [llength $query_buffers] != 2 || [llength $reference_buffers] != 2 } {
  utl::error FLW 105 "found [llength $query_buffers] query and [llength $reference_buffers] reference buffers"
}

# OUTLINE
# The wider of the SRAM row and the tile rows sets the width. The SRAM row holds
# twelve pairs of banks, each pair an MY and an R0 macro whose pin edges share
# one channel. Tile rows narrower than the SRAM row are centred on it, as long
# as they end 10 to 20 um short of the east edge.
set site_width 0.054
set row_height 0.27
set margin $core_margin
set tile_width [um [[[lindex $tiles 0] getMaster] getWidth]]
set tile_height [um [[[lindex $tiles 0] getMaster] getHeight]]
set bank_width [um [[[lindex $traceback_banks 0] getMaster] getWidth]]
set bank_height [um [[[lindex $traceback_banks 0] getMaster] getHeight]]
set buffer_height [um [[[lindex $base_buffers 0] getMaster] getHeight]]

set pair_width [expr { 2 * $bank_width + $pin_channel }]
set sram_row_width [expr { 12 * $pair_width }]
set tile_span [expr { 6 * $tile_width + 5 * $tile_channel }]
lassign $tile_east_gap least_east_gap most_east_gap
set east_gap [expr { ($least_east_gap + $most_east_gap) / 2.0 }]
set content [expr { max($sram_row_width + $east_strip + $margin, $tile_span + $east_gap) }]
set core_width [expr { ceil(($west_region + $content - $margin) / $site_width - 1e-6) * $site_width }]
# The grid's M5 strap pairs repeat every 5.4 um from the core's west edge. A pair that the east
# core edge cuts loses the vias down to the rails (PDN-0195 at 167 places), so the core widens
# by whole sites until its edge clears the pair by 0.1 um.
set strap_pair { 0.24 0.552 }
while { 1 } {
  set phase [expr { fmod($core_width, 5.4) }]
  if { $phase <= [lindex $strap_pair 0] - 0.1 || $phase >= [lindex $strap_pair 1] + 0.1 } {
    break
  }
  set core_width [expr { $core_width + $site_width }]
}
set die_width [expr { $core_width + 2 * $margin }]
set row_x0 [expr { $margin + $west_region }]
set row_x1 [expr { $margin + $core_width - $east_strip }]
set tiles_x0 [expr { $row_x0 + max(0.0, ($sram_row_width - $tile_span) / 2.0) }]
set tiles_x0 [expr { min(max($tiles_x0, $die_width - $most_east_gap - $tile_span), $die_width - $least_east_gap - $tile_span) }]

# Standard cell rows above and below the SRAM row hold the top's side of the
# tile ports, the bank select and the SRAM input hold buffers.
set core_height [snap [expr { 2 * ($tile_height + $row_height) + $bank_height + 2 * $band_rows }] $row_height]
set die_height [expr { $core_height + 2 * $margin }]
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr { $margin + $core_width }]
set core_y1 [expr { $margin + $core_height }]

if { $die_width * $die_height > $die_area_limit } {
  utl::error FLW 106 [format "die %.2f x %.2f um (%.0f um2) exceeds the outline of %.0f um2" \
    $die_width $die_height [expr { $die_width * $die_height }] $die_area_limit]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# TILES
# Bottom row: tiles 0 to 5 west to east at R0. Top row: tiles 6 to 11 east to
# west at R180, so both rows face the band and the chain turns at the east end.
# place_macro moves each macro by up to a track pitch to put its pins on track,
# so the tiles keep one standard cell row from the core edge.
set bottom_y [expr { $core_y0 + $row_height }]
set top_y [expr { $core_y1 - $row_height - $tile_height }]
for { set column 0 } { $column < 6 } { incr column } {
  set x [expr { $tiles_x0 + $column * ($tile_width + $tile_channel) }]
  place_macro -macro_name [[lindex $chain $column] getName] -location [list $x $bottom_y] -orientation R0
  place_macro -macro_name [[lindex $chain [expr { 11 - $column }]] getName] -location [list $x $top_y] \
    -orientation R180
}

# TRACEBACK BANKS
# Each tile's pair sits under its own column, the bottom and the top tile of a
# column side by side. In each column the tile whose traceback pins lie further
# west takes the west pair. Where pairs would overlap, they are pushed apart as
# little as the SRAM row's bounds allow.
proc pin_centre_x { inst pattern } {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if { [string match $pattern [[$iterm getMTerm] getName]] } {
      set box [$iterm getBBox]
      set sum [expr { $sum + ([$box xMin] + [$box xMax]) / 2.0 }]
      incr count
    }
  }
  return [um [expr { round($sum / $count) }]]
}

set band_y0 [um [[[lindex $chain 0] getBBox] yMax]]
set band_y1 [um [[[lindex $chain 11] getBBox] yMin]]
set sram_y [expr { ($band_y0 + $band_y1 - $bank_height) / 2.0 }]
set pair_tiles {}
set ideal {}
for { set column 0 } { $column < 6 } { incr column } {
  set bottom [lindex $chain $column]
  set top [lindex $chain [expr { 11 - $column }]]
  if { [pin_centre_x $top {tb_data*}] < [pin_centre_x $bottom {tb_data*}] - 0.5 } {
    lappend pair_tiles $top $bottom
  } else {
    lappend pair_tiles $bottom $top
  }
  set box [$bottom getBBox]
  set centre [um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  lappend ideal [expr { $centre - $pair_width }] $centre
}

# Overlapping pairs merge into a block placed at the mean of its members'
# wishes, then the row's bounds push blocks inwards.
set blocks {}
for { set pair 0 } { $pair < 12 } { incr pair } {
  lappend blocks [list $pair 1 [lindex $ideal $pair]]
  while { [llength $blocks] > 1 } {
    lassign [lindex $blocks end-1] first count x
    lassign [lindex $blocks end] next next_count next_x
    if { $next_x >= $x + $count * $pair_width } {
      break
    }
    set total [expr { $count + $next_count }]
    set sum 0.0
    for { set k 0 } { $k < $total } { incr k } {
      set sum [expr { $sum + [lindex $ideal [expr { $first + $k }]] - $k * $pair_width }]
    }
    set blocks [lreplace $blocks end-1 end [list $first $total [expr { $sum / $total }]]]
  }
}
set pair_x {}
foreach block $blocks {
  lassign $block first count x
  for { set k 0 } { $k < $count } { incr k } {
    lappend pair_x [expr { $x + $k * $pair_width }]
  }
}
for { set pair 0 } { $pair < 12 } { incr pair } {
  set low [expr { $pair == 0 ? $row_x0 : [lindex $pair_x [expr { $pair - 1 }]] + $pair_width }]
  lset pair_x $pair [expr { max([lindex $pair_x $pair], $low) }]
}
for { set pair 11 } { $pair >= 0 } { incr pair -1 } {
  set high [expr { $pair == 11 ? $row_x1 - $pair_width : [lindex $pair_x [expr { $pair + 1 }]] - $pair_width }]
  lset pair_x $pair [expr { min([lindex $pair_x $pair], $high) }]
}

set pin_channels {}
for { set pair 0 } { $pair < 12 } { incr pair } {
  lassign [dict get $tile_banks [lindex $pair_tiles $pair]] west_bank east_bank
  set x [lindex $pair_x $pair]
  place_macro -macro_name [$west_bank getName] -location [list $x $sram_y] -orientation MY
  place_macro -macro_name [$east_bank getName] -location [list [expr { $x + $bank_width + $pin_channel }] $sram_y] \
    -orientation R0
  lappend pin_channels [list $west_bank $east_bank]
}

# BASE BUFFERS
# Query buffers at the north-west corner next to tile 11's band end, reference
# buffers at the south-west corner next to tile 0's. Pins face east, toward
# the streamer. The two of each pair stand four rows apart: abutted, the router
# left M4 spacing violations between their pin shapes and the blockage edges
# (run engine-24pe-col).
set buffer_gap [expr { 4 * $row_height }]
set y [expr { $core_y0 + $row_height }]
foreach buffer $reference_buffers {
  place_macro -macro_name [$buffer getName] -location [list $core_x0 $y] -orientation MY
  set y [expr { $y + $buffer_height + $buffer_gap }]
}
set y [expr { $core_y1 - $row_height - $buffer_height }]
foreach buffer $query_buffers {
  place_macro -macro_name [$buffer getName] -location [list $core_x0 $y] -orientation MY
  set y [expr { $y - $buffer_height - $buffer_gap }]
}

foreach inst [concat $tiles $traceback_banks $base_buffers] {
  $inst setPlacementStatus FIRM
}

# ROWS, CHANNELS AND TAPS
# Every macro's halo is a hard blockage, so that global placement keeps out of
# it too. The pin channels carry 534 SRAM pins each, so global placement keeps
# out of them, and only legalization may put hold buffers there.
foreach inst [concat $tiles $traceback_banks $base_buffers] {
  set box [$inst getBBox]
  create_blockage -region [list [expr { [um [$box xMin]] - $macro_halo }] [expr { [um [$box yMin]] - $macro_halo }] \
    [expr { [um [$box xMax]] + $macro_halo }] [expr { [um [$box yMax]] + $macro_halo }]]
}
foreach pair $pin_channels {
  lassign $pair west_bank east_bank
  set box [$west_bank getBBox]
  set x0 [expr { [um [$box xMax]] + $macro_halo }]
  set x1 [expr { [um [[$east_bank getBBox] xMin]] - $macro_halo }]
  create_blockage -region [list $x0 [um [$box yMin]] $x1 [um [$box yMax]]] -soft
}

tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# MACRO TABLE
file mkdir $build_dir/reports
set report [open $build_dir/reports/floorplan.rpt w]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts $report [format "%-40s %-16s %-6s %9s %9s %9s %9s" instance master orient x0 y0 x1 y1]
foreach inst [concat $chain $traceback_banks $query_buffers $reference_buffers] {
  set box [$inst getBBox]
  puts $report [format "%-40s %-16s %-6s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
close $report

write_db $build_dir/floorplan.odb

source flow/tile/settings.tcl
source flow/common/libraries.tcl

read_verilog $build_dir/synth.v
link_design $design

# CORE SIZE
# The core is sized for the netlist after the scan swap, with an allowance for repair.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    incr flops
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
# The core side is a whole number of row pairs. Sized for 58% of the routed tile it would be
# 87.48 um, whose die exceeds the outline limit, so the largest side within the limit is taken
# and the routed tile ends slightly above 58%.
set row_pair 0.54
set side [expr {ceil(sqrt($area * (1.0 + $repair_growth) / $core_utilization) / $row_pair) * $row_pair}]
set side_limit [expr {floor((sqrt($die_area_limit) - 2 * $core_margin) / $row_pair) * $row_pair}]
set side [expr {min($side, $side_limit)}]
set die [expr {$side + 2 * $core_margin}]
puts [format "floorplan: %d instances, %d flops, cell area after scan %.1f um2" [llength [$block getInsts]] $flops $area]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um (%.0f um2), utilization %.1f%% after scan, %.1f%% expected when routed" \
  $side $side $die $die [expr {$die * $die}] [expr {100 * $area / $side / $side}] \
  [expr {100 * $area * (1 + $repair_growth) / $side / $side}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die $die] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $side}] [expr {$core_margin + $side}]]
source $platform_dir/openRoad/make_tracks.tcl

# CHAIN ENDS
# The first and the last PE drive and take the chain pins, so each is held in a square at
# its corner of the north edge, beside those pins. The rest of the chain is left to the
# placer, which lays it between them.
set pe_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^pe\\?\[(\d+)\\?\]\.element/} [$inst getName] -> pe]} {
    dict lappend pe_cells $pe $inst
  }
}
set last [expr {[dict size $pe_cells] - 1}]
set size [expr {round($chain_end_square * $dbu)}]
set core [$block getCoreArea]
foreach {name pe x} [list chain_first 0 [$core xMin] chain_last $last [expr {[$core xMax] - $size}]] {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x [expr {[$core yMax] - $size}] [expr {$x + $size}] [$core yMax]
  set group [odb::dbGroup_create $region $name]
  foreach inst [dict get $pe_cells $pe] {
    $group addInst $inst
  }
  puts "floorplan: PE $pe ([llength [dict get $pe_cells $pe]] cells) held in a $chain_end_square um square for the chain pins"
}

write_db $build_dir/floorplan.odb

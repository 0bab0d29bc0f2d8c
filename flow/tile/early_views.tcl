# Views of the tile from its clock-tree database, for placing the engine before the tile is routed.
source flow/tile/settings.tcl
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)

# ABSTRACT
if {$corner eq "abstract"} {
  read_db $build_dir/cts.odb
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  exit
}

# TIMING MODELS
# One corner a session, on placement parasitics, late and early.
set library_corners [list $corner [string toupper $corner]]
set read_lefs 0
source flow/common/libraries.tcl
source flow/common/constraints.tcl
source flow/common/views.tcl
read_db $build_dir/cts.odb
read_constraints constraints/tile_views.sdc $views/views_$corner.sdc.log
source flow/common/optimization.tcl
estimate_parasitics -placement
write_views $design $corner $views BUFx4_ASAP7_75t_R $tile_input_slew_limit

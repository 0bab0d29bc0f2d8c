source flow/tile/settings.tcl
set corner $::env(VIEW_CORNER)
set library_corners [list $corner [string toupper $corner]]
set read_lefs 0
source flow/common/libraries.tcl
source flow/common/constraints.tcl
source flow/common/views.tcl
read_db $build_dir/final.odb
read_spef $build_dir/final.spef
read_constraints constraints/tile_views.sdc $build_dir/logs/views_$corner.sdc.log

# TIMING MODELS
write_views $design $corner $build_dir BUFx4_ASAP7_75t_R $tile_input_slew_limit

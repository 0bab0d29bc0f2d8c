source flow/engine/settings.tcl
set view_corner $::env(VIEW_CORNER)
set library_corners [list $view_corner [string toupper $view_corner]]
set read_lefs 0

dict set tile_libs tt $::env(ENGINE_TILE_LIB_TT)

source flow/common/libraries.tcl
source flow/engine/macros.tcl
source flow/common/constraints.tcl
source flow/common/views.tcl
read_db $build_dir/final.odb
read_spef $build_dir/final.spef
read_constraints constraints/engine_views.sdc $build_dir/logs/views_$view_corner.sdc.log

# TIMING MODELS
# The chip's nets to the engine take the kit's limit, the default_max_transition of its libraries.
write_views $design $view_corner $build_dir BUFx4_ASAP7_75t_R 320

source flow/tile/settings.tcl
read_db $build_dir/eco.odb

# FILL
# Plain fillers in every gap, taps kept. Decap cells are left out because their M1 can
# break spacing to wires that are already routed.
filler_placement $fill_cells
check_placement -verbose
source flow/common/supplies.tcl

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [list {*}$fill_cells TAPCELL_ASAP7_75t_R] $build_dir/final.v

source flow/engine/settings.tcl
read_db $build_dir/detail_route.odb

# FILL
# Plain fillers in every gap, taps kept. Decap cells are left out because their M1 can
# break spacing to wires that are already routed.
filler_placement $fill_cells
check_placement -verbose
source flow/common/supplies.tcl

# NAMES
# The clock stages name a buffer's output net after the buffer, and a Verilog netlist cannot
# hold a wire and a cell of one name, so such nets are renamed here.
set renamed 0
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "final: $renamed nets renamed apart from the instances of the same name"

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [list {*}$fill_cells TAPCELL_ASAP7_75t_R] $build_dir/final.v

source flow/engine/settings.tcl
read_db $build_dir/eco_flavour.odb

# FILL
# Plain fillers in every gap, taps kept. Decap cells are left out because their M1 can
# break spacing to wires that are already routed.
filler_placement $fill_cells
check_placement -verbose
source flow/common/supplies.tcl

# NAMES
# A Verilog netlist cannot hold a wire and a cell of one name; the clock stages name their nets
# apart from their buffers, and a clash left by any stage stops the flow here.
set block [ord::get_db_block]
set clashes {}
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    lappend clashes [$net getName]
  }
}
if {[llength $clashes]} {
  utl::error FLW 150 "[llength $clashes] nets share a name with an instance, such as [lindex $clashes 0]"
}

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [list {*}$fill_cells TAPCELL_ASAP7_75t_R] $build_dir/final.v

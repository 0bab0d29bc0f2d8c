# LIBRARIES FOR AN OPENSTA SESSION OF ONE CORNER
# The flow's library list for the corner in $corner alone, and the kit's SRAM views, for the
# scripts that time the engine in OpenSTA (scripts/flat_timing.tcl, scripts/clock_figures.tcl).
# OpenSTA names the message filter differently from OpenROAD.
proc suppress_message {tool id} {
  suppress_msg $id
}
set library_corners [list $corner [string toupper $corner]]
set read_lefs 0
source flow/common/libraries.tcl
foreach master {fakeram_256x128 fakeram_256x64} {
  read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib
}

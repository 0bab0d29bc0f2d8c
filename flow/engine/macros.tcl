# MACRO VIEWS
# The kit's SRAMs have a typical view only, which serves every corner. The
# tile's views come from its own flow.
set sram_masters {fakeram_256x128 fakeram_256x64}
if {![info exists read_lefs] || $read_lefs} {
  foreach master $sram_masters {
    read_lef $platform_dir/lef/$master.lef
  }
  read_lef $tile_lef
}
foreach corner [dict keys $library_corners] {
  foreach master $sram_masters {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib
  }
}

# Each corner reads the tile's late model for setup and its early model for hold. A missing
# view stops the session, since without it the tiles have no timing arcs.
foreach {corner lib} $tile_libs {
  if {![dict exists $library_corners $corner]} {
    continue
  }
  set early [file rootname $lib]_early.lib
  foreach view [list $lib $early] {
    if {![file exists $view]} {
      error "macros: no $corner Liberty of aln_tile at $view"
    }
  }
  read_liberty -corner $corner -max $lib
  read_liberty -corner $corner -min $early
}

# TILE CONSTANTS
# With 24 PEs a tile fills 96 bits of its 128-bit traceback word and ties the rest low, so the
# top 32 write-data bits of every traceback bank are constant. The tiles' timing views carry no
# arc for those outputs. The engine's own timing model holds no tiles, so where the design has
# no tile instance at all (the model's harness in make views-agree) there is nothing to set; a
# tile that is there must have every bit.
if {[llength [get_cells -quiet -filter "ref_name == aln_tile" *]]} {
  for {set tile 0} {$tile < 12} {incr tile} {
    for {set bit 96} {$bit < 128} {incr bit} {
      set_case_analysis 0 [get_pins "tiles\\\[$tile\\\].tile/tb_data\[$bit\]"]
    }
  }
}

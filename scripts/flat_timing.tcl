proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

set corner [setting FLAT_CORNER ss]
if {$corner ni {ss ff}} {
  error "flat_timing: FLAT_CORNER is $corner, not ss or ff"
}
set delay [dict get {ss max ff min} $corner]
set check [dict get {ss setup ff hold} $corner]
set output_dir [setting FLAT_DIR build/flat]

# A development run before the engine is routed leaves the engine's own nets without
# parasitics. Its figures are estimates, so it never writes where the sign-off reports go.
set estimate [expr {[setting FLAT_ESTIMATE 0] ne "0"}]
if {$estimate && [file normalize $output_dir] eq [file normalize build/flat]} {
  error "flat_timing: an estimate is never written to build/flat, set FLAT_DIR"
}
set banner {}
if {$estimate} {
  set banner [list [string repeat * 96] \
    "ESTIMATE: the engine's own nets carry no parasitics (FLAT_ESTIMATE), so no figure below is a sign-off figure" \
    [string repeat * 96]]
  puts [join $banner \n]
}

# INPUTS
set engine_netlist [setting FLAT_ENGINE_NETLIST build/engine/final.v]
set engine_spef [setting FLAT_ENGINE_SPEF build/engine/final.spef]
set tile_netlist [setting FLAT_TILE_NETLIST build/tile/final.v]
set tile_spef [setting FLAT_TILE_SPEF build/tile/final.spef]
set inputs [list $engine_netlist $tile_netlist $tile_spef]
if {!$estimate} {
  lappend inputs $engine_spef
}
foreach file $inputs {
  if {![file readable $file]} {
    error "flat_timing: missing input $file"
  }
}
file mkdir $output_dir

# LIBRARIES
source flow/common/sta_libraries.tcl

# NETLISTS
read_verilog $tile_netlist
read_verilog $engine_netlist
link_design aln_engine

# Tile instance names hold brackets, which a pattern must escape.
proc tile_name {index} {
  return "tiles\[$index\].tile"
}

proc tile_pins {index pattern} {
  return [get_pins "tiles\\\[$index\\\].tile/$pattern"]
}

set tile_indices {0 1 2 3 4 5 6 7 8 9 10 11}
foreach t $tile_indices {
  set tile [get_cells -quiet "tiles\\\[$t\\\].tile"]
  if {[llength $tile] != 1 || ![get_property $tile is_hierarchical]} {
    error "flat_timing: no hierarchical instance [tile_name $t] in $engine_netlist"
  }
}
if {[llength [get_cells -quiet -hierarchical -filter "ref_name == aln_tile"]] != 12} {
  error "flat_timing: the engine does not hold exactly twelve instances of aln_tile"
}

# PARASITICS
# The engine's SPEF goes first: a tile's SPEF then joins its nets to the engine's at the tile
# pins, whereas a SPEF read later for the top would replace the joined networks.
if {!$estimate} {
  read_spef $engine_spef
}
set skipped [setting FLAT_SKIP_TILE_SPEF {}]
foreach t $tile_indices {
  if {$t in $skipped} {
    puts "flat_timing: [tile_name $t] is left without parasitics (FLAT_SKIP_TILE_SPEF)"
    continue
  }
  read_spef -path [tile_name $t] $tile_spef
}

proc capture {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message options]
  set text [sta::redirect_string_end]
  if {$failed} {
    return -options $options $message
  }
  return $text
}

# Drivers that the SPEFs left out, grouped by tile, whose names the report escapes. A driver
# with no load is not counted.
proc annotation_gaps {} {
  set text [capture {report_parasitic_annotation -report_unannotated}]
  set gaps {}
  set kind {}
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
      continue
    }
    if {[regexp {^  \S} $line] || [string trim $line] eq ""} {
      continue
    }
    if {![regexp {^ (\S.*)$} $line -> name] || $kind eq ""} {
      error "flat_timing: unparsed line of report_parasitic_annotation: $line"
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "flat_timing: report_parasitic_annotation names $name, which is not a pin"
    }
    set net [$pin net]
    if {$net eq "NULL" || $net eq "" || ![has_load $net $pin]} {
      continue
    }
    set owner [expr {[regexp {^tiles\\?\[(\d+)\\?\]\.tile/} $name -> t] ? [tile_name $t] : "top"}]
    dict lappend gaps $owner [list $kind $name]
  }
  return $gaps
}

proc has_load {net driver} {
  set pins [$net connected_pin_iterator]
  set found 0
  while {[$pins has_next]} {
    set pin [$pins next]
    if {$pin ne $driver && [$pin is_load] && ![$pin is_hierarchical]} {
      set found 1
      break
    }
  }
  $pins finish
  return $found
}

set gaps [annotation_gaps]
set annotation {}
set faults {}
foreach owner [list top {*}[lmap t $tile_indices {tile_name $t}]] {
  set missing [expr {[dict exists $gaps $owner] ? [dict get $gaps $owner] : {}}]
  set unannotated [llength [lsearch -all -index 0 $missing unannotated]]
  set partial [expr {[llength $missing] - $unannotated}]
  lappend annotation [format "%-16s %8d %8d" $owner $unannotated $partial]
  # Without the engine's SPEF every top net is open, and every net that crosses a tile pin is
  # only partly covered, so the estimate holds only the tiles' own nets to their SPEF.
  if {$estimate && ($owner eq "top" || $unannotated == 0)} {
    continue
  }
  if {$unannotated || $partial} {
    lappend faults "$owner: $unannotated drivers without parasitics and $partial partly covered, such as [lindex $missing 0 1]"
  }
}
if {[llength $faults]} {
  puts [join $annotation \n]
  error "flat_timing: parasitics incomplete\n[join $faults \n]"
}

# CONSTRAINTS
# The port budgets count from the register nearest the mean clock arrival of the engine's own
# registers, the rule of at_mean_arrival applied to the registers outside the tiles. The
# engine's sign-off sees the tiles as macros, so this is the reference it uses at this corner.
proc port_reference {clock} {
  foreach other [sta::all_clocks] {
    if {![$other is_virtual] && ![$other is_propagated]} {
      sta::set_propagated_clock $other
    }
  }
  # The timer counts an SRAM's clock pin as a register's; the sign-off command, which reads the
  # layout, leaves macros out of the mean, and so does this reference (4194 pins with them in
  # closure-rebuild's first flat run, 0.4 ps off the sign-off mean at SS).
  set found [::clock_arrival::latencies {fakeram_256x128 fakeram_256x64}]
  if {![dict exists $found $clock]} {
    error "flat_timing: $clock reaches no register"
  }
  set pins {}
  set times {}
  dict for {pin corners} [dict get $found $clock] {
    if {[string match {tiles\[*} [sta::get_full_name [$pin instance]]]} continue
    dict set pins $pin $corners
    dict for {scene time} $corners {
      dict lappend times $scene $time
    }
  }
  set means [dict map {scene values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $clock]} continue
    set off 0
    dict for {scene time} [dict get $rising $clock] {
      set off [expr {max($off, abs($time - [dict get $means $scene]))}]
    }
    lappend ranked [list $off [sta::get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    error "flat_timing: no engine register on $clock is clocked upright"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off name pin
  set mean [expr {[lindex [dict values $means] 0] * 1e12}]
  lappend ::port_references [format "%-8s %-60s mean of %d engine registers %.1f ps, reference %.1f ps off" \
    $clock $name [dict size $pins] $mean [expr {$off * 1e12}]]
  return [list -clock $clock -reference_pin $pin]
}
set port_references {}
set ::clock_tree_built 1
set sdc_log [capture {read_sdc constraints/engine_func.sdc}]
set warnings [regexp -all -inline -line {^.*(?:Warning|Error).*$} $sdc_log]
if {[llength $warnings]} {
  error "flat_timing: constraints/engine_func.sdc\n[join $warnings \n]"
}
set_propagated_clock [all_clocks]

# The clocks share no period, which OpenSTA notes at every search. Paths between them are
# bounded by set_max_delay instead.
suppress_msg 1010

set report [open $output_dir/$corner.rpt.tmp w]
if {[llength $banner]} {
  puts $report "[join $banner \n]\n"
}
puts $report "Flat timing of aln_engine at [string toupper $corner], $check checks"
puts $report "engine $engine_netlist, [expr {$estimate ? "no SPEF" : $engine_spef}]"
puts $report "tile   $tile_netlist, $tile_spef for every instance"
puts $report "\nPORT BUDGET REFERENCES"
puts $report [join $port_references \n]
puts $report "\nPARASITIC ANNOTATION (drivers with loads)"
puts $report [format "%-16s %8s %8s" owner open partly]
puts $report [join $annotation \n]

set summary {}
# A figure without a verdict is reported only.
proc judge {item value verdict limit} {
  set word [expr {$verdict eq "" ? "NOTE" : $verdict ? "PASS" : "MISS"}]
  lappend ::summary [format "%-2s %-34s %14s  %-4s  %s" $::corner $item $value $word $limit]
}

# WHOLE ENGINE
set worst [sta::worst_slack -$delay]
set total [sta::total_negative_slack -$delay]
puts $report "\nWHOLE ENGINE"
puts $report [format "%s worst slack %.1f ps, total negative slack %.1f ps" $check $worst $total]
puts $report [capture {report_checks -path_delay $delay -group_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1}]
judge "${check}_worst_slack_ps" [format %.1f $worst] [expr {$worst >= 0}] ">= 0"
judge "${check}_total_negative_slack_ps" [format %.1f $total] [expr {$total >= 0}] "= 0"

# TILE EDGES AND THE TURN
# East-going chain outputs of tile t feed tile t+1 alone, and west-going ones come back, so a
# path through one tile's outputs must end in its neighbour. A second -through at the
# neighbour's input would find nothing, because both pins lie on the same net. The next search
# frees the paths of the last, so only their figures are kept.
proc worst {pins label {ending ""}} {
  set paths [find_timing_paths -path_delay $::delay -through $pins -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    error "flat_timing: no $::check path $label"
  }
  set path [lindex $paths 0]
  set figures [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
  if {[string first $ending [lindex $figures 2]] != 0} {
    error "flat_timing: the worst $::check path $label ends at [lindex $figures 2]"
  }
  return $figures
}

puts $report "\nTILE EDGES AND THE TURN ($check slack in ps)"
puts $report [format "%-22s %9s %9s  %s" pair east-going west-going "worst path"]
set worst_edge {}
for {set t 0} {$t < 11} {incr t} {
  set next [expr {$t + 1}]
  set label [expr {$t == 5 ? "turn" : "edge"}]
  set east_pins [tile_pins $t east_*_out*]
  set west_pins [tile_pins $next west_*_out*]
  set east [worst $east_pins "from [tile_name $t] to [tile_name $next]" "[tile_name $next]/"]
  set west [worst $west_pins "from [tile_name $next] to [tile_name $t]" "[tile_name $t]/"]
  lassign $east east_slack
  lassign $west west_slack
  set pins [expr {$east_slack <= $west_slack ? $east_pins : $west_pins}]
  lassign [expr {$east_slack <= $west_slack ? $east : $west}] slack start end
  puts $report [format "tile %2d to %2d (%s)  %9.1f %9.1f  %s to %s" $t $next $label $east_slack $west_slack $start $end]
  if {![dict exists $worst_edge $label] || $slack < [lindex [dict get $worst_edge $label] 0]} {
    dict set worst_edge $label [list $slack $t $pins]
  }
}
foreach key {edge turn} {
  lassign [dict get $worst_edge $key] slack t pins
  puts $report "\nWorst $key crossing, between [tile_name $t] and [tile_name [expr {$t + 1}]]"
  puts $report [capture {report_checks -path_delay $delay -through $pins \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1}]
  judge "${check}_${key}_slack_ps" [format %.1f $slack] [expr {$slack >= 0}] ">= 0 ([tile_name $t] and [tile_name [expr {$t + 1}]])"
}

# MOVE SELECT
# The band controller's move register reaches every PE's own move registers through the
# tile's band_move pin.
puts $report "\nMOVE SELECT ($check slack in ps)"
puts $report [format "%-16s %9s  %s" tile slack "worst path"]
set worst_move {}
foreach t $tile_indices {
  lassign [worst [tile_pins $t band_move] "through [tile_name $t]/band_move" "[tile_name $t]/"] slack start end
  if {![string match *band_ctrl*band_move* $start]} {
    error "flat_timing: the worst path through [tile_name $t]/band_move starts at $start, not at the band controller's move register"
  }
  puts $report [format "%-16s %9.1f  %s to %s" [tile_name $t] $slack $start $end]
  if {$worst_move eq "" || $slack < [lindex $worst_move 0]} {
    set worst_move [list $slack $t]
  }
}
lassign $worst_move slack t
puts $report "\nWorst move select, [tile_name $t]"
puts $report [capture {report_checks -path_delay $delay -through [tile_pins $t band_move] \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1}]
judge "${check}_move_select_slack_ps" [format %.1f $slack] [expr {$slack >= 0}] ">= 0 ([tile_name $t])"

# CLOCK INSERTION
# Each clock pin's arrival midway between early and late, from the same measure as the port
# budgets. Skew and insertion are judged over the registers of both levels, those behind clock
# gates included. The SRAM clock pins are clocked ahead of their writers by design and are
# judged against them below; the tile clock pins are shown for the tiles' own trees.
set latencies [::clock_arrival::latencies]
set sram_arrivals {}
set register_arrivals {}
puts $report "\nCLOCK INSERTION (ps from the clock pin, arrival midway between early and late)"
puts $report [format "%-8s %-22s %8s %8s %8s %8s %8s" clock sinks count min max mean spread]
# Whether a clock pin's net is driven through buffers and inverters from a clock gate, by net.
set gate_memo {}
proc behind_gate {pin} {
  set net [$pin net]
  if {$net eq "NULL" || $net eq ""} {
    return 0
  }
  set name [sta::get_full_name $net]
  if {[dict exists $::gate_memo $name]} {
    return [dict get $::gate_memo $name]
  }
  set gated 0
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {![$other is_driver] || [$other is_hierarchical] || [$other is_top_level_port]} continue
    set cell [get_property [$other instance] ref_name]
    if {[string match ICG* $cell]} {
      set gated 1
    } elseif {[string match BUF* $cell] || [string match INV* $cell]} {
      set gated [behind_gate [sta::find_pin [sta::get_full_name [$other instance]]/A]]
    }
    break
  }
  $pins finish
  dict set ::gate_memo $name $gated
  return $gated
}

proc spread_line {clock group times} {
  return [format "%-8s %-22s %8d %8.1f %8.1f %8.1f %8.1f" $clock $group [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
}
foreach clock [lsort [dict keys $latencies]] {
  set groups [dict create "top registers" {} "top gated registers" {} "tile registers" {} "SRAM clock pins" {}]
  dict for {pin corners} [dict get $latencies $clock] {
    set time [expr {[dict get $corners $corner] * 1e12}]
    set instance [sta::get_full_name [$pin instance]]
    if {[string match fakeram_* [[[$pin instance] cell] name]]} {
      dict lappend groups "SRAM clock pins" $time
      dict set sram_arrivals $instance $time
    } elseif {[string match tiles\\\[* $instance]} {
      dict lappend groups "tile registers" $time
      dict set register_arrivals $instance $time
    } else {
      set gated [behind_gate $pin]
      dict lappend groups [expr {$gated ? "top gated registers" : "top registers"}] $time
      dict set register_arrivals $instance $time
    }
  }
  set registers {}
  dict for {group times} $groups {
    if {[llength $times]} {
      puts $report [spread_line $clock $group $times]
      if {$group ne "SRAM clock pins"} {
        lappend registers {*}$times
      }
    }
  }
  if {![llength $registers]} {
    error "flat_timing: $clock reaches no register"
  }
  puts $report [spread_line $clock "registers" $registers]
  set insertion [tcl::mathfunc::max {*}$registers]
  set skew [expr {$insertion - [tcl::mathfunc::min {*}$registers]}]
  judge "${clock}_insertion_ps" [format %.1f $insertion] [expr {$insertion <= 595}] "<= 595 (registers of both levels)"
  judge "${clock}_skew_ps" [format %.1f $skew] [expr {$skew <= 100}] "<= 100 (registers of both levels, gated ones in)"
}
# The timer gives a tile's hierarchical clock pin no arrival (it printed -inf), so each tile's
# clock is read at the inputs of the tile tree's first buffers, which the tile's clock pin drives
# alone, a few um of wire inside the tile.
set tile_pins {}
foreach t $tile_indices {
  set arrivals {}
  foreach leaf {clkbuf_0_clk/A delaybuf_0_clk/A} {
    foreach pin [tile_pins $t $leaf] {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  if {![llength $arrivals]} {
    error "flat_timing: no first clock buffer (clkbuf_0_clk, delaybuf_0_clk) in [tile_name $t]"
  }
  lappend tile_pins [format %.1f [tcl::mathfunc::min {*}$arrivals]]
}
puts $report "tile clocks at the first buffers of each tile's tree, tiles 0 to 11 (late arrival, ps): [join $tile_pins { }]"

# SRAM CLOCK AGAINST ITS WRITERS
# Each SRAM is clocked ahead of the registers that write its data: a traceback bank's are its
# tile's tb_data registers, a base buffer's the feed station's. The writers are the start
# points of the worst path to each write-data pin. The worst slack into all of the SRAM's
# inputs and out of its read port is reported at this corner too.
set sram_ahead_low 60 ;# ps at SS, the tree's aim (specification, SRAM clock window)
set sram_ahead_high 80
set sram_cells [get_cells -hierarchical -filter "ref_name =~ fakeram_*"]
if {[llength $sram_cells] != 28} {
  error "flat_timing: [llength $sram_cells] SRAMs, not 28"
}
puts $report "\nSRAM CLOCK AGAINST ITS WRITERS (ps; ahead is writer arrival minus SRAM arrival)"
puts $report [format "%-34s %8s %7s %9s %9s %9s %9s %9s %9s" SRAM arrival writers "regs min" "regs max" \
  "ahead min" "ahead max" "in slack" "out slack"]
set aheads {}
set in_worst {}
set out_worst {}
foreach cell $sram_cells {
  set sram [get_full_name $cell]
  set inputs {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "clk"} {
      lappend inputs $pin
    }
  }
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set paths [find_timing_paths -path_delay $delay -to $inputs -group_path_count 1000 -endpoint_path_count 1]
  set times {}
  set in_slack {}
  foreach path $paths {
    lappend in_slack [get_property $path slack]
    if {![string match wd_in* [get_property [get_property $path endpoint] lib_pin_name]]} continue
    set register [sta::get_full_name [[get_property $path startpoint] instance]]
    if {![dict exists $register_arrivals $register]} {
      error "flat_timing: $register writes $sram but has no clock arrival"
    }
    lappend times [dict get $register_arrivals $register]
  }
  if {![llength $times]} {
    error "flat_timing: no register writes $sram"
  }
  set out_paths [find_timing_paths -path_delay $delay -through $outputs -group_path_count 1 -endpoint_path_count 1]
  if {![llength $out_paths]} {
    error "flat_timing: the read port of $sram reaches no register"
  }
  set out_slack [get_property [lindex $out_paths 0] slack]
  set arrival [dict get $sram_arrivals $sram]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set worst_in [tcl::mathfunc::min {*}$in_slack]
  puts $report [format "%-34s %8.1f %7d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $sram $arrival [llength $times] $low $high \
    [expr {$low - $arrival}] [expr {$high - $arrival}] $worst_in $out_slack]
  lappend aheads [expr {$low - $arrival}] [expr {$high - $arrival}]
  lappend in_worst $worst_in
  lappend out_worst $out_slack
}

# The window is judged by what bounds it: input hold and read hold at FF, input setup at SS
# (specification, SRAM clock window), with the hold-buffer count judged by make
# sram-hold-buffers. The advance itself is the tree's aim and is reported.
set ahead_min [tcl::mathfunc::min {*}$aheads]
set ahead_max [tcl::mathfunc::max {*}$aheads]
judge "sram_clock_ahead_min_ps" [format %.1f $ahead_min] {} "aim $sram_ahead_low to $sram_ahead_high at SS"
judge "sram_clock_ahead_max_ps" [format %.1f $ahead_max] {} "aim $sram_ahead_low to $sram_ahead_high at SS"
set worst [tcl::mathfunc::min {*}$in_worst]
judge "sram_input_${check}_slack_ps" [format %.1f $worst] [expr {$worst >= 0}] ">= 0"
set worst [tcl::mathfunc::min {*}$out_worst]
judge "sram_read_${check}_slack_ps" [format %.1f $worst] [expr {$worst >= 0}] ">= 0"

# SUMMARY
puts $report "\nSUMMARY"
puts $report [join $summary \n]
close $report
file rename -force $output_dir/$corner.rpt.tmp $output_dir/$corner.rpt

set channel [open $output_dir/$corner.summary w]
if {$estimate} {
  puts $channel "$corner ESTIMATE: the engine's own nets carry no parasitics"
}
puts $channel [join $summary \n]
close $channel
puts [join $summary \n]

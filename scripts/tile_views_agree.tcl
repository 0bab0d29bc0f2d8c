set port_patterns {west_* east_* band_* score_* tb_* edge_* best_* scan_*}
set tolerance 10.0 ;# ps

# PORT SLACKS
# Worst setup and hold slack at every bit, one port a line. An unconstrained port reads INF, and
# so does an input that reaches no timing check.
proc write_slacks {file} {
  set channel [open $file w]
  foreach pattern $::port_patterns {
    foreach port [get_ports $pattern] {
      set setup [get_property $port slack_max]
      set hold [get_property $port slack_min]
      if {[get_property $port direction] eq "input"
          && ![llength [find_timing_paths -from $port -path_delay min_max]]} {
        set setup INF
        set hold INF
      }
      puts $channel [list [get_full_name $port] $setup $hold]
    }
  }
  close $channel
}

# The budgets are read while the clock is still ideal, so that they refer to the clock at the
# tile's pin on both sides. Derates come off after reading because the model folds each input's
# path and the clock insertion into one setup or hold value, which a cell derate does not scale.
proc read_budgets {sdc log} {
  if {[info commands utl::teeStringBegin] ne ""} {
    read_constraints $sdc $log
  } else {
    sta::redirect_string_begin
    set failed [catch {read_sdc $sdc} message]
    set text [sta::redirect_string_end]
    set channel [open $log w]
    puts -nonewline $channel $text
    close $channel
    if {$failed} {
      error "$sdc: $message"
    }
    set warnings [regexp -all -inline -line {^.*(?:Warning|WARNING|Error|ERROR).*$} $text]
    if {[llength $warnings]} {
      error "$sdc: [join $warnings "\n"]"
    }
  }
  unset_timing_derate
  set_propagated_clock [all_clocks]
}

# COMPARISON
proc read_slacks {file} {
  set slacks {}
  set channel [open $file]
  foreach line [split [string trim [read $channel]] "\n"] {
    if {[llength $line] != 3} {
      error "tile_views_agree: unreadable line in $file: $line"
    }
    dict set slacks [lindex $line 0] [lrange $line 1 2]
  }
  close $channel
  if {![dict size $slacks]} {
    error "tile_views_agree: no port slacks in $file"
  }
  return $slacks
}

proc difference {tile model} {
  if {$tile eq "INF" || $model eq "INF"} {
    return [expr {$tile eq $model ? 0.0 : "Inf"}]
  }
  return [expr {abs($model - $tile)}]
}

proc compare {corner tile_file model_file report} {
  set tile [read_slacks $tile_file]
  set model [read_slacks $model_file]
  if {[lsort [dict keys $tile]] ne [lsort [dict keys $model]]} {
    error "tile_views_agree: $corner tile and model report different ports"
  }
  set channel [open $report w]
  puts $channel [format "%-24s %10s %10s %10s %10s" port "setup tile" "setup lib" "hold tile" "hold lib"]
  set worst {setup {0.0 -} hold {0.0 -}}
  set failures {}
  set unconstrained 0
  dict for {port figures} $tile {
    lassign $figures tile_setup tile_hold
    if {$tile_setup eq "INF"} {
      incr unconstrained
    }
    lassign [dict get $model $port] model_setup model_hold
    puts $channel [format "%-24s %10s %10s %10s %10s" $port $tile_setup $model_setup $tile_hold $model_hold]
    foreach check {setup hold} tile_slack [list $tile_setup $tile_hold] model_slack [list $model_setup $model_hold] {
      set delta [difference $tile_slack $model_slack]
      if {$delta > [lindex [dict get $worst $check] 0]} {
        dict set worst $check [list $delta $port]
      }
      if {$delta > $::tolerance} {
        lappend failures [format "  %-24s %-5s tile %10s  model %10s" $port $check $tile_slack $model_slack]
      }
    }
  }
  close $channel
  if {$unconstrained == [dict size $tile]} {
    error "tile_views_agree: $corner no port of the tile is constrained"
  }
  puts [format "%s: %d port bits (%d unconstrained), largest difference %.1f ps in setup (%s)\
    and %.1f ps in hold (%s)" $corner [dict size $tile] $unconstrained {*}[dict get $worst setup] \
    {*}[dict get $worst hold]]
  if {[llength $failures]} {
    puts "$corner: [llength $failures] port checks differ by more than $::tolerance ps"
    puts [join [lrange $failures 0 19] "\n"]
  }
  return [llength $failures]
}

proc run {tool log args} {
  if {[catch {exec {*}$tool -no_init -exit {*}$args >& $log} message]} {
    error "tile_views_agree: $tool failed, see $log\n[exec tail -n 20 $log]"
  }
}

set side [expr {[info exists ::env(AGREE_SIDE)] ? $::env(AGREE_SIDE) : ""}]
set tile_sdc constraints/tile_func.sdc

# ROUTED TILE
if {$side eq "tile"} {
  source flow/tile/settings.tcl
  set library_corners [list $::env(AGREE_CORNER) [string toupper $::env(AGREE_CORNER)]]
  set read_lefs 0
  source flow/common/libraries.tcl
  source flow/common/constraints.tcl
  read_db $build_dir/final.odb
  read_spef $build_dir/final.spef
  read_budgets $tile_sdc $::env(AGREE_OUT).sdc.log
  write_slacks $::env(AGREE_OUT)

  # The wrapper around the model takes the tile's signal ports, bus by bus.
  set ranges {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output inout}} {
      continue
    }
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend ranges [list $bus $direction] $bit
    } else {
      dict set ranges [list $name $direction] {}
    }
  }
  set names {}
  set declarations {}
  set connections {}
  dict for {key bits} $ranges {
    lassign $key name direction
    set range ""
    if {[llength $bits]} {
      set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    lappend names $name
    lappend declarations "  $direction $range$name;"
    lappend connections "    .$name\($name\)"
  }
  set channel [open $::env(AGREE_WRAPPER) w]
  puts $channel "// Generated by scripts/tile_views_agree.tcl from the ports of the routed tile."
  puts $channel "module aln_tile_model ([join $names {, }]);"
  puts $channel [join $declarations "\n"]
  puts $channel "  aln_tile tile ("
  puts $channel [join $connections ",\n"]
  puts $channel "  );"
  puts $channel "endmodule"
  close $channel
}

# LIBERTY MODEL
# The model stands alone in a wrapper with the tile's ports, under the tile's constraints. The
# kit's buffer views are read because those constraints name a driving cell.
if {$side eq "model"} {
  set nldm_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set tag [string toupper $::env(AGREE_CORNER)]
  read_liberty $nldm_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
  read_liberty -max $::env(AGREE_LIB)
  read_liberty -min [file rootname $::env(AGREE_LIB)]_early.lib
  read_verilog $::env(AGREE_WRAPPER)
  sta::redirect_string_begin
  link_design aln_tile_model
  set text [sta::redirect_string_end]
  puts -nonewline $text
  set line ""
  if {[regexp -line {^.*(?:Warning|Error).*$} $text line]
      || [get_property [get_cells tile] ref_name] ne "aln_tile"} {
    error "tile_views_agree: the wrapper does not link against $::env(AGREE_LIB)\n$line"
  }
  read_budgets $tile_sdc $::env(AGREE_OUT).sdc.log
  write_slacks $::env(AGREE_OUT)
}

# SESSIONS
# Each corner is timed twice, on the routed tile in OpenROAD and on its model in OpenSTA, each
# session with that corner alone. The arguments are corner=model pairs, and TILE_BUILD names the
# routed tile. Work files go to TILE_AGREE_DIR.
if {$side eq ""} {
  set threads 2
  set pairs $argv
  if {[lindex $pairs 0] eq "-threads"} {
    set threads [lindex $pairs 1]
    set pairs [lrange $pairs 2 end]
  }
  if {![llength $pairs]} {
    error "usage: tclsh scripts/tile_views_agree.tcl \[-threads N\] corner=model.lib ..."
  }
  foreach name {TILE_BUILD TILE_AGREE_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "tile_views_agree: $name is not set"
    }
  }
  foreach file {final.odb final.spef} {
    if {![file exists $::env(TILE_BUILD)/$file]} {
      error "tile_views_agree: no routed tile at $::env(TILE_BUILD)/$file"
    }
  }
  set work $::env(TILE_AGREE_DIR)
  file mkdir $work
  set failed 0
  foreach pair $pairs {
    if {![regexp {^(ss|tt|ff)=(.+)\.lib$} $pair -> corner lib]
        || ![file exists $lib.lib] || ![file exists ${lib}_early.lib]} {
      error "tile_views_agree: $pair is no corner=model pair of existing late and early models"
    }
    set ::env(AGREE_CORNER) $corner
    set ::env(AGREE_WRAPPER) $work/aln_tile_model.v
    set ::env(AGREE_SIDE) tile
    set ::env(AGREE_OUT) $work/tile_$corner.slacks
    file delete $::env(AGREE_WRAPPER) $::env(AGREE_OUT)
    run [list openroad -threads $threads] $work/tile_$corner.log [info script]
    set ::env(AGREE_SIDE) model
    set ::env(AGREE_LIB) $lib.lib
    set ::env(AGREE_OUT) $work/model_$corner.slacks
    file delete $::env(AGREE_OUT)
    run [list sta -threads $threads] $work/model_$corner.log [info script]
    incr failed [compare $corner $work/tile_$corner.slacks $work/model_$corner.slacks $work/$corner.rpt]
  }
  if {$failed} {
    puts "tile_views_agree: FAIL"
    exit 1
  }
  puts "tile_views_agree: PASS"
}

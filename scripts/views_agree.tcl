set port_patterns {feed_in_* feed_out_* result_in_* result_out_* reg_*}
set tolerance 10.0 ;# ps

# PORT SLACKS
# Worst setup and hold slack at every bit, one port a line. An unconstrained port reads INF, and
# so does an input that reaches no timing check: the routed engine gives such a port a slack
# of minus its input delay, the model no arc at all.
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

# The budgets are read while the clocks are still ideal, so that they refer to the clock at the
# engine's pin on both sides. The model has no registers to take a mean arrival from. Derates
# come off after reading because the model folds each input's path and the clock insertion into
# one setup or hold value, which a cell derate does not scale.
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
      error "views_agree: unreadable line in $file: $line"
    }
    dict set slacks [lindex $line 0] [lrange $line 1 2]
  }
  close $channel
  if {![dict size $slacks]} {
    error "views_agree: no port slacks in $file"
  }
  return $slacks
}

proc difference {engine model} {
  if {$engine eq "INF" || $model eq "INF"} {
    return [expr {$engine eq $model ? 0.0 : "Inf"}]
  }
  return [expr {abs($model - $engine)}]
}

proc compare {corner engine_file model_file report} {
  set engine [read_slacks $engine_file]
  set model [read_slacks $model_file]
  if {[lsort [dict keys $engine]] ne [lsort [dict keys $model]]} {
    error "views_agree: $corner engine and model report different ports"
  }
  set channel [open $report w]
  puts $channel [format "%-24s %10s %10s %10s %10s" port "setup eng" "setup lib" "hold eng" "hold lib"]
  set worst {setup {0.0 -} hold {0.0 -}}
  set failures {}
  set unconstrained 0
  dict for {port figures} $engine {
    lassign $figures engine_setup engine_hold
    if {$engine_setup eq "INF"} {
      incr unconstrained
    }
    lassign [dict get $model $port] model_setup model_hold
    puts $channel [format "%-24s %10s %10s %10s %10s" $port $engine_setup $model_setup $engine_hold $model_hold]
    foreach check {setup hold} engine_slack [list $engine_setup $engine_hold] \
        model_slack [list $model_setup $model_hold] {
      set delta [difference $engine_slack $model_slack]
      if {$delta > [lindex [dict get $worst $check] 0]} {
        dict set worst $check [list $delta $port]
      }
      if {$delta > $::tolerance} {
        lappend failures [format "  %-24s %-5s engine %10s  model %10s" \
          $port $check $engine_slack $model_slack]
      }
    }
  }
  close $channel
  if {$unconstrained == [dict size $engine]} {
    error "views_agree: $corner no port of the engine is constrained"
  }
  puts [format "%s: %d port bits (%d unconstrained), largest difference %.1f ps in setup (%s)\
    and %.1f ps in hold (%s)" $corner [dict size $engine] $unconstrained {*}[dict get $worst setup] \
    {*}[dict get $worst hold]]
  if {[llength $failures]} {
    puts "$corner: [llength $failures] port checks differ by more than $::tolerance ps"
    puts [join [lrange $failures 0 19] "\n"]
  }
  return [llength $failures]
}

proc run {tool log args} {
  if {[catch {exec {*}$tool -no_init -exit {*}$args >& $log} message]} {
    error "views_agree: $tool failed, see $log\n[exec tail -n 20 $log]"
  }
}

set side [expr {[info exists ::env(AGREE_SIDE)] ? $::env(AGREE_SIDE) : ""}]

# ROUTED ENGINE
if {$side eq "engine"} {
  source flow/engine/settings.tcl
  set agree_corner $::env(AGREE_CORNER)
  set library_corners [list $agree_corner [string toupper $agree_corner]]
  set read_lefs 0
  dict set tile_libs tt $::env(ENGINE_TILE_LIB_TT)
  if {![file exists [dict get $tile_libs $agree_corner]]} {
    error "views_agree: no $agree_corner Liberty of aln_tile at [dict get $tile_libs $agree_corner]"
  }
  source flow/common/libraries.tcl
  source flow/engine/macros.tcl
  source flow/common/constraints.tcl
  read_db $build_dir/final.odb
  read_spef $build_dir/final.spef
  read_budgets $engine_sdc $::env(AGREE_OUT).sdc.log
  write_slacks $::env(AGREE_OUT)

  # The wrapper around the model takes the engine's signal ports, bus by bus.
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
  puts $channel "// Generated by scripts/views_agree.tcl from the ports of the routed engine."
  puts $channel "module aln_engine_model ([join $names {, }]);"
  puts $channel [join $declarations "\n"]
  puts $channel "  aln_engine engine ("
  puts $channel [join $connections ",\n"]
  puts $channel "  );"
  puts $channel "endmodule"
  close $channel
}

# LIBERTY MODEL
# The model stands alone in a wrapper with the engine's ports, under the engine's constraints.
# The kit's buffer and SRAM views are read because those constraints name them.
if {$side eq "model"} {
  set nldm_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set tag [string toupper $::env(AGREE_CORNER)]
  read_liberty $nldm_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
  foreach master {fakeram_256x128 fakeram_256x64} {
    read_liberty $nldm_dir/$master.lib
  }
  read_liberty -max $::env(AGREE_LIB)
  read_liberty -min [file rootname $::env(AGREE_LIB)]_early.lib
  read_verilog $::env(AGREE_WRAPPER)
  sta::redirect_string_begin
  link_design aln_engine_model
  set text [sta::redirect_string_end]
  puts -nonewline $text
  set line ""
  if {[regexp -line {^.*(?:Warning|Error).*$} $text line]
      || [get_property [get_cells engine] ref_name] ne "aln_engine"} {
    error "views_agree: the wrapper does not link against $::env(AGREE_LIB)\n$line"
  }
  read_budgets $::env(ENGINE_SDC) $::env(AGREE_OUT).sdc.log
  write_slacks $::env(AGREE_OUT)
}

# SESSIONS
# Each corner is timed twice, on the routed engine in OpenROAD and on its model in OpenSTA,
# each session with that corner alone. The arguments are corner=model pairs.
if {$side eq ""} {
  set threads 2
  set pairs $argv
  if {[lindex $pairs 0] eq "-threads"} {
    set threads [lindex $pairs 1]
    set pairs [lrange $pairs 2 end]
  }
  if {![llength $pairs]} {
    error "usage: tclsh scripts/views_agree.tcl \[-threads N\] corner=model.lib ..."
  }
  set work $::env(ENGINE_BUILD)/views_agree
  file mkdir $work
  set failed 0
  foreach pair $pairs {
    if {![regexp {^(ss|tt|ff)=(.+)\.lib$} $pair -> corner lib]
        || ![file exists $lib.lib] || ![file exists ${lib}_early.lib]} {
      error "views_agree: $pair is no corner=model pair of existing late and early models"
    }
    set ::env(AGREE_CORNER) $corner
    set ::env(AGREE_WRAPPER) $work/aln_engine_model.v
    set ::env(AGREE_SIDE) engine
    set ::env(AGREE_OUT) $work/engine_$corner.slacks
    file delete $::env(AGREE_WRAPPER) $::env(AGREE_OUT)
    run [list openroad -threads $threads] $work/engine_$corner.log [info script]
    set ::env(AGREE_SIDE) model
    set ::env(AGREE_LIB) $lib.lib
    set ::env(AGREE_OUT) $work/model_$corner.slacks
    file delete $::env(AGREE_OUT)
    run [list sta -threads $threads] $work/model_$corner.log [info script]
    incr failed [compare $corner $work/engine_$corner.slacks $work/model_$corner.slacks $work/$corner.rpt]
  }
  if {$failed} {
    puts "views_agree: FAIL"
    exit 1
  }
  puts "views_agree: PASS"
}

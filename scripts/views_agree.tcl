# VIEWS AGAINST THE ROUTED LEVEL
# Times a level's routed database and its Liberty models, one corner a session, and compares the
# worst setup and hold slack at every signal port bit; they must agree within the tolerance.
#   tclsh scripts/views_agree.tcl -level tile|engine [-threads N] corner=model.lib ...
# The tile's routed database is found through TILE_BUILD, the engine's through ENGINE_BUILD;
# work files go to AGREE_DIR (default: the level's build folder, views_agree).
set tolerance 10.0 ;# ps
set levels {
  tile {
    ports {west_* east_* band_* score_* tb_* edge_* best_* scan_*}
    settings flow/tile/settings.tcl
    design aln_tile
    instance tile
    macros {}
  }
  engine {
    ports {feed_in_* feed_out_* result_in_* result_out_* reg_*}
    settings flow/engine/settings.tcl
    design aln_engine
    instance engine
    macros {fakeram_256x128 fakeram_256x64}
  }
}
proc level_sdc {level} {
  return [expr {$level eq "tile" ? "constraints/tile_func.sdc" : $::env(ENGINE_SDC)}]
}

# PORT SLACKS
# Worst setup and hold slack at every bit, one port a line. An unconstrained port reads INF, and
# so does an input that reaches no timing check: the routed engine gives such a port a slack
# of minus its input delay, the model no arc at all.
proc write_slacks {file} {
  set channel [open $file w]
  foreach pattern [dict get $::levels $::env(AGREE_LEVEL) ports] {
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
# level's pin on both sides. The model has no registers to take a mean arrival from. Derates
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

proc difference {routed model} {
  if {$routed eq "INF" || $model eq "INF"} {
    return [expr {$routed eq $model ? 0.0 : "Inf"}]
  }
  return [expr {abs($model - $routed)}]
}

proc compare {corner routed_file model_file report} {
  set routed [read_slacks $routed_file]
  set model [read_slacks $model_file]
  if {[lsort [dict keys $routed]] ne [lsort [dict keys $model]]} {
    error "views_agree: $corner routed level and model report different ports"
  }
  set channel [open $report w]
  puts $channel [format "%-24s %10s %10s %10s %10s" port "setup pnr" "setup lib" "hold pnr" "hold lib"]
  set worst {setup {0.0 -} hold {0.0 -}}
  set failures {}
  set unconstrained 0
  dict for {port figures} $routed {
    lassign $figures routed_setup routed_hold
    if {$routed_setup eq "INF"} {
      incr unconstrained
    }
    lassign [dict get $model $port] model_setup model_hold
    puts $channel [format "%-24s %10s %10s %10s %10s" $port $routed_setup $model_setup $routed_hold $model_hold]
    foreach check {setup hold} routed_slack [list $routed_setup $routed_hold] \
        model_slack [list $model_setup $model_hold] {
      set delta [difference $routed_slack $model_slack]
      if {$delta > [lindex [dict get $worst $check] 0]} {
        dict set worst $check [list $delta $port]
      }
      if {$delta > $::tolerance} {
        lappend failures [format "  %-24s %-5s routed %10s  model %10s" \
          $port $check $routed_slack $model_slack]
      }
    }
  }
  close $channel
  if {$unconstrained == [dict size $routed]} {
    error "views_agree: $corner no port of the level is constrained"
  }
  puts [format "%s: %d port bits (%d unconstrained), largest difference %.1f ps in setup (%s)\
    and %.1f ps in hold (%s)" $corner [dict size $routed] $unconstrained {*}[dict get $worst setup] \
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

# ROUTED LEVEL
if {$side eq "routed"} {
  set level $::env(AGREE_LEVEL)
  source [dict get $levels $level settings]
  set agree_corner $::env(AGREE_CORNER)
  set library_corners [list $agree_corner [string toupper $agree_corner]]
  set read_lefs 0
  if {$level eq "engine"} {
    dict set tile_libs tt $::env(ENGINE_TILE_LIB_TT)
    if {![file exists [dict get $tile_libs $agree_corner]]} {
      error "views_agree: no $agree_corner Liberty of aln_tile at [dict get $tile_libs $agree_corner]"
    }
  }
  source flow/common/libraries.tcl
  if {$level eq "engine"} {
    source flow/engine/macros.tcl
  }
  source flow/common/constraints.tcl
  read_db $build_dir/final.odb
  read_spef $build_dir/final.spef
  read_budgets [level_sdc $level] $::env(AGREE_OUT).sdc.log
  write_slacks $::env(AGREE_OUT)

  # The wrapper around the model takes the level's signal ports, bus by bus.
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
  set design [dict get $levels $level design]
  puts $channel "// Generated by scripts/views_agree.tcl from the ports of the routed $design."
  puts $channel "module ${design}_model ([join $names {, }]);"
  puts $channel [join $declarations "\n"]
  puts $channel "  $design [dict get $levels $level instance] ("
  puts $channel [join $connections ",\n"]
  puts $channel "  );"
  puts $channel "endmodule"
  close $channel
}

# LIBERTY MODEL
# The model stands alone in a wrapper with the level's ports, under the level's constraints. The
# kit's buffer views, and the SRAMs' at the engine, are read because those constraints name them.
if {$side eq "model"} {
  set level $::env(AGREE_LEVEL)
  set design [dict get $levels $level design]
  set instance [dict get $levels $level instance]
  set nldm_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set tag [string toupper $::env(AGREE_CORNER)]
  read_liberty $nldm_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
  foreach master [dict get $levels $level macros] {
    read_liberty $nldm_dir/$master.lib
  }
  read_liberty -max $::env(AGREE_LIB)
  read_liberty -min [file rootname $::env(AGREE_LIB)]_early.lib
  read_verilog $::env(AGREE_WRAPPER)
  sta::redirect_string_begin
  link_design ${design}_model
  set text [sta::redirect_string_end]
  puts -nonewline $text
  set line ""
  if {[regexp -line {^.*(?:Warning|Error).*$} $text line]
      || [get_property [get_cells $instance] ref_name] ne $design} {
    error "views_agree: the wrapper does not link against $::env(AGREE_LIB)\n$line"
  }
  read_budgets [level_sdc $level] $::env(AGREE_OUT).sdc.log
  write_slacks $::env(AGREE_OUT)
}

# SESSIONS
# Each corner is timed twice, on the routed level in OpenROAD and on its model in OpenSTA, each
# session with that corner alone. The arguments are the level and corner=model pairs.
if {$side eq ""} {
  set threads 2
  set level ""
  set pairs {}
  for {set i 0} {$i < [llength $argv]} {incr i} {
    set arg [lindex $argv $i]
    switch -- $arg {
      -threads { set threads [lindex $argv [incr i]] }
      -level { set level [lindex $argv [incr i]] }
      default { lappend pairs $arg }
    }
  }
  if {![dict exists $levels $level] || ![llength $pairs]} {
    error "usage: tclsh scripts/views_agree.tcl -level tile|engine \[-threads N\] corner=model.lib ..."
  }
  set build_var [string toupper $level]_BUILD
  if {![info exists ::env($build_var)] || $::env($build_var) eq ""} {
    error "views_agree: $build_var is not set"
  }
  foreach file {final.odb final.spef} {
    if {![file exists $::env($build_var)/$file]} {
      error "views_agree: no routed $level at $::env($build_var)/$file"
    }
  }
  set work [expr {[info exists ::env(AGREE_DIR)] && $::env(AGREE_DIR) ne ""
    ? $::env(AGREE_DIR) : "$::env($build_var)/views_agree"}]
  file mkdir $work
  set design [dict get $levels $level design]
  set ::env(AGREE_LEVEL) $level
  set failed 0
  foreach pair $pairs {
    if {![regexp {^(ss|tt|ff)=(.+)\.lib$} $pair -> corner lib]
        || ![file exists $lib.lib] || ![file exists ${lib}_early.lib]} {
      error "views_agree: $pair is no corner=model pair of existing late and early models"
    }
    set ::env(AGREE_CORNER) $corner
    set ::env(AGREE_WRAPPER) $work/${design}_model.v
    set ::env(AGREE_SIDE) routed
    set ::env(AGREE_OUT) $work/${level}_$corner.slacks
    file delete $::env(AGREE_WRAPPER) $::env(AGREE_OUT)
    run [list openroad -threads $threads] $work/${level}_$corner.log [info script]
    set ::env(AGREE_SIDE) model
    set ::env(AGREE_LIB) $lib.lib
    set ::env(AGREE_OUT) $work/model_$corner.slacks
    file delete $::env(AGREE_OUT)
    run [list sta -threads $threads] $work/model_$corner.log [info script]
    incr failed [compare $corner $work/${level}_$corner.slacks $work/model_$corner.slacks $work/$corner.rpt]
  }
  if {$failed} {
    puts "views_agree $level: FAIL"
    exit 1
  }
  puts "views_agree $level: PASS"
}

# TIMING VIEWS
# One corner a session: with several loaded, every view gets the slow clock-to-output. Each
# input takes the slews that the level's port driver gives it, as transitions alone: without
# them the tile's model clocked 14.6 ps faster at SS than the routed tile. OpenSTA has no command
# to take a driving cell off again, so its cell is set to none, since a driving cell would be
# counted into every arc of the model.

# A tile's inputs take a limit well under the kit's, so that the engine buffers its long nets to
# them: a 286 ps slew on band_mode into tiles[5] cost about 60 ps of setup inside the tile that
# the views did not show (run clock-trunks, flat timing).
set tile_input_slew_limit 80 ;# ps

proc write_views {design corner build_dir port_driver input_slew_limit} {
  set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
  set slews {}
  foreach port [all_inputs] {
    foreach delay {min max} {
      foreach edge {rise fall} {
        dict set slews $port $delay $edge [get_property $port slew_${delay}_$edge]
      }
    }
  }
  dict for {port figures} $slews {
    sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
    dict for {delay edges} $figures {
      dict for {edge slew} $edges {
        set_input_transition -$delay -$edge $slew $port
      }
    }
  }

  set model $build_dir/${design}_$corner
  write_timing_model -library_name ${design}_$corner -cell_name $design $model.partial

  # EARLY MODEL
  # write_timing_model gives each clock-to-output arc its late arrival alone, and the kit's
  # early pin capacitances are smaller, so hold would see the outputs later than the routed
  # block does. A copy of the model, read for the early analysis, has every clock-to-output
  # table lowered by the difference between late and early arrival at its output.
  set lowering {}
  foreach port [all_outputs] {
    foreach clock [all_clocks] {
      foreach edge {rise fall} {
        set arrivals {}
        foreach delay {min max} {
          set ends [find_timing_paths -unconstrained -from $clock -path_delay $delay -${edge}_to $port]
          if {[llength $ends]} {
            lappend arrivals [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
          }
        }
        if {[llength $arrivals] == 2} {
          set clock_pin [get_full_name [get_property $clock sources]]
          dict set lowering [get_full_name $port] $clock_pin $edge \
            [expr {max(0.0, [lindex $arrivals 1] - [lindex $arrivals 0])}]
        }
      }
    }
  }

  # INPUT SLEW LIMIT
  # write_timing_model gives input pins no slew limit, and its setup checks are single figures
  # taken at the port driver's slew, so a level above sees no extra delay where a slow net
  # reaches an input. Every input pin takes the level's limit, so that the level above repairs
  # such nets.
  set channel [open $model.partial]
  set text [read $channel]
  close $channel
  set limited [regsub -all -line {^(\s*)direction : input;$} $text "\\0\n\\1max_transition : $input_slew_limit;" text]
  if {$limited == 0} {
    error "views: no input pin in $model.partial"
  }
  set channel [open $model.partial w]
  puts -nonewline $channel $text
  close $channel
  puts "views: $limited input pins limited to $input_slew_limit ps of slew"

  if {![regsub "library \\(${design}_$corner\\)" $text "library (${design}_${corner}_early)" text]} {
    error "views: no library group in $model.partial"
  }
  set lowered 0
  dict for {port clocks} $lowering {
    set at [string first "pin(\"$port\")" $text]
    if {$at < 0} {
      error "views: no pin $port in $model.partial"
    }
    set pin_end [liberty_group_end $text $at]
    while {[set at [string first "timing()" $text $at]] >= 0 && $at < $pin_end} {
      set end [liberty_group_end $text $at]
      set arc [string range $text $at $end]
      if {[regexp {related_pin : "([^"]+)";} $arc -> clock_pin] && [dict exists $clocks $clock_pin]
          && [regexp {timing_type : (rising|falling)_edge;} $arc]} {
        dict for {edge delay} [dict get $clocks $clock_pin] {
          set table [string first "cell_$edge\(" $arc]
          if {$table < 0} {
            error "views: no cell_$edge table for $port in $model.partial"
          }
          set first [expr {[string first "values(\"" $arc $table] + 8}]
          set last [expr {[string first "\"" $arc $first] - 1}]
          set values [lmap value [split [string range $arc $first $last] ,] {
            format %.5f [expr {[string trim $value] - $delay}]
          }]
          set arc [string replace $arc $first $last [join $values ,]]
        }
        set text "[string range $text 0 [expr {$at - 1}]]$arc[string range $text [expr {$end + 1}] end]"
        set pin_end [liberty_group_end $text [string last "pin(\"$port\")" $text $at]]
        set end [expr {$at + [string length $arc] - 1}]
        incr lowered
      }
      set at [expr {$end + 1}]
    }
  }
  if {$lowered == 0} {
    error "views: no clock-to-output arc in $model.partial"
  }
  set channel [open ${model}_early.lib w]
  puts -nonewline $channel $text
  close $channel
  puts "views: $lowered clock-to-output arcs lowered in ${model}_early.lib"

  # The late model is renamed last, so that it is never older than the early one.
  file rename -force $model.partial $model.lib
}

proc liberty_group_end {text start} {
  set depth 0
  for {set at [string first "\{" $text $start]} {$at < [string length $text]} {incr at} {
    switch -- [string index $text $at] {
      "\{" {incr depth}
      "\}" {if {[incr depth -1] == 0} {return $at}}
    }
  }
  error "views: unbalanced group at $start"
}

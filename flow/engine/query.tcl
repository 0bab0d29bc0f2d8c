proc masters_named { name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $name } {
      lappend found $inst
    }
  }
  return [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $found]
}

# Block pins reached from a net through at most depth standard cells.
proc block_loads { net depth } {
  set loads {}
  if { $net eq "NULL" } {
    return {}
  }
  foreach sink [$net getITerms] {
    if { [$sink getIoType] ne "INPUT" } {
      continue
    }
    set inst [$sink getInst]
    if { [[$inst getMaster] isBlock] } {
      lappend loads $sink
    } elseif { $depth > 0 } {
      foreach output [$inst getITerms] {
        if { [$output getIoType] eq "OUTPUT" && [$output getSigType] eq "SIGNAL" } {
          lappend loads {*}[block_loads [$output getNet] [expr { $depth - 1 }]]
        }
      }
    }
  }
  return $loads
}

# The tiles in chain order, from the tile whose west inputs no tile drives.
proc tile_chain { tiles } {
  set successor [dict create]
  set has_predecessor [dict create]
  foreach tile $tiles {
    foreach load [block_loads [[$tile findITerm {east_v_out[0]}] getNet] 2] {
      if { [[$load getMTerm] getName] eq {west_v_in[0]} } {
        dict set successor $tile [$load getInst]
        dict set has_predecessor [$load getInst] 1
      }
    }
  }
  set chain {}
  foreach tile $tiles {
    if { ![dict exists $has_predecessor $tile] } {
      lappend chain $tile
    }
  }
  if { [llength $chain] != 1 } {
    utl::error FLW 101 "the tile chain has [llength $chain] heads"
  }
  while { [dict exists $successor [lindex $chain end]] } {
    lappend chain [dict get $successor [lindex $chain end]]
  }
  if { [llength $chain] != [llength $tiles] } {
    utl::error FLW 102 "the tile chain holds [llength $chain] of [llength $tiles] tiles"
  }
  return $chain
}

# Cells behind the ring ports: the flop that drives each output port and every
# flop that an input port feeds, with the buffers and inverters on the way,
# which global placement adds too.
proc single_input { inst } {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      incr inputs
    }
  }
  return [expr { $inputs == 1 }]
}

proc port_driver_cells { bterm } {
  set cells {}
  set net [$bterm getNet]
  for { set level 0 } { $level < 16 && $net ne "NULL" } { incr level } {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      lappend cells $inst
      if { [[$inst getMaster] isSequential] } {
        return $cells
      }
      if { [single_input $inst] } {
        foreach input [$inst getITerms] {
          if { [$input isInputSignal] } {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return {}
}

proc port_load_cells { bterm } {
  set cells {}
  set nets [list [$bterm getNet]]
  for { set level 0 } { $level < 16 && [llength $nets] } { incr level } {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [[$inst getMaster] isSequential] } {
          lappend cells $inst
        } elseif { [single_input $inst] } {
          lappend cells $inst
          foreach output [$inst getITerms] {
            if { [$output isOutputSignal] } {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $cells
}

# The registers on the ring and scan ports, which sign-off holds to the mean clock arrival.
proc port_registers {} {
  set registers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match {feed_in_*} $name] || [string match {result_in_*} $name] || [string match {scan_in*} $name]} {
      lappend registers {*}[port_load_cells $bterm]
    } elseif {[string match {feed_out_*} $name] || [string match {result_out_*} $name] || [string match {scan_out*} $name]} {
      lappend registers {*}[port_driver_cells $bterm]
    }
  }
  return [lsort -unique [lmap inst $registers {expr {[[$inst getMaster] isSequential] ? $inst : [continue]}}]]
}

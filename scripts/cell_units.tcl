# ===========================================================================
# cell_units.tcl : top-level unit and class of every cell
# ===========================================================================

namespace eval cell_units {
  variable found {}

  variable scan_enable_port scan_en

  # Combinational cells added in layout carry the names that the layout
  # steps give them, and synthesized ones the netlist's numbered names. The
  # clock tree's own buffer of each SRAM ends in _clock, the placement's
  # scan enable tree is named scan_enable, and timing repair names the
  # gates of the logic cones it rebuilds remap. Spare cells, flops
  # included, are named spare_ and form a unit and a class of their own.
  variable added_names {
    clock_tree         {^(clkbuf|clkload|pclk_delay)|_clock\d*$}
    port_buffer        {^(input\d+|output\d+|port_buffer\d*|scan_out_buffer_\d+)$}
    hold_buffer        {^hold\d+$}
    repair_buffer      {^(rebuffer|split|wire|max_cap|max_length|fanout|load_slew)\d+$}
    scan_enable_buffer {^scan_enable_\d+$}
    logic              {^(remap\d+|_\d+_)$}
  }
}

# ---------------------------------------------------------------------------
# Masters and names
# ---------------------------------------------------------------------------

proc cell_units::buffer_like {master_name} {
  regexp {^sg13g2_(buf|inv|dlygate)} $master_name
}

proc cell_units::sequential {master_name} {
  regexp {^sg13g2_(s?df|s?dl[hl])} $master_name
}

# The memory test collars sit inside the SRAM wrappers and are drawn as a
# unit of their own.
proc cell_units::name_unit {name} {
  set plain [string map {\\ {}} $name]
  if {[regexp {\.u_sram\.(test_|check_|mismatch|u_collar_gate)} $plain]} {
    return collar
  }
  set dot [string first . $plain]
  if {$dot < 0} {
    return top
  }
  string range $plain 0 [expr {$dot - 1}]
}

proc cell_units::class_of {inst name master_name} {
  variable added_names
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  if {[$master isFiller] || [regexp {^sg13g2_(fill|decap)_} $master_name]} {
    return fill
  }
  if {$master_name eq "sg13g2_antennanp"} {
    return antenna
  }
  if {[string match *lgcp* $master_name]} {
    return clock_gate
  }
  if {[string match spare_* $name]} {
    return spare
  }
  if {[sequential $master_name]} {
    return [expr {[regexp {^scan_lockup_\d+$} $name] ? "lockup" : "register"}]
  }
  if {[regexp {^sg13g2_tie(hi|lo)$} $master_name]} {
    return tie
  }
  dict for {class pattern} $added_names {
    if {[regexp $pattern $name]} {
      return $class
    }
  }
  if {[string first . $name] >= 0} {
    return logic
  }
  error "cell_units: no class for $name ($master_name)"
}

# Buffers and inverters fed from the scan enable port, however they are
# named: repair_design builds this tree and names it like any repair.
proc cell_units::scan_enable_tree {block} {
  variable scan_enable_port
  set bterm [$block findBTerm $scan_enable_port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "cell_units: no $scan_enable_port port or net"
  }
  set tree {}
  set queue [list [$bterm getNet]]
  while {[llength $queue]} {
    set net   [lindex $queue end]
    set queue [lreplace $queue end end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![buffer_like [[$inst getMaster] getName]] || [dict exists $tree [$inst getName]]} {
        continue
      }
      dict set tree [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $tree
}

# ---------------------------------------------------------------------------
# Classification
# ---------------------------------------------------------------------------

# Registers, clock gates and SRAMs take their unit from the first part of
# their name (an SRAM reports unit "macro" but passes its wrapper's unit on
# to its input cones). Every combinational cell takes the unit of the
# endpoints that its output cone reaches first: a breadth-first walk runs
# backwards from all endpoints at once, one level of cells at a time, and
# a cell first reached at some level takes the unit with the most votes
# from that level, one vote for each pin it drives there. A tie goes to the
# unit whose name sorts first, so the result does not depend on the order
# of the database. Cells whose output reaches no endpoint are "top".
proc cell_units::classify {block} {
  variable found

  set scan_tree [scan_enable_tree $block]
  set frontier  {}
  set antennas  {}
  array set unit  {}
  array set class {}
  array set open  {}

  foreach inst [$block getInsts] {
    set name        [$inst getName]
    set master_name [[$inst getMaster] getName]
    set kind        [class_of $inst $name $master_name]
    if {[dict exists $scan_tree $name] && $kind in {logic repair_buffer hold_buffer}} {
      set kind scan_enable_buffer
    }
    set class($name) $kind

    switch -- $kind {
      macro {
        set unit($name) macro
        lappend frontier [list $inst [name_unit $name]]
      }
      register - clock_gate {
        set unit($name) [name_unit $name]
        lappend frontier [list $inst $unit($name)]
      }
      lockup - port_buffer {
        set unit($name) top
        lappend frontier [list $inst top]
      }
      clock_tree {
        set unit($name) clock
        lappend frontier [list $inst clock]
      }
      spare {
        set unit($name) spare
        lappend frontier [list $inst spare]
      }
      fill {
        set unit($name) top
      }
      antenna {
        lappend antennas $inst
      }
      default {
        set open($name) 1
      }
    }
  }

  # output ports count as endpoints of the top
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set name [[$driver getInst] getName]
      if {[info exists open($name)]} {
        set unit($name) top
        unset open($name)
        lappend frontier [list [$driver getInst] top]
      }
    }
  }

  # level by level
  while {[llength $frontier]} {
    array unset votes
    array unset reached
    foreach entry $frontier {
      lassign $entry inst vote
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          continue
        }
        set source [$driver getInst]
        set name   [$source getName]
        if {![info exists open($name)]} {
          continue
        }
        dict incr votes($name) $vote
        set reached($name) $source
      }
    }
    set frontier {}
    foreach name [array names votes] {
      set ranked [lsort -stride 2 -index 1 -integer -decreasing \
                    [lsort -stride 2 -index 0 $votes($name)]]
      set unit($name) [lindex $ranked 0]
      unset open($name)
      lappend frontier [list $reached($name) $unit($name)]
    }
  }
  foreach name [array names open] {
    set unit($name) top
  }

  # an antenna cell belongs to the driver of the wire it guards
  foreach inst $antennas {
    set name [$inst getName]
    set unit($name) top
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set unit($name) $unit([[[$net getFirstOutput] getInst] getName])
      }
    }
  }

  set cells [dict create]
  set units {}
  foreach name [array names class] {
    dict set cells $name [list $unit($name) $class($name)]
    dict set units $unit($name) 1
  }
  set found [lsort [dict keys $units]]
  return $cells
}

proc cell_units::units {} {
  variable found
  if {[llength $found] == 0} {
    error "cell_units: units asked for before classify"
  }
  return $found
}

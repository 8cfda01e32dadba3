# ===========================================================================
# channels.tcl : cluster column channels kept for their wrappers
# ===========================================================================

# Sourced by place.tcl before the first global placement; place.tcl takes
# the fence away again after the incremental global placement.
#
# The channel between the two cluster-store macros of bank 3 (south band,
# east column) ends at the core's east edge. Clock wire reaches its east
# end either through the 201 um gap at its west end or through the 10 um
# strip between the inner-row macro and the die edge, and the router takes
# the strip. A trunk there needs its own Metal4 track with the track on
# each side clear, and the strip holds about 21 Metal4 tracks. In the first
# layouts of release 2.0 the timing-driven placement filled the channel
# with sweep delay-line and lane carry registers, 31 gated clocks in all
# against 11 in release 1.3, and 13 clock nets crossed the strip against 3.
# Three trunks were left on Metal2 there (run pl27); the strip beside the
# south track column at the west edge carried 6 clock nets, and the north
# band's west strip none.
#
# The channel is therefore an exclusive region during both global
# placements, whose group is the two wrappers' cells (pfl_sram_1p with its
# collar): only they are placed in it, and no other cell is. Buffers that
# later stages add join no group, so the region is taken away before them;
# legalization then moves cells only locally. In run pl28 the channel held
# the wrappers' 288 registers and 6 clock gates on 7 clocks (44 leaf nets),
# no clock net crossed the strip, and the trunk report passed at its first
# round; the global route read -0.412 ns worst and -0.812 ns total setup
# slack, against -0.914 and -15.0 ns in run pl27.

# Bank 0's column stands at the west edge of the north band, and its
# channel meets the core only through the gap at its east end. In the
# layouts of release 2.2, at 62 to 65% utilization, the placement filled
# that channel with bank 1's write queue, the binner's item registers and
# their multiplexers, the channel's edge overflowed at the global route
# and the detours took the north SRAM write data to -3.1 to -10.1 ns. With
# the channel fenced the same netlist read -1.004 ns before repair and
# -0.287 ns after it, where it had overflowed without the fence (runs pl52
# and pl50).
#
# bank of the cluster store, and the side where its channel meets the
# core's edge (east, west, or none)
set channel_banks {3 east 0 west}

# floorplan.tcl's halo
set channel_halo 40.0
set core     [$block getCoreArea]
set halo_dbu [expr {round($channel_halo * $dbu)}]

set channel_regions {}
set channel_groups  {}
set channel_fences  {}

foreach {bank side} $channel_banks {
  set boxes {}
  set prefixes {}
  foreach parity {0 1} {
    set name "u_cluster_store.g_parity\\\[$parity\\\].g_bank\\\[$bank\\\].u_sram.g_64x64.u_macro"
    set macro [$block findInst $name]
    if {$macro eq "NULL"} {
      error "channels: no macro $name"
    }
    lappend boxes [$macro getBBox]
    regexp {^(.*\.u_sram\.)} [string map {\\ {}} $name] -> prefix
    lappend prefixes $prefix
  }

  # Between the lower macro's top and the upper macro's bottom, each less
  # the floorplan's halo, and along the macros to the core's edge on the
  # side where the column stands at it.
  lassign $boxes first second
  if {[$first yMin] > [$second yMin]} {
    lassign [list $second $first] first second
  }
  set x0 [expr {max([$first xMin], [$second xMin])}]
  set x1 [expr {min([$first xMax], [$second xMax])}]
  if {$side eq "east"} {
    set x1 [$core xMax]
  } elseif {$side eq "west"} {
    set x0 [$core xMin]
  }
  set y0 [expr {[$first yMax] + $halo_dbu}]
  set y1 [expr {[$second yMin] - $halo_dbu}]
  if {$y1 - $y0 < 10 * $dbu} {
    error "channels: the channel of bank $bank is under 10 um high"
  }

  set region [odb::dbRegion_create $block cluster_channel_$bank]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region cluster_channel_$bank]
  lappend channel_regions $region
  lappend channel_groups  $group
  lappend channel_fences  [list $bank $group $prefixes $x0 $y0 $x1 $y1]
}

# The wrappers' registers, clock gates and macros carry the wrapper's name;
# synthesis names the logic cells flat. A logic cell belongs to the group
# when it lies on a path from a wrapper cell to a wrapper cell, within
# channel_depth logic levels each way: the collar's multiplexers ahead of
# the input registers, its compare and the fail reduction, and the write
# enables. Nets of more than channel_fanout pins (resets, test mode) are
# not followed.
set channel_depth  8
set channel_fanout 64

proc channel_sequential {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  foreach pin {CLK GATE GATE_N} {
    if {[$master findMTerm $pin] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# Logic cells reached from the seeds' outputs (forward) or inputs
# (backward), level by level, through logic cells only.
proc channel_cone {seeds forward} {
  global channel_depth channel_fanout
  set reached [dict create]
  set frontier [dict keys $seeds]
  for {set level 0} {$level < $channel_depth && [llength $frontier]} {incr level} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {$forward ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $channel_fanout} {
          continue
        }
        foreach other [$net getITerms] {
          if {$forward ? ![$other isInputSignal] : ![$other isOutputSignal]} {
            continue
          }
          set cell [$other getInst]
          if {[dict exists $reached $cell] || [dict exists $seeds $cell] || [channel_sequential $cell]} {
            continue
          }
          dict set reached $cell 1
          lappend next $cell
        }
      }
    }
    set frontier $next
  }
  return $reached
}

foreach fence $channel_fences {
  lassign $fence bank group prefixes x0 y0 x1 y1
  set seeds [dict create]
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        dict set seeds $inst 1
        break
      }
    }
  }

  set ahead  [channel_cone $seeds 1]
  set behind [channel_cone $seeds 0]
  set members 0
  set logic   0
  dict for {inst flag} $seeds {
    if {![[$inst getMaster] isBlock]} {
      $group addInst $inst
      incr members
    }
  }
  dict for {inst flag} $ahead {
    if {[dict exists $behind $inst] && [$inst getGroup] eq "NULL"} {
      $group addInst $inst
      incr members
      incr logic
    }
  }
  if {$members == 0} {
    error "channels: no wrapper cells for bank $bank"
  }
  puts [format "channels: bank %d, %d wrapper cells (%d logic) fenced in %.2f %.2f %.2f %.2f um" \
          $bank $members $logic [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
          [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
}

# Takes the fence away; place.tcl calls it after the incremental placement.
proc remove_channel_fence {} {
  global channel_groups channel_regions
  foreach group $channel_groups {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  foreach region $channel_regions {
    odb::dbRegion_destroy $region
  }
  puts "channels: fences removed"
}

# ===========================================================================
# channels.tcl : the south cluster column's channel kept for its wrappers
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

set channel_macros {
  u_cluster_store.g_parity\[0\].g_bank\[3\].u_sram.g_64x64.u_macro
  u_cluster_store.g_parity\[1\].g_bank\[3\].u_sram.g_64x64.u_macro
}

set channel_boxes {}
set channel_prefixes {}
foreach name $channel_macros {
  set macro [$block findInst $name]
  if {$macro eq "NULL"} {
    error "channels: no macro $name"
  }
  lappend channel_boxes [$macro getBBox]
  regexp {^(.*\.u_sram\.)} [string map {\\ {}} $name] -> prefix
  lappend channel_prefixes $prefix
}

# Between the lower macro's top and the upper macro's bottom, each less the
# floorplan's halo, and from the macros' west edge to the core's east edge.
lassign $channel_boxes first second
if {[$first yMin] > [$second yMin]} {
  lassign [list $second $first] first second
}
# floorplan.tcl's halo
set channel_halo 40.0
set core     [$block getCoreArea]
set halo_dbu [expr {round($channel_halo * $dbu)}]
set fence_x0 [expr {max([$first xMin], [$second xMin])}]
set fence_x1 [$core xMax]
set fence_y0 [expr {[$first yMax] + $halo_dbu}]
set fence_y1 [expr {[$second yMin] - $halo_dbu}]
if {$fence_y1 - $fence_y0 < 10 * $dbu} {
  error "channels: the channel between $channel_macros is under 10 um high"
}

set channel_region [odb::dbRegion_create $block south_cluster_channel]
$channel_region setRegionType EXCLUSIVE
odb::dbBox_create $channel_region $fence_x0 $fence_y0 $fence_x1 $fence_y1
set channel_group [odb::dbGroup_create $channel_region south_cluster_channel]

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

set seeds [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  foreach prefix $channel_prefixes {
    if {[string first $prefix $name] == 0} {
      dict set seeds $inst 1
      break
    }
  }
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

set ahead  [channel_cone $seeds 1]
set behind [channel_cone $seeds 0]
set members 0
set logic   0
dict for {inst flag} $seeds {
  if {![[$inst getMaster] isBlock]} {
    $channel_group addInst $inst
    incr members
  }
}
dict for {inst flag} $ahead {
  if {[dict exists $behind $inst]} {
    $channel_group addInst $inst
    incr members
    incr logic
  }
}
if {$members == 0} {
  error "channels: no wrapper cells for $channel_macros"
}
puts [format "channels: %d wrapper cells (%d logic) fenced in %.2f %.2f %.2f %.2f um" $members $logic \
        [expr {double($fence_x0) / $dbu}] [expr {double($fence_y0) / $dbu}] \
        [expr {double($fence_x1) / $dbu}] [expr {double($fence_y1) / $dbu}]]

# Takes the fence away; place.tcl calls it after the incremental placement.
proc remove_channel_fence {} {
  global channel_group channel_region
  foreach inst [$channel_group getInsts] {
    $channel_group removeInst $inst
  }
  odb::dbGroup_destroy $channel_group
  odb::dbRegion_destroy $channel_region
  puts "channels: fence removed"
}

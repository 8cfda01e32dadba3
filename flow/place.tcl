# ===========================================================================
# place.tcl : placement, scan stitching, design repair, legalization
# ===========================================================================

source [file join [file dirname [info script]] layout_setup.tcl]
source $flow_dir/repair_ledger.tcl

load_stage 3_pdn
load_timing

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# ---------------------------------------------------------------------------
# Padding
# ---------------------------------------------------------------------------

source $flow_dir/padding.tcl
puts "place: one site of padding on [set_rule_padding] masters"

# ---------------------------------------------------------------------------
# Global placement and scan chains
# ---------------------------------------------------------------------------

source $flow_dir/collars.tcl
source $flow_dir/channels.tcl
source $flow_dir/queues.tcl

set timing_driven [expr {[info exists ::env(FUNC_SDC)] && [file exists $::env(FUNC_SDC)]}]
set density       0.70

if {$timing_driven} {
  ledger_before place_global
  global_placement -timing_driven -density $density -pad_left 1 -pad_right 1
  ledger_after place_global
} else {
  global_placement -density $density -pad_left 1 -pad_right 1
}

source $flow_dir/read_captures.tcl
source $flow_dir/spares.tcl
source $flow_dir/scan_stitch.tcl

global_placement -incremental -density $density -pad_left 1 -pad_right 1
remove_channel_fence
remove_queue_regions
foreach inst [concat $collar_cells $input_registers $controller_cells $read_captures $spare_flops $spare_logic] {
  $inst setPlacementStatus PLACED
}

# ---------------------------------------------------------------------------
# Groups by place
# ---------------------------------------------------------------------------

# Splits points {x y item} (um) at the median of the wider side until each
# group holds at most limit points. The first part always takes whole
# groups, so the count stays near the least that the limit allows.
proc split_groups {points limit} {
  set count [llength $points]
  if {$count <= $limit} {
    return [list $points]
  }
  set xs     [lmap point $points {lindex $point 0}]
  set ys     [lmap point $points {lindex $point 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
  set first  [expr {(($count + $limit - 1) / $limit + 1) / 2 * $limit}]
  concat [split_groups [lrange $sorted 0 [expr {$first - 1}]] $limit] \
         [split_groups [lrange $sorted $first end] $limit]
}

# Cuts the points, in the order of a split down to single points, into
# runs of at most limit points that each fit a box of span um in half
# perimeter.
proc runs_by_place {points limit span} {
  set runs {}
  set run  {}
  foreach point [concat {*}[split_groups $points 1]] {
    lassign $point x y
    if {[llength $run]} {
      lassign [list [expr {min($x0, $x)}] [expr {max($x1, $x)}] \
                    [expr {min($y0, $y)}] [expr {max($y1, $y)}]] x0 x1 y0 y1
      if {[llength $run] == $limit || $x1 - $x0 + $y1 - $y0 > $span} {
        lappend runs $run
        set run {}
      }
    }
    if {[llength $run] == 0} {
      lassign [list $x $x $y $y] x0 x1 y0 y1
    }
    lappend run $point
  }
  if {[llength $run]} {
    lappend runs $run
  }
  return $runs
}

proc centre {points} {
  set count [llength $points]
  list [expr {[tcl::mathop::+ 0.0 {*}[lmap point $points {lindex $point 0}]] / $count}] \
       [expr {[tcl::mathop::+ 0.0 {*}[lmap point $points {lindex $point 1}]] / $count}]
}

proc pin_um {iterm} {
  global dbu
  lassign [$iterm getAvgXY] valid x y
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "place: [$inst getName] has no output"
}

# Loads of a net and of the buffers and inverters behind it, as
# {iterm inverted driver}, and the buffers and inverters passed. A spare
# buffer or inverter drives nothing and counts as a load.
proc loads_behind {net} {
  set loads  {}
  set passed {}
  set queue  [list [list $net 0]]
  while {[llength $queue]} {
    lassign [lindex $queue end] net inverted
    set queue [lreplace $queue end end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName] -> kind]
          && [[output_iterm $inst] getNet] ne "NULL"} {
        set next [[output_iterm $inst] getNet]
        if {[llength [$next getBTerms]] > 0} {
          error "place: [$inst getName] drives a port"
        }
        lappend passed $inst
        lappend queue [list $next [expr {$inverted ^ ($kind eq "inv")}]]
      } else {
        lappend loads [list $iterm $inverted [$net getFirstOutput]]
      }
    }
  }
  list $loads $passed
}

proc remove_cells {insts} {
  foreach inst $insts {
    set nets [lmap iterm [$inst getITerms] {$iterm getNet}]
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
}

# ---------------------------------------------------------------------------
# Repair and legal placement
# ---------------------------------------------------------------------------

# The scan enable, test mode and scan inputs stand under case analysis in
# the functional constraints, and their nets are repaired too.
estimate_parasitics -placement
ledger_before place_design design
repair_design_all_ports
ledger_after place_design

# The repair gives every SRAM pin that the RTL ties a tie cell of its own,
# beyond the macro's halo some 45 um away, and synthesis tied the flops'
# reset pins to one cell that placement buffered as a signal. Every
# constant pin is driven anew from shared ties instead: at most eight pins
# a tie, as Liberty's fanout limit, within 80 um of each other in half
# perimeter. Each tie takes the place of the old driver nearest the middle
# of its pins, which for SRAM pins lies beyond the halo, or the middle
# itself where no old driver stood that close. Later repairs part shared
# ties again, so their nets are kept whole.
set tie_fanout 8
set tie_span   80.0

set constant_pins [dict create 0 {} 1 {}]
set old_constants {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName] -> level]} {
    continue
  }
  set net [[output_iterm $inst] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  lassign [loads_behind $net] loads passed
  foreach load $loads {
    lassign $load iterm inverted driver
    set value [expr {($level eq "hi") ^ $inverted}]
    dict lappend constant_pins $value [list {*}[pin_um $iterm] [list $iterm {*}[pin_um $driver]]]
  }
  lappend old_constants $inst {*}$passed
}

set tie_nets {}
dict for {value points} $constant_pins {
  set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
  foreach run [runs_by_place $points $tie_fanout $tie_span] {
    lassign [centre $run] x y
    set items [lsort -real -index 3 [lmap point $run {
      lassign [lindex $point 2] iterm from_x from_y
      list $iterm $from_x $from_y [expr {hypot($from_x - $x, $from_y - $y)}]
    }]]
    if {[lindex $items 0 3] <= $tie_span} {
      lassign [lindex $items 0] - x y
    }
    set name tie_[expr {[llength $tie_nets] + 1}]
    set inst [new_inst $master $name $x $y]
    set net  [odb::dbNet_create $block $name]
    [output_iterm $inst] connect $net
    foreach item $items {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
    lappend tie_nets $name
  }
}
remove_cells $old_constants
set_dont_touch [get_nets $tie_nets]

# Spare logic is held from every later repair. The flops stay free, since
# the tree builder cannot connect the clock pin of a held cell.
set_dont_touch [get_cells [lmap inst $spare_logic {$inst getName}]]
puts "place: [llength [dict get $constant_pins 0]] pins tied low and\
      [llength [dict get $constant_pins 1]] high on [llength $tie_nets] ties, replacing\
      [llength $old_constants] ties, buffers and inverters"

# Setup is repaired here already, with ideal clocks, so that the clock tree
# starts from a placement that meets timing.
if {$timing_driven} {
  estimate_parasitics -placement
  puts "place: before timing repair"
  report_worst_slack -max
  report_tns
  ledger_before place_setup {setup hold}
  repair_timing -setup
  ledger_after place_setup
}

# ---------------------------------------------------------------------------
# Scan enable tree
# ---------------------------------------------------------------------------

# scan_en is held by case analysis in both modes, so the repair buffers it
# like any long net, in chains up to 26 cells deep with many drivers not
# full (2,985 cells in release 1.0). It gets a tree instead: the scan
# enable pins in groups of eight by place, each group behind an inverter at
# its middle, these grouped again the same way, up to one buffer at the
# port. An odd count of inverter levels turns the top one into buffers.
# Each new cell takes the site of the nearest old one within 40 um of the
# middle of its loads: cells set down at the middles themselves pushed the
# placement about in legalization, and global routing then missed setup by
# over 1 ns (run fa_xSE).
set enable_fanout 8
set enable_reach  40.0
set enable_net    [[$block findBTerm scan_en] getNet]

lassign [loads_behind $enable_net] enable_loads old_tree
set nodes {}
foreach load $enable_loads {
  lassign $load iterm inverted
  if {$inverted || [[$iterm getMTerm] getName] ne "SCE"} {
    error "place: scan_en reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  $iterm disconnect
  lappend nodes [concat [pin_um $iterm] [list $iterm]]
}

# Old cells' sites by 25 um square, for the new cells to take over.
set site_grid [dict create]
foreach inst $old_tree {
  lassign [$inst getLocation] x y
  set x [expr {double($x) / $dbu}]
  set y [expr {double($y) / $dbu}]
  dict lappend site_grid "[expr {int($x / 25)}] [expr {int($y / 25)}]" [list $x $y]
}
remove_cells $old_tree

# The nearest free old site within reach um of a point, taken from the
# grid, or the point itself.
proc take_site {x y reach} {
  global site_grid
  set best ""
  set best_gap $reach
  set span [expr {int(ceil($reach / 25.0))}]
  for {set column [expr {int($x / 25) - $span}]} {$column <= int($x / 25) + $span} {incr column} {
    for {set row [expr {int($y / 25) - $span}]} {$row <= int($y / 25) + $span} {incr row} {
      if {![dict exists $site_grid "$column $row"]} {
        continue
      }
      foreach site [dict get $site_grid "$column $row"] {
        lassign $site site_x site_y
        set gap [expr {abs($site_x - $x) + abs($site_y - $y)}]
        if {$gap <= $best_gap} {
          set best     [list "$column $row" $site]
          set best_gap $gap
        }
      }
    }
  }
  if {$best eq ""} {
    return [list $x $y]
  }
  lassign $best key site
  set sites [dict get $site_grid $key]
  dict set site_grid $key [lreplace $sites [lsearch -exact $sites $site] [lsearch -exact $sites $site]]
  return $site
}

set levels {}
while {[llength $nodes] > $enable_fanout} {
  set index  -1
  set points [lmap node $nodes {list {*}[lrange $node 0 1] [incr index]}]
  set groups [split_groups $points $enable_fanout]
  lappend levels [lmap group $groups {lmap point $group {lindex $point 2}}]
  set nodes  [lmap group $groups {centre $group}]
}

set inverting [expr {[llength $levels] % 2 == 0 ? [llength $levels] : [llength $levels] - 1}]
set below     [lmap load $enable_loads {lindex $load 0}]
set enable_cells {}
set count 0
for {set level 0} {$level < [llength $levels]} {incr level} {
  set master [expr {$level < $inverting ? "sg13g2_inv_1" : "sg13g2_buf_1"}]
  set drivers {}
  foreach group [lindex $levels $level] {
    set loads [lmap child $group {lindex $below $child}]
    lassign [take_site {*}[centre [lmap iterm $loads {pin_um $iterm}]] $enable_reach] x y
    set name  scan_enable_[incr count]
    set inst  [new_inst $master $name $x $y]
    set net   [odb::dbNet_create $block $name]
    [output_iterm $inst] connect $net
    foreach iterm $loads {
      $iterm connect $net
    }
    lappend drivers [$inst findITerm A]
    lappend enable_cells $inst
  }
  set below $drivers
}
lassign [take_site {*}[centre [lmap iterm $below {pin_um $iterm}]] $enable_reach] x y
set root [new_inst sg13g2_buf_1 scan_enable_[incr count] $x $y]
set net  [odb::dbNet_create $block scan_enable_$count]
[output_iterm $root] connect $net
foreach iterm $below {
  $iterm connect $net
}
[$root findITerm A] connect $enable_net
lappend enable_cells $root

# Drivers are sized up, one step a pass, while the slew at their loads
# exceeds half of Liberty's limit of 2.5 ns at the slow corner, which
# leaves room for the routed wires. The case analysis on scan_en is lifted
# meanwhile, so that the timer sees the tree switch.
set enable_slew 1.25
set enable_port [get_ports scan_en]
unset_case_analysis $enable_port
for {set pass 0} {1} {incr pass} {
  estimate_parasitics -placement
  set resized 0
  set worst   0.0
  foreach inst $enable_cells {
    set slew 0.0
    foreach iterm [[[output_iterm $inst] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set pin  [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
      }
    }
    set worst [expr {max($worst, $slew)}]
    regexp {^(sg13g2_(?:inv|buf)_)(\d+)$} [[$inst getMaster] getName] -> stem size
    if {$slew > $enable_slew && $size < 16} {
      replace_cell [get_cells [$inst getName]] $stem[expr {$size * 2}]
      incr resized
    }
  }
  if {$resized == 0 || $pass == 4} {
    break
  }
}
set_case_analysis 0 $enable_port

set sizes [dict create]
foreach inst $enable_cells {
  dict incr sizes [[$inst getMaster] getName]
}
set enable_names [lmap inst $enable_cells {$inst getName}]
set_dont_touch [get_cells $enable_names]
set_dont_touch [get_nets $enable_names]
puts [format "place: scan enable tree of %d cells in %d levels below the root for %d pins,\
              replacing %d, worst slew %.3f ns: %s" [llength $enable_cells] [llength $levels] \
        [llength $enable_loads] [llength $old_tree] $worst $sizes]

detailed_placement
check_placement -verbose

save_stage 4_place

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

report_design_area
if {$timing_driven} {
  estimate_parasitics -placement
  report_worst_slack -max
  report_tns
}

# Routing estimate with capacity held back for pin access, most on Metal2.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15
report_routability $layout_dir/4_place.congestion.rpt

# ===========================================================================
# report_scan_hold.tcl : hold buffers on scan-only paths and their cause
# ===========================================================================
#
# Reads a routed stage database with both corners and the shift mode,
# extracts the wires as the sign-off does, and traces every hold buffer
# whose path ends only at scan inputs (SCD of a scan flop): its launch
# register, its capture register, the clock arrival at both at the fast
# corner in shift mode (the launch's early and the capture's late one), the clock nets that drive them, their distance, and
# the hold slack at the scan input. Run from the repository's top with
# LAYOUT_DIR, FUNC_SDC, SHIFT_SDC, FLOW_HOME and REPORT_STAGE set; it ends
# with "report_scan_hold: done", or with a FAIL line and exit code 1.

source [file join [file dirname [file normalize [info script]]] .. flow corners.tcl]

proc fail {message} {
  puts "report_scan_hold: FAIL $message"
  exit 1
}

set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "pfl_linker"}]
if {![file readable $layout_dir/$stage.odb]} {
  fail "no database $layout_dir/$stage.odb"
}
load_corners $stage
load_tree_timing
read_signoff_parasitics scan_hold
set_mode shift

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc is_hold {inst} {
  regexp {^hold\d+$} [$inst getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
      return $iterm
    }
  }
  return NULL
}

# A buffer that the layout added on a data path: a hold buffer, or a
# repair or port buffer (clock tree cells are not on scan paths).
proc is_path_buffer {inst} {
  expr {[is_hold $inst] || [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]}
}

# Loads reached through layout buffers, as {iterm ...}; a load that is
# neither such a buffer nor a scan input (SCD or SCE) marks the path as not
# scan-only.
proc hold_loads {inst} {
  set loads {}
  set queue [list [output_net $inst]]
  while {[llength $queue]} {
    set net   [lindex $queue end]
    set queue [lreplace $queue end end]
    if {$net eq "NULL"} {
      return ""
    }
    if {[llength [$net getBTerms]]} {
      return ""
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_path_buffer $load]} {
        lappend queue [output_net $load]
      } elseif {[[$iterm getMTerm] getName] in {SCD SCE}} {
        lappend loads $iterm
      } else {
        return ""
      }
    }
  }
  return $loads
}

# First driver in front of a chain of layout buffers: an instance, or
# "port NAME" where a block port drives the chain.
proc launch_of {inst} {
  while {[is_path_buffer $inst]} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return NULL
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      if {[llength $ports]} {
        return "port [[lindex $ports 0] getName]"
      }
      return NULL
    }
    set inst [$driver getInst]
  }
  return $inst
}

proc place_um {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Early or late arrival of the clock's rising edge at a register's clock
# pin, fast corner, shift mode. A hold check sets the capture's late arrival
# against the launch's early one, less the common path's pessimism.
proc clock_edge {pin clock which} {
  with_output_to_variable text {report_arrival -scene shift_fast -digits 6 $pin}
  set number {(-?[0-9][0-9.eE+-]*):(-?[0-9][0-9.eE+-]*)}
  if {[regexp "\\($clock \\^\\) r $number" $text -> early late]} {
    return [set $which]
  }
  return ""
}

# Earliest arrival at a data pin launched by a clock's rising edge, fast
# corner, shift mode; empty where none.
proc data_early {pin clock} {
  with_output_to_variable text {report_arrival -scene shift_fast -digits 6 $pin}
  set number {(-?[0-9][0-9.eE+-]*):(?:-?[0-9][0-9.eE+-]*|-+)}
  set times {}
  foreach line [split $text "\n"] {
    if {[string match "($clock ^)*" [string trim $line]]} {
      foreach {-> time} [regexp -all -inline $number $line] {
        lappend times $time
      }
    }
  }
  if {[llength $times] == 0} {
    return ""
  }
  tcl::mathfunc::min {*}$times
}

proc min_slack {pin} {
  set path [find_timing_paths -to $pin -path_delay min -group_path_count 1 -scene shift_fast]
  if {[llength $path] == 0} {
    return ""
  }
  get_property [lindex $path 0] slack
}

# Bins of the capture's late against the launch's early clock arrival.
set skew_bin_names {"< 0.10" "0.10 to 0.15" "0.15 to 0.20" "0.20 to 0.25" ">= 0.25"}
proc skew_bin {skew} {
  expr {$skew < 0.10 ? "< 0.10" : $skew < 0.15 ? "0.10 to 0.15" : $skew < 0.20 ? "0.15 to 0.20" :
        $skew < 0.25 ? "0.20 to 0.25" : ">= 0.25"}
}

# Clock tree cells from a register's clock pin up to the root, leaf first.
proc tree_cells {iterm} {
  set cells {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    lappend cells [$inst getName]
    set input NULL
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        set input [$pin getNet]
        break
      }
    }
    set net $input
  }
  return $cells
}

# Tree cells below the last one that launch and capture share.
proc branch_depth {launch_clk capture_clk} {
  set up_l [tree_cells $launch_clk]
  set up_c [tree_cells $capture_clk]
  set index 0
  foreach cell $up_c {
    if {[lsearch -exact $up_l $cell] >= 0} {
      return $index
    }
    incr index
  }
  return $index
}

# Scan-only paths, by launch cell: every hold buffer whose loads, through
# layout buffers, are scan inputs only.
set paths [dict create]
set scan_only 0
set scan_only_area 0.0
set by_pin [dict create]
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  set loads [hold_loads $inst]
  if {$loads eq ""} {
    continue
  }
  incr scan_only
  set master [$inst getMaster]
  set scan_only_area [expr {$scan_only_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set launch [launch_of $inst]
  if {$launch eq "NULL"} {
    fail "hold buffer [$inst getName] has no launch cell"
  }
  set launch_name [expr {[string match "port *" $launch] ? $launch : [$launch getName]}]
  foreach load $loads {
    dict set paths $launch_name [$load getInst] [[$load getMTerm] getName]
  }
}
puts [format "report_scan_hold: %d hold buffers on scan-only paths (%.1f um2), %d launch cells" \
        $scan_only $scan_only_area [dict size $paths]]
if {$scan_only == 0} {
  fail "no hold buffer on a scan-only path; the classification read nothing"
}

# Per path: launch, capture, hold buffers, clock arrivals, leaf nets,
# distance, hold slack at the scan input.
set rows {}
set depths {}
set bare_slacks {}
dict for {launch_name captures} $paths {
  set launch [expr {[string match "port *" $launch_name] ? "NULL" : [$block findInst $launch_name]}]
  dict for {capture pin} $captures {
    dict incr by_pin $pin
    set buffers 0
    set net [[$capture findITerm $pin] getNet]
    while {1} {
      set output [$net getFirstOutput]
      if {$output eq "NULL"} {
        break
      }
      set driver [$output getInst]
      if {![is_path_buffer $driver]} {
        break
      }
      if {[is_hold $driver]} {
        incr buffers
      }
      set net [[$driver findITerm A] getNet]
    }
    set launch_clk  [expr {$launch eq "NULL" ? "NULL" : [clock_iterm $launch]}]
    set capture_clk [clock_iterm $capture]
    if {$launch_clk eq "NULL" || $capture_clk eq "NULL"} {
      set slack [min_slack [get_pins [$capture getName]/$pin]]
      lappend rows [list $launch_name [$capture getName]/$pin $buffers - - - - - $slack]
      continue
    }
    set lpin [get_pins [$launch getName]/CLK]
    set cpin [get_pins [$capture getName]/CLK]
    set lclock [expr {[pin_arrival $lpin shift_fast clk] ne "" ? "clk" : "pclk"}]
    set cclock [expr {[pin_arrival $cpin shift_fast clk] ne "" ? "clk" : "pclk"}]
    set larr [clock_edge $lpin $lclock early]
    set carr [clock_edge $cpin $cclock late]
    if {$larr eq "" || $carr eq ""} {
      fail "no clock arrival at [$launch getName] or [$capture getName]"
    }
    set lleaf [[$launch_clk getNet] getName]
    set cleaf [[$capture_clk getNet] getName]
    lassign [place_um $launch]  lx ly
    lassign [place_um $capture] cx cy
    set distance [expr {abs($lx - $cx) + abs($ly - $cy)}]
    set slack [min_slack [get_pins [$capture getName]/$pin]]
    set q_time [data_early [get_pins [$launch getName]/Q] $lclock]
    set d_time [data_early [get_pins [$capture getName]/$pin] $lclock]
    if {$q_time eq "" || $d_time eq "" || $slack eq ""} {
      fail "no arrival or slack on [$launch getName] -> [$capture getName]/$pin"
    }
    # slack with the hold buffers and their wires taken out, as an estimate
    set bare [expr {$slack - ($d_time - $q_time)}]
    lappend bare_slacks $bare
    lappend rows [list [$launch getName] [$capture getName]/$pin $buffers \
                    $lclock $cclock [expr {$carr - $larr}] \
                    [expr {$lleaf eq $cleaf}] $distance $slack $bare]
    lappend depths [branch_depth $launch_clk $capture_clk]
  }
}

# Summary by cause
set same_leaf 0
set skew_bins [dict create]
set domain    [dict create]
set far       0
foreach row $rows {
  lassign $row launch capture buffers lclock cclock skew same distance slack
  if {$skew eq "-"} {
    continue
  }
  dict incr domain "$lclock -> $cclock"
  if {$same} {
    incr same_leaf
  }
  if {$distance > 100} {
    incr far
  }
  dict incr skew_bins [skew_bin $skew]
}
puts ""
puts "Scan-only hold paths: [llength $rows], shift mode, fast corner"
dict for {pin count} $by_pin {
  puts [format "  ending at %-4s %6d" $pin $count]
}
puts "  launch and capture on one leaf net: $same_leaf"
puts "  launch and capture over 100 um apart: $far"
dict for {pair count} $domain {
  puts [format "  clocks %-14s %6d" $pair $count]
}
set depth_bins [dict create]
foreach depth $depths {
  dict incr depth_bins [expr {$depth == 0 ? "0" : $depth <= 2 ? "1 to 2" : $depth <= 4 ? "3 to 4" : "5 or more"}]
}
puts "  tree cells below the one that launch and capture share: $depth_bins"
set sorted [lsort -real $bare_slacks]
set short  [llength [lsearch -all -inline -regexp $sorted {^-}]]
puts [format "  slack without the hold buffers (estimate): %d of %d below 0, median %.3f ns, range %.3f to %.3f ns" \
        $short [llength $sorted] [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted 0] [lindex $sorted end]]
set sorted [lsort -real [lmap row $rows {lindex $row 8}]]
puts [format "  slack with them: median %.3f ns, range %.3f to %.3f ns" \
        [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted 0] [lindex $sorted end]]
puts "  capture clock (late) after launch clock (early), ns, before common-path pessimism:"
foreach bin $skew_bin_names {
  set count [expr {[dict exists $skew_bins $bin] ? [dict get $skew_bins $bin] : 0}]
  puts [format "    %-14s %6d" $bin $count]
}
puts ""
puts [format "%-60s %-66s %3s %6s %8s %7s %7s" launch capture buf skew distance slack bare]
set timed [lsearch -all -inline -not -index 5 $rows -]
foreach row [lsearch -all -inline -index 5 $rows -] {
  puts "  from a port or an unclocked cell: [lindex $row 0] -> [lindex $row 1], [lindex $row 2] hold buffers, slack [lindex $row 8]"
}
foreach row [lrange [lsort -real -decreasing -index 5 $timed] 0 19] {
  lassign $row launch capture buffers lclock cclock skew same distance slack bare
  puts [format "%-60s %-66s %3d %6.3f %8.1f %7.3f %7.3f" $launch $capture $buffers $skew $distance $slack $bare]
}

# Every scan link from a register's output to the next register's scan
# input, with or without hold buffers, for comparison.
set links [dict create]
set link_depth [dict create]
set link_count 0
foreach inst [$block getInsts] {
  set scd [$inst findITerm SCD]
  if {$scd eq "NULL" || [$scd getNet] eq "NULL"} {
    continue
  }
  set net [$scd getNet]
  set held 0
  set launch NULL
  while {1} {
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
      break
    }
    set driver [$output getInst]
    if {![is_path_buffer $driver]} {
      set launch $driver
      break
    }
    if {[is_hold $driver]} {
      set held 1
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$launch eq "NULL"} {
    continue
  }
  set launch_clk  [clock_iterm $launch]
  set capture_clk [clock_iterm $inst]
  if {$launch_clk eq "NULL" || $capture_clk eq "NULL"} {
    continue
  }
  set lpin [get_pins [$launch getName]/CLK]
  set cpin [get_pins [$inst getName]/CLK]
  set lclock [expr {[clock_edge $lpin clk early] ne "" ? "clk" : "pclk"}]
  set cclock [expr {[clock_edge $cpin clk late] ne "" ? "clk" : "pclk"}]
  set larr [clock_edge $lpin $lclock early]
  set carr [clock_edge $cpin $cclock late]
  if {$larr eq "" || $carr eq ""} {
    fail "no clock arrival on the scan link [$launch getName] -> [$inst getName]"
  }
  incr link_count
  dict incr links "[skew_bin [expr {$carr - $larr}]] $held"
  set depth [branch_depth $launch_clk $capture_clk]
  dict incr link_depth "[expr {$depth == 0 ? 0 : $depth <= 2 ? 2 : $depth <= 4 ? 4 : 9}] $held"
}
if {$link_count < 10000} {
  fail "only $link_count scan links traced"
}
puts ""
puts "All register-to-register scan links: $link_count"
puts [format "  %-38s %8s %8s" "capture late - launch early (ns)" "no hold" "hold buf"]
foreach bin $skew_bin_names {
  set free [expr {[dict exists $links "$bin 0"] ? [dict get $links "$bin 0"] : 0}]
  set held [expr {[dict exists $links "$bin 1"] ? [dict get $links "$bin 1"] : 0}]
  puts [format "  %-38s %8d %8d" $bin $free $held]
}
puts [format "  %-38s %8s %8s" "tree cells below the common one" "no hold" "hold buf"]
foreach {bin name} {0 "0 (one leaf buffer)" 2 "1 to 2" 4 "3 to 4" 9 "5 or more"} {
  set free [expr {[dict exists $link_depth "$bin 0"] ? [dict get $link_depth "$bin 0"] : 0}]
  set held [expr {[dict exists $link_depth "$bin 1"] ? [dict get $link_depth "$bin 1"] : 0}]
  puts [format "  %-38s %8d %8d" $name $free $held]
}
puts "report_scan_hold: done"

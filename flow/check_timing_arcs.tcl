# ===========================================================================
# check_timing_arcs.tcl : Liberty view arcs against the netlist's timing
# ===========================================================================

set flow_dir    [file dirname [file normalize [info script]]]
set handoff_dir $::env(HANDOFF_DIR)
set corner      $::env(HANDOFF_CORNER)
set top         pfl_linker
set view        $handoff_dir/${top}_$corner.lib
set arcs_file   $handoff_dir/arcs_$corner.txt
set wrapper     $handoff_dir/${top}_arcs.v

source [file join $flow_dir handoff_arcs.tcl]

proc stop {message} {
  puts "FAIL timing arcs: $message"
  exit 1
}

foreach file [list $view $arcs_file $handoff_dir/$top.v] {
  if {![file readable $file]} {
    stop "no $file"
  }
}

# ---------------------------------------------------------------------------
# The view alone in a wrapper of the same ports
# ---------------------------------------------------------------------------

# The port declarations are taken from the hand-off netlist.
set in [open $handoff_dir/$top.v]
set declarations {}
set names {}
while {[gets $in line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} \
         $line -> direction range name]} {
    lappend declarations [string trim $line]
    lappend names $name
  } elseif {[regexp {^\s*(wire|assign|sg13g2_|RM_)} $line]} {
    break
  }
}
close $in
if {[llength $names] == 0} {
  stop "no port declarations in $handoff_dir/$top.v"
}

set out [open $wrapper w]
puts $out "module ${top}_arcs ([join $names {, }]);"
foreach line $declarations {
  puts $out "  $line"
}
puts $out "  $top u_block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $out "endmodule"
close $out

if {[catch {read_liberty $view} message]} {
  stop "$view does not read: $message"
}
read_verilog $wrapper
link_design ${top}_arcs

# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

arc_constraints
set view_rows [arc_slacks]

set in [open $arcs_file]
set netlist_rows {}
while {[gets $in line] >= 0} {
  if {[llength $line] == 3} {
    lappend netlist_rows $line
  }
}
close $in
if {[llength $netlist_rows] != [llength $view_rows]} {
  stop "$arcs_file holds [llength $netlist_rows] rows, the view gives [llength $view_rows]"
}

puts "check_timing_arcs: $corner corner, slack in ns with ideal clocks at the ports,\
      bound [format %.3f $arc_bound_ns] ns"
puts [format "%-16s %-6s %10s %10s %10s" port check netlist view difference]
set faults 0
set largest 0.0
foreach netlist_row $netlist_rows view_row $view_rows {
  lassign $netlist_row port check netlist_slack
  lassign $view_row view_port view_check view_slack
  if {$port ne $view_port || $check ne $view_check} {
    stop "row $port $check of $arcs_file meets $view_port $view_check"
  }
  set difference [expr {$view_slack - $netlist_slack}]
  set largest [expr {max($largest, abs($difference))}]
  set mark ""
  if {abs($difference) > $arc_bound_ns} {
    incr faults
    set mark "  over the bound"
  }
  puts [format "%-16s %-6s %10.4f %10.4f %10.4f%s" $port $check $netlist_slack $view_slack \
          $difference $mark]
}

if {$faults > 0} {
  puts "FAIL timing arcs: $faults of [llength $view_rows] port timings of $view differ from the netlist's"
  exit 1
}
puts [format "PASS timing arcs: %d port timings of %s within the bound, largest difference %.4f ns" \
        [llength $view_rows] $view $largest]

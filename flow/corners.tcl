# ===========================================================================
# corners.tcl : two-corner timing setup for the stages after placement
# ===========================================================================

source [file join [file dirname [info script]] layout_setup.tcl]
source [file join [file dirname [info script]] resistance.tcl]

# ---------------------------------------------------------------------------
# Views by corner
# ---------------------------------------------------------------------------

# The SRAMs have no -40 C view, so their fast corner is the -55 C one.
set corner_libs [dict create \
  slow [list $cell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib _slow_1p08V_125C.lib] \
  fast [list $cell_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib _fast_1p32V_m55C.lib]]

proc load_corners {name} {
  global platform_lef sram_dir sram_masters corner_libs layout_dir
  read_lef $platform_lef/sg13g2_tech.lef
  read_lef $platform_lef/sg13g2_stdcell.lef
  foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
  }

  define_corners {*}[dict keys $corner_libs]
  dict for {corner views} $corner_libs {
    lassign $views cells suffix
    read_liberty -corner $corner $cells
    foreach master $sram_masters {
      read_liberty -corner $corner $sram_dir/lib/$master$suffix
    }
  }

  read_db $layout_dir/$name.odb
}

# ---------------------------------------------------------------------------
# Constraints behind the tree
# ---------------------------------------------------------------------------

# Port budgets count from the mean clock arrival once the tree stands, so
# both SDCs are read with the tree flag set. The functional mode keeps the
# corner scenes, and shift gets two of its own: clk and pclk come from one
# scan clock there, so hold between them is timed.
proc load_tree_timing {} {
  set ::clock_tree_built 1
  set_mode func
  read_sdc $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]

  set_mode shift
  read_sdc $::env(SHIFT_SDC)
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    define_scene shift_$corner -mode shift \
      -liberty [lmap library [get_libs *_${corner}_*] {get_name $library}]
  }

  set_mode func
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_antennanp}
}

# Hold into an SRAM is kept 0.05 ns above the clock's own uncertainty.
# The macros' fast views already hold their hold times, 0.16 to 0.23 ns on
# A_MEN, A_REN and A_WEN and 0.28 to 0.41 ns on A_ADDR and A_DIN at clock
# and data slews of 0.02 to 0.07 ns, so the margin only has to cover the
# sign-off's extraction. That read these pins at most 0.023 ns worse than
# the flow's in release 1.0, where a margin of 0.1 ns left them 0.173 ns
# or more at the sign-off. With the route stage's hold margin of 0.02 ns
# the pins stay above 0.047 ns there, clear of the release's worst hold.
set sram_hold_margin 0.05

proc sram_clock_pins {{macros ""}} {
  if {$macros eq ""} {
    set macros [get_cells -hierarchical *u_macro]
  }
  set pins {}
  foreach inst $macros {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc add_sram_hold_margin {} {
  global sram_hold_margin
  set uncertainty [format %.3f [expr {0.05 + $sram_hold_margin}]]
  foreach mode {shift func} {
    set_mode $mode
    set pins [sram_clock_pins]
    set_clock_uncertainty -hold $uncertainty $pins
  }
  puts "corners: hold uncertainty $uncertainty ns at [llength $pins] SRAM clock pins"
}

# ---------------------------------------------------------------------------
# Clock arrival by register
# ---------------------------------------------------------------------------

# Arrival of the clock's rising source edge at a pin, midway between early
# and late, at one corner; behind an inverter it is the falling transition.
# Empty where the clock does not reach the pin.
proc pin_arrival {pin corner {clock clk}} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  set number {(-?[0-9][0-9.eE+-]*):(-?[0-9][0-9.eE+-]*)}
  foreach transition {r f} {
    if {[regexp "\\($clock \\^\\)\[^\n\]* $transition $number" $text -> early late]} {
      return [expr {($early + $late) / 2}]
    }
  }
  return ""
}

proc is_block {cell} {
  set inst [[ord::get_db_block] findInst [get_full_name $cell]]
  [$inst getMaster] isBlock
}

proc clock_arrivals {clock corner} {
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[is_block [get_cells -of_objects $pin]]} {
      continue
    }
    set time [pin_arrival $pin $corner $clock]
    if {$time ne ""} {
      dict set found [get_full_name $pin] $time
    }
  }
  return $found
}

proc arrival_spread {arrivals} {
  set times [dict values $arrivals]
  set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  list [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]
}

# Clock pins of the registers that capture an SRAM's read data.
proc sram_capture_clocks {macro} {
  set outputs [get_pins -of_objects $macro -filter "direction == output"]
  set clocks {}
  foreach end [get_fanout -from $outputs -endpoints_only] {
    set cell [get_cells -of_objects $end]
    if {[is_block $cell]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        lappend clocks [get_full_name $pin]
      }
    }
  }
  get_pins [lsort -unique $clocks]
}

# Each SRAM clock pin against the mean of its capture registers, at both
# corners.
proc report_sram_clocks {} {
  puts [format "%-64s %-6s %5s %7s %7s %7s" macro pin corner pin_ns capture lead]
  foreach macro [get_cells -hierarchical *u_macro] {
    set captures [sram_capture_clocks $macro]
    foreach pin [sram_clock_pins $macro] {
      foreach corner {slow fast} {
        set times [lmap capture $captures {pin_arrival $capture $corner}]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set own  [pin_arrival $pin $corner]
        puts [format "%-64s %-6s %5s %7.3f %7.3f %7.3f" [get_full_name $macro] \
                [get_name $pin] $corner $own $mean [expr {$mean - $own}]]
      }
    }
  }
}

# ---------------------------------------------------------------------------
# Clock tree objects
# ---------------------------------------------------------------------------

# The tree's nets (clock nets and the trunk nets listed by the tree stage)
# and their drivers, which the repairs after the tree hold.
proc tree_objects {block trunks} {
  set nets {}
  set cells {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && [$net getName] ni $trunks} {
      continue
    }
    lappend nets [$net getName]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lappend cells [[$driver getInst] getName]
    }
  }
  list [get_nets $nets] [get_cells $cells]
}

proc clock_trunk_names {} {
  global layout_dir
  set file [open $layout_dir/clock_trunks.txt]
  set names [split [string trim [read $file]] \n]
  close $file
  return $names
}

# ---------------------------------------------------------------------------
# Parasitics as the sign-off reads them
# ---------------------------------------------------------------------------

# The sign-off extracts with the kit's rules and scales capacitance by 1.12
# at the slow corner and by 0.88 at the fast one. The flow writes the same
# extraction once and reads a scaled copy for each corner, shift included.
set corner_cap_scale [dict create slow 1.12 fast 0.88]

proc read_signoff_parasitics {name} {
  global layout_dir corner_cap_scale
  with_lef_resistance {
    extract_exact $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  }
  write_spef $layout_dir/$name.spef

  dict for {corner scale} $corner_cap_scale {
    set in  [open $layout_dir/$name.spef]
    set out [open $layout_dir/$name.$corner.spef w]
    while {[gets $in line] >= 0} {
      if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
        puts $out "*C_UNIT [expr {$value * $scale}] $unit"
        break
      }
      puts $out $line
    }
    fcopy $in $out
    close $in
    close $out
    foreach scene [list $corner shift_$corner] {
      read_spef -corner $scene $layout_dir/$name.$corner.spef
    }
  }
}

# ---------------------------------------------------------------------------
# Stage report
# ---------------------------------------------------------------------------

# Worst and total slack, the clocks' own arrival figures and the SRAM pins.
# Setup is judged at the slow corner and hold at the fast one, in shift at
# the slow one too.
proc report_stage {file} {
  set text ""
  foreach {scene delay} {slow max fast min shift_slow max shift_fast min shift_slow min} {
    with_output_to_variable paths {
      report_checks -path_delay $delay -scene $scene -group_path_count 1 -format end -digits 3
    }
    append text "== scene $scene, $delay paths\n$paths\n"
  }
  with_output_to_variable totals {
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -min -digits 3
  }
  append text "== totals over all scenes\n$totals\n"

  append text "== clock arrival at rising-edge registers (mid of early and late, ns)\n"
  append text [format "%-6s %-6s %7s %7s %7s %7s %7s\n" clock corner sinks min mean max spread]
  foreach clock {clk pclk} {
    foreach corner {slow fast} {
      set arrivals [clock_arrivals $clock $corner]
      lassign [arrival_spread $arrivals] low mean high
      append text [format "%-6s %-6s %7d %7.3f %7.3f %7.3f %7.3f\n" $clock $corner \
                     [dict size $arrivals] $low $mean $high [expr {$high - $low}]]
    }
  }
  with_output_to_variable skew {
    report_clock_skew -digits 3
    report_clock_latency -digits 3
  }
  append text "\n$skew\n"

  with_output_to_variable srams { report_sram_clocks }
  append text "== SRAM clock pins against their read captures (ns)\n$srams\n"

  with_output_to_variable area { report_design_area }
  append text "$area\n"

  set out [open $file w]
  puts -nonewline $out $text
  close $out
  puts $text
}

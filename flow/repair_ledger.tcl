# ===========================================================================
# repair_ledger.tcl : cells added by each repair step
# ===========================================================================

set ledger_dir    $::env(LAYOUT_DIR)
set ledger_worst  20
set ledger_opened [dict create]

# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

# Each stage writes repair_ledger.STAGE.tsv into the layout folder, STAGE
# being the first word of its step names, anew from its first step on. A
# line holds the step, a kind and its fields, tab separated:
#
#   added       instance  master
#   removed     instance  master
#   resized     instance  old master  new master
#   summary     added  removed  resized
#   slew, capacitance, fanout
#               net  driver  loads  limit  worst value  worst slack  pins
#   setup_endpoints, hold_endpoints
#               violating endpoints
#   setup, hold endpoint  slack, the worst 20
#
# Names carry no escapes, as in the DEF that the open tools read.
proc ledger_write {step lines} {
  global ledger_dir ledger_opened
  set stage [lindex [split $step _] 0]
  set file  $ledger_dir/repair_ledger.$stage.tsv
  set mode  [expr {[dict exists $ledger_opened $file] ? "a" : "w"}]
  dict set ledger_opened $file 1
  set channel [open $file $mode]
  foreach line $lines {
    puts $channel [join [concat [list $step] $line] \t]
  }
  close $channel
}

proc ledger_plain {name} {
  string map {\\ {}} $name
}

proc ledger_instances {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found [$inst getName] [[$inst getMaster] getName]
  }
  return $found
}

# ---------------------------------------------------------------------------
# Violations before a repair
# ---------------------------------------------------------------------------

# The timer lists every pin over a limit, loads included, so the pins are
# gathered by net, each with its driver and load count.
proc ledger_design_violators {step} {
  with_output_to_variable text {
    report_check_types -max_fanout -max_slew -max_capacitance -violators
  }
  set nets [dict create]
  set kind ""
  foreach line [split $text \n] {
    if {[regexp {^\s*max (slew|capacitance|fanout)\s*$} $line -> kind]} {
      continue
    }
    if {$kind eq "" || ![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line \
                           -> name limit value slack]} {
      continue
    }
    # The timer finds a top port's own pin by its name but gives it no net,
    # so the net is then taken from the port.
    set pin [sta::find_pin $name]
    set net [expr {$pin eq "NULL" ? "NULL" : [$pin net]}]
    if {$net eq "" || $net eq "NULL"} {
      set net [get_nets -quiet -of_objects [get_ports -quiet $name]]
    }
    if {$net eq "" || $net eq "NULL"} {
      error "ledger: $step: no net for violating pin $name"
    }
    set key [list $kind [get_full_name $net]]
    if {![dict exists $nets $key]} {
      set drivers [concat [get_pins -quiet -of_objects $net -filter "direction == output"] \
                     [get_ports -quiet -of_objects $net -filter "direction == input"]]
      set loads [llength [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                            [get_ports -quiet -of_objects $net -filter "direction == output"]]]
      set driver [expr {[llength $drivers] ? [get_full_name [lindex $drivers 0]] : "none"}]
      dict set nets $key [list $driver $loads $limit $value $slack 0]
    }
    lassign [dict get $nets $key] driver loads limit_kept worst least pins
    if {$slack < $least} {
      set worst $value
      set least $slack
    }
    dict set nets $key [list $driver $loads $limit_kept $worst $least [incr pins]]
  }
  set lines {}
  dict for {key fields} $nets {
    lappend lines [concat $key $fields]
  }
  ledger_write $step $lines
  puts "ledger: $step: [dict size $nets] nets over slew, capacitance or fanout limits"
}

# Paths come from every scene of the current mode, so an endpoint is kept
# once, at its worst slack.
proc ledger_endpoints {step delay} {
  global ledger_worst
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  set count [sta::endpoint_violation_count $delay]
  set paths [find_timing_paths -path_delay $delay -group_path_count $ledger_worst \
               -endpoint_path_count 1 -sort_by_slack -slack_max 0]
  set ends [dict create]
  foreach path $paths {
    set name  [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $ends $name] || $slack < [dict get $ends $name]} {
      dict set ends $name $slack
    }
  }
  set lines [list [list ${check}_endpoints $count]]
  set ranked [lsort -real -stride 2 -index 1 $ends]
  foreach {name slack} [lrange $ranked 0 [expr {2 * $ledger_worst - 1}]] {
    lappend lines [list $check $name $slack]
  }
  ledger_write $step $lines
  puts "ledger: $step: $count endpoints violate $check"
}

# ---------------------------------------------------------------------------
# Steps
# ---------------------------------------------------------------------------

# checks names what to list before the step: design, setup and hold.
proc ledger_before {step {checks {}}} {
  global ledger_start
  foreach check $checks {
    switch -- $check {
      design  { ledger_design_violators $step }
      setup   { ledger_endpoints $step max }
      hold    { ledger_endpoints $step min }
      default { error "ledger: unknown check $check" }
    }
  }
  set ledger_start($step) [ledger_instances]
}

proc ledger_after {step} {
  global ledger_start
  if {![info exists ledger_start($step)]} {
    error "ledger: $step ends without a start"
  }
  set old $ledger_start($step)
  set new [ledger_instances]
  set lines {}
  set counts [dict create added 0 removed 0 resized 0]
  dict for {name master} $new {
    if {![dict exists $old $name]} {
      lappend lines [list added [ledger_plain $name] $master]
      dict incr counts added
    } elseif {[dict get $old $name] ne $master} {
      lappend lines [list resized [ledger_plain $name] [dict get $old $name] $master]
      dict incr counts resized
    }
  }
  dict for {name master} $old {
    if {![dict exists $new $name]} {
      lappend lines [list removed [ledger_plain $name] $master]
      dict incr counts removed
    }
  }
  lappend lines [concat summary [dict values $counts]]
  ledger_write $step $lines
  unset ledger_start($step)
  puts "ledger: $step: [dict get $counts added] added, [dict get $counts removed] removed,\
        [dict get $counts resized] resized"
}

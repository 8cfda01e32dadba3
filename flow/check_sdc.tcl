# ===========================================================================
# check_sdc.tcl : one mode's chip SDC read back at every corner
# ===========================================================================

source [file join [file dirname [file normalize [info script]]] handoff_setup.tcl]

set mode   $::env(HANDOFF_MODE)
set source $::env(HANDOFF_MODE_SDC)
set top    pfl_linker
set target $handoff_dir/${top}_$mode.sdc

# Largest distance of a reference register from its clock's mean arrival,
# 0.2% of the clock's tightest port budget (track input 2.6 ns, APB 10 ns).
# The distance enters each port budget of the chip as an error. A flat
# 0.005 ns held clk, but the 121 pclk registers of release 1.2 offer none
# nearer than 0.0054 ns at every corner (run r13).
set reference_budgets {clk 2.6 pclk 10.0}
set reference_share   0.002

set failures 0

proc fail {message} {
  global failures
  incr failures
  if {$failures <= 30} {
    puts "check_sdc: fault: $message"
  }
}

proc read_lines {file} {
  set in [open $file]
  set lines [split [read $in] \n]
  close $in
  return $lines
}

# ---------------------------------------------------------------------------
# Text
# ---------------------------------------------------------------------------

# The chip copy must be the flow's SDC with only the helper's lines
# replaced: the source line by set_propagated_clock and each reference by a
# named register.
set pattern {^\s*set\s+(\w+)\s+\[list -clock (\w+) -reference_pin \[get_pins \{(.+)\}\]\]\s*$}
set references [dict create]
set chip {}
foreach line [read_lines $target] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {[regexp {^\s*source\s} $line] || [regexp {at_mean_arrival|mean_clock_arrival} $line]} {
    fail "line still needs the sign-off helper: $line"
  }
  if {[regexp $pattern $line -> variable clock pin]} {
    dict set references $clock $pin
  }
  lappend chip [string trim $line]
}
if {[dict size $references] == 0} {
  fail "no reference register in $target"
}

set expected {}
foreach line [read_lines $source] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
    lappend expected {set_propagated_clock [all_clocks]}
  } elseif {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
    set pin [expr {[dict exists $references $clock] ? [dict get $references $clock] : "?"}]
    lappend expected "set $variable \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
  } else {
    lappend expected [string trim $line]
  }
}
foreach want $expected have $chip {
  if {$want ne $have} {
    fail "the chip copy has '$have' where $source gives '$want'"
  }
}
puts "check_sdc: $mode, [llength $chip] commands, the same as $source apart from\
      [dict size $references] reference registers and the propagated clocks"

# ---------------------------------------------------------------------------
# Reading at every corner
# ---------------------------------------------------------------------------

load_netlist_corners
if {[catch {read_sdc $target} message]} {
  puts "FAIL sdc: $target does not read: $message"
  exit 1
}

# The helper gives each clock's mean register arrival, which the flow's SDC
# counts from.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1

proc pin_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2}
}

dict for {clock pin} $references {
  set objects [get_pins -quiet $pin]
  if {[llength $objects] != 1} {
    fail "reference register pin $pin of $clock is not in the netlist"
    continue
  }
  if {![dict exists $reference_budgets $clock]} {
    fail "no port budget for $clock"
    continue
  }
  set reference_bound [expr {$reference_share * [dict get $reference_budgets $clock]}]
  foreach corner [sta::scenes] {
    set arrival [pin_arrival $objects $corner]
    set mean    [mean_clock_arrival $clock $corner]
    if {$arrival eq ""} {
      fail "$clock does not reach $pin at the $corner corner"
      continue
    }
    puts [format "check_sdc: %-4s %-5s reference %.4f ns, mean %.4f ns, %+.4f ns" \
            $clock $corner $arrival $mean [expr {$arrival - $mean}]]
    if {abs($arrival - $mean) > $reference_bound} {
      fail "$clock reference $pin lies [format %.4f [expr {$arrival - $mean}]] ns from the mean\
            at the $corner corner"
    }
  }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

if {$failures > 0} {
  puts "FAIL sdc: $failures faults in $target"
  exit 1
}
puts "PASS sdc: $target reads at every corner, each reference within\
      [format %.1f [expr {100 * $reference_share}]]% of its clock's tightest port budget\
      of the mean arrival"

# ===========================================================================
# handoff_setup.tcl : corner views and input of the hand-off views
# ===========================================================================

source [file join [file dirname [file normalize [info script]]] layout_setup.tcl]
source [file join [file dirname [file normalize [info script]]] resistance.tcl]

set handoff_dir $::env(HANDOFF_DIR)
set handoff_db  $::env(HANDOFF_DB)

# ---------------------------------------------------------------------------
# Views by corner
# ---------------------------------------------------------------------------

# The SRAMs have no -40 C view, so their fast corner is the -55 C one.
set handoff_corners [dict create \
  slow [list sg13g2_stdcell_slow_1p08V_125C.lib _slow_1p08V_125C.lib] \
  typ  [list sg13g2_stdcell_typ_1p20V_25C.lib   _typ_1p20V_25C.lib] \
  fast [list sg13g2_stdcell_fast_1p32V_m40C.lib _fast_1p32V_m55C.lib]]

# The sign-off scales the extracted capacitance by 1.12 at the slow corner
# and by 0.88 at the fast one, and the layout's final timing does the same.
set corner_cap_scale [dict create slow 1.12 typ 1.0 fast 0.88]

proc read_corner_liberty {corner {scene ""}} {
  global cell_dir sram_dir sram_masters handoff_corners
  lassign [dict get $handoff_corners $corner] cells suffix
  set option [expr {$scene eq "" ? {} : [list -corner $scene]}]
  read_liberty {*}$option $cell_dir/lib/$cells
  foreach master $sram_masters {
    read_liberty {*}$option $sram_dir/lib/$master$suffix
  }
}

proc read_physical_views {} {
  global platform_lef sram_dir sram_masters
  read_lef $platform_lef/sg13g2_tech.lef
  read_lef $platform_lef/sg13g2_stdcell.lef
  foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
  }
}

# ---------------------------------------------------------------------------
# Routed design
# ---------------------------------------------------------------------------

# The router's own database is read where it is given, else its DEF.
proc load_handoff {corner} {
  global handoff_db
  read_physical_views
  read_corner_liberty $corner
  if {[file extension $handoff_db] eq ".def"} {
    read_def $handoff_db
  } else {
    read_db $handoff_db
  }
}

# The hand-off netlist with every corner's Liberty and SPEF, for the
# sessions that time all three corners at once.
proc load_netlist_corners {} {
  global handoff_dir handoff_corners
  read_physical_views
  define_corners {*}[dict keys $handoff_corners]
  foreach corner [dict keys $handoff_corners] {
    read_corner_liberty $corner $corner
  }
  read_verilog $handoff_dir/pfl_linker.v
  link_design pfl_linker
  foreach corner [dict keys $handoff_corners] {
    read_spef -corner $corner $handoff_dir/pfl_linker_$corner.spef
  }
}

# ---------------------------------------------------------------------------
# Written views
# ---------------------------------------------------------------------------

# A copy of a SPEF with its capacitance unit scaled, unchanged at a scale
# of 1.
proc write_scaled_spef {source target scale} {
  if {$scale == 1} {
    file copy -force $source $target
    return
  }
  set in  [open $source]
  set out [open $target w]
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
}

# The writer's own first line, which names the tool and its build, is
# replaced by the project's, so that a view reads the same whichever
# release of the router wrote it.
proc mark_generated {file header} {
  set in [open $file]
  set text [read $in]
  close $in
  set first [string first \n $text]
  if {[string match *generated-by* [string range $text 0 $first]]} {
    set text [string range $text [expr {$first + 1}] end]
  }
  set out [open $file w]
  puts -nonewline $out "$header\n$text"
  close $out
}

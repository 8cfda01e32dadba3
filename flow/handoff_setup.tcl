# ===========================================================================
# handoff_setup.tcl : corner views and input of the hand-off views
# ===========================================================================

source [file join [file dirname [file normalize [info script]]] layout_setup.tcl]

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

proc read_corner_liberty {corner} {
  global cell_dir sram_dir sram_masters handoff_corners
  lassign [dict get $handoff_corners $corner] cells suffix
  read_liberty $cell_dir/lib/$cells
  foreach master $sram_masters {
    read_liberty $sram_dir/lib/$master$suffix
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

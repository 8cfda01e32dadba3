# ===========================================================================
# fill.tcl : filler cells and supply connections
# ===========================================================================

source [file join [file dirname [info script]] layout_setup.tcl]

load_stage 6_4_hold

# Plain fillers only: the kit's decap cells break rule M1.b.
filler_placement sg13g2_fill_*
check_placement -verbose

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

# Every cell added since the grid, tree buffers, repair and antenna cells
# and fillers, is joined to the rails again.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

save_stage 7_fill

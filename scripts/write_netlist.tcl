# ===========================================================================
# write_netlist.tcl : Verilog netlist of a layout database
# ===========================================================================

source [file join [file dirname [file normalize [info script]]] .. flow layout_setup.tcl]

read_kit_views
if {[file extension $::env(LAYOUT_DB)] eq ".def"} {
  read_def $::env(LAYOUT_DB)
} else {
  read_db $::env(LAYOUT_DB)
}

# Fill, decap and antenna diode cells carry no logic, so they are left out.
set physical_cells [get_lib_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp}]
write_verilog -remove_cells $physical_cells $::env(LAYOUT_NETLIST)

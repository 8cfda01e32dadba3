# ===========================================================================
# timing_view.tcl : parasitics and Liberty view of one corner
# ===========================================================================

source [file join [file dirname [file normalize [info script]]] handoff_setup.tcl]

set corner $::env(HANDOFF_CORNER)
set top    pfl_linker
set spef   $handoff_dir/${top}_$corner.spef
set view   $handoff_dir/${top}_$corner.lib

# One corner a session: with several loaded, every view takes the slow
# corner's clock-to-output.
load_handoff $corner

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# The platform's rules hold one RC corner, so every corner's SPEF comes from
# the same extraction.
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $spef
read_spef $spef

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# The copy has no driving cell on the ports, because the model would count
# the clock port's driver into every arc.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

puts "timing_view: $corner corner"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ---------------------------------------------------------------------------
# Liberty view
# ---------------------------------------------------------------------------

write_timing_model -library_name ${top}_$corner -cell_name $top $view
puts "timing_view: wrote $view and $spef"

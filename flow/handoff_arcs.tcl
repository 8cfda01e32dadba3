# ===========================================================================
# handoff_arcs.tcl : port timing shared by the netlist and view checks
# ===========================================================================

# Ports sampled at every edge and interface, by clock
set arc_inputs {
  clk  {trk_valid[0] trk_start trk_data[0] trk_data[127] clu_valid[1] clu_start clu_data[64]}
  pclk {apb_psel apb_penable apb_pwrite apb_paddr[0] apb_pwdata[23]}
}
set arc_outputs {
  clk  {cand_valid[0] cand_last cand_data[0] cand_data[127]}
  pclk {apb_prdata[0] apb_prdata[31] apb_pready apb_pslverr}
}
set arc_periods {clk 6.451 pclk 20.0}

# pF, as the functional SDC loads every output
set arc_load 0.020

# largest difference of a port's slack through the view from the netlist's
set arc_bound_ns 0.005

# Ideal clocks at the ports, no uncertainty and no driver, so that the
# netlist and the view are timed alike from and to the clock edge at the
# port. Both sides carry the functional SDC's derates: the view holds them
# in its setup and hold arcs, and the timer puts them on its clock-to-output
# arcs, as the chip's timer will.
proc arc_constraints {} {
  global arc_inputs arc_outputs arc_periods arc_load
  dict for {clock period} $arc_periods {
    create_clock -name $clock -period $period [get_ports $clock]
  }
  set_propagated_clock [all_clocks]
  set_timing_derate -early -cell_delay -net_delay 0.95
  set_timing_derate -late  -cell_delay -net_delay 1.05
  set_case_analysis 0 [get_ports {scan_en test_mode scan_in[*]}]
  dict for {clock ports} $arc_inputs {
    set_input_delay 0 -clock $clock [get_ports $ports]
  }
  dict for {clock ports} $arc_outputs {
    set_output_delay 0 -clock $clock [get_ports $ports]
    set_load $arc_load [get_ports $ports]
  }
}

# The command goes to with_output_to_variable as a list, because that
# evaluates its body in its own scope, where this procedure's variables are
# unknown.
proc worst_slack_of {args} {
  with_output_to_variable text [list report_checks {*}$args -digits 5]
  if {![regexp {(-?[0-9]+\.[0-9]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    error "no timed path for report_checks $args"
  }
  return $slack
}

# {port check slack} of every sampled port: setup and hold from an input,
# the latest (max) and earliest (min) arrival at an output. Ports are given
# by name, because report_checks -from a port object found no path in
# OpenROAD.
proc arc_slacks {} {
  global arc_inputs arc_outputs
  set rows {}
  dict for {clock ports} $arc_inputs {
    foreach port $ports {
      lappend rows [list $port setup [worst_slack_of -from $port -path_delay max]]
      lappend rows [list $port hold  [worst_slack_of -from $port -path_delay min]]
    }
  }
  dict for {clock ports} $arc_outputs {
    foreach port $ports {
      lappend rows [list $port max [worst_slack_of -to $port -path_delay max]]
      lappend rows [list $port min [worst_slack_of -to $port -path_delay min]]
    }
  }
  return $rows
}

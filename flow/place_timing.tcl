# ===========================================================================
# place_timing.tcl : slow-corner timing of the placed design
# ===========================================================================

set layout_dir $::env(LAYOUT_DIR)
set report     $layout_dir/place_timing.rpt

set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros  {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
             RM_IHPSG13_2P_256x32_c2_bm_bist}

read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit_dir/sg13g2_sram/lef/$macro.lef
}
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit_dir/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_def $layout_dir/4_place.def
read_sdc $::env(FUNC_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Clocks are ideal until the tree is built.
estimate_parasitics -placement

report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay max -path_group clk -fields {fanout cap slew} -digits 3 >> $report
report_checks -path_delay max -path_group pclk -digits 3 >> $report
puts "place_timing: $report"

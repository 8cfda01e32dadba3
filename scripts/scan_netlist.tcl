# ===========================================================================
# scan_netlist.tcl : netlist of a layout database for scan simulation
# ===========================================================================

set database $::env(SCAN_DB)

if {[file extension $database] eq ".def"} {
  set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
  set sram_lef     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
  read_lef $platform_lef/sg13g2_tech.lef
  read_lef $platform_lef/sg13g2_stdcell.lef
  foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
                  RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_lef $sram_lef/$master.lef
  }
  read_def $database
} else {
  read_db $database
}

write_verilog $::env(SCAN_NETLIST)

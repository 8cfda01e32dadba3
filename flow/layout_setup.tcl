# ===========================================================================
# layout_setup.tcl : kit views and settings for every layout stage
# ===========================================================================

set flow_dir   [file dirname [file normalize [info script]]]
set layout_dir $::env(LAYOUT_DIR)
set top        pfl_linker

# ---------------------------------------------------------------------------
# Kit views
# ---------------------------------------------------------------------------

# The technology and cell LEFs are the flow platform's copies, which the
# sign-off reads too. Its technology LEF names the via rules that the grid's
# vias are made from, unlike the kit's own.
set kit_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set cell_dir     $kit_dir/sg13g2_stdcell
set sram_dir     $kit_dir/sg13g2_sram
set sram_masters {
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
}

proc read_kit_views {} {
  global platform_lef cell_dir sram_dir sram_masters
  read_lef $platform_lef/sg13g2_tech.lef
  read_lef $platform_lef/sg13g2_stdcell.lef
  foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
  }
  read_liberty $cell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_slow_1p08V_125C.lib
  }
}

proc load_stage {name} {
  global layout_dir
  read_kit_views
  read_db $layout_dir/$name.odb
}

proc load_timing {} {
  if {[info exists ::env(FUNC_SDC)] && [file exists $::env(FUNC_SDC)]} {
    read_sdc $::env(FUNC_SDC)
  } else {
    puts "layout: no functional SDC, placement is not timing driven"
  }
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_antennanp}
}

proc save_stage {name} {
  global layout_dir
  write_db  $layout_dir/$name.odb
  write_def $layout_dir/$name.def
}

# ---------------------------------------------------------------------------
# Router steps
# ---------------------------------------------------------------------------

# Steps that the router runs with commands of its own are procedures in the
# file that LAYOUT_HOOKS names: repair_design_all_ports, report_routability,
# build_clock_tree, keep_net_layers, repair_routed, extract_exact and
# check_routed.
if {![info exists ::env(LAYOUT_HOOKS)] || ![file readable $::env(LAYOUT_HOOKS)]} {
  error "layout: LAYOUT_HOOKS names no readable file of router steps"
}
source $::env(LAYOUT_HOOKS)

# ---------------------------------------------------------------------------
# Run settings
# ---------------------------------------------------------------------------

set_thread_count $::env(LAYOUT_THREADS)

# ===========================================================================
# scan_replace.tcl : swap every flop for its scan twin
# ===========================================================================

source [file join [file dirname [info script]] layout_setup.tcl]

load_stage 1_floorplan

set block [ord::get_db_block]
set db    [ord::get_db]

# The scan data input stays open here and is joined by scan_stitch.tcl
# once the flops have places.
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# ---------------------------------------------------------------------------
# Swap
# ---------------------------------------------------------------------------

# The twins have more pins than the flops, so each flop is rebuilt under its
# own name rather than given a new master.
set swapped 0
set others  {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master_name]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      dict incr others $master_name
    }
    continue
  }
  set name  [$inst getName]
  set nets  {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master_name]] $name]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}

puts "scan_replace: $swapped flops swapped for scan flops"
dict for {master_name count} $others {
  puts "scan_replace: left as they are: $count $master_name"
}

save_stage 2_scan

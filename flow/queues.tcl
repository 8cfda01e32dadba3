# ===========================================================================
# queues.tcl : cluster write queue of bank 0 held beside the core
# ===========================================================================

# Sourced by place.tcl before the first global placement; place.tcl takes
# the region away again after the incremental global placement.
#
# Each cluster bank of the north band is a column of two macros with a
# channel between them, which holds the bank's wrappers. Bank 0's column
# stands at the die's west edge, so its channel opens to the core only
# through the 110 um gap at its east end, while banks 1 and 2 have a gap
# at each end. The bank's write queue in the cluster binner (280 store
# registers) is split by the timing-driven placement between the channel
# and the core side of the inner macro, and a path of the queue then goes
# round the macro's east end twice: in the first layout of the
# lossless-link RTL (run pl33) bank 0's queue had 131 registers on the
# core side and 106 in the channel, and the global route read -3.064 ns
# worst setup slack on it. Bank 0's queue registers are therefore kept in
# a band on the core side of the inner macro by an inclusive region during
# both global placements: the store's write data stays beside the binner, and
# only the queue's output, one entry of 70 bits, crosses to the wrappers'
# input registers. Held in the channel instead, all three north queues'
# write data crossed the macro row in 2,517 nets against 1,791 tracks
# through the gaps, and the global route overflowed (run pl34); held on
# the core side all three, the bands of banks 1 and 2 crowded the APB
# logic in the gap between them, and its read data missed by 6.9 ns (run
# pl35).

# depth of the band below the inner macro's halo
set queue_band  120.0
set queue_banks {0}

set queue_regions {}
set queue_groups  {}

foreach bank $queue_banks {
  set macros {}
  foreach parity {0 1} {
    set name "u_cluster_store.g_parity\\\[$parity\\\].g_bank\\\[$bank\\\].u_sram.g_64x64.u_macro"
    set macro [$block findInst $name]
    if {$macro eq "NULL"} {
      error "queues: no macro $name"
    }
    lappend macros $macro
  }

  lassign [lmap macro $macros {$macro getBBox}] first second
  if {[$first yMin] > [$second yMin]} {
    lassign [list $second $first] first second
  }
  set halo_dbu [expr {round($channel_halo * $dbu)}]
  set box_x0 [expr {max([$first xMin], [$second xMin])}]
  set box_x1 [expr {min([$first xMax], [$second xMax])}]
  set box_y1 [expr {[$first yMin] - $halo_dbu}]
  set box_y0 [expr {$box_y1 - round($queue_band * $dbu)}]

  set region [odb::dbRegion_create $block cluster_queue_$bank]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $box_x0 $box_y0 $box_x1 $box_y1
  set group [odb::dbGroup_create $region cluster_queue_$bank]

  set prefix "u_clu_binner.g_queue\[$bank\].store"
  set members 0
  foreach inst [$block getInsts] {
    if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "queues: no registers $prefix*"
  }
  lappend queue_regions $region
  lappend queue_groups  $group
  puts [format "queues: %d registers of cluster queue %d held in %.2f %.2f %.2f %.2f um" $members $bank \
          [expr {double($box_x0) / $dbu}] [expr {double($box_y0) / $dbu}] \
          [expr {double($box_x1) / $dbu}] [expr {double($box_y1) / $dbu}]]
}

# Takes the regions away; place.tcl calls it after the incremental placement.
proc remove_queue_regions {} {
  global queue_regions queue_groups
  foreach group $queue_groups {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  foreach region $queue_regions {
    odb::dbRegion_destroy $region
  }
  puts "queues: regions removed"
}

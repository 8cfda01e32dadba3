.. ===========================================================================
.. rtl_freeze.rst : RTL freeze and the outline that follows from it
.. ===========================================================================

==========
RTL freeze
==========

1 Freeze
========

The RTL is frozen as it stands at commit 7e5b866, the last commit that
changed a file under ``rtl/``. At that point the testbench passes all nine
runs, coverage is 99.1% of lines and 96.9% of branches, the mutant bars are
met (run ``fn1``), the synthesized netlist and the placed netlist with scan
are proved equal to the RTL, and the block has been taken through routing,
DRC and LVS (run ``so1``). The misses that remain lie in the layout and are
listed in ``signoff/pending``. Later RTL changes need a reason from a
report, a review or a failing test.

2 Figures at the freeze
=======================

The areas and the outline at the freeze are given in the table below. The
outline follows from 58% starting utilization and a 3:2 aspect, with the
scan flip-flops' extra area counted, and is rounded to rows and sites by
the floorplan script.

.. table:: Areas and outline at the freeze (run syn3 and its floorplan)

   ===========================================  ===========================
   Figure                                       Value
   ===========================================  ===========================
   synthesized cells                            109,740
   synthesized standard-cell area               1,704,983 um2
   standard-cell area with scan flip-flops      about 1,956,000 um2
   macro area (14 SRAMs)                        969,168 um2
   core                                         2,755.68 x 1,829.52 um
   core area                                    5,041,572 um2
   die                                          2,775.84 x 1,852.20 um
   die area                                     5,141,411 um2
   die aspect (width over height)               1.4987
   ===========================================  ===========================

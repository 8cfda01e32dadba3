.. ===========================================================================
.. fn_bench_mutants.rst : testbench, coverage and mutants on the RTL
.. ===========================================================================

==================================
Testbench, coverage and mutants
==================================

1 Result
========

Run ``fn1`` was made on commit 808bdac with ``make bench mutants``. Every
testbench run passes, and the coverage and mutant bars are met, as listed
in the table below.

.. table:: Run fn1

   =================================  ===================================
   Item                               Result
   =================================  ===================================
   testbench runs                     9 of 9 pass
   event interval, latency            128 and 224 cycles, every event
   lines, branches                    99.1%, 96.9%
   mutants, all modules               27 of 30 caught (26 needed)
   mutants, control logic             18 of 20 caught (14 needed)
   simulation time of all runs        0.7 s
   =================================  ===================================

2 Survivors
===========

The first mutant run on commit 7e5b866 caught 25 of 30, one short of the
bar. Two survivors were answered with new stimulus: a tie between bin b
and slot 8 of bin b+1 on both lanes, in the limits case, and a start
marker in the last ignored cycle after a core reset, in the resets case.
The five mutants that still survive cannot be seen at the pins in
functional mode. Each is listed with its reason in the verification plan,
section 8.

3 Four-state simulation
=======================

The testbench also runs in the four-state simulator. Its first run there
showed unknown type and link fields in every candidate, from window slots
that had never been loaded, and an unknown ``apb_prdata`` after reset. Both
were fixed at the cause in commit 2761507, and all nine runs now pass in
both simulators. The four-state reset simulation of ``make reset-sim``
passes, and it fails on a copy of the RTL with one reset removed.

.. ===========================================================================
.. so_second_signoff.rst : whole sign-off runs on the repaired layouts
.. ===========================================================================

==========================================
Whole sign-off on the repaired layouts
==========================================

1 Runs
======

After run ``so1`` the layout flow was repaired over four further layouts,
each judged by the sign-off timing groups. Two of them were given a whole
``signoff run``, as listed in the table below.

.. table:: Whole sign-off runs

   ======  ============  =====================  =========  ==========  ====================================
   Run     Commit        Layout                 Setup      Hold        Verdict
   ======  ============  =====================  =========  ==========  ====================================
   so2     a615ad6 and   fourth                 -0.001 ns  +0.014 ns   FAIL: slack, structure, record
           flow in work
   so3     dc6417e       fifth, the final one   see 3      see 3       see 3
   ======  ============  =====================  =========  ==========  ====================================

2 Run so2
=========

Run ``so2`` passed 27 checks: every function, logic, layout, deck and
timing check but three. One endpoint missed setup by 0.001 ns at the slow
corner, a cluster-store SRAM read capture whose clock pin led by 0.153 ns.
The structure check found the scan lockup latch, which was then listed
under ``[[allow]]`` with its reason. The record check had no
``runs/signoff.csv`` yet.

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.000976 ns (at least 0),
     u_cluster_store.g_parity[0].g_bank[1].u_sram.g_64x64.u_macro/A_DOUT[17] to
     u_cluster_store.g_parity[0].g_bank[1].u_sram.rdata[17]$_DFF_P_/D
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed

The flow changes between ``so1`` and the final layout were: ports buffered
before the clock tree; the ``pclk`` tree lengthened at its root to the
``clk`` arrival, which closed the shift-mode hold of 1.32 ns; the shift
mode repaired as two more scenes; repair against the kit's extraction
scaled by 1.12 and 0.88 for the slow and fast corners, as the sign-off
reads it; the constant ``test_mode`` and ``scan_en`` nets repaired for
slew; each SRAM clock pin led by 0.30 ns against its read captures; and a
setup margin of 0.08 ns in the last rounds.

3 Run so3
=========

Run ``so3`` is made with ``--record`` on the final layout, which the
committed flow builds.

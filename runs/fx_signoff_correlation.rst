.. ===========================================================================
.. fx_signoff_correlation.rst : the flow's extraction against the sign-off's
.. ===========================================================================

=======================================
Extraction and limits against sign-off
=======================================

Run r11 rebuilt the layout of in3 at commit 916bcd6 and closed on the
flow's extraction at +0.077 ns setup and +0.054 ns hold. Its whole
sign-off with ``--record`` at commit 61476c2, the first on a layout with
shared ties and the new scan-enable tree, failed in two groups:

* ``slack``: setup -0.183 ns at the slow corner, eight ends of the track
  binner's first write queue, 0.97 ns in all.
* ``electrical``: 25 pins over Liberty's slew limit of 2.507 ns at the slow
  corner: 24 scan-enable pins (``SCE``) of the track binner's first queue
  and of one track-store SRAM's input registers, up to 5.014 ns, and the
  data pin ``u_sweep.issue_addr[11]$_DFF_P_/D`` at 2.983 ns.

Every other group passed, DRC and LVS included; power read 62.661 mW and
hold +0.036 ns. The flow's own final report had listed the same slew
violations, and no step failed on them.

1 Causes
========

Detours. The nets behind both faults run from north of the south band's
upper SRAM row into the band's channel. The gap between the first two
macro columns was full, and the router took them east round the second
gap, at x = 1,700 um: ``net43970``, whose driver and loads lie 230 um
apart, has 1.7 mm of Metal5 each way, 0.72 pF, and the scan-enable net
``scan_enable_26`` spans 1,738 um. The scan-enable tree is held
(dont_touch) from placement on, so the route stage's repairs of slew
passed its nets by.

Resistance. On ``net43970`` the flow's extraction gave 1,980 ohm in all
and the sign-off's 3,743, with the same capacitance. The sign-off
extracts with the technology LEF's resistances (20 ohm a via cut on Via1
to Via4). The flow sources the platform's ``setRC.tcl`` for its estimates,
and in the router that also overwrites the layers' resistance in the
database, to 2 ohm a via cut and 1.3 to 10 times each metal's sheet
resistance; the flow's extraction then read those. With the LEF's values
set, the flow's extraction of the same layout gave 3,726 ohm on that net.
On the r11 path the flow read the buffer behind that net at 1.155 ns and
the sign-off at 1.712 ns.

2 Fixes
=======

* Every extraction of the flow (the route stage's repair rounds, the
  sign-off-style parasitics of the route, ECO and final stages, and the
  hand-off's timing views) runs with the technology LEF's resistances,
  and the estimates keep the platform's (``flow/resistance.tcl``).
* The route stage's limit repairs release the scan-enable tree, and hold
  it again afterwards.
* The ECO stage repairs limits once more with the route stage's margins
  and closes what setup is left by sizing alone, with the clock tree held.

3 Runs
======

.. table:: Correlation runs

   ======  ===============================  ===================  =======================  ==============================
   Run     Change                           Flow WNS, hold (ns)  Sign-off WNS, hold (ns)  Sign-off limits
   ======  ===============================  ===================  =======================  ==============================
   r11     none (layout of in3)             +0.077, +0.054       -0.183, +0.036           25 slew pins, up to 5.014 ns
   fx1     LEF resistances in extraction,   -0.017, +0.053       +0.130, +0.080           1 slew pin, 2.511 ns
           scan-enable tree released in
           the route stage's repairs
   fx2     fx1 with the ECO stage's limit   -0.010, +0.053       +0.130, +0.080           1 slew pin, 2.511 ns
           repair and sizing for setup
   fx3     fx2 with wide wires on nets      -0.002, +0.053       +0.130, +0.080           none
           near the slew limit
   ======  ===============================  ===================  =======================  ==============================

The sign-off figures of r11 are from its whole sign-off, those of fx1 to
fx3 from ``signoff run --only slack,electrical``. With the LEF's
resistances the flow's worst setup slack lies 0.13 to 0.15 ns below the
sign-off's, where at r11 it lay 0.26 ns above it: the flow now errs on the
safe side. Its worst end from fx1 on is the enable of a cluster-store
SRAM's input clock gate, behind a ``sg13g2_nand2_2`` (the largest NAND2 of
the kit) that drives 0.20 pF; sizing in the ECO stage took it from -0.017
to -0.002 ns on the flow's extraction, and the sign-off reads that end
with slack.

In fx2 the ECO stage's ``repair_design`` found no net over a limit, since
it prices nets by estimate, and its setup repair resized eight cells. In
fx3 it widened two nets, ``net39785`` (2.497 ns on the flow's
extraction) and ``net39782`` (2.076 ns), and the detailed route of the
ECO ended with no violation. The release layout, run r12, is the layout
of fx3 rebuilt at commit 724a57d, stage for stage with the same keys.

4 Cost
======

The layout of r12 holds 130,171 standard cells and 2,161,045 um2, 1,099
cells and 13,352 um2 more than r11, nearly all in hold buffers (4,257 in
place of 3,095). The route stage's first round of hold repair on the
extracted wires found one end short of hold and added 1,916 cells, which
pad ends that met hold by less than its margin of 0.02 ns; in r11 that
round added 960. Worst setup slack at the sign-off is 0.013 ns below
release 1.0's +0.143 ns, at the same kind of end, a cluster-store SRAM
read capture (``u_cluster_store.g_parity[1].g_bank[2]``, run fx3), where
the ECO stage's clock-buffer sizing leaves it; worst hold is 0.044 ns above
release 1.0's +0.036 ns.

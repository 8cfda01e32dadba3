.. ===========================================================================
.. pl_first_placement.rst : first placements on the designed floorplan
.. ===========================================================================

==================================
First placements
==================================

1 Result
========

The block was placed on the designed floorplan with ``make place``, after
scan replacement, stitching into eight chains and one round of setup
repair. Timing is at the slow corner with ideal clocks, 5% derates and
0.2 ns of setup uncertainty, with scan flip-flops and clock gates in place.
The figures are given in the table below.

.. table:: Placement runs

   ======  ========  ==========  ==========  ===========  ================================================
   Run     Commit    WNS (ns)    TNS (ns)    Utilization  Worst endpoint
   ======  ========  ==========  ==========  ===========  ================================================
   pl1     e4998d0   -0.344      -0.503      60.1%        ``g_lane[1].u_lane.g_unit[24].u_unit.near_2``
   pl2     2761507   +0.016      0.000       --           --
   pl3     7e5b866   +0.014      0.000       60.0%        ``u_neutral.neu_valid[0]``
   ======  ========  ==========  ==========  ===========  ================================================

2 Outline and placement of run pl3
==================================

The die is 2,775.84 x 1,852.20 um (aspect 1.4987), with a core of
5,041,572 um2 that starts at 58% and ends at 60.0% after repair. The
floorplan check passes all 22 of its checks, among them the macro bands and
pin edges, 180 um channels, 40 um halos, the 70 reserved Metal5 groups as
blockages with no supply shape on them, padding, and eight chains of 2,116
to 2,118 scan flip-flops with one lockup latch before the ``pclk``
segment.

3 Cause and fix of the miss in pl1
==================================

In ``pl1`` the worst path ran from the lane's stage 1 track register
through the eta and phi subtraction, the phi fold and the window compare
into ``near_2``. The track register fans out to 36 distance units, and the
placed wire made up most of the 0.34 ns. The next misses were 0.06 ns or
less.

.. code-block:: text

   g_lane[1].u_lane.g_carry[1].track_q[29]  ->  ... u_unit.near_2
   required 5.89   arrival 6.23   slack -0.34 (VIOLATED)

Two RTL changes followed. The unknown-safe minimum search (commit 2761507)
shortened the compare that follows, and the window test moved from stage 2
to stage 3, beside the squares (commit 7e5b866), so that stage 2 carries
only the subtraction and the fold. Placed setup slack went from -0.344 ns
to +0.014 ns with no negative endpoint.

4 Not checked
=============

These runs have no clock tree, so hold and the SRAM capture margins with
real clock arrival were not judged. The router's pre-check predicted a
local congestion peak of 136% at the mouth of the gap between the two
track-store columns; overflow is judged at global routing.

.. ===========================================================================
.. units.rst : unit boundaries and their timing
.. ===========================================================================

=====================
Unit boundaries
=====================

1 Timing reference
==================

Inside the block, times are event cycles as defined in the interface
specification, section 6.1. The core reset seen by every unit is the
synchronized ``rst_n``. An accepted start is seen inside in event cycle 1,
where ``pfl_issue`` raises ``evt_start`` for one cycle with ``evt_parity``.
Schedule constants (``IS``, ``A``, ``C``, ``N0`` and the others) are those
of the interface specification, section 6.1.

2 Match lane
============

``pfl_match_lane`` takes one track a cycle and returns its link exactly
``LANE_LATENCY`` cycles later (``pfl_pkg``). It holds 36 ``pfl_dist_unit``
instances. A track enters with the window that ``pfl_window`` registered
for it in its pick cycle. The window and the configuration are used in the
entry cycle only, so the caller may change them in the next cycle. The
ports are listed in the table below.

.. table:: pfl_match_lane ports

   ================  ====  ===========  ================================================
   Port              Dir   Width        Meaning
   ================  ====  ===========  ================================================
   ``clk``           in    1            core clock
   ``rst_n``         in    1            synchronized core reset
   ``test_mode``     in    1            holds clock gates open
   ``in_valid``      in    1            a track enters
   ``in_track``      in    64           track item
   ``in_tag``        in    TAG_W        carried unchanged to ``out_tag``
   ``win_valid``     in    36           window entry holds a cluster
   ``win_eta``       in    36 x 11      cluster eta, window index order
   ``win_phi``       in    36 x 11      cluster phi
   ``cfg_win_eta``   in    11           ``WIN_ETA`` of the track's event
   ``cfg_win_phi``   in    11           ``WIN_PHI``
   ``cfg_dr2_max``   in    24           ``DR2_MAX``
   ``cfg_qual_min``  in    4            ``QUAL_MIN``
   ``out_valid``     out   1            result of the track that entered ``LANE_LATENCY``
                                        cycles ago
   ``out_track``     out   64           its track item
   ``out_tag``       out   TAG_W        its tag
   ``out_linked``    out   1            a compatible cluster was found
   ``out_index``     out   6            window index of the linked cluster
   ================  ====  ===========  ================================================

Window index ``12 * k + slot`` names slot ``slot`` of bin ``b - 1 + k``.
Packed arrays use index 0 at the least significant end.

3 Back end
==========

The two ``pfl_acc_bank`` instances, ``pfl_neutral``,
``pfl_cluster_store`` and ``pfl_formatter`` form the back end. The front
end (``pfl_issue``, the binners, the track store, ``pfl_window`` and the
lanes) hands it the signals in the table below, each in the event cycle
that the interface specification, section 6, gives for the action.

.. table:: Signals into the back end

   ==============================  ===========  ==============================================================
   Signal                          Width        Meaning
   ==============================  ===========  ==============================================================
   ``evt_start``                   1            event cycle 1 of an accepted event
   ``evt_parity``                  1            its event parity
   ``evt_cycle``                   7            event cycle of the newest event, 1 at its start, held at 127
   ``arr_valid``                   2            lane 0 or 1 has the result of the track picked in cycle
                                                ``x``, in cycle ``x + ARRIVE``
   ``arr_parity``                  1            event parity of the results
   ``arr_link``                    2            the lane's track is linked, so its bank updates
   ``arr_rank``                    2 x 7        rank of the linked cluster, ``base_bin + slot``
   ``arr_pt``                      2 x 16       pT of the track
   ``chg_valid``                   2            a charged candidate arrives from lane 0 or 1 (cycle ``x + C``)
   ``chg_parity``                  1            event parity of the charged candidates
   ``chg_cand``                    2 x 64       the charged candidate, type and link filled in
   ``clu_final``                   2 x 16 x 4   ``c_b`` of the last event of each parity, stable from event
                                                cycle ``CLU_FINAL`` of that event to the same cycle of the
                                                next event of that parity
   ``clu_wr_parity``               1            event parity of the cluster store writes
   ``clu_wr_req``                  4            a write to cluster store bank 0 to 3 from its queue
   ``clu_wr_addr``                 4 x 6        {bin[3:1], slot[3:1]} of each write
   ``clu_wr_data``                 4 x 64       the cluster item of each write
   ``cfg_neu_et_min``              2 x 16       ``NEU_ET_MIN`` of the active copy of each parity
   ==============================  ===========  ==============================================================

``ARRIVE`` and ``CLU_FINAL`` are ``pfl_pkg`` constants of the front end.
``CLU_FINAL`` is at most ``IS``. The back end derives every time of its
own from ``ARRIVE``: bank ``k`` reads the partial of lane ``k``'s link on
port A in cycle ``x + A``, the neutral pass starts at ``N0``, which is the
port-A read of pair 0's links plus 64, and the neutrals of pair ``p``
reach the formatter in ``N0 + W + B + p``.

The back end drives the candidate ports from registers, and reports counts
to ``pfl_regs`` as the increments in the table below.

.. table:: Counter increments from the back end

   ===========================  =====  ===================================
   Signal                       Width  Counter
   ===========================  =====  ===================================
   ``inc_neutrals_dropped``     8      ``NEUTRALS_DROPPED``, the
                                       formatter's neutrals left at the
                                       end of a frame
   ``inc_shared_clusters``      2      ``SHARED_CLUSTERS``
   ``inc_links_dropped``        1      ``LINKS_DROPPED``, tied to 0
   ``inc_bank_conflicts``       1      ``BANK_CONFLICTS``, tied to 0
   ===========================  =====  ===================================

Each accumulator bank takes the links of its own lane and addresses its
partials by {event parity, rank}. An update is read on port A at edge
``u``, captured at ``u+1``, added at ``u+2`` and written on port B at
``u+3``. A read never meets a write to the same address on one edge.
Forwarding from distances 1 to 3 supplies the newest partial instead, and
the macro read of such an address is suppressed. The touched flags of a
parity are cleared at ``evt_start`` of that parity, and an update of an
untouched address adds to 0 without a read. The neutral pass reads one
rank on port A and one on port B of both banks in each cycle of a neutral
pair. A port-A read in the first ``W`` cycles of the pass forwards as an
update does, and a port-B read always finds its address written. The
two-port wrapper (``pfl_sram_2p``) captures the read data of each port at
the macro pins, loads its registers only with a request and its read data
only in the cycle after a read. Each stage of the update pipeline and each
write in flight loads only behind a valid operation, through a clock gate,
and its fields are used only with its valid bit.

``pfl_neutral`` reads the cluster items of the pass from
``pfl_cluster_store`` in rank order, from cycle ``N0 - READ_LEAD``. It
finds the bin and slot of each rank from ``clu_final``, reads two ranks a
cycle from two different banks of the store, or one when both lie in one
bank, and holds the items in a FIFO of ``2 * READ_LEAD`` entries. For each
neutral pair it adds the two partials and the two counts of each rank,
compares the item's et with the sum and the ``NEU_ET_MIN`` of the event's
own parity, and sends the neutral to the formatter. The event parity
travels with each pair to its candidate, since the last pairs of an event
are decided while the next event's link pass runs.

``pfl_formatter`` holds the charged queue of ``QC`` entries and the
neutral queue of ``QN``. An entry keeps only the fields that vary (48 bits
charged, 47 neutral). The positions of each queue alternate between two
banks of registers, so the two entries read in a cycle and the two written
are always one of each bank. Arrivals that leave at once are not written.

4 Front end
===========

``pfl_trk_binner`` and ``pfl_clu_binner`` bin the registered input items.
The track binner counts the tracks of each bin, drops those that find
their bin full and gives the held ones their track index. It writes each
track straight into the track store, since each track SRAM takes at most
one write a cycle. The cluster binner counts the clusters of each bin,
gives each held cluster its slot, queues its store write for its bank,
with each queue's store loading through a clock gate only when an item is
pushed into it, and writes its eta and phi into ``pfl_window``'s array in
cycle ``n + DW``. ``pfl_track_store`` and ``pfl_cluster_store`` hold the
SRAM wrappers (``pfl_sram_1p``), whose read data can be used three cycles
after the request. A wrapper's input registers load only with a request
and its read data register only in the cycle after a read, each through a
clock gate, so the read data holds from one read of the macro to the next.

``pfl_issue`` counts the pick pairs of each event from cycle ``IS``, reads
each pair's tracks from the two SRAMs of the track store ahead of the pick
and hands the tracks, with their bins decoded to one-hot, to
``pfl_window``. ``pfl_window`` holds the array of 16 bins of 12 entries
(eta and phi), each entry behind a clock gate enabled by its write. In the
pick cycle it selects each lane's 36 entries from the array by AND-OR of
the one-hot bin terms, marks the entries at or above ``c_b`` of their bin
empty, and registers them with the lane's track. ``pfl_regs`` holds the
programmed, committed and active configuration and the counters, and
``pfl_apb_if`` the APB slave and the handshake into ``clk``.

5 Memory test
=============

``pfl_mbist`` drives one command to all 14 SRAM wrappers and takes their
fail bits back. ``pfl_regs`` starts it with a one-cycle ``mbist_start``
and the inversion bit, and takes ``mbist_finish`` and the fail bits that
the controller loads at the end of a run. The command and the fail bits
are listed in the table below.

.. table:: Memory test signals

   ====================  =====  =======  ====================================================
   Signal                Width  From     Meaning
   ====================  =====  =======  ====================================================
   ``test_cmd.run``      1      mbist    a run is in progress, the collars select the test
   ``test_cmd.req``      1      mbist    an operation in this cycle
   ``test_cmd.write``    1      mbist    write, else read
   ``test_cmd.addr``     8      mbist    address, 0 to 255
   ``test_cmd.value``    1      mbist    data value of the operation
   ``test_cmd.board``    1      mbist    checkerboard background, else solid
   ``test_cmd.invert``   1      mbist    the expected data is inverted for the whole run
   ``test_fail``         14     collars  sticky fail bit of each macro, cleared at a start
   ====================  =====  =======  ====================================================

Each wrapper registers the command once more. Its request joins the
function's request by an OR, which the start rules allow, and its
address, data and write bit pass a multiplexer selected by the registered
run bit ahead of the input registers. The compare follows the read data
register by one cycle and the sticky fail bit by two. The two-port
wrapper reads port B beside port A in every test read and compares both
captures into its one fail bit. The track store's compare covers the bin
bits 55:52 that the function reads.

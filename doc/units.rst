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
where ``pfl_sweep`` raises ``evt_start`` for one cycle with ``evt_parity``.

2 Match lane
============

``pfl_match_lane`` takes one track a cycle and returns its link exactly
``LANE_LATENCY`` (10) cycles later. It holds 36 ``pfl_dist_unit``
instances. The window and the configuration are used in the entry cycle
only, so the caller may change them in the next cycle. The ports are listed
in the table below.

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
   ``out_valid``     out   1            result of the track that entered 10 cycles ago
   ``out_track``     out   64           its track item
   ``out_tag``       out   TAG_W        its tag
   ``out_linked``    out   1            a compatible cluster was found
   ``out_index``     out   6            window index of the linked cluster
   ================  ====  ===========  ================================================

Window index ``12 * k + slot`` names slot ``slot`` of bin ``b - 1 + k``.
Packed arrays use index 0 at the least significant end.

3 Back end
==========

``pfl_acc_arb``, the two ``pfl_acc_bank`` instances, ``pfl_neutral`` and
``pfl_formatter`` form the back end. The front end (``pfl_sweep``,
``pfl_window`` and the lanes) hands it the signals in the table below, each
in the event cycle that the interface specification, section 6, gives for
the action.

.. table:: Signals into the back end

   ========================  ===========  ==============================================================
   Signal                    Width        Meaning
   ========================  ===========  ==============================================================
   ``evt_start``             1            event cycle 1 of an accepted event
   ``evt_parity``            1            its event parity
   ``chg_valid``             2            a charged candidate arrives from lane 0 or 1 (cycle ``x + C``)
   ``chg_parity``            1            event parity of the charged candidates
   ``chg_cand``              2 x 64       the charged candidate, type and link filled in
   ``pre_valid``, ``pre_*``  2 and more   the links of the next cycle: valid, parity, linked, bin, slot
   ``arr_valid``             2            a link result arrives from lane 0 or 1 (cycle ``x + A``)
   ``arr_parity``            1            event parity of the arrivals
   ``arr_link``              2            the track is linked
   ``arr_bin``               2 x 4        bin of the linked cluster
   ``arr_slot``              2 x 4        slot of the linked cluster
   ``arr_pt``                2 x 16       pT of the track
   ``pass_close``            1            one pulse in cycle ``issue_end(k) + A + 1`` for ``k`` 0 to 16
   ``pass_parity``           1            event parity of the sweep
   ``pass_counts``           16 x 4       clusters held in each bin, ``c_b``
   ``load_next``             4            cluster store SRAMs {bin[0], slot[0]} that the loader reads
                                          in the next cycle
   ``neu_item``              2 x 64       cluster item read for bank 0 or 1, three cycles after the request
   ``cfg_neu_et_min``        2 x 16       ``NEU_ET_MIN`` of the active copy of each parity
   ========================  ===========  ==============================================================

The back end requests cluster items for its neutral pass from the cluster
store with the signals in the table below. The front end returns each item
on ``neu_item`` exactly three cycles after the request.

.. table:: Cluster reads of the neutral pass

   ========================  ===========  ==============================================================
   Signal                    Width        Meaning
   ========================  ===========  ==============================================================
   ``neu_read``              2            bank 0 or 1 reads a cluster item
   ``neu_read_parity``       1            event parity of the pass
   ``neu_read_bin``          2 x 4        bin of the cluster
   ``neu_read_slot``         2 x 4        slot of the cluster; slot[0] equals the bank number
   ========================  ===========  ==============================================================

The back end drives the candidate ports from registers, and reports counts
to ``pfl_regs`` as the increments in the table below.

.. table:: Counter increments from the back end

   ===========================  =====  ===================================
   Signal                       Width  Counter
   ===========================  =====  ===================================
   ``inc_neutrals_dropped``     8      ``NEUTRALS_DROPPED``, the sum of the
                                       pass's clusters without a grant and
                                       the formatter's dropped neutrals
   ``inc_shared_clusters``      2      ``SHARED_CLUSTERS``
   ``inc_bank_conflicts``       1      ``BANK_CONFLICTS``, registered once
                                       more in ``pfl_regs``
   ===========================  =====  ===================================

Accumulator address is {part, bin, slot[3:1]}, part 0 for the primary sum
in bank ``slot[0]`` and 1 for the secondary sum in the other bank, and each
operation carries its event parity beside the address. An update is read
at edge ``u``, captured at ``u+1``, added at ``u+2`` and written at
``u+3``. Port A reads and port B writes. A read never meets a write to the
same address on one edge; forwarding from distances 1 to 3 of the same
event parity supplies the newest sum instead. Each bank has two pipelines
of the same stages: the update of its oldest entry, and a sum read for its
own grant's primary sum or the other bank's grant's secondary sum. Port A
serves the update when the update's address has a touched flag of its
event, and the sum read otherwise. The bank takes that decision a cycle
ahead, for the entry that ``pfl_acc_arb`` names on ``next_valid`` and
``next_addr`` (the second entry of the cycle's queue and appends, or else
the next cycle's first link from ``pre_*``), and registers it as
``upd_reads``. ``pfl_acc_arb`` keeps the link queues, one secondary flag
for each cluster, the owner parity of the flags and the credit of the
formatter's neutral queue, and grants the neutral reads. The bins of the queued entries are formed from the
queues' registers alone, since no entry of a closed bin is appended. Each
stage of the pipelines and each write in flight loads only behind a valid
operation, through a clock gate, and its fields are used only with its
valid bit; the registers of the two-port wrapper (``pfl_sram_2p``) load
only with a request, and its read data only in the cycle after a read.
The neutral pipeline carries each grant's event parity to its candidate,
since the next event's pass can open while the last grants of this one
are in flight. A grant that ends without a candidate signals ``neu_dud``
in its arrival cycle, and the formatter signals the neutrals that leave
(``neutral_out``) and those dropped at the end of a frame
(``neutral_drop``). The credit is ``QN`` at reset, falls by each grant
and rises by each of these.

``pfl_formatter`` holds the charged queue of 10 entries and the neutral
queue of 24. An entry keeps only the fields that vary (48 bits charged,
47 neutral). The positions of each queue alternate between two banks of
registers, so the two entries read in a cycle and the two written are
always one of each bank. Arrivals that leave at once are not written.

4 Front end
===========

``pfl_trk_binner`` and ``pfl_clu_binner`` bin the registered input items
and queue the store writes. Each queue's store loads through a clock gate
only when an item is pushed into it. ``pfl_track_store`` and
``pfl_cluster_store`` hold the SRAM wrappers (``pfl_sram_1p``), whose read
data can be used three cycles after the request. A wrapper's input
registers load only with a request and its read data register only in the
cycle after a read, each through a clock gate, so the read data holds from
one read of the macro to the next. ``pfl_sweep`` runs the loader and the issue schedule of
the interface specification, section 6.2, and ``pfl_window`` holds the
window of 36 clusters and the two prefetch bins. ``pfl_regs`` holds the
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
register by one cycle and the sticky fail bit by two.

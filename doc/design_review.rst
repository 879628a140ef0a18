Design review
=============

The table lists every fault that the reviews of the plan showed with a failing
case, with its severity, the fix taken into the plan or the reason for none,
and the test or run that covers it. Rows DR-1 to DR-13 come from the review of
the first plan, and rows SR-1 to SR-6 from a second review of the fixed plan.

Model tests are run with ``python3 -m pytest -q tests/test_model.py`` and are
named below by their function.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - DR-1
     - The decoder's three macros (84, 84 and 42 um tall) do not fit on its
       two 100 um side edges. One edge would need 126 um.
     - high
     - One window stands on each side edge, the west one mirrored (MY). The
       context stands flush with the far face. All pins face the logic.
     - ``make check-line_decoder`` (macro legality and orientation)
   * - DR-2
     - While the held record E+1 is being drained, line A delivers E+5, which
       maps to the same slot. The held record is overwritten, or the drain
       run gets a bubble.
     - high
     - A slot stays taken until its record has committed or been discarded.
       A number whose slot is taken is dropped, and the twin line carries it.
     - ``test_dr2_slot_stays_taken_while_its_drain_is_in_flight``, Murphi
       pipeline model with a 6-cycle drain, bench packet-loss run,
       ``drain_records_per_kcycle``
   * - DR-3
     - The PHY draws 50 mA over 90 x 40 um. Even with a pad centred over it
       on thin M8 its pins see about 2.7%, and over 10% from a bump 50 um
       away.
     - medium
     - A VDD and VSS bump pair stands directly over the PHY, its LEF has wide
       M8 supply straps, and the drop at its pins is checked on the bare grid
       at floorplan time.
     - PHY-pin IR script at floorplan and at sign-off
   * - DR-4
     - The locked cell limits are twice the estimates (52,000 and 33,000), so
       the size check passes a design up to three times the estimate.
     - medium
     - Not changed. The limit is the size check's ceiling, set at twice the
       estimate because synthesis settings alone move the count by half. The
       estimates stand in the plan and every count is reported against them.
     - cell count at first synthesis (``make trial-synth``)
   * - DR-5
     - A credit stall of about 35 cycles backs up through the arbiter and
       decoders into the lane FIFOs, which truncate the same frames on both
       lines. Messages that both lines delivered are lost.
     - high
     - The arbiter never stalls its decoders for credits. A number that would
       commit without a credit goes into an overload gap, which is reported
       by one gap record when a credit returns.
     - ``test_dr5_no_credit_gives_an_overload_gap_and_no_stall``, Murphi
       message model, bench run with credits withheld for 200 cycles
   * - DR-6
     - A held run released by its filler reaches the link 20 to 23 cycles
       after the filler's last-word read, against 17.
     - high
     - Each record is announced by an early notice. The arbiter reads the
       channel state from the notice and issues the run's window reads at
       once, so the first held record meets 17 cycles with a notice lead of
       5 cycles and the rest follow one per cycle.
     - latency probe (first copies and held runs)
   * - DR-7
     - A bit error in a payload on the leading line commits a corrupt record.
       The FCS fails some 180 words later, and the twin's good copy has been
       squashed.
     - medium
     - The decoder reports each frame's FCS result with its channel and
       numbers. The numbers committed from a failed frame are withdrawn, and
       the twin's copies go out as replacement records.
     - ``test_dr7_corrupt_leading_copy_is_replaced_by_its_twin``, Murphi
       message model, bench run with a payload bit flipped on the leading
       line
   * - DR-8
     - A 64-byte message split after byte 60 cannot be kept as a full 256-bit
       partial record beside the last number in 256 context bits (262 bits
       before template state).
     - medium
     - The record and context layouts are fixed bit by bit. The split state
       keeps only the fields placed so far, 249 of the 256 bits.
     - ``test_dr8_split_at_every_offset``, bench run with messages split at
       every byte offset
   * - DR-9
     - ``rst_phy_n`` alone clears a lane FIFO's write pointer while the read
       pointer stays at 6, so 10 stale words are read. ``rst_core_n`` alone
       makes the full test miss, and entries are overwritten.
     - high
     - A crossing is reset as a unit on both sides, the read side waits for
       the write side's reset, a cut frame is closed with an error end, and
       ``rx_clk`` keeps running through lane reset and loss of lock.
     - bench runs with each reset alone at every FIFO occupancy and in each
       cycle of a transfer, ``test_reset_minimum_lengths_hold_over_clock_phases``
   * - DR-10
     - Line A stops carrying channel 9 but carries other channels, so it is
       never declared down. When line B then loses number n, channel 9 stalls
       for good and B's later records are dropped.
     - high
     - When only one line has passed the expected number for
       ``CHANNEL_WAIT`` cycles, the gap is declared as if the other line were
       down.
     - ``test_dr10_line_silent_on_one_channel``, Murphi message model, bench
       run with a line silent on one channel
   * - DR-11
     - A transfer in the first cycle after ``rst_ahb_n`` is released is lost,
       because the slave is still held by its reset synchronizer and
       completes the transfer with OKAY.
     - high
     - ``rst_ahb_n`` is used directly as a synchronous reset and timed as a
       ``clk_ahb`` input. A core-side register answers ERROR while its
       target is in reset or still sweeping.
     - bench run with AHB accesses in the first cycle after each reset
   * - DR-12
     - After ``rst_core_n`` alone the credit count restarts at its initial
       value while the trigger engine still holds records. The engine
       overflows and the count stays wrong.
     - medium
     - The receiver grants credits. The count starts at 0 and ``recN_ready``
       tells the engine when to grant them.
     - bench run with credits outstanding at a core reset
   * - DR-13
     - A frame that fails its FCS leaves held records, first-beyond marks or
       a synchronized channel behind. A corrupted header number can
       synchronize a channel 2^20 ahead.
     - medium
     - A failed frame's held records are discarded, its marks cleared, and a
       channel that it synchronized becomes unsynchronized.
     - ``test_dr13_failed_frame_discards_holds_and_marks``,
       ``test_dr13_corrupt_header_number_unsynchronizes_the_channel``, Murphi
       message model, bench run with a corrupted header number
   * - SR-1
     - With the twin line down, a corrupt sequence number far ahead opens a
       gap up to it and the expected number jumps. Every later good record of
       the channel is squashed, so the channel falls silent.
     - high
     - For each line the arbiter saves the channel's expected number before
       the first gap that the current frame declares, and restores it if
       that frame fails its FCS. One withdraw record then covers the false
       gap and the numbers committed after it.
     - ``test_corrupt_number_opening_a_gap_is_undone``, bench run with a
       corrupted header number and the twin line disabled
   * - SR-2
     - After the channel wait has declared a gap for a twin that is silent on
       one channel, every later loss on the healthy line waits the full
       channel wait again. Meanwhile the healthy line's records beyond the
       window are dropped, and the silent twin never carries them.
     - high
     - The wait's expiry sets a silent flag for the missing line on that
       channel, cleared when that line next delivers on the channel. While
       it is set, the other line's gaps are declared at once.
     - ``test_silent_flag_declares_the_healthy_line_gaps_at_once``, bench run
       with a line silent on one channel
   * - SR-3
     - The leading line commits a number from a frame whose FCS will fail,
       and the twin's good copy arrives before the FCS result and is
       squashed. The corrupt record stands as good.
     - medium
     - The numbers committed from a failed frame are withdrawn by one record
       of kind 4 (first number, count). Twin copies arriving later still go
       out as replacements.
     - ``test_good_twin_squashed_before_the_fcs_result_is_withdrawn``, bench
       run with a payload bit flipped on the leading line
   * - SR-4
     - A reset taken from the synchronizer's asynchronous flops into
       synchronous-reset logic changes between clock edges, so registers
       beside running logic leave or enter reset in different cycles.
     - high
     - Each synchronizer output passes two plain flops in the destination
       clock before any register uses it. The minimum reset lengths include
       them.
     - ``test_reset_minimum_lengths_hold_over_clock_phases``, bench runs
       with resets at their minimum length, clock-domain crossing check of
       ``signoff``
   * - SR-5
     - A message begun in a frame that fails its FCS is saved as split state,
       and the next packet completes it as a good record.
     - medium
     - The decoder treats a failed frame as a lost packet. The split message
       is made invalid and the last number is left unchanged.
     - ``test_failed_frame_is_a_lost_packet_for_the_context``, bench run with
       a failed frame that ends in a split
   * - SR-6
     - With ``scan_en`` held at 1 in the shift constraints, capture cycles
       between the functional clock domains are never timed.
     - medium
     - The shift constraints set only ``test_mode`` = 1 and leave
       ``scan_en`` free, so shift and capture are both timed on the 10 ns
       clock, without the functional crossing exceptions.
     - setup and hold in mode ``shift`` by ``signoff``

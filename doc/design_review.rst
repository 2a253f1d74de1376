.. ==============================================================================
.. design_review.rst    Review findings and their cover
.. ==============================================================================

=============================
Waggan-RAKE design review
=============================

1 Scope
=======

The plan was reviewed before design work against the requirements alone, by
reviewers who had no part in it. They worked concrete cases through the plan
and reported only faults they could show. Findings R1 to R12 come from that
review. Findings R13 to R16 came up while the plan was made exact in the
specification, were worked the same way, and changed the specification.
Findings R17 to R21 come from a second reading of the plan against the
requirements, made after the first layout, and each was checked on the design
as it then stood by the test or check in its cover.

Each row gives the failing case, its severity, the fix, and the testbench run
(`+test=NAME`) or flow run that covers it. A cover marked open is not yet in
place, and the README lists it.

2 Findings
==========

The findings are listed in the following table.

====  ======================================================  ========  =====================================================  =========================================
ID    Failing case                                            Severity  Fix                                                    Cover
====  ======================================================  ========  =====================================================  =========================================
R1    A core reset of 16 cycles drops the through-bus beat    high      the through-bus stages, valid included, have no        `core_reset`
      in stage A and the 16 that arrive, and the decoder                reset, and valid is not clock-gated
      waits forever
R2    A lane's write-back restores a record that the host     high      write-backs are read-modify-write of the lane's own    `host_race`
      changed mid-batch (active bit, or the other half of               record; a host write to a held finger record
      a shared word)                                                    wins and cancels the write-back (users: R17)
R3    Memories are not reset, so after power-up about 64      high      hardware clears both tables after every core reset;    `init`, `core_reset`, gate simulation
      stray users and up to 2,044 stray fingers run                     RUN takes effect only after INIT_DONE
R4    The planned overrun condition (a tick while the         high      a stale flag per read from the word index and the      `overrun`
      previous batch reads) sets for safe late fingers and              write count, carried in `sym_tuser[15]`; B0 only ORs
      misses stalled early ones                                         the flags
R5    The long code was never restarted at the frame          high      batches counted in each user's own chips; at           `frame_wrap`, `workload`
      boundary, so every later frame descrambled noise                  position 149 the write-back loads the frame-start
                                                                        state; inactive is a spreading-factor code
R6    A finger's 257 chips touch 65 words, and 64 reads       medium    65 reads, 68 cycles a finger with its bank free        `phases`, `workload` (`batch_cycles`)
      lose user chip 255
R7    Spare groups of 600 cells reach only about 1% of the    high      about 100 groups, 1,300 cells, carried in the totals   `check_targets`; run 010 trial: 100
      cell area                                                                                                                groups, 2.38%, farthest cell 14.7 um
R8    Write staging in the centre gap puts 2 x 138 nets on    medium    each antenna's staging in its own bank pair's          global route of run 011: horizontal
      M6 over the inner banks, 97% of the free tracks                   channel, samples pins below it                         overflow over the bank 0 and 1 column
                                                                                                                               with the stock layer adjustment; open
R9    Clock tree and repair buffers were booked at 4,000      medium    8,000 cells booked; SRAMs clocked about 30 ps early;   synthesis and placement cell counts
      cells, but need 5,400 to 11,800                                   LANES chosen on the measured count
R10   All fingers on one bank need 133,120 bank cycles a      medium    the outcome is specified: the batch runs late, one     `one_bank`
      batch                                                             tick is queued, overwritten reads are flagged
R11   A tracking step onto a bank whose tag was cleared       medium    a run length per bank; a finger runs only on a bank    `tracking`
      300 chips earlier reads 1,024-chip-old samples                    written without a gap since word 64k - 1; a step
                                                                        onto a bank not yet valid is held back
R12   Finger tables 2 and 3 did not fit the row, and the      low       row widths that add to 269.6 um; pin budgets of        floorplan check script, placed port timing
      through-bus pin budgets ignored the uncertainty                   412 and 372 ps
R13   With saturating 16-bit combining, the combined symbol   medium    the soft symbol's scale follows the spreading factor,  `workload`, `phases` (any finger order)
      depends on the finger order, which the bank-aware                 so it stays within 1,024 in magnitude and the 16-bit
      pick makes timing-dependent, so no model can match it             sum of 16 fingers never saturates and is order-free
R14   A cleared user record with SF code 0 meaning SF 4       high      SF code 0 means inactive and 1 to 7 give SF 4 to 256,  `init`
      makes all 128 users active after every reset                      so a zero record is inactive
R15   An AHB transfer in the first cycle after a core reset   medium    the AHB side answers ERROR until it sees the core      `core_reset`
      ends could reach the core before its request                      out of reset through its synchronizer, and the core
      handshake has settled                                             half starts only after seeing the request low
R16   Combining with saturation at the 16-bit word boundary   low       the first finger that runs writes its symbols, later   `workload`, gate simulation
      read unwritten words after a reset, and the plan                  fingers read-modify-write; a user with no finger that
      cleared the combining memories to hide it                         ran sends zeros, so no unwritten word is read and the
                                                                        combining memories need no clear
R17   A host write that changes a live user's SF also         high      every user record write is a read-modify-write: a      `host_race`, `user_start`
      writes back POS, X and Y read before the lane's                   write to a live user changes SF and PILOT only, a
      write-back, so every later batch descrambles 256                  lane's write-back POS, X and Y only; a user activated
      chips behind; an activation runs in one of two                    while RUN is set waits for the batch named in START
      batches, with code state for only one
R18   A transfer in the first fabric cycle after a fabric     high      a response stage that no reset clears answers every    `fabric_reset`
      reset is taken while the front end is still held in               transfer taken in the two cycles after the release
      reset by its synchronizer, and ends OKAY unseen                   with ERROR
R19   Table writes made right after a core reset could be     medium    table accesses wait with `ahb_hreadyout` low until     `core_reset` (user 127, finger 2047)
      erased by the hardware table clear                                INIT_DONE (already so), a core reset during the wait
                                                                        ends them with ERROR
R20   Rows of the 12 um macro channels are shorter than       medium    taps at both ends of every row segment and every 25    `check_floorplan.tcl` (well taps)
      14 um and would get no well tap, though they hold                 um, so the 9.8 um channel rows hold two (already so);
      write staging and repeaters                                       the floorplan check now requires a tap in every row
                                                                        segment that holds cells
R21   A tag cleared by software while a tracking step is      medium    a lane that starts a user sets the tag of every        `user_start`
      in flight leaves the finger skipped for good, with                active finger's bank, skipped ones included, and a
      nothing to set the tag again                                      set wins over a clear in the same cycle
====  ======================================================  ========  =====================================================  =========================================

3 Checked and consistent
========================

The review found no fault in the phase-pair mapping of on-time, early and late
samples, the placement of finger records, the combining ring at SF 4 (48 of 64
words), multiplier sharing within the tail, bank conflicts at LANES = 3 with the
bank-aware pick, the outline (about 269 x 134 um), pin counts per edge, and the
bank read path (about 450 of 842 ps).

.. ==============================================================================
.. verification.rst    Reference model, testbench and own checks
.. ==============================================================================

=================================
Waggan-RAKE verification
=================================

1 Reference model
=================

`model/rake_model.py` is a bit-exact model of the specification, written
without reference to the RTL. It covers the long code, sample layout and bank
mapping, the 65-word finger stream, descrambling, despreading, weighting,
combining, the weight update, tracking with held-back steps, record and user
write-back with the frame wrap, bank validity, slot tags (including the tags
that a lane sets at user start), user writes by stored SF, activation at batch
START and the packet format.
`model/gen_cases.py` writes the scenario files under `tests/cases/` from fixed
seeds, and `tests/cases/README.rst` gives their format. `model/test_model.py`
holds 22 pytest checks, among them the tap form of c2 against c1 shifted by
16,777,232 chips, hand-worked arithmetic examples, and a regeneration of every
scenario compared with the committed files.

The model takes every listed batch as starting at its tick and ending within
the batch period, and the generator asserts that no read of a listed batch is
stale and no tick is dropped under the pacing it writes. Host writes during a
batch are not modelled. The runs that make them check their outcome from the
specification instead.

2 Testbench
===========

`tb/waggan_rake_tb.sv` drives only the ports of `waggan_rake`. Inputs change on
falling edges and outputs are sampled on rising edges. Every run checks the
AXI4-Stream stability rules, the AHB-Lite response protocol, `smp_tready`, and
that `thru_out_*` equals `thru_in_*` two cycles earlier, in every cycle, and
has a watchdog. A transfer whose address phase falls on a rising edge at which
the AHB front end is still in fabric reset must end with ERROR. Each packet is
also checked without the model: user, position and length, zero in unused
symbol places, no packet before its batch's tick, and no overlap of batches.

The runs are listed in the following table.

===============  ===========================================================================
Run              Checks
===============  ===========================================================================
`workload`       128 users x 16 fingers, all four sample phases, one user across the frame
                 boundary; every packet and 464 records bit-exact; prints
                 `FIGURE batch_cycles` for batch 2
`phases`         every fourth-chip boundary of a 65-word stream, delays near 0 and 2,047
`frame_wrap`     users at positions 147 to 150 across the frame boundary, frame-start states
`tracking`       steps applied, a step held back on an untagged bank until it is valid,
                 steps wanted outside 0 to 2,047
`init`           RUN before INIT_DONE, reset value and access of every register, W1C, record
                 staging and holding, table reads waiting for the clear, every ERROR case,
                 BATCH after a queued batch and after four starts from six ticks
`core_reset`     core reset alone mid-packet with a batch queued and a table read in flight,
                 the through-bus streaming every cycle, an access in the first cycle after;
                 writes of user record 127 and finger record 2047 started as soon as the
                 AHB side stops answering ERROR end OKAY after the table clear and read
                 back, and one cut by a second core reset ends with ERROR; BATCH and
                 START read 0 after core resets that followed batches
`fabric_reset`   fabric reset alone while a record write is in flight, an access in the first
                 cycle after the front end leaves reset (the third rising edge after
                 `fabric_rst_n` rises); writes to TRACKING at the first and second edges
                 and during the reset end with ERROR and are not carried out, a read at the
                 first edge ends with ERROR, writes at the third and sixth edges take effect
`host_race`      mid-batch host writes to a held live user record (SF alone changed: the
                 host SF is stored and the lane's POS, X and Y advance is kept), a held
                 finger record and the other half of a held finger word
`user_start`     BATCH after a tick with RUN clear and in batches 1, 3 and 7; SF 0 written to
                 a held live user stops it after that batch with its advance kept; a second
                 held user written SF 0 and then whole in the same hold keeps the host
                 record, not the lane's write-back; that user and one activated mid-batch
                 run first in batch START (BATCH + 2) with their own POS; a tag cleared
                 while its bank has an active finger is set again at the next start of that
                 user, and the finger's packets are zero in batches 2 to 5 and not zero
                 from batch 6
`overrun`        a batch stalled by `sym_tready` flags its stale reads; a late batch of safe
                 reads is not flagged
`one_bank`       every finger on one bank: ticks queue, TICK_LOST, stale flags, no deadlock
`backpressure`   random `sym_tready` with bit-exact packets, through-bus data held while
                 valid is low, interrupt on BATCH_DONE
===============  ===========================================================================

Cases that need two events in one core cycle can't be aligned from the ports
and are not tested: a W1C and a hardware set of one STATUS bit, a TAGS clear
and a lane's tag set at user start, and an activation and the start of batch
START. The wrap of BATCH.NUMBER after 256 batches is not reached by any run.

3 Own checks
============

The checks that `signoff` does not make are scripts of the project. Each was
seen to fail on a bad input, as the table says.

=====================================  ================================================  ===================================================
Script                                 Checks                                            Seen to fail on
=====================================  ================================================  ===================================================
`scripts/xcheck.sh`                    four-state Icarus simulation of the synthesized   a netlist copy with the reset input of `sym_tvalid`'s
                                       netlist: no control output unknown after reset    flop cut; it first found `sym_tlast` unknown, which
                                                                                         the RTL then fixed
`scripts/scan_shift.sh`                a pattern shifted through all 16 chains at        a netlist copy with one flop bypassed in chain 3
                                       10 ns, length and polarity of each chain, every
                                       flop in exactly one chain
`scripts/check_targets.tcl`            utilization, SLVT share, spare area and           a copy with LVT cells swapped to SLVT (47.9%), an
                                       coverage, clock insertion and skew over all       SDC without `fabric_clk`
                                       sinks
`scripts/check_floorplan.tcl`          utilization, keep-outs, pin sides, macro          a copy with `thru_in_data[0]` moved to the north
                                       orientation, chains, routing layers, a well tap   edge; a copy without the two taps of the 9.8 um
                                       in every row segment that holds cells and every   channel row `ROW_0_2`, which holds four cells
                                       cell within the tap distance (25 um)
=====================================  ================================================  ===================================================

4 Surviving mutants
===================

The mutant draw of the sign-off command meets both bars (30 of 30 over all
modules, one proved equivalent, and 16 of 20 in control logic). Four control
mutants survive, and each is listed here with what it changes.

=========  =======================================================  ====================================================
Mutant     Change                                                   State
=========  =======================================================  ====================================================
91, 97     a lane's finger registers also load on scan read         no port difference found by reasoning: every value is
           returns while it waits for the finger's own record       reloaded before use; not proved (the tool's proof
                                                                    timed out)
103        a host table access is repeated, and a stray read's      would break the atomic record read only when a lane
           answer reloads the high-half holding register            writes back the record within about 3 cycles of the
                                                                    host's low-half read; no test reaches that window
105        two lanes' user write-backs granted in one cycle both    no test found that makes two final write-backs meet
           win                                                      in one cycle; a 64-user run over 3 batches did not
=========  =======================================================  ====================================================

Survivors 12 and 15 (the crossing's idle handshake) were caught by a new part
of the `fabric_reset` run: a record write held by the table clear is cut by a
fabric reset, and the write and the next transfer must both take effect.

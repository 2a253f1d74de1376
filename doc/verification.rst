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
holds 31 pytest checks, nine of them for the B0 setting (section 5.1). Among
them are the tap form of c2 against c1 shifted by 16,777,232 chips,
hand-worked arithmetic examples, and a regeneration of every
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
                 first edge ends with ERROR, writes at the third and sixth edges take effect;
                 a TRACKING read and write cut in their data phase, and an unmapped read
                 cut in its first ERROR cycle, by `fabric_rst_n` falling 0 to 3 cycles in
                 end with both ERROR cycles, and a cut write leaves the old or new value
`host_race`      mid-batch host writes to a held live user record (SF alone changed: the
                 host SF is stored and the lane's POS, X and Y advance is kept), a held
                 finger record and the other half of a held finger word; finger 15
                 moved by the host onto an invalid bank, or written with ACT clear,
                 between the lane's scan and the finger's start is skipped in that batch,
                 its record reads back as written and no word of that bank enters the
                 packet
`user_start`     BATCH after a tick with RUN clear and in batches 1, 3 and 8; SF 0 written to
                 a held live user stops it after that batch with its advance kept; a second
                 held user written SF 0 and then whole in the same hold keeps the host
                 record, not the lane's write-back; that user and users 3, 4 and 7 to 127,
                 written whole in batches 3 and 4 with their own code states, run first
                 in batch START (BATCH + 3) with their own POS, and their records read
                 back after batch 8 show three advances; those without fingers send zero
                 packets; a tag cleared while its bank has an active finger is set again
                 at the next start of that user, and the finger's packets are zero in
                 batches 2 to 5 and not zero from batch 6; a full batch of 128 users with
                 16 fingers each at random even delays (banks 0 and 2 only, 1,024
                 fingers on each antenna shared among the users at random) ends within
                 76,800 cycles of its tick and prints `FIGURE batch_cycles`
`overrun`        a batch stalled by `sym_tready` flags its stale reads; a late batch of safe
                 reads is not flagged; with the decoder held until the newest slot is
                 64 + 4,096 + 100, every user-batch that read after the stall, in the
                 running and in the queued batch, is flagged
`one_bank`       every finger on one bank: ticks queue, TICK_LOST, stale flags, no deadlock;
                 positions may lead over lost ticks, and the batch on time carries the
                 position of its own tick
`backpressure`   random `sym_tready` with bit-exact packets, through-bus data held while
                 valid is low, interrupt on BATCH_DONE; two users on long codes with the
                 decoder stalled over ticks 4 to 6 (tick 6 lost): later packets carry the
                 position of their own batch and are not stale, and the user records read
                 back as the written state advanced once per tick, across the frame end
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
`scripts/check_floorplan.tcl`          utilization, a 2:1 core and the die area limit,   a copy with `thru_in_data[0]` moved to the north
                                       keep-outs, pin sides, macro orientation, chains,  edge; a copy without the two taps of the 9.8 um
                                       routing layers, a well tap in every row segment   channel row `ROW_0_2`, which holds four cells;
                                       that holds cells and every cell within the tap    run 017's placement (289.44 x 143.64 um core,
                                       distance (25 um); on a globally placed database   42,515 um2 die); a globally placed copy with the
                                       rows clear of halos and every site of every row   taps of one row removed, or one tap removed; a
                                       within the tap distance                           north macro moved 0.5 um; a globally placed
                                                                                         database checked as legal
`scripts/gds_xor.py`                   every layer below M1 equal in the A0 and B0 GDS   a GDS with one cell moved one site (14 of 18
                                                                                         layers differ)
`eco/b0_cones.py check`                the B0 netlist after the ECO against the          run 039's spare record with one clone named as the
                                       synthesized patched RTL on fresh random           clone of another register (its D net differs); the
                                       patterns, every endpoint; each clone on a spare   record with one clone's line left out (97
                                       flop shares its A0 register's D net               endpoints differ)
`eco/b0_grant_map.py`                  the fixed grant structure against the RTL's       a copy that swaps the write requests of banks 0 and
                                       definition on all 2^18 combinations of its        1 in lane 0's first AOI22 (the grant of lane 0
                                       inputs, and against the mapped patch where that   differs from the RTL's definition)
                                       reads only them; every output of the new patch
                                       against the mapped one on 16,384 patterns of
                                       A0's logic
=====================================  ================================================  ===================================================

4 Mutants
=========

The mutant draw of the sign-off command meets both bars. The draw depends on
the RTL. On the RTL of commit 84a508a the testbench catches 30 of 30 mutants
over all modules and 20 of 20 in control logic, so no mutant survives, and
the runs reach 100% of lines and 428 of 430 branches. The figures come from
`signoff run signoff/waggan_rake.toml --only lock,design,bench,coverage,mutants`
on that RTL. The two branches not reached are a lane waiting in FINISH for
its last symbols (every run finds them landed) and the wrap of the count of
dropped ticks at 150, which needs 150 ticks dropped in a row.

5 B0 revision
=============

5.1 Reference model
-------------------

The model takes a revision, `RakeModel(revision="B0")`, and A0 stays the
default, so the scenario files and every A0 check are unchanged.
`python3 model/gen_cases.py --out DIR` still writes files equal to those
under `tests/cases/`. `BankGrant` models the stream bank grant of one cycle
for either revision, with the B0 register `first_lane` moved on by its
`clock` method. `stale_read` is the window test of the specification
(section 4.2), and `status_cycle` gives one core cycle of WINDOW_OVERRUN,
with its sets and a STATUS write of the same cycle. A B0 batch gives the same
packets, records and tags as an A0 batch.

Nine pytest checks cover the B0 setting, 31 in all. Each B0 check was seen to
fail on a copy of the model with one change, as the following table shows.

=====================================================  ==========================================  =================================
Check                                                  Content                                     Seen to fail on
=====================================================  ==========================================  =================================
`test_b0_grant_turns_with_every_lane_on_one_bank`      grant order 0, 1, 2, 0 on one bank; the     fixed lane order in B0; the order
                                                       first granted lane sets `first_lane`        moved on by the last granted lane
`test_b0_grant_wait_bound`                             20,000 random cycles, longest wait with no  the same two copies
                                                       write on the bank is exactly 2
`test_b0_grant_writes_first`                           a written bank is granted to no lane and    a grant that ignores writes
                                                       `first_lane` holds when nothing is granted
`test_stale_read_window`                               255 words behind is fresh, 256 stale,       a window of 255 words
                                                       across the wrap of the word index
`test_b0_window_overrun`                               set, sticky, kept by a write of 0, cleared  a clear that wins over a set in
                                                       by a write of 1, set again, set wins        the same cycle
`test_a0_grant_is_fixed_priority`,                     the A0 setting is unchanged                 not applicable
`test_a0_grant_starves_the_last_lane`,
`test_a0_status_bit_2_reads_0`,
`test_b0_batches_match_a0`
=====================================================  ==========================================  =================================

5.2 Testbench
-------------

The B0 bench is `tb/` with `eco/b0_tb.patch` applied. `eco/b0.mk` applies it
to `build/b0/tb`, and `eco/b0_tb.mk` to `build/b0_tb/src/tb`. The patch adds
two runs, changes the STATUS values that two A0 runs expect, and adds the
grant probe `tb/rake_grant_probe.sv`. The new runs are listed in the
following table.

==================  ==========================================================================
Run                 Checks
==================  ==========================================================================
`round_robin`       users 0 to 2 on lanes 0 to 2 with four fingers each on bank 0, so that all
                    three lanes ask for one bank through most of batch 1 while chips arrive
                    every fourth cycle; the three packets of batch 1 leave within one stream
                    (65 cycles) of each other, and the batch lasts at least the 12 streams
                    that one bank must serve
`window_overrun`    the first part of `overrun`, then WINDOW_OVERRUN set by its stale reads; no
                    `irq` with every IRQ_ENABLE bit written 1; held through two batches of
                    fresh reads; kept by a write of 0 to bit 2, cleared by a write of 1; left
                    clear by a batch of fresh reads; set again by a second forced overwrite
                    with the same stale flags; a clear written while users 10, 12 and 14 read
                    only overwritten words leaves it set; cleared once those reads end; then
                    the long-lag part of `overrun`, with WINDOW_OVERRUN cleared late in the
                    stall and set again by batch 1's reads that lag by 4,096 words and more
==================  ==========================================================================

The grant probe is bound into `rake_bank_arbiter` and keeps its own copy of
`first_lane`. In every core cycle it checks that the grant equals the rule
of the B0 change, that no lane is granted a bank that a write takes, and,
as an assertion, that a lane asking for a bank that no write takes waits at
most LANES - 1 = 2 cycles. In `round_robin` it also requires at least 500
cycles with every lane on one bank, one of them with a write. It reports
each kind of failure once and lets the run go on. Because it reaches inside
the design, only the own build (`make -f eco/b0_tb.mk b0-tb-bench`) carries
it. The sign-off bench drives the ports alone, and there `round_robin`
judges the grant by the packet times.

5.3 A0 runs on B0
-----------------

No A0 run has fixed priority as its subject, so none is marked A0-only and
every A0 run passes on the B0 RTL in the B0 bench. Three A0 runs read STATUS
after batches with stale reads, and they expect WINDOW_OVERRUN set in the B0
bench. The A0 runs that differ on B0 are listed in the following table.

==============  ===========================================  =====================================
Run             A0 bench on the B0 RTL                       B0 bench
==============  ===========================================  =====================================
`core_reset`    fails: STATUS before the core reset reads    expects 0xF, and 0 right after the
                0xF, expected 0xB                            reset, which checks that the reset
                                                             clears WINDOW_OVERRUN
`one_bank`      fails: STATUS after the batch on time reads  expects 0xD
                0xD, expected 0x9
`backpressure`  fails where the stalled batches read a       expects 0xF where a packet of the
                stale word: STATUS after the lost tick       stalled batches was stale, else 0xB
                reads 0xF, expected 0xB
`workload`      passes; `batch_cycles` is about 54,000, as   unchanged
                on A0
==============  ===========================================  =====================================

The sign-off bench takes twelve runs at most. Its B0 list leaves out `phases`,
whose scenario `backpressure` replays, and `overrun`, both of whose parts
`window_overrun` runs. Both stay in the bench and in the own build.

5.4 Results
-----------

The B0 RTL was built with `make -f eco/b0.mk b0-rtl B0_BUILD=build/b0_tb/b0`,
which also lints it with Verilator and Yosys, and both bench targets were
given `B0_TB_RTL=build/b0_tb/b0/rtl`. The results are listed in the
following table.

=====================================================  ====================  ====================================================
Command                                                Sources               Result
=====================================================  ====================  ====================================================
`python3 -m pytest -q model`                           model                 31 passed
`python3 model/gen_cases.py --out DIR`                 model                 equal to `tests/cases/`
`make -f eco/b0_tb.mk b0-tb-bench`                     B0 RTL, B0 bench,     14 of 14 runs pass; no probe failure, longest wait
                                                       probe                 2 cycles; `round_robin` packets 1,128, 1,167 and
                                                                             1,171 cycles after the tick
`make -f eco/b0_tb.mk b0-tb-signoff`                   B0 RTL, B0 bench      design 14 of 14 and bench 16 of 16 items passed
                                                                             (12 runs, 6.0 s of simulation), verdict PARTIAL
=====================================================  ====================  ====================================================

5.5 Checks seen to fail
-----------------------

Each new check was run on the A0 RTL and on copies of the B0 RTL with one
change each, kept under `build/b0_tb/bad`. The outcomes are listed in the
following table.

=====================================================  ========================================  ================================================
Bad input                                              Run                                       Failing check
=====================================================  ========================================  ================================================
A0 RTL, own build with the probe                       every run except `init`                   probe grant order, at the first cycle in which
                                                                                                 two lanes ask for one bank
A0 RTL, ports only                                     `round_robin`                             packets 536 cycles apart (678, 951 and 1,214
                                                                                                 after the tick)
A0 RTL, ports only                                     `window_overrun`, `core_reset`,           STATUS bit 2 reads 0 after stale reads
                                                       `one_bank`
First lane never moves on                              `round_robin`                             probe order and wait bound (a lane waited 3
                                                                                                 cycles), packets 536 cycles apart
Write not taken first                                  `round_robin`, `phases`                   probe order and write check; `phases` also
                                                                                                 gets a wrong packet word
Lanes on one bank do not block each other              `round_robin`                             probe order; batch 1 ended 686 cycles after
                                                                                                 its tick, too soon for 12 streams
Flag not sticky                                        `window_overrun`                          STATUS after the stale reads of batch 1
Flag cleared at each batch end                         `window_overrun`                          STATUS after the stale reads of batch 1, read
                                                                                                 after batch 2 had ended
Write of 1 does not clear                              `window_overrun`                          STATUS after a write of 1
Any STATUS write clears                                `window_overrun`                          STATUS after clearing BATCH_DONE
Flag drives `irq`                                      `window_overrun`                          `irq` high with WINDOW_OVERRUN alone set
Flag not reset                                         `core_reset`                              STATUS 0x4 right after the core reset
Clear wins over a set in the same cycle                `window_overrun`, `core_reset`,           none: all three pass (see 5.6)
                                                       `one_bank`
=====================================================  ========================================  ================================================

5.6 Not tested
--------------

A write of 1 and a set of WINDOW_OVERRUN in the same cycle can't be told
from the ports. `window_overrun` makes the clear land while users 10, 12 and
14 read overwritten words on nearly every cycle, but a set in the next cycle
leaves the same value, so the copy of the RTL in which the clear wins passes
every run. It stays listed as a miss, and only the model check
`test_b0_window_overrun` holds the exact case.

The check that the flag holds through batches 3 and 4 was not seen to fail
on its own, because both copies that lose the flag already fail at the read
after batch 2.

The grant probe runs in the own build alone, so neither gate simulation nor
the mutant draw of the sign-off command sees it. The coverage, mutants and
gate simulation checks were not run on the B0 sources.

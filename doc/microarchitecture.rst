.. ==============================================================================
.. microarchitecture.rst    Unit ports and handshakes
.. ==============================================================================

==================================
Waggan-RAKE microarchitecture
==================================

1 Conventions
=============

Every core unit has `clk` (`core_clk`) and `rst`, a synchronous active-high
reset from the core reset synchronizer. The fabric units have the same on
`fabric_clk`. Pulses last one cycle. Per-lane buses are packed arrays indexed by
lane, such as `logic [LANES-1:0][11:0] stream_first`. Bank and macro buses are
indexed by bank or macro number.

Instance names in the top are fixed, because the floorplan scripts find the
macros and units by them.

===========================  =====================  ===============================================
Instance                     Module                 Notes
===========================  =====================  ===============================================
`u_core_rst_sync`            `rake_sync`            `core_rst_n` synchronizer
`u_fabric_rst_sync`          `rake_sync`            `fabric_rst_n` synchronizer
`u_ingress`                  `rake_ingress`
`u_bank_0` .. `u_bank_3`     `rake_sram_256x128`    stream banks, macro `u_macro` inside
`u_finger_table_0` .. `_3`   `rake_sram_256x128`    finger table
`u_user_table`               `rake_sram_128x64`     user table
`u_arbiter`                  `rake_bank_arbiter`    holds `u_grant` (`rake_bank_grant`)
`u_bank_read`                `rake_bank_read`
`gen_lane[i].u_lane`         `rake_lane`            holds `u_combining` (`rake_rf_64x64`)
`u_scheduler`                `rake_scheduler`
`u_sym_out`                  `rake_sym_out`
`u_thru_pipe`                `rake_thru_pipe`       registers `stage_a_*` and `stage_b_*`
`u_ahb`                      `rake_ahb`             fabric domain
`u_cdc`                      `rake_cdc`             both domains
`u_regs`                     `rake_regs`
===========================  =====================  ===============================================

Synchronizers are `rake_sync` instances. Their first-stage register is named
`sync_meta` and their second `sync_out`, and neither has a reset. Clock gates
are `rake_clock_gate` instances around `ICGx1_ASAP7_75t_R`.

2 Wrappers
==========

The wrappers are listed in the following table. Read data is valid in the
cycle after a read and is used only then.

=====================  ==========================================================================
Module                 Ports
=====================  ==========================================================================
`rake_sram_256x128`    `clk`, `ce`, `we`, `addr[7:0]`, `wdata[127:0]`, `rdata[127:0]`
`rake_sram_128x64`     `clk`, `ce`, `we`, `addr[6:0]`, `wdata[63:0]`, `rdata[63:0]`
`rake_rf_64x64`        `clk`, `wen`, `waddr[5:0]`, `wdata[63:0]`, `ren`, `raddr[5:0]`, `rdata[63:0]`
`rake_clock_gate`      `clk`, `enable`, `test_enable`, `gated_clk`
`rake_sync`            `clk`, `d`, `q` (parameter WIDTH, default 1)
=====================  ==========================================================================

3 Ingress
=========

`rake_ingress` ports, besides `clk` and `rst`:

=========================  ====  ==============================================================
Port                       Dir   Function
=========================  ====  ==============================================================
`smp_tdata[127:0]`         in    port
`smp_tvalid`               in    port
`smp_tready`               out   port, high out of reset
`wr_valid`                 out   pulse: write word slot `wr_addr` to every bank in `wr_enable`
`wr_enable[3:0]`           out   tag of each bank at the write
`wr_addr[7:0]`             out   bank address, the slot index mod 256
`wr_data[3:0][127:0]`      out   word for each bank, valid with `wr_valid`
`newest_word[11:0]`        out   index of the newest slot whose write cycle has passed
`tick`                     out   pulse at the write of slot 64k + 191
`tick_word_base[11:0]`     out   64k mod 4,096, valid with `tick`
`run_valid[3:0]`           out   bank run length at least 193
`gap[3:0]`                 out   pulse: a slot was skipped on that bank (tag clear)
`tag_set[3:0]`             in    pulses from the scheduler and the lanes (ORed in the top)
`tag_clear[3:0]`           in    pulses from the TAGS register; a set in the same cycle wins
`tags[3:0]`                out   slot tag buffer
=========================  ====  ==============================================================

4 Bank arbiter and read network
===============================

`rake_bank_arbiter` holds one read address generator per lane. A generator is
loaded by `stream_start` with a bank and the first absolute word index, and
requests its bank every cycle until it has been granted 65 times. Its request
and address come straight from registers, the grant is combinational, and the
bank's `ce`, `we` and `addr` are multiplexed from the write and the granted
lane, so request, grant and address take one cycle. The stale flag of each
grant is formed here from the word index and `newest_word`, and is forced by
`batch_expired`.

=============================  ====  ==========================================================
Port                           Dir   Function
=============================  ====  ==========================================================
`wr_valid`, `wr_enable[3:0]`,  in    from ingress
`wr_addr[7:0]`
`newest_word[11:0]`            in    from ingress
`batch_expired`                in    from the scheduler: every read of the running batch is stale
`stream_start[LANES]`          in    pulse from the lane
`stream_bank[LANES][1:0]`      in    bank of the stream
`stream_first[LANES][11:0]`    in    absolute index of the first word
`stream_busy[LANES]`           out   generator still has words to request
`stream_banks[LANES][3:0]`     out   one-hot bank of each busy generator, zero when idle
`bank_ce[3:0]`                 out   to the stream bank wrappers
`bank_we[3:0]`                 out
`bank_addr[3:0][7:0]`          out
`grant_valid[LANES]`           out   a word was granted to the lane this cycle
`grant_bank[LANES][1:0]`       out
`grant_stale[LANES]`           out   that word is stale
`grant_last[LANES]`            out   that word is the 65th
=============================  ====  ==========================================================

`rake_bank_grant`, inside the arbiter, takes `write_req[3:0]` and one one-hot
request vector per lane, `lane_request[LANES][3:0]`, and returns
`lane_grant[LANES]`. A bank with a write request grants no lane, and otherwise
the lowest-numbered requesting lane wins. It holds the whole grant decision and
nothing else, so that the B0 round-robin change is confined to it.

`rake_bank_read` takes the four banks' `rdata` and the grant signals, and gives
each lane, two cycles after its grant, `word_valid`, `word_data[127:0]`,
`word_stale` and `word_last`. The bank select is delayed one cycle to the
macro's read cycle, and the selected word is registered.

5 Lane
======

`rake_lane` (parameter LANE, its index) ports, besides `clk` and `rst`:

=============================  ====  ==========================================================
Port                           Dir   Function
=============================  ====  ==========================================================
`cfg_threshold[17:0]`          in    TRACKING register
`cfg_pilot[9:0]`               in    PILOT register
`lane_free`                    out   no user held and a free ring slot
`lane_busy`                    out   a user held or a packet not yet drained
`user_assign`                  in    pulse: take this user (only while `lane_free`)
`user_index[6:0]`              in
`user_record[63:0]`            in    user record as read at dispatch
`batch_word_base[11:0]`        in    64k of the running batch
`batch_skip[7:0]`              in    ticks dropped before the running batch, modulo 150
`bank_valid[3:0]`              in    validity of each bank for the running batch, live
`other_banks_busy[3:0]`        in    banks that other lanes are streaming
`rec_req`                      out   record access request, held until `rec_grant`
`rec_write`                    out   write (read-modify-write of the record's half)
`rec_user`                     out   user table (else finger table)
`rec_hold`                     out   a read that starts a hold of the record
`rec_slot`                     out   which of the lane's two finger holds the access uses
`rec_index[10:0]`              out   finger record 16u + k, or user u in [6:0]
`rec_wdata[63:0]`              out   user write-back (code state advanced), taken by the user-table port in its read cycle
`rec_finger_wdata[63:0]`       out   finger record from the finger registers, taken by a finger-table port in the `rec_grant` cycle
`rec_grant`                    in    pulse: request taken, never in the cycle the request rises
`rec_rvalid`                   in    pulse: read data, exactly two cycles after the grant
`rec_rdata[63:0]`              in
`stream_start`                 out   pulse
`stream_bank[1:0]`             out
`stream_first[11:0]`           out
`stream_busy`                  in    from the arbiter
`word_valid`                   in    from the read network
`word_data[127:0]`             in
`word_stale`                   in
`word_last`                    in
`tag_set[3:0]`                 out   pulse: a held-back tracking step, or an active
                                     finger read at user start
`pkt_valid`                    out   the oldest finished packet waits to be drained
`pkt_words[4:0]`               out   its length, 1 to 16
`pkt_zero`                     out   no finger ran: send zeros
`pkt_tuser[15:0]`              out
`pkt_done`                     in    pulse: the packet has left, free its slot
`drain_ren`                    in    read word `drain_word` of the oldest packet this cycle
`drain_word[3:0]`              in
`drain_ready`                  out   the combining memory's read port is free this cycle
`drain_rdata[63:0]`            out   valid the cycle after `drain_ren`
=============================  ====  ==========================================================

A lane reads the next finger's record into a holding register while the
current finger streams, and sends the next stream to the arbiter as the
current one's last word arrives. The finished finger's record goes to a
write-data register, so its write-back overlaps the next stream. A lane can
therefore hold two finger records at once, and the scheduler keeps two finger
holds for each lane, picked by `rec_slot`, so that a host write to either
record drops the lane's write-back of that record.

The combining memory's read port is shared. The lane's own read-modify-write
reads have priority: `drain_ready` is low in a cycle where the lane reads, and
the symbol output issues `drain_ren` only when `drain_ready` is high.

6 Scheduler
===========

`rake_scheduler` ports, besides `clk` and `rst`:

=============================  ====  ==========================================================
Port                           Dir   Function
=============================  ====  ==========================================================
`tick`, `tick_word_base`,      in    from ingress
`run_valid[3:0]`, `gap[3:0]`
`newest_block[5:0]`            in    `newest_word[11:6]` from ingress
`cfg_run`                      in    CONTROL.RUN
`cfg_start[7:0]`               in    START: batch in which held users begin
`batch_number[7:0]`            out   BATCH.NUMBER: batches started, modulo 256
`init_done`                    out   table clear finished
`tick_lost`                    out   pulse
`batch_done`                   out   pulse
`lane_free[LANES]`,            in    from the lanes
`lane_busy[LANES]`
`user_assign[LANES]`           out
`user_index[6:0]`,             out   shared by all lanes, valid with `user_assign`
`user_record[63:0]`,
`batch_word_base[11:0]`
`bank_valid[3:0]`              out   validity for the running batch
`batch_expired`                out   newest slot 512 or more past the running batch's base
`batch_skip[7:0]`              out   ticks dropped before the running batch, modulo 150
`rec_*[LANES]`                 in/   the lanes' record ports
                               out
`host_req`                     in    held until `host_ack`
`host_write`, `host_user`,     in
`host_index[10:0]`,
`host_wdata[63:0]`
`host_ack`                     out   pulse: done; read data valid
`host_rdata[63:0]`             out
`host_tag_set[3:0]`            out   pulse: a host write stored an active finger
`sym_idle`                     in    no packet in flight in the symbol output
`finger_ce[3:0]`, `_we[3:0]`,  out   to the finger-table wrappers, and `finger_rdata[3:0][127:0]` in
`finger_addr[3:0][7:0]`,
`finger_wdata[3:0][127:0]`
`user_ce`, `user_we`,          out   to the user-table wrapper, and `user_rdata[63:0]` in
`user_addr[6:0]`,
`user_wdata[63:0]`
=============================  ====  ==========================================================

7 Symbol output
===============

`rake_sym_out` ports, besides `clk` and `rst`: the `sym_*` ports; per lane
`pkt_valid`, `pkt_words`, `pkt_zero`, `pkt_tuser`, `pkt_done`, `drain_ren`,
`drain_word`, `drain_ready`, `drain_rdata`; and `sym_idle`. It picks lanes
with a waiting packet in round-robin order, reads the packet's words through
the lane's read port, and buffers them so that the AXI4-Stream outputs hold
under back-pressure.

8 Host path
===========

`rake_ahb` (fabric domain) decodes the address map and size and answers ERROR
itself for unmapped addresses, a size other than a word, an unaligned address
and while `core_ready` is low. It passes every other transfer to the crossing.
Two registers without reset form its reset response stage. They answer a
transfer taken while the front end's synchronized reset is still high, in the
two cycles after `fabric_rst_n` rises, with ERROR. A transfer whose data phase
is still open when that reset goes high shows the first ERROR cycle from the
state it holds, and the stage adds the second. A completed command goes through
a one-cycle OKAY state, so that its final cycle can be cut the same way.

=====================  ====  ===================================================
Port                   Dir   Function
=====================  ====  ===================================================
`ahb_*`                      ports
`cmd_start`            out   pulse: a transfer for the core domain
`cmd_write`,           out   held from `cmd_start` to `cmd_done`
`cmd_addr[15:0]`,
`cmd_wdata[31:0]`
`cmd_done`             in    pulse: answer arrived
`cmd_error`            in    with `cmd_done`: the core entered reset
`cmd_rdata[31:0]`      in    with `cmd_done`
`cmd_idle`             in    the crossing can take a new command
`core_ready`           in    core domain out of reset, synchronized
=====================  ====  ===================================================

`rake_cdc` carries a command across with a four-phase request and
acknowledge. The fabric half holds the command fields in registers while its
request is high; the core half synchronizes the request, issues `reg_req`,
waits for `reg_done`, holds the read data and raises its acknowledge; the
fabric half synchronizes the acknowledge, returns `cmd_done` and drops its
request, and the core half then drops its acknowledge. After its reset each
half waits for the other side's signal to be low before it starts. The fabric
half ends a waiting command with `cmd_error` when `core_ready` falls. The
crossing also carries `core_ready` and the interrupt level `irq_core` to the
fabric domain through `rake_sync`, and registers `irq`.

`rake_regs` (core domain) holds the register map, the record staging and
holding registers and the host table port: `reg_req`, `reg_write`,
`reg_addr[15:0]`, `reg_wdata[31:0]` in, `reg_done`, `reg_rdata[31:0]` out;
`cfg_run`, `cfg_threshold`, `cfg_pilot`, `tag_clear[3:0]`, `irq_core` out;
`init_done`, `tick_lost`, `batch_done`, `tags[3:0]`, `run_valid[3:0]`,
`newest_word[11:0]`, `batch_number[7:0]`, `batch_word_base[11:0]` in;
`cfg_start[7:0]` out; and the `host_*` port to the scheduler.

The user-table port of the scheduler serves every write as a read-modify-write
over three cycles (read, read register, write) and keeps the port closed to
other requests meanwhile. A host write takes the whole record when the stored
SF is 0 and only SF and PILOT otherwise. A lane's write-back takes POS, X and Y
only, and is dropped after a whole host write during its hold. A register of
128 held-user bits marks users stored whole while RUN is set. Dispatch passes
over a held user, and the bits clear together when batch START begins.

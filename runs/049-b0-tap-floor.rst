.. ==============================================================================
.. 049-b0-tap-floor.rst    Run 049: B0 stage of commit 492e472 on run 048's A0
.. ==============================================================================

=====================================================
Run 049: B0 with a 100 ps tap floor, on run 048's A0
=====================================================

Run 048's B0 failed setup alone, by 2.2 ps at SS on four paths through
`net9675`, the copy of `smp_tready`'s QN that the patch tapped with 47.5 ps
of A0 slack (`runs/048-clean.rst`, section 3). Commit 492e472 raises the B0
stage's floor for copies and logic nets from 45 to 100 ps.

This is not a clean `make signoff`: run 048's build folder was copied, every
file in it given one time stamp, `flow/b0_eco.tcl` touched after it, and
`make b0-build FLOW_THREADS=14` and `make b0-signoff THREADS=14` were run in
a fresh clone of commit 492e472. B0 synthesis and the cone plan were kept
(their inputs are unchanged); the B0 stage ran from its spare mapping on.

Stage
=====

With the 100 ps floor the patch taps `smp_tready` on `net9659` (two
buffers behind the register, 299.1 ps of A0 slack) and reads 9 registers
from clones on spare flops (run 048: 4). The route changed 137 nets and
moved 613 A0 neighbours (0 markers, 886 s of detailed routing); the repair
stage routed `net8649` again (`place8648/A` at 324.7 ps after the route).

Sign-off
========

    SIGNOFF PASS waggan_rake_b0: 29 passed; not applicable: antenna,
    rebuilt, levels, faults, record

Setup +5.7 ps at SS (`spare_61_flop/QN`, a clone, to `u_bank_3.u_macro/
addr_in[0]`), +141.1 ps TT, +192.1 ps FF; hold +30.7 ps SS, +7.9 ps FF;
shift setup +3.967 ns and hold +27.0 ps at SS from `scan_en`. No slew pin
over (worst 302.1 ps at SS); clock pin slew 49.8 ps at TT; port skew
23.7 ps. Frozen: 0 cells added, removed, moved or resized; 806 nets
rerouted. IR drop 1.92% at 110.6 mW (estimate). Scan shift (16 chains,
8,428 flops), targets and the four-state run passed.

`make b0-signoff` names the B0 database and GDS as old (`-o`), so that its
parts never rebuild them; with the reports of run 048 in the copied folder,
the cone check and the XOR were therefore not run again at first ("Nothing
to be done"). Their reports were deleted and both were run on this
database: `b0_cones: 10642 endpoints compared on 16384 fresh patterns, 0
differ; 9 clones share their register's D net` and `gds_xor: PASS, 0 of 18
layers below M1 differ`. In a clean build folder, as in `make signoff`, the
reports do not exist and both run.

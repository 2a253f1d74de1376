.. ==============================================================================
.. 050-clean.rst    Run 050: clean make signoff of commit 5e62867
.. ==============================================================================

==============================================
Run 050: make signoff of commit 5e62867
==============================================

`make signoff FLOW_THREADS=11 A0_JOBS=4 B0_THREADS=10 THREADS=8` started in
a fresh clone of commit 5e62867 with an empty build folder, and ran without
intervention from 15:03 to 18:30 (3 h 27 min). Against run 048 (commit a4d6cae) the
commit changes only the B0 stage: it taps a copy or logic net of an A0
signal only with 100 ps of A0 setup slack (was 45), as run 049 tried on a
copy of run 048's build folder.

1 A0
====

Every A0 database compares byte for byte equal to run 048's (tree, global
route, swaps, ECO route and final), so the flow and sign-off figures are
run 048's (`runs/048-clean.rst`). The ECO route stage again needed three
tries of its first round for DRT-1231 and took 3,489 s.

    SIGNOFF PASS waggan_rake: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Setup +14.5 ps at SS, +141.4 ps TT, +193.3 ps FF; hold +30.4 ps SS,
+17.7 ps TT, +7.6 ps FF; shift setup +3.968 ns and hold +26.4 ps at SS
from `scan_en`. No slew pin over (318.2 ps worst), clock pin slew 49.8 ps
at TT, IR drop 1.92% at 110.4 mW (estimate). Scan shift, targets and the
four-state run passed.

2 B0
====

The patch maps to 67 gates and 3 flops on spares and reads 9 lane request
registers from clones on spare flops. It taps `smp_tready` on `net9659`,
two buffers behind the register, as in run 049. The route changed 137 nets
and moved 688 A0 neighbours, with 0 markers after 1,988 s of detailed
routing on ten threads (run 049: 613 and 886 s on fourteen). No pin read
over the slew limit after it, so the repair stage routed nothing (33 s).

    SIGNOFF PASS waggan_rake_b0: 29 passed; not applicable: antenna,
    rebuilt, levels, faults, record

Setup +5.4 ps at SS (`spare_61_flop/QN`, a clone, to `u_bank_3.u_macro/
addr_in[0]`), +141.3 ps TT, +192.4 ps FF; hold +30.3 ps SS, +17.7 ps TT,
+7.1 ps FF; shift setup +3.967 ns and hold +26.5 ps at SS. No slew pin
over (worst `_59687_/B1` 316.0 ps at SS, `_77094_/A2` 319.2 ps at FF);
clock pin slew 49.8 ps at TT; port skew 23.5 ps at SS. Frozen: 0 cells
added, removed, moved or resized, 831 nets rerouted. IR drop 1.92% at
110.6 mW (estimate). DRC (258 rules), LVS, equivalence against the patched
RTL, gate simulation, bench (53,155 to 76,235 cycles a batch), coverage
(100% of lines, 439 of 441 branches) and mutants (30 of 30, 20 of 20)
passed. The cone check (`b0_cones: 10642 endpoints compared on 16384 fresh
patterns, 0 differ; 9 clones share their register's D net`), `gds_xor:
PASS, 0 of 18 layers below M1 differ`, scan shift (16 chains, 8,428
flops), targets and the four-state run passed.

The same B0 patch on run 048's A0 gave +5.7 ps at SS in run 049 from a
copied build folder; the plans of the two runs differ in one rectified net
(section 3).

Release runs
------------

`signoff run signoff/waggan_rake.toml --release -j 7` and the same for
`waggan_rake_b0`, each with its own `--out`, ran side by side in the run's
clone on its build folder after it ended (19:00 to 19:23):

    SIGNOFF PASS waggan_rake: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults
    SIGNOFF PASS waggan_rake_b0: 30 passed; not applicable: antenna,
    rebuilt, levels, faults

The record check compares the run's figures with the `runs/signoff.csv`
that run 050 wrote (16 of 16 items each).

3 Plan of the B0 patch
======================

The plan of run 050 rectifies `_46212_` (an OA21 output in the cone of
WINDOW_OVERRUN) where runs 048 and 049 rectified `_46214_`, the OA211 that
it feeds, from the same A0 netlist and B0 synthesis (both compare byte for
byte equal). Both mend the last changed endpoint with the same five B0
gates, and `eco/b0_cones.py` took the first it met, in an order that
followed Python's string hashing. Its `compare` step on run 050's inputs
chose `_46214_`, `_46212_`, `_46213_` and `_46213_` under PYTHONHASHSEED
3, 4, 5 and 6. Commit aa511ae gives ties to the first A0 and B0 net names;
under PYTHONHASHSEED 17 and 34 it gave run 050's plan, patch, state,
grant map and cone report byte for byte. The B0 stage of that commit and
later therefore starts from run 050's plan.

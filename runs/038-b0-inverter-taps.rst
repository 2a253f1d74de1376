.. ==============================================================================
.. 038-b0-inverter-taps.rst    Run 038: B0 taps through spare inverter pairs
.. ==============================================================================

=====================================================================
Run 038: B0 taps through spare inverter pairs, a trial, worse
=====================================================================

Commit feadbb1 changed flow/b0_eco.tcl so that every tap of a weak (x1) or
crowded (eight pins or more) A0 net, and every tap more than 10 um from its
patch pins, went through a pair of spare inverters, the first beside the A0
net. `make b0-rtl` and `make b0-build FLOW_THREADS=8` ran in a clone of that
commit whose A0 build was run 037's (read only). The stage put 27 of the 29
taps through pairs (54 spare inverters) and rerouted 1,026 nets (192
changed, 834 neighbours moved) with 0 router markers (B0 ECO 73 s, route
3,085 s, final 202 s). No sign-off run was made on it.

The B0 final stage read, at SS, setup -144.4 ps (TNS -6,000.3 ps; run 037
-79.1 ps), the rectified grant nets -99.4, -84.0, -144.4 and -63.0 ps (run
037: +11.4, -0.1, +3.8, +136.4 ps), and 28 slew pins over the limit. The
worst path runs from the `stream_banks[0]` register through a hold buffer
that the copy search took for a plain buffer (82.1 ps), then two
regular-threshold INVx2 spares from the grid, the first driving 16.4 fF and
the second 10.3 fF (55.5 and 104.4 ps), into the grant and a bank enable.
The pairs put two slow stages and the long wire between them on every grant
input, which costs the grant loop more than the lighter A0 taps give back.

The change is reverted; HEAD's B0 stage is that of run 037 (commit 5474a15).
Also seen: the copy search in flow/b0_eco.tcl follows any BUFx cell, hold
buffers (named `hold*`) included, so a tap can read a signal after a delay
buffer; on run 037 that held for `_04188_` (`net15208`, one pin).

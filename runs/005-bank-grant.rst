.. ==============================================================================
.. 005-bank-grant.rst    Bank grant kept as a module in the centre gap
.. ==============================================================================

=====================================
Run 005: bank grant in the centre gap
=====================================

In runs 002 to 004 the bank grant (`rake_bank_grant`, instance
`u_arbiter.u_grant`) was flattened with the rest of the design. It has no
registers, so its 21 gates lost their names and could be neither held in the
centre gap nor found by the metal-only revision. Synthesis now reads the RTL
with its hierarchy and keeps this one module, and the rest is flattened as
before. After global placement the grant's gates are pulled into the centre
gap, and detailed placement legalizes them.

The first attempt aimed the gates up to 1 um below the top of the gap. The
legalizer pushed one of them a row above the macro tops, and the floorplan
check failed:

::

    FAIL: 1 of 21 bank grant cells lie outside the centre gap
    check_floorplan: FAILED (1)

The gates now aim 2 um inside the gap's sides and 4 um below its mouth, and
the check passes:

::

    pass: 21 bank grant cells in the centre gap
    check_floorplan: PASSED

The figures against run 004 are listed in the following table.

==============================  ==========  ==========
Figure                          Run 004     Run 005
==============================  ==========  ==========
Synthesized cells               49,284      49,572
Placed cells (no taps)          51,138      51,510
Cell area placed                7,710 um2   7,753 um2
Utilization placed              49.0%       49.1%
Setup WNS after global place    +8.4 ps     -8.2 ps
Setup WNS placed                +8.2 ps     -1.8 ps
Setup TNS placed                0 ps        -3.0 ps
Hold WNS (ideal clock)          +29.9 ps    +29.1 ps
SLVT share                      0%          0%
Grant cells in the centre gap   unknown     21 of 21
==============================  ==========  ==========

Keeping the hierarchy through the read changes how the rest of the design is
flattened and optimized, which costs 288 cells. The worst path after
placement is again `smp_tvalid` into `u_ingress.fill_slot[10]`, now 1.8 ps
short, well inside the goal of -43 ps for this stage. The stage times were
66 s for synthesis, 85 s for the floorplan, 12 s for the scan swap, 119 s for
the power grid, 654 s for global placement, 71 s for repair and 165 s for
detailed placement, 19.5 minutes in all.

`signoff run --early` was not repeated on this database. It passed on the
run 004 database with the same constraints.

The layout picture (`runs/waggan_rake_place.png`) shows the macro row as
planned, west to east finger tables 0 and 1, banks 0 to 3 and finger tables 2
and 3, with the channels filled by the write staging and the read muxes. The
logic forms one dense cloud over the north band from about x = 40 to 225 um,
and the two ends and the north-east corner beyond lane 2's memory are nearly
empty. The ends hold only the through-bus stages beside their pins, as planned,
but the empty north-east corner shows that lane 2 sits west of its own
combining memory. The congestion map of global placement was not drawn; the
global route of run 011 is where congestion was judged.

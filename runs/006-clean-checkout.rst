.. ==============================================================================
.. 006-clean-checkout.rst    Landing checks from a clean checkout
.. ==============================================================================

=========================================
Run 006: landing checks, clean checkout
=========================================

`.ci/run` was run on a fresh clone of commit 47f9e69 with an empty HOME and
an empty build folder, on the same 15-core machine while a detailed route of
another database used 8 more threads. It installed its packages and ran
`make check`, which ended:

::

    === early passed in 132 s
    === floorplan passed in 16 s
    === scan-shift passed in 140 s
    === xcheck passed in 21 s
    check: 9 passed, 0 failed

The step times are listed in the following table. The flow ran 24 minutes
here against 19.5 in run 005, because the machine was shared.

============  ========  ==============================================================
Step          Time (s)  Result
============  ========  ==============================================================
model         10        19 pytest checks pass
cases         7         the regenerated scenarios equal the committed ones
lock          1         pass (no lock folder beside a scratch clone, so N/A there)
bench         234       design, eleven bench runs and mutants pass
place         1,434     synthesis to detailed placement with its own failure checks
early         132       lock, placement, sdc, constrained and exceptions pass
floorplan     16        floorplan and scan targets pass
scan-shift    140       all 16 chains shift, 7,579 flops
xcheck        21        no control output unknown after reset
============  ========  ==============================================================

The placed database equals run 005's in every figure (setup WNS -1.8 ps,
TNS -3.0 ps, hold +29.1 ps, 51,510 cells, 7,753 um2, 49.1%), so the flow
repeats at 8 threads from a clean checkout. The lock step compared nothing in
this clone, because the locked folder lies beside the project only in the
CI's own checkout; `signoff lock` passes in the working tree.

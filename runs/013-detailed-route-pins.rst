.. ==============================================================================
.. 013-detailed-route-pins.rst    Detailed route with port pins at layer width
.. ==============================================================================

=====================================================
Run 013: detailed route with port pins at layer width
=====================================================

The global route of run 011, taken again with every port pin on M4 to M7
redrawn at its layer's width (1,218 pins), was detailed-routed on 8 threads to
see whether the router converges once the pin shapes are legal. It was stopped
after five optimization iterations, when the figures below had answered that,
to free the cores for the run on the new RTL.

1 Markers
=========

The marker counts after each iteration are compared with run 012 in the
following table.

=========  ===============  ===============  ==============
Iteration  Run 012 markers  Run 013 markers  Elapsed (min)
=========  ===============  ===============  ==============
0          25,870           22,701           21.2
1          9,823            6,493            18.5
2          9,080            5,713            8.7
3          --               2,265            8.4
4          --               1,611            7.7
=========  ===============  ===============  ==============

Pin access took 6.8 minutes. The markers by rule and layer after iteration 4
are shown below.

::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0     47      0     25      0      6      0      3      0
    EOL                  0     71      0     50      0     26      0      8      0      2      0      1
    Metal Spacing        3     48      0     81      0     23      0      7      0      2      0      1
    Recheck              0      9      0      4      0      0      0      0      0      0      0      0
    Short                0    228     13    136      1     85      4     22      0     13      0      1
    eolKeepOut           0    288      0    170      0    155      0     63      0     12      0      3

2 Diagnosis
===========

The rectangle-only markers of run 012 (3,201 on M4 to M6) are gone, so the
port pin shapes were their cause. What is left is the ordinary kind that
later iterations remove, and the count falls by a half or more every second
iteration. It crowds on M2 and M3, the layers of the cell pins, where the
global route kept only 15% and 10% of the tracks in reserve.

3 Fix carried forward
=====================

Global routing of the current database was run three times with different
reserves on M2 and M3 (M4 to M7 at none), on 1 thread each. The overflow and
M2 demand are listed in the following table.

=================  ========  ==========  ===========  =========
Reserve M2 / M3    Overflow  M2 demand   Wirelength   Time
=================  ========  ==========  ===========  =========
15% / 10%          0         208,120     710,807 um   1.5 min
35% / 25%          0         179,049     715,076 um   2.0 min
50% / 35%          0         154,758     714,728 um   2.1 min
=================  ========  ==========  ===========  =========

The flow now keeps 50% of M2 and 35% of M3, which moves a quarter of the M2
wiring to M4 to M6 for 0.6% more wire and no overflow.

4 Not checked
=============

The router's final marker report was not written, because the run was
stopped, so the markers' places were not looked at. Timing was not measured.

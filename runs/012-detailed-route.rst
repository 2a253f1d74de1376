.. ==============================================================================
.. 012-detailed-route.rst    First detailed route and the port pin shapes
.. ==============================================================================

===================================================
Run 012: first detailed route and port pin shapes
===================================================

The global route of run 011 was taken to detailed routing after 112,517 decap
and filler cells of all three threshold voltages had filled the rows. Pin
access took 6 minutes and the first three optimization iterations 52 minutes
on 8 threads (peak 14.8 GB). The run was stopped after the third iteration,
because the markers left were of a kind that further iterations do not
remove.

1 Markers
=========

The marker counts after each iteration are listed in the following table.

=========  ==========  ==============
Iteration  Markers     Elapsed (min)
=========  ==========  ==============
0          25,870      21.4
1          9,823       20.8
2          9,080       10.3
=========  ==========  ==============

The markers by rule and layer after iteration 2 are shown below.

::

    Viol/Layer      M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl        0      0      0      0    137      0     96      0     20      0     13      0
    EOL              0    310      0    155      0     93      0     26      0      5      0      2
    Metal Spacing   65    133      0    517      0    193      0     24      0      7      0      2
    Recheck          1    158      0    110      0     20      0      2      0      0      0      0
    Rect Only        0      0      0      0      0   1377      0    192      0   1632      0      0
    Short            0    472     34    274      4    287      3     41      1     40      2      4
    eolKeepOut       0   1395      0    492      0    576      0    126      0     30      0      9

2 Cause
=======

Most markers on M4 to M6 are of the rectangle-only rule. The floorplan draws
the evenly spread port pins (`thru_in_*`, `thru_out_*` on M4 and M6,
`smp_tdata` on M5 and M7) as squares of 48 nm. M4 to M7 allow only the widths
of their width tables (24 nm on M4 and M5, 32 nm on M6 and M7, then steps of
about 100 nm), so every wire of the layer's width that joins such a pin makes
a shape that is not a rectangle of a legal width. There are 1,218 of these
pins, which matches the 3,200 markers on those layers at two or three each.
On M7 the same shapes had already stopped pin access in run 011.

3 Fix
=====

The global route stage now redraws every port pin on M4 to M7 whose width
across its track is not the layer's width: at that width, on the nearest
track, and 72 or 96 nm deep from the die edge for the minimum area. The pins
placed by `place_pins` already have the layer's width and are left alone.
Detailed routing is bounded at 30 iterations, so that a rule it cannot meet
ends the run with the markers in `reports/drt_violations.rpt`.

The flow was restarted from global routing with the redrawn pins. That run
had not finished when this record was written, so its markers, timing and the
GDS, views and sign-off that follow it are not in this record. The right home
for the pin shapes is the floorplan's `place_pin -pin_size`.

4 Not checked
=============

The assignment of the rectangle-only markers to the port pins rests on their
layers and counts. The marker report of this run was not written, because
the router writes it only at its end, so their places were not looked at.

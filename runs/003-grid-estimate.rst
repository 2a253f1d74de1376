.. ==============================================================================
.. 003-grid-estimate.rst    Static IR drop estimate and M5 strap pitch
.. ==============================================================================

=======================================
Run 003: IR drop estimate of the grid
=======================================

The power grid of run 002 had M5 and M6 straps at 5.4 um, as in the kit's
stock grid, with M7 to M9 above them. `make ir-estimate` ran OpenROAD's
static analysis on the placed database at the typical corner, fed at the M9
straps, with 3.0, 1.0 and 1.2 mW on each 256x128, 128x64 and 64x64 SRAM. No
workload activity exists yet, so every input toggles at a tenth of the clock
rate, which gives 207 mW for the block and is taken as an upper estimate.

::

    Total power      : 2.07e-01 W
    Worstcase IR drop: 4.30e-02 V
    Percentage drop  : 6.14 %

The worst drops were in the dense north band just above the finger table
pairs, where the M1 and M2 rails carry current to the nearest M5 strap. In a
scratch session on the run 002 database the grid was rebuilt with other
pitches. Halving the M5 pitch cut the worst drop by 38%, and halving the M6
pitch as well cut it by a further 15%. M6 also carries the through-bus across
the macro row, so only the M5 change was kept, and `flow/pdn.tcl` now places
M5 straps every 2.7 um.

The figures for the same netlist (run 004) before and after the change are
listed in the following table.

=========================  ===========  ===========  =========
Grid                       Worst drop   Mean drop    Worst %
=========================  ===========  ===========  =========
M5, M6 at 5.4 um, VDD      43.0 mV      6.6 mV       6.1%
M5 2.7, M6 5.4 um, VDD     27.7 mV      5.0 mV       4.0%
M5 2.7, M6 5.4 um, VSS     28.5 mV      5.3 mV       4.1%
=========================  ===========  ===========  =========

The kept grid misses the 3% limit at this activity and meets it on both rails
up to about 150 mW. Whether the workload stays below that is open until its
activity is read at sign-off. The denser M5 straps also add M2 to M5 via stacks
every 2.7 um along the rails, and their cost to M3 and M4 routing has not been
measured. A trial with M7 at 5.4 um stopped OpenROAD (ORD-2008) after the grid
had been rebuilt twice in one session, and was not repeated.

.. ==============================================================================
.. lanes.rst    Choice of LANES from the workload and the cell count
.. ==============================================================================

==============================
LANES chosen from the workload
==============================

LANES is set to the value whose placed cell count comes nearest 48,000 among
the values whose workload meets the batch period of 76,800 cycles.

The workload run of the testbench (128 users x 16 fingers, batch 2 measured)
was run at each value on commit a626936. For 2 and 4 the top's default was
changed in a scratch copy under build/ and the bench was built with Verilator
by hand. The synthesized count at 3 is from the flow's synthesis on the same
commit.

=====  ==================  ==========================  =============================
LANES  batch_cycles        Meets 76,800                Synthesized cells
=====  ==================  ==========================  =============================
2      100,301             no                          not synthesized
3      60,766              yes                         52,029
4      49,813              yes                         not synthesized (about 67,000)
=====  ==================  ==========================  =============================

LANES = 2 misses the batch period by 31%, so the choice is between 3 and 4.
At 3 the synthesized count is already above 48,000, and a fourth lane adds
about 15,000 cells, so LANES stays at 3. The figure for 4 is an estimate from
the lane's own synthesis (about 15,000 cells a lane) and was not run.

The lane takes 78 cycles a finger instead of the planned 69, because the
next finger's record read waits for the previous write-back (one finger hold
per lane keeps the host-wins rule simple). That is why 3 lanes need 60,766
cycles and not about 48,000. It leaves 21% of the batch period spare.

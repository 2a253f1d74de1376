.. ==============================================================================
.. runs.rst    Table of flow runs
.. ==============================================================================

============
Flow runs
============

Each run that decided something has a record beside this table. Figures are
at the slow corner (SS, 5% OCV, 10% on the SRAMs' typical-only views, which
makes every SRAM figure an estimate) with ideal clocks before the tree.
Hold before the tree is with ideal clocks too. A dash means the stage was not
reached or the figure not measured.

The runs are listed in the following table.

=====  ==================  ===============  ========  =======  ========  ========  =========  ========  ===================
Run    RTL / flow commit   Stage reached    WNS (ps)  TNS (ps) Hold (ps) Overflow  DRC count  Cells     Cell area (um2)
=====  ==================  ===============  ========  =======  ========  ========  =========  ========  ===================
001    stand-in netlist    detailed place   --        --       --        --        --         --        --
002    3005bac / flow WIP  detailed place   +3.0      0        +29.9     --        --         54,835    7,813
003    same as 002         grid estimate    --        --       --        --        --         --        --
004    6adef23 / fb4c725   detailed place   +8.2      0        +29.9     --        --         51,138    7,710
=====  ==================  ===============  ========  =======  ========  ========  =========  ========  ===================

Run 004 is the placement of the committed lane timing rework: the same flow as
run 002 on the RTL with the split product add. It was run by `make
check-floorplan` in the working tree while flow scripts were still being
edited, so it is a check of the figures, not a record of its own; the landing
run of the CI repeats it from a clean checkout.

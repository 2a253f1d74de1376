.. ==============================================================================
.. 001-flow-stub.rst    Flow bring-up on a stand-in netlist
.. ==============================================================================

=====================================
Run 001: flow bring-up on a stand-in
=====================================

The flow scripts were first run on a stand-in top under `build/` that had the
real port list, the twelve macros under their real instance names, the
through-bus pipe with its clock gates, and two synchronizers. It is not part of
the repository. The run took the flow from synthesis to detailed placement and
found the faults below. The stand-in's timing is of no interest.

Three faults were found and fixed on the way.

- `splitnets -ports` in synthesis wrote every bus port as scalar escaped names.
  OpenSTA then stopped on `get_ports {smp_tdata[*]}` with `stoi`, so the ports
  stay buses and only inner nets are split.
- `place_pins` moved pins that `place_pin` had already put down, and took the
  through-bus pins to the north edge. The evenly spread buses are now set FIRM
  before the other pins are placed.
- `check_power_grid` failed with PSM-0069 after the power grid stage, because
  the first, pin-blind placement of the floorplan left cells off the rows. The
  floorplan now unplaces every standard cell after pin placement, and the grid
  stage checks the grid alone (`-floorplanning`).

Global placement inside named regions (fences for the through-bus stages)
diverged at its first iteration (GPL-0304). The stage registers are instead
placed beside their pins and held fixed during global placement, see run 002.

`repair_design` left `scan_en` unbuffered with 2,184 loads, because case
analysis hides the net. Case analysis is now lifted while the ports are
buffered and the design is repaired, and set again afterwards.

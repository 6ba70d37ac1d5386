Floorplan check on the first detailed placement
===============================================

The first run of ``scripts/check_floorplan.py`` on ``9_place.def`` failed three items::

   FAIL: keep-out: 300 x 300 um at (1769.76, 1771.44): 0 cells, 2 wires
   FAIL: utilization: 54.1% (757868 um2 of cells in 1400886 um2), target 52% +- 2%
   FAIL: pads: per side north 18/18 east 20/20 south 19/19 west 17/17: spi_miso on None, not north; ...

``repair_design`` had put a ``max_cap`` buffer between each output pad and its chip pin, because the
board load in the constraints exceeds the pads' own capacitance limit. Those pins were then driven by a
core buffer outside the pad. Every net of a chip pin is now ``dont_touch`` before repair, so the pads drive
the board directly, and the pads' limit is for the timing configuration to list (its macro pin entries).

The 54.1% counted the 3,900 repair buffers of placement. The specification's 52% is of the synthesized
cells, so the checker now takes cells under the core's instance path for the utilization and prints the
figure with the added cells beside it.

The two keep-out wires were the checker's own error: it widened special wires along their length instead
of across. Read correctly, the pad straps stop at the core ring, outside the keep-out. The same review
found that the east and west VSS pad straps started at the pads' bond landing, so they crossed the pads'
own I/O supply rails on TopMetal2. ``flow/pdn.tcl`` now starts a strap only on a rail in the inner half of
the pad.

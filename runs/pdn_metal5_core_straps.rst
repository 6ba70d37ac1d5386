Power grid: Metal5 straps in the core grid
==========================================

The first grid had Metal5 straps in the core grid (2.2 um, 30.24 um pitch) between the Metal1 rails and the
TopMetal1 straps, besides the Metal5 stripes of the memory grids. ``pdngen`` stopped on it, on the trial
synthesis of the full core (``flow/pdn.tcl`` with the two core Metal5 lines added, run from ``6_scan.odb``)::

   [WARNING PDN-0178] Remaining channel (380.1600, 389.1200) - (2069.7600, 404.6800) on Metal1 for nets: VSS
   [WARNING PDN-0178] Remaining channel (380.1600, 585.6800) - (2069.7600, 737.3200) on Metal1 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

Metal5 runs horizontally, like the Metal1 rails, so a core strap on it never crosses a rail and feeds none.
Each rail reaches the TopMetal1 straps through a via stack that passes Metal5, and the stacks of one net
were refused where the other net's Metal5 strap lay. ``pdngen`` then found followpins with no connection
above in every channel between the memory rows, and its channel repair could not add straps there.

Metal5 is therefore used by the grid only over the memories, where horizontal Metal5 stripes cross their
upright Metal4 supply pins and connect to TopMetal1. The core grid is Metal1 rails, TopMetal1 vertical and
TopMetal2 horizontal straps, and the core ring on both TopMetals. This keeps Metal5 tracks for signals
outside the memories.

.. list-table::
   :header-rows: 1

   * - grid
     - pdngen
     - supply pins without a net
     - check_power_grid VDD, VSS
   * - core Metal5 straps
     - PDN-0179, 21 channels left
     - not run
     - not run
   * - Metal5 over memories only
     - passed
     - 0
     - all shapes connected

Not checked here: static IR drop, which waits for the sign-off run.

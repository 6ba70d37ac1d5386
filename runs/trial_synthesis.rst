Trial synthesis and first placement of the full core
====================================================

``make place`` took the RTL of ``design.json`` through synthesis, floorplan, pads, memories, keep-out and
regions, scan replacement, power grid, global and detailed placement, with ``sdc/wapiti_func.sdc`` and
the slow corner (slow_1p08V_125C Liberty for cells, memories and pads, 5% derate early and late, 0.22 ns
setup uncertainty). Cells and area are by module before flattening, each flop counted once as mapped and
once as its scan twin. Buffers that ABC inserted are counted apart and removed at the floorplan stage.

.. list-table::
   :header-rows: 1

   * - module
     - instances
     - cells
     - flops
     - area (um2)
     - with scan (um2)
     - ABC buffers
   * - corr_lane
     - 8
     - 10,696
     - 1,424
     - 161,234
     - 181,903
     - 336
   * - unmix
     - 1
     - 6,025
     - 941
     - 92,942
     - 106,600
     - 347
   * - ref_gen
     - 4
     - 5,757
     - 616
     - 74,454
     - 83,395
     - 272
   * - regs
     - 1
     - 2,243
     - 961
     - 58,096
     - 72,045
     - 66
   * - track
     - 1
     - 2,961
     - 627
     - 50,475
     - 59,576
     - 236
   * - peak_find
     - 1
     - 2,354
     - 493
     - 39,650
     - 46,806
     - 161
   * - sample_fifo
     - 2
     - 1,600
     - 556
     - 36,366
     - 44,437
     - 98
   * - frame_ctrl
     - 1
     - 775
     - 372
     - 21,716
     - 27,116
     - 11
   * - bist_collar
     - 11
     - 1,080
     - 198
     - 16,901
     - 19,775
     - 0
   * - afe_rx
     - 2
     - 816
     - 214
     - 15,582
     - 18,688
     - 10
   * - acc_ram
     - 8
     - 336
     - 256
     - 13,267
     - 16,983
     - 0
   * - wapiti_core
     - 1
     - 827
     - 119
     - 11,716
     - 13,443
     - 50
   * - amp_ram
     - 2
     - 172
     - 130
     - 6,862
     - 8,749
     - 2
   * - spi_target
     - 1
     - 336
     - 92
     - 6,479
     - 7,815
     - 11
   * - sample_merge
     - 1
     - 357
     - 57
     - 5,296
     - 6,123
     - 22
   * - mbist
     - 1
     - 214
     - 49
     - 3,824
     - 4,536
     - 2
   * - clock_gate
     - 102
     - 102
     - 0
     - 3,146
     - 3,146
     - 0
   * - sync_bit
     - 26
     - 52
     - 52
     - 2,547
     - 3,302
     - 0
   * - cfg_ram
     - 1
     - 82
     - 33
     - 2,028
     - 2,508
     - 2
   * - scan_stagger
     - 1
     - 47
     - 0
     - 753
     - 753
     - 0
   * - reset_sync
     - 3
     - 12
     - 6
     - 370
     - 457
     - 0
   * - clock_mux
     - 6
     - 6
     - 0
     - 109
     - 109
     - 0
   * - total
     -
     - 36,850
     - 7,196
     - 623,815
     - 728,266
     - 1,626

The flat netlist keeps 7,195 flops: one more was removed as unused when the hierarchy was flattened.
Repeated synthesis of the same RTL gave 1,626 and 1,634 ABC buffers, so the last digits of these
counts move between runs. At four pen slots the core has 36,850 cells against the 32,000 planned, and
the floorplan derivation sizes the core from 728,266 um2.

Stage times at 4 threads on this machine (AMD EPYC, 15 cores shared), one clean run:

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis, with area by module
     - 27
   * - floorplan
     - 3
   * - pads
     - 1
   * - memories
     - 2
   * - keep-out and regions
     - 1
   * - scan replacement
     - 2
   * - power grid
     - 6
   * - global placement
     - 42
   * - repair and detailed placement
     - 26

Timing at the slow corner after detailed placement, with ideal clocks and placement parasitics:

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - worst hold (ns)
   * - global placement, before repair
     - -235.025
     - -1,508,272.8
     - -0.713
   * - detailed placement, after repair_design
     - -5.359
     - -1,451.7
     - -0.636

Before repair, the core reset's bypass multiplexer drives 43 pF unbuffered, which gives the recovery
paths of -350 ns. After repair the worst setup paths are in ``track`` (``vel_x``, ``vel_y``: 22.7 ns of
logic before repair against 7.35 ns) and the AFE running-flag synchronizers, whose 7.35 ns bound misses
by 5 to 6 ns. Hold is reported without a clock tree and means little yet.

Not run: clock tree, timing repair, global routing (so no overflow or DRC figures), and the fast corner.

Floorplan derivation from the trial synthesis
=============================================

``flow/derive_floorplan.py`` sizes the core from the trial synthesis of the full core and the memories'
LEF sizes, and stacks the memory rows and regions bottom to top. Utilization is the synthesized
standard-cell area, with every flop counted as its scan twin, over the core less the memories with their
20 um halos and the 300 x 300 um keep-out. Buffers that ABC inserted are left out, since the floorplan
stage removes them.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard-cell area, scan flops included
     - 728,266 um2 (623,815 um2 before scan)
   * - core (square)
     - 1,689.66 um, 2,854,951 um2
   * - memories with halos, and keep-out
     - 1,454,006 um2
   * - free area
     - 1,400,945 um2
   * - utilization
     - 52.0%
   * - die
     - 2,452 um square, core at (380.16, 381.78)
   * - die from the pad ring alone
     - 2,240 um (20 pads of 80 um and two 180 um corners, plus 70 um bond pads and 70 um seal ring offset on each side)

The band between core and die edge is 380 um: 60 um for the core ring and pad straps, the 180 um pads,
the 70 um bond pads outside them and the 70 um seal ring offset. The memory sizes are 702.83 x 136.97 um
(ACC), 784.48 x 118.78 um (AMP) and 416.64 x 118.78 um (CFG). The core sets the die, since the east side's
20 pads need only 2,240 um.

Memories, in core coordinates (lower left, um):

.. list-table::
   :header-rows: 1

   * - memory
     - place
     - orientation
   * - ACC slot 3, lanes 6 (I) and 7 (Q)
     - (40.32, 45.36) and (986.40, 45.36)
     - MX
   * - ACC slot 2, lanes 4 and 5
     - (40.32, 393.12) and (986.40, 393.12)
     - R0
   * - ACC slot 1, lanes 2 and 3
     - (40.32, 642.60) and (986.40, 642.60)
     - MX
   * - ACC slot 0, lanes 0 and 1
     - (40.32, 990.36) and (986.40, 990.36)
     - R0
   * - AMP1
     - (60.00, 1,168.02)
     - MX
   * - AMP0
     - (60.00, 1,349.46)
     - R0
   * - CFG
     - (40.32, 1,568.70)
     - R0

The east column is flush with the core's east side, so the centre gap through the ACC block is 243 um
(203 um between halos), wider than the first cut's 100 um, because the square core that 52% gives is wider
than the two columns. Regions are sized at 52% of their modules' area:

.. list-table::
   :header-rows: 1

   * - region
     - members
     - box in the core (um)
     - area (um2)
     - cells (um2)
     - density
   * - lanes_01
     - lanes 0 to 3 with their memory wrappers, reference 0 and 1
     - (0, 799.57) to (1,689.66, 970.36)
     - 288,577
     - 148,085
     - 51.3%
   * - lanes_23
     - lanes 4 to 7 with their memory wrappers, reference 2 and 3
     - (0, 202.33) to (1,689.66, 373.12)
     - 288,577
     - 148,262
     - 51.4%
   * - middle
     - X receiver, both sample FIFOs, merge
     - (0, 550.09) to (1,689.66, 622.60)
     - 122,517
     - 62,588
     - 51.1%
   * - receiver_y
     - Y receiver
     - (422.42, 0) to (1,267.25, 25.36)
     - 21,425
     - 9,502
     - 44.3%

The lane channels are 211 um between memory rows (171 um of rows), against 190 um in the first cut. The
Y receiver strip has its minimum height of two rows. The north band between AMP0's halo and CFG's halo is
60 um, and unmix, peak, track, host, frame and BIST logic have no region: they are placed east of the AMP
pair, in the north band and in the centre gap.

Not checked: the density of the unfenced logic, and routing congestion over the memory rows, which waits
for global routing.

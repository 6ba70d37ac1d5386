Global placement: regions and the keep-out
==========================================

The first global placement on the trial synthesis stopped before its first iteration::

   [INFO GPL-0014] Region name: middle.
   [INFO GPL-0015] Region area:                122517.247 um^2
   [INFO GPL-0017] Fixed instances area:        90720.000 um^2
   [INFO GPL-0018] Movable instances area:      63037.511 um^2
   [ERROR GPL-0301] Utilization 198.248 % exceeds 100%.

The 90,720 um2 of fixed area is the placement blockage over the 300 x 300 um keep-out, which lies outside
every region. The placer subtracts it from each region's area, so the middle band (sized at 52%) read as
198% full and the lane channels as 89%.

The keep-out now has no placement blockage. Its rows are removed in ``flow/regions.py``, which keeps cells
out as surely, and its routing obstructions on every layer keep wires out. The same run showed that the
timing-driven mode of ``global_placement`` stops in its own buffering::

   [INFO RSZ-0038] Inserted 3739 buffers in 748 nets.
   [CRITICAL RSZ-2008] buffering pin max_cap215/X: wire step options empty

so global placement runs routability-driven only, and ``repair_design`` follows in the placement stage.
Detailed placement then failed on 219 cells (DPL-0034), the memory wrappers' flops beside the lane macros
and repair buffers, which belonged to no region while the lane regions filled their channels. The wrappers
now join their lanes' regions, and every free cell that lies in a region after ``repair_design`` joins it
before legalization.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - result
   * - placement blockage on the keep-out
     - global placement
     - GPL-0301, middle band at 198%
   * - rows removed, timing-driven
     - global placement
     - RSZ-2008
   * - routability-driven, wrappers outside regions
     - detailed placement
     - DPL-0034 on 219 cells

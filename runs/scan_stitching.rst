Scan chains by stagger group
============================

``flow/stitch.py`` stitches the eight chains on the globally placed design (``8_global_place.odb`` to
``9_stitch.odb``), before repair and legalization. Each scan flop's group is found from its clock pin,
traced back through clock gates (``GCLK`` to ``CLK``) and the AFE clock multiplexers (their test-mode
input ``A1``) to the output of ``u_core.u_stagger.g_select[g]``. Each group's flops are ordered along a
serpentine in bands across the core, starting from the side of the group's scan input pads (columns from
the west for the X pads, rows from the south for the Y pads). The band height is the square root of three
times the core area per flop. The serpentine is cut at its middle flop into the group's two chains. A
synchronizer's second stage always follows its first stage, so no chain ends on a first stage and a first
stage feeds no other flop. Chain k starts on the net that fed ``u_core.u_scan_out_<k>`` (the pad net of
its scan input) and ends on that buffer's input.

The stage writes the stagger group map to ``runs/stagger_group_map.csv`` and the first and last register
of each chain of groups 1 to 3 to ``signoff/wapiti_offsets.toml`` as ``[[timing.offset]]``. Both files are
generated and carry a comment line that says so. On the current RTL (7,856 scan flops)::

   scan: chain 0 from afex_data[0], 972 flops, 31706 um between flops, ...
   scan: chain 2 from afex_data[2], 1031 flops, 42995 um between flops, ...
   scan: chain 6 from afey_data[2], 935 flops, 23484 um between flops, ...
   scan: group 1 chains 2 and 3, 2061 flops, 26.2% (within 20 to 30%)

.. list-table::
   :header-rows: 1

   * - group
     - chains
     - scan inputs
     - scan outputs
     - flops
     - share
   * - 0
     - 0, 1
     - ``afex_data[1:0]``
     - ``afex_ctrl[1:0]``
     - 1,944
     - 24.7%
   * - 1
     - 2, 3
     - ``afex_data[3:2]``
     - ``afex_ctrl[3:2]``
     - 2,061
     - 26.2%
   * - 2
     - 4, 5
     - ``afey_data[1:0]``
     - ``afey_ctrl[1:0]``
     - 1,982
     - 25.2%
   * - 3
     - 6, 7
     - ``afey_data[3:2]``
     - ``afey_ctrl[3:2]``
     - 1,869
     - 23.8%

Every group lies within the specification's 20 to 30%. The first stitch, on the previous RTL with 7,195
flops, gave 24.6, 26.2, 24.6 and 24.6%. Chains are 934 to 1,031 flops long, with 23 to 43 mm of Manhattan
distance between successive flops (24 to 42 um a hop).

``scripts/check_floorplan.py`` traces the chains again from the placed DEF, independently of the stitcher:
back from each output buffer through scan flops and repair buffers to a pad, and each flop's clock back
to its group multiplexer. On ``10_place.def``::

   PASS: chains: 8 chains of 972, 972, 1031, 1030, 991, 991, 935, 934 flops, 7856 scan flops
   PASS: stagger groups: group 0 1944 (24.7%), group 1 2061 (26.2%), group 2 1982 (25.2%), group 3 1869 (23.8%)
   PASS: chain ends: last flops u_core.u_track.g_slot[1].history_q[1]$_DFFE_PN0P_, ...

Three bad inputs in ``tests/cases`` make each chain item fail (``make test-check-floorplan``): a flop of
group 1 on chain 0, a chain that ends on ``u_vsync_sync.u_stage1``, and two groups of 50% against the
30% limit.

The early sign-off run passed both before stitching (``9_place.odb`` of the previous flow, each scan
input held on its own flop's output) and after it (``10_place.odb``), with SIGNOFF PARTIAL and lock,
constrained, sdc and exceptions passing. The shift-mode blanket finding that was expected before
stitching did not appear in either run. The run with ``signoff/wapiti_offsets.toml`` added to the
include list also gave SIGNOFF PARTIAL.

Not checked: shift timing with a built clock tree, and whether sign-off accepts the offset names,
which only the whole run judges. The chains have not been flushed in simulation.

CI flow on the stitched placement
================================

With ``set_disable_timing`` on the clock multiplexers' unselected arcs in each SDC, ``make ci-flow`` no
longer finds registers with several clocks::

   checks: 0 warnings reading the constraints
   checks: 0 check_setup findings
   checks: 8_global_place passed

The floorplan check then failed on the globally placed DEF::

   FAIL: keep-out: 300 x 300 um at (1769.76, 1771.44): 15 cells, 0 wires (u_core.u_mbist.bist_addr[3]$_DFF_PN0_, ...)

The keep-out has no rows, but global placement does not treat a missing row as a blockage, and 15 unmix
and mbist cells ended inside it. Legalization moves them out (0 cells after detailed placement), and a
placement blockage is not an option, because the placer counts it against every region (GPL-0301). The
keep-out is a rule on legal placement, and the chains exist only after stitching, so CI now runs the flow
through stitching and detailed placement and checks ``10_place``: constraints, supplies and grid
(``flow/checks.tcl``), macros (``flow/check_macros.py``), and the floorplan and chains
(``scripts/check_floorplan.py``). ``make ci-early`` runs the sign-off command's early run on the same
database.

The first check of the detailed placement found the repair buffers' supply pins open, which
``global_connect`` at the end of the stage cured:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - through global placement, before the SDC change
     - 780 register pins with several clocks
   * - through global placement
     - checks pass, floorplan check fails on 15 cells in the keep-out
   * - through detailed placement, first
     - 7,950 supply pins without a net
   * - through detailed placement, with ``global_connect``
     - checks pass, floorplan check 9 of 9 (chains included), early run SIGNOFF PARTIAL with no failure

``make ci-flow`` takes about 2.5 minutes from synthesis at four threads (global placement 48 s, stitching
1 s, repair and detailed placement 51 s, checks 25 s), and ``make ci-early`` about 30 s.

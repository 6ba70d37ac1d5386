Setup repair in detailed placement
==================================

``flow/detail_place.tcl`` now runs ``repair_timing -setup -setup_margin 0.1 -repair_tns 100`` after
``repair_design`` and before legalization, at the slow corner with placement parasitics and ideal clocks,
on four threads. The margin of 0.1 ns leaves room for the tree's skew and for routed parasitics. Pad nets
are ``dont_touch``, and so are the cells of ``u_core.u_stagger``, whose delay steps func mode does not
time. The stage also ends with ``global_connect``, because the first run left the supply pins of the
4,159 repair buffers open::

   checks: 7950 supply pins without a net

On the current RTL with ``sdc/wapiti_func.sdc``::

   [INFO RSZ-0094] Found 1655 endpoints with setup violations.
   [INFO RSZ-0040] Inserted 22 buffers.
   [INFO RSZ-0051] Resized 67 instances: 67 up, 0 up match, 0 down, 0 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   timing 10_place_repair_timing: wns -4.051 ns, tns -28.326 ns, ...

The eight worst endpoints are the ``SCD`` pins of the chains' first flops, reached from the scan input
pins. In func mode every ``SCD`` pin is bounded by ``set_max_delay 7.35``, and the path from an AFE data pin
also carries that pin's 9 ns input delay on its AFE clock, so it misses by 3.1 to 4.0 ns whatever the
placement. To see the rest of the design, a scratch copy of the SDC added a false path from the eight
scan input pins to the ``SCD`` pins. The early sign-off run rejects that line, because the hop is a
crossing from an AFE clock to ``clk`` and must keep a bound::

   FAIL  constrained  25 of 26 items passed
   crossings/func: afex_clk to clk: no bound on the paths to u_core.g_slot[0].u_ref.g_axis[1].ahead_q[7]$_DFF_PN0_/SCD, ...

A bound above the 9 ns input delay would exceed the 10 ns limit on any maximum delay, so the hop needs
a gate that ``test_mode`` holds in func mode, in the RTL or inserted by the stitching stage. The scratch
SDC serves only for the figures below:

.. list-table::
   :header-rows: 1

   * - point in the stage
     - WNS (ns)
     - TNS (ns)
     - worst hold (ns)
   * - global placement
     - -259.932
     - -1,838,912
     - -0.713
   * - after ``repair_design``, scratch SDC
     - -3.541
     - -603.1
     - -0.661
   * - after ``repair_timing``, scratch SDC
     - -0.003
     - -0.003
     - -0.661
   * - after legalization, scratch SDC
     - -0.764
     - -3.905
     - -0.653
   * - after legalization, ``sdc/wapiti_func.sdc``
     - -4.035
     - -32.173
     - -0.653

Legalization loses 0.76 ns. The worst path after it runs from ``u_unmix.op_second`` at (1468, 1569) to
``u_unmix.mult_z[16]`` at (1957, 397), 1.2 mm across the die, through an ``o21ai_1`` that drives the long
wire (2.5 ns). The unmixer has no region, so global placement spreads its multiplier registers. A second
``repair_timing`` and legalization on the placed database reached 0 ns before legalization and -0.699 ns
after it (max displacement 342 um), so that pass was not kept.

Worst 20 endpoints after legalization, with the scan input false path (scratch SDC):

.. list-table::
   :header-rows: 1

   * - unit
     - endpoints
     - worst slack (ns)
     - start point of the worst
   * - ``u_unmix`` (``unmix``)
     - 4
     - -0.764
     - ``u_unmix.op_second``
   * - ``u_peak`` (``peak_find``)
     - 6
     - -0.314
     - ``u_core_reset.u_stage2`` (recovery)
   * - ``u_track`` (``track``)
     - 8
     - -0.314
     - ``u_core_reset.u_stage2`` (recovery)
   * - ``g_slot[2].u_ref`` (``ref_gen``)
     - 2
     - -0.093
     - ``u_frame.g_slot[2].fw[0]``

The ``unmix`` endpoints are ``mult_z[16]``, ``[4]`` and ``[15]`` (from ``op_second``) and ``mult_z[21]``
(from ``op_index[1]``). The ``peak_find`` and ``track`` endpoints are recovery checks on the reset from the
core reset synchronizer, through a buffer tree of eight levels. The ``ref_gen`` endpoints are
``ahead_q[23:22]`` from the slot's frequency word. With ``sdc/wapiti_func.sdc`` the first eight of the
20 are the scan input hops above. The stage writes this table to ``10_place_endpoints.rpt``.

Not checked: the fast corner, hold (the clocks are ideal), and timing after the clock tree and routing.

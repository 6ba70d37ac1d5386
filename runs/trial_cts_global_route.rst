Trial clock tree and global route
=================================

The placed database of the run ``place_scan_input_gate`` (``10_place.odb``, slow-corner WNS -0.032 ns
with ideal clocks) was taken through two new stages outside CI, in ``func`` mode on four to eight threads:
``flow/cts.tcl`` (``11_cts.odb``) and ``flow/global_route.tcl`` (``12_grt.odb``). Slack at each corner was
then read by ``flow/corner_timing.tcl`` with that corner's views alone, and the congestion over the
accumulator rows by ``flow/congestion.py``. Parasitics are placement estimates after the tree and global
route estimates after routing. Nothing was detailed-routed or extracted.

Clock tree
----------

The tree is built on the nets below the four stagger group multiplexers, below the two receiver clock
multiplexers and below each of the 104 clock gates (116 roots, 7,978 sinks). The pad nets are
``dont_touch``, and the first run stopped on them::

   [INFO CTS-0011]  Clock net "clk" for macros has 1 sinks.
   [ERROR ODB-0372] Attempt to disconnect iterm u_pad_clk_bondpad/pad of dont_touch net clk

The nets are therefore listed by ``-clk_nets``. The kit's fanout limit of 8 is kept by clustering sinks and
macro pins in groups of 8 (``CTS-0029``, ``CTS-0032 Stop criterion found. Max number of sinks is 8``).
After the tree the SDC is read again with ``clock_tree_built`` set, so clocks are propagated, and setup
and then hold are repaired before legalization.

Two trees were built. The first used ``sg13g2_buf_16`` everywhere with a buffer every 100 um and repaired
hold at the slow corner only. It took 2,763 ``sg13g2_buf_16`` (about 125,000 um2, 13% of the cell area)
and left 738 hold misses at the fast corner, down to -0.353 ns, mostly in ``regs``, ``ref_gen``, ``peak``
and ``unmix``. The second uses ``sg13g2_buf_8`` in the tree and ``sg13g2_buf_4`` at the leaves with a
buffer every 200 um, and repairs hold at both corners in one session. That needs the kit's own slow and
fast Liberty, because the platform's slow copy is an older revision whose arcs differ from the fast view::

   [WARNING STA-1111] cell sg13g2_stdcell_slow_1p08V_125C/sg13g2_a21o_1 B1 -> X timing group combinational not found in cell sg13g2_stdcell_fast_1p32V_m40C/sg13g2_a21o_1.
   [ERROR STA-1112] Liberty cell sg13g2_io_fast_1p32V_3p6V_m40C/sg13g2_IOPadAnalog for corner slow/min not found.

On the same database the two slow views disagree by about 0.1 ns of WNS (-0.287 ns with the platform's,
-0.406 ns with the kit's, first tree).

.. list-table::
   :header-rows: 1

   * - figure
     - first tree
     - second tree
   * - tree buffers
     - 2,763 (all ``buf_16``)
     - 2,347 (870 ``buf_16``, 716 ``buf_8``, 767 ``buf_4``)
   * - dummy loads
     - 685
     - 736
   * - flop insertion delay, slow, mean by group (ns)
     - 3.42 to 3.55
     - 3.34 to 3.63
   * - flop insertion delay, slow, range (ns)
     - 2.83 to 4.26
     - 2.94 to 4.28
   * - macro insertion delay, slow (ns)
     - 2.34 to 2.63
     - 2.43 to 2.97
   * - macro advance over its own flops, slow (ns)
     - 0.87 to 1.44
     - 0.49 to 1.13
   * - macro advance over its own flops, fast (ns)
     - 0.38 to 0.80
     - 0.18 to 0.57
   * - setup WNS / TNS, slow (ns)
     - -0.406 / -7.079
     - -0.506 / -2.205
   * - worst hold, slow (ns)
     - -0.077 (50 endpoints)
     - +0.016
   * - worst hold, fast (ns)
     - -0.353 (738 endpoints)
     - +0.015
   * - hold buffers
     - 567, 9,259 um2, 0.96%
     - 2,315, 37,803 um2, 4.06%
   * - cell area (um2)
     - 962,274
     - 930,804

Setup, hold and advance figures are from single-corner sessions with the kit's views, and insertion
delays from the stage's own report. The macro advance is the
mean clock arrival at the flops that launch into a macro and capture from it, less the arrival at the
macro's clock pins.

About 1.6 ns of every insertion delay lies ahead of the tree: the clock pad (0.65 ns) and the stagger
multiplexer, an ``sg13g2_mux2_1`` that takes 0.75 to 0.94 ns into the root buffer. The builder puts the
macro pins of each group on a short macro tree of their own, so the macros come 0.5 to 1.1 ns ahead of
their flops at the slow corner without a branch built for them. The mean is near the planned 0.8 ns
(design review, finding R6), but the spread is wide. Lanes 6 and 7 get only 0.49 and 0.53 ns, and lane 5
gets 1.13 ns, which the read path pays for. At the fast corner the advance is 0.18 to 0.57 ns against the
0.34 to 0.40 ns of macro input hold, so 422 of the 2,315 hold buffers (6,891 um2) drive macro pins.
Inside a group the flops spread over 1.3 ns, between the gated branches and the free ones, and that
spread drives most of the other hold buffering. The skew report reads 1.9 ns because it pairs a flop with
a macro pin.

The worst setup path after the second tree runs from ``u_unmix.mag_v[4]`` to ``g_field[0].field_q[2]``
through 31 ``rebuffer`` cells in series (-0.506 ns). Repair met -0.059 ns before legalization, and
moving 1,510 repair and tree cells into their regions lost the rest.

Global route
------------

Signals and clocks are routed on Metal2 to Metal5, with adjustments of 0.65 on Metal2, 0.5 on Metal3
and 0.15 on Metal4 and Metal5, on the second tree::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          296272         94173           31.79%             0 /  0 /  0
   Metal3          507734        180584           35.57%             0 /  0 /  0
   Metal4          729097        114630           15.72%             1 /  1 / 81
   Metal5          886546        134077           15.12%             1 /  1 / 669
   Total          2419649        523464           21.63%             2 /  2 / 750
   [INFO GRT-0303] Global routing runtime = 00:02:45
   timing 12_grt: wns -0.641 ns, tns -30.395 ns, worst setup slack -0.641 ns, worst hold slack -0.034 ns

All 578 overflowing gcells lie in the pad ring, on the nets between each bond pad and its pad cell, where
the gcells have no capacity (``capacity:0 usage:1 overflow:1``). The core has no overflow. The first tree
gave 709 (57 on Metal4, 652 on Metal5), likewise all in the ring. The timing line above comes from the
platform's slow view, as in the placement stages.

The nets that cross each accumulator row were counted at the row's middle on the vertical layers (Metal2
and Metal4) from the route guides, against the free tracks of those layers after the adjustments:

.. list-table::
   :header-rows: 1

   * - row (from the south)
     - west strip, nets / tracks
     - centre gap, nets / tracks
   * - slot 3
     - 62 / 101 (62%)
     - 284 / 693 (41%)
   * - slot 2
     - 58 / 101 (58%)
     - 419 / 693 (60%)
   * - slot 1
     - 59 / 101 (58%)
     - 387 / 693 (56%)
   * - slot 0
     - 74 / 101 (73%)
     - 426 / 693 (61%)

Between 2 and 13 guides per row lie over the macros themselves, at their pin edges. The picture
``12_grt_congestion.png`` in the stage folder shows guide coverage from white to red, at full red at the
99th percentile (122% of the free tracks, since guides overstate the wiring). The hot spots are the
mouths of the two lane channels on the centre gap.

What should change
------------------

- The bond pad nets must be joined by the pad stage (abutting pins or special wiring) and kept out of
  signal routing.
- The macros need an advance that is set and not left to the builder: one branch depth per macro, chosen
  so that every macro sees about 0.8 ns at the slow corner, rather than 0.5 to 1.1 ns.
- The stagger multiplexer drives the whole group tree through a weak cell. A stronger cell in
  ``clock_mux``, or a root buffer beside it, would take about 0.5 ns out of every insertion delay.
- The gated and free branches of a group need balancing, since their 1.3 ns spread sets most of the hold
  buffering and the skew at the port registers.
- Every stage should read one set of views. The kit's slow and fast views match each other, and the
  platform's slow copy does not.
- Repair should strip ``rebuffer`` chains and try again before legalization. Legalizing the new cells into
  their regions costs about 0.45 ns, which the setup margin must cover.
- ``core_scan_en`` reaches 7,962 pins with no buffer (``GRT-0281``). It is constant in ``func``, so no
  repair saw it, and the shift mode needs a buffered net.
- The reset synchronizer's output runs through a chain of ``sg13g2_buf_1`` for over 5 ns, and the
  ``bist_fail`` bound of 10 ns now includes insertion delay. Both were close after the tree.
- The west strip over slot 0 carries 73% of its free vertical tracks. It is the first crossing to watch as
  the logic grows.

Not run
-------

The stages were run by the commands that the make targets ``cts`` and ``global-route`` give, and the
targets themselves only with ``make -n``, because a settings change makes make rebuild the placement first.
Detailed routing, extraction, DRC, antennas, the shift and capture modes, the typical corner, the skew at
port registers, clock-pin slew and electrical checks were not run. No separate branch for the macros was
built, so the advance above is what the builder gives by default. The fast figures use the macros' -55 C
view.

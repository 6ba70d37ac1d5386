Closure
=======

Run ``full_pass_3`` failed sign-off on antenna, slack and clocks, with electrical open. Each class was
traced in the sign-off reports and on the database and fixed in the stage where it arises. The level was
then rebuilt with ``make -k signoff`` in a clean clone at eight threads, placed beside the locked limits so
that the lock is compared (see "Closing runs" for its restarts). Trials ran on the placement and the routed
database of ``full_pass_3`` and are listed in the runs table.

Lock
----

Both clean clones of the second pass lay under ``/var/cache``, and the sign-off said::

   lock n/a: there is no ../shared/lock, so nothing was compared

The sign-off looks for the locked limits beside the project's folder. The closing clone lies beside them,
and ``signoff run --only lock`` in a checkout there passed (2 of 2 items: no locked file missing or
changed, and the locked limits included).

Recovery
--------

Design repair had strung the core reset's 7,074 pins on chains of size 1 buffers, ten deep::

   6  209.6708  0.6702  0.5379  4.7597 ^ fanout4627/X (sg13g2_buf_2)
   ...
   8   52.7474  0.3403  0.4544  9.4585 ^ fanout4437/X (sg13g2_buf_1)
                                -0.017   slack (VIOLATED)

Placement now builds a tree for each synchronized reset before design repair: the loads are halved along
the longer side of their box until at most eight remain, each cluster gets a buffer at its centre
(``sg13g2_buf_2`` at the leaves, ``sg13g2_buf_8`` above, ``sg13g2_buf_16`` at the root beside the
synchronizer's bypass multiplexer), and the clusters of buffers are built the same way. The core reset has
five levels and 1,171 buffers, each receiver reset three levels and 73 buffers. One synchronizer still
releases every flop of its domain on the same edge.

Clock tree
----------

Three faults of the tree came from the sign-off's clock and electrical checks.

- The builder hung single flops straight on trunk nets, 58 nets in ``full_pass_3``. The worst,
  ``u_spi.u_cs_sync.u_stage2``, lay 400 um from its ``sg13g2_buf_16`` driver (426 ps of slew at typical
  against 150 ps). Each such flop now gets a leaf buffer of its own beside it (72 in the trial tree).
- The two clock gate clones of ``u_regs`` each drove 16 leaf buffers from one root. Every tree net over the
  fanout limit is now split behind buffers of its driver's size (8 splits).
- Moving each memory clock pin up its tree for the 0.8 ns lead (design review, finding R6) left leaves with
  11 pins, up to 400 um from their driver, with 0.66 ns of slew at ``A_BIST_CLK``. At that slew the macro's
  hold time at ``A_BIST_ADDR`` is 1.27 ns, which gave the only functional hold misses of ``full_pass_3``::

     11  301.8626  0.4877  0.5240  2.8670 ^ clkbuf_leaf_17_u_core.g_amp[0].u_amp.clk/X (sg13g2_buf_4)
                   0.6628  0.0574  2.9244 ^ u_core.g_lane[5].u_acc.u_macro/A_BIST_CLK
                            1.2678  4.0656   library hold time
                                   -0.2105   slack (VIOLATED)

  Each memory now gets one ``sg13g2_buf_8`` at its clock pins, fed from the level of its tree whose
  arrival with the buffer's delay is nearest the lead. The levels lie 0.15 to 0.2 ns apart, so the lead
  spreads wider than with single pins (0.36 to 0.97 ns at slow in trial ``cts_reset_trees``, against 0.62
  to 0.89 ns).

``-balance_levels`` left the spread of the groups' insertion as it was (trial ``cts_balance_levels``) and
was not adopted.

Capture port skew
-----------------

In capture mode the receivers take the clk pad's net as their clock. It runs 1.9 mm unbuffered from the
north pad to their multiplexers, and arrived there 1.87 ns after the pad::

   pin u_pad_clk/p2c rise 0.674
   pin u_core.u_afey_clock.u_mux/A1 rise 2.539

With the falling-edge flops one inverter and its own tree further on, ``u_rx_y.data_fall[10]`` reached
4.759 ns against the port registers' mean of 3.129 ns. The inverter that feeds the falling-edge flops now
moves up its domain's tree to the level that brings them nearest the rising-edge flops (0.189 to 0.027 ns
for ``u_rx_y`` in trial ``cts_reset_trees``), which takes about 0.16 ns off. Repeaters on the clk branch
(``sg13g2_buf_16``, one each 500 um, six in all) were the larger part of the fix, but their net crossed the
west end of the AMP1 channel, where the first global route then left overflow (``closing_1``), and they
were taken out again. The skew stays in ``signoff/pending``; no offset entry is made for it. A route for the
branch along the centre gap between the memory columns, clear of the channels, is the next attempt.

Setup and global route
----------------------

The routed setup misses of ``full_pass_3`` lay on nets that detour round the memories and on the phase
adders of the reference generators, whose frequency word and phase registers placement spread over up to
950 um of the lane band. Two attempts at setup repair on global-route parasitics failed:

- Repair took WNS from -0.839 to -0.409 ns, but legalization then pushed cells up to 600 um along the west
  strip, where hold chains on the receivers' inputs had filled it, and WNS fell to -4.196 ns
  (``grt_setup_repair``). A path of the unmixer shows the move, the same cell at placement and after::

     u_core.u_unmix._9101_ sg13g2_nand2_1 at 431 381     (tree stage)
     u_core.u_unmix._9101_ sg13g2_nand2_1 at 398 929     (global route, after repair)

- With hold left out and every unchanged cell locked in legalization, repair reached -0.608 ns, but the
  incremental route then ran over 40 minutes in congestion and was stopped (``grt_setup_repair_locked``).

The global-route stage therefore repairs drive only, and setup is left to the tree stage and the ECO
stage's sizing. The frequency-word registers were not moved.

Margins of 20% on slew and capacitance in that drive repair took it from 4 to 21 minutes, and were
taken out again, since the ECO stage cleared every slew miss on its own (below).

Closing runs
------------

The first closing run (``closing_1``, commit 79f2d6b) also carried repeaters on the receivers' test
clock. Its first global route left four overflowed gcells at the west end of the AMP1 channel, with the
repeaters' net among their nets, and the incremental route after drive repair ran for 30 minutes without
converging, so the run was stopped there. The repeaters were taken out (commit 3009411), and the same clone
was run again from the tree stage (``closing_2``). Its final incremental route, after antenna repair,
stopped on congestion (GRT-0116). The incremental routes now allow congestion, and the stage reports the
overflow of each route instead of stopping on it (commit 97415a4); the same clone then ran from the global
route stage to the sign-off (``closing_3``). The closing figures therefore come from one clone, not from one
uninterrupted run of a single commit: every stage from the global route on ran at 97415a4, the tree at
3009411 (the same tree as at 97415a4), and synthesis and placement at 79f2d6b, whose placement files
97415a4 leaves unchanged.

ECO stage
---------

The ECO stage's sizing read the views' cell names in the database, where brackets are escaped, and applied
65 of 87 sizes in ``full_pass_3``. It now finds each cell through the timer and prints its figures in ns. It
runs up to three rounds while some class improves in some view, and after every reroute it repairs
antennas and routes again until no net breaks the rule, for up to six passes (the detailed-route stage
does the same). On the routed database of ``full_pass_3`` two rounds gave (trial ``eco_rounds_fp3``):

.. list-table::
   :header-rows: 1

   * - view
     - before
     - after two rounds
   * - func slow setup (ns)
     - -1.067
     - -0.239
   * - worst hold, all modes and corners (ns)
     - -1.055
     - +0.025
   * - slew misses (signal)
     - 334
     - 0
   * - capacitance misses (signal)
     - 16
     - 9
   * - antenna nets after the reroute
     - 29
     - 0 (third pass)
   * - hold buffers
     - 3.16%
     - 3.43%

The nine capacitance misses are AMP ``A_DOUT`` pins with no free site beside them in the AMP channel.

Closing run
-----------

``closing_3`` ran through the ECO stage: its detailed route ended with 0 markers and, after three antenna
passes, 0 antenna nets (67, then 12). The session's time did not allow the whole of ``make signoff`` after
the ECO stage's second round, so the sign-off ran on the database of the first ECO round instead
(``closing_3_eco1``): the clone's ``build/flow`` was copied as the round saved ``13_eco.odb``, into a second
clone of 97415a4 beside the locked limits, where ``make -k final-gds signoff-run`` (sign-off at six
workers) and ``make own-checks`` ran. The second ECO round went on in the first clone and gave its own
views only; the clone was stopped in finishing.

.. list-table::
   :header-rows: 1

   * - stage (``closing_3``)
     - setup WNS (ns)
     - hold (ns)
     - other
   * - tree (placement parasitics)
     - -0.097
     - -0.012
     - memory lead 0.36 to 0.97 ns at slow
   * - global route, before repair
     - -0.839
     - -0.305
     -
   * - global route, after drive repair
     - -0.955
     - -0.852
     - recovery +1.751 ns
   * - global route, after antenna repair
     - -0.978
     - -0.706
     - the final incremental route warned of congestion (GRT-0115) and wrote no report, which the stage
       printed as 0 overflow (fixed since: a missing report now prints as such)
   * - detailed route
     -
     -
     - 0 markers after 16 iterations (4 after the 11th, 2 after the 14th, 9 minutes a stubborn-tile
       iteration); 0 antenna nets after three passes
   * - ECO views before the first round, func slow
     - -0.689
     - -0.732
     - slew 143, capacitance 19 on signal nets
   * - ECO views after round 1, func slow
     - -0.448
     - -0.107
     - slew 2, capacitance 10; 933 delay cells, 82 of 82 sizes
   * - ECO views after round 2, func slow
     - -0.443
     - -0.104
     - slew 0, capacitance 10; 176 more delay cells

The sign-off of ``closing_3_eco1`` gave SIGNOFF FAIL with 26 checks passed; slack, clocks and electrical
failed. Against ``full_pass_3``:

.. list-table::
   :header-rows: 1

   * - class
     - full_pass_3
     - closing_3_eco1
   * - lock
     - not applicable (no locked limits beside the clone)
     - pass
   * - recovery, func slow
     - -0.017 ns
     - +1.203 ns (removal +0.285 ns or more)
   * - setup, func slow / typical / fast
     - -0.551 / +2.564 / +4.175 ns
     - -0.386 / +2.571 / +4.146 ns (32 endpoints, frequency word to phase adder)
   * - hold, func slow / typical / fast
     - -0.211 / -0.075 / -0.010 ns
     - -0.073 / +0.041 / -0.040 ns (2 and 5 endpoints at ACC ``B_DIN``)
   * - hold, shift and capture, worst corner
     - +0.044 / +0.045 ns
     - +0.046 / +0.050 ns
   * - antenna
     - 5 nets
     - 0
   * - clock slew at typical
     - 426 ps, 17 pins
     - 261.5 ps, 19 pins (receiver flops)
   * - capture port skew
     - 1.630 ns
     - 1.447 ns (AMP read data flops)
   * - electrical slew / capacitance / fanout, slow
     - 25 / 15 / 4
     - 18 / 15 / 0
   * - DRC, LVS, routing
     - 0, 25 of 25, 0
     - 0, 25 of 25, 0
   * - IR functional
     - 1.05% at 62.5 mW
     - 1.07% at 63.3 mW
   * - hold buffers (own check)
     - 3.15%
     - 3.42%

The own checks on its final netlist and layout passed (floorplan and chains, staggered shift through all
eight chains, BIST on all 11 macros, the four-state reset, hold share, pinout) except shift IR at the fast
corner: VDD 2.02%, VSS 2.06% against 2% (slow 1.39% and 1.50%). ``make handoff`` and ``make
handoff-check`` passed 19 of 19 items on it, after the SPEF script was made to read the extraction rules.

The slews at ``A_BIST_CLK`` come from the memory clock buffers: one buffer serves a memory's clock pins on
both pin edges from their centre. The hold misses at ``B_DIN`` are what one ECO round leaves; the second
round's own views read -0.104 ns at one endpoint.

Second round
------------

The sign-off of ``closing_3_eco1`` and the tree stage of a rebuild of 1e0082e (trial ``main_cts``) gave the
causes below. Each was fixed in the stage where it arises, judged on the tree stage of a trial (``exp``,
``obs2``), and the level was then rebuilt in one uninterrupted ``make -k signoff`` (``closing_4``, commit cac39f7).

Tree buffers over the memories
   Legalization keeps every cell that belongs to no group out of the regions. The tree builder puts its
   buffers at the branch points of its tree, and 141 of them lay over an ACC row, where the nearest rows
   outside a region are the centre gap and the west strip. They were moved up to 400 um, and the wires to
   them made the late branches of each group tree::

      2    0.155    0.101    0.323    2.519 ^ clkbuf_2_1_1_u_core.g_amp[0].u_amp.clk_regs/X (sg13g2_buf_8)
      2    0.069    0.082    0.426    2.946 ^ clkbuf_3_3_0_u_core.g_amp[0].u_amp.clk_regs/X (sg13g2_buf_8)

   The launching flop of the worst setup path of the tree stage, ``g_lane[4].u_lane.c4_product[1]``, had
   its clock at 4.031 ns, its capturing flop at 2.727 ns. Before legalization, a free cell over a macro or
   its halo now joins the nearest region when that is nearer than the macro's ends.

Memory clock pins
   Each memory's clock buffer took only ``A_CLK`` and ``B_CLK``, which the timer counts as register clocks.
   The builder hung ``A_BIST_CLK`` and ``B_BIST_CLK`` on leaves up to 430 um away (0.802 ns of slew at
   ``g_lane[5]`` in ``closing_3_eco1``), and the buffer itself was placed at the pins' centre, inside the
   halo, from where legalization moved it up to 400 um (``clkbuf_memory_4`` at x 1,374 um for pins at
   1,737 to 1,767 um). The buffer now takes every clock pin of its memory and goes into the first row beyond
   the halo, which lies in the region that the pins face. Leaves left without a load are removed (3).

AMP read data
   The ``A_DOUT`` pins face a 20 um channel, and placement put most of their flops beyond the macro, so the
   pins drove the way round it (124.4 fF against 64 fF at ``g_amp[0]`` ``A_DOUT[35]``). Each pin now drives
   a ``sg13g2_buf_4`` fixed in the channel's first row under the pin, with
   dont_touch set once its supplies are connected. In trial ``exp`` the flops then moved into the channels
   (``g_amp[0]`` read data flops at y 1,308 to 1,410 um, were 1,341 to 1,709 um).

   The first closing attempt (``closing_4_supply``, 6b49e1c) was stopped in its global route when the
   ci run of the same commit stopped on 256 open supply pins at placement: dont_touch had been set on the
   buffers before ``global_connect``, which it bars. It now follows the connections.

   The closing attempt with the buffers fixed before global placement (``closing_4_channels``, 58bcff8)
   ran its first global route for 55 minutes, five rounds of 50
   iterations after the router gave up the non-default rules of three clock nets, without clearing the
   overflow. A route of the same database with three iterations
   (``grt_probe_channels``) put most of its overflow along the AMP channels::

      Metal3   618241   198719   32.14%   3 /  0 / 157
      Metal4   847318    81833    9.66%   1 /  1 / 671
      Total   2893389   505749   17.48%   6 /  2 / 1116

      violation type: Horizontal congestion
        srcs: net:u_core.amp_rd_data\[104\] net:u_core.amp_rd_data\[116\] ... net:pin_edge_56_net ...
        bbox = (1216.8000, 1742.4000) - (1224.0000, 1749.6000)

   Three-iteration routes of the placed databases of ``closing_4`` and ``main_cts`` gave totals of the same
   order (``grt_probe_placed``), so the probe shows where the demand lies, not why that route did not
   converge. The buffers had drawn the read data flops and much of their unit into the AMP channels (``g_amp[0]``
   read data flops at y 1,308 to 1,410 um in core coordinates), where their nets and the AMP write data
   share the few horizontal tracks between the macros. The run was stopped. Soft placement blockages over
   the channels then made global placement diverge (GPL-0307, HPWL up 25.9% in its last iterations,
   ``closing_4_blockage``), so they were taken out again, and the buffers are now fixed under their pins at
   the start of the placement stage, after global placement has placed the flops as in ``closing_3``.
   Legalization moves whatever lay on their sites.

Frequency words
   The frequency word and code registers of each slot sat near the CFG memory, up to 950 um from their
   reference generator's phase adder (``closing_3_eco1``: -0.386 ns from ``g_slot[3].fw[0]`` to
   ``ahead_q[22]``). They join the band of their generator (``region_extra``, 110 cells a band), which the
   band sizes leave out. No multicycle path was added.

Falling-edge clocks
   The inverter move compared the falling-edge flops' ``arrival_max_fall`` with the rising-edge flops'
   rise arrival, which times the wrong edge. Their clock pins rise on the clock's falling edge, which the
   input pads pass about 0.7 ns slower than the rising edge. The move now takes the rise arrival less half
   the period, which found the flops 0.84 ns (``u_rx_x``) and 1.04 ns (``u_rx_y``) late where the old
   measure read 0.10 and 0.19 ns, and the inverters climb their trees by that much. In capture mode the
   receivers' falling-edge flops came to 1.00 ns over the mean (trial ``exp``, placement parasitics) from
   1.43 ns.

Shift IR at the fast corner
   The drop in the shift map of ``closing_3_eco1`` rose evenly towards the core's centre, which points to
   the straps rather than the rails. TopMetal2 carries no signals, so its horizontal straps were widened
   from 2.2 to 6 um at the same 75.6 um pitch. The TopMetal1 straps stay at 2.2 um, because their via
   stacks to the rails block Metal2 to Metal5 tracks in proportion to their width.

Closing run of the second round
   ``closing_4`` is ``ECO_ROUNDS=1 make -k signoff THREADS=8`` in a clean clone of cac39f7 beside the
   locked limits, started at 01:18. The ECO stage was held to one round for the session's time, since the
   second round of ``closing_3`` changed func slow setup by 5 ps and hold by 3 ps. The session ended before
   the run did: the run reached the detailed route's antenna passes and was stopped with the session, so
   it has no ECO round, no GDS and no sign-off. Its figures so far (``closing_3`` from its record above):

   .. list-table::
      :header-rows: 1

      * - stage
        - ``closing_3``
        - ``closing_4``
      * - placement, setup WNS
        - -0.302 ns (``main_cts``)
        - -0.089 ns
      * - tree, setup WNS / hold, slow and fast
        - -0.097 / -0.012 ns, 1 slow and 5 fast hold misses
        - +0.033 / +0.038 ns, no hold miss
      * - tree, flop insertion per group (slow)
        - 2.70 to 4.29 ns (``main_cts``)
        - 2.90 to 4.16 ns, three groups within 0.76 ns
      * - hold buffers after the tree
        - 2.22% (``main_cts``)
        - 2.36%
      * - first global route
        - cleared in 14 iterations
        - cleared in 7 iterations, 0 overflow on every layer; the two incremental routes after repair also left none
      * - global route, setup WNS after repair (route estimate)
        - -0.978 ns
        - -1.010 ns, ``g_lane[6].u_acc.rd_data[0]`` to ``g_lane[6].u_lane.wr_data[31]``
      * - global route stage time
        - about 15 minutes
        - 646 s
      * - detailed route
        - 0 markers after 16 iterations
        - 0 markers after 16 iterations; 25, 2 and 1 antenna nets after passes 1 to 3

   The worst path at global route is the accumulator add of lane 6, with its launching flop's clock at
   3.615 ns and its capturing flop's at 2.848 ns (route estimate): 0.77 ns of the group tree's skew lies
   against it. The group trees are balanced by level count, not by delay, and the late branches that
   remain after the region fix are the next cause to take on for setup.

   The tree database of ``closing_4`` holds two clock gate clones without a clock,
   ``clone_1_u_core.u_unmix.u_mag1_gate.u_icg`` and ``clone_1_u_core.u_unmix.u_mag2_gate.u_icg``, found by
   timing it in capture mode, where their flops had no clock arrival. Its placement database has none, and
   every repair_timing of the flow but the hold repair skips gate cloning. The run would have failed
   structure and equivalence on them. Holding the gates dont_touch through the tree stage's design repair
   stopped that repair (RSZ-3006, no buffer ahead of a held gate), and the clones were not yet there after
   it (trial ``cts_guard``), so the step that makes them is not yet known. At the end of the stage each
   clone now takes its original's nets on any open input pin (``connect_gate_clones``, which joined both
   clock pins on the ``closing_4`` tree database), and every stage from placement on fails when a clock pin
   has no net (``check_clock_pins``, which fails on that database and stopped trial ``cts_guard``, and
   passes on its placement and on ``main_cts``).

   The congestion map of the global route, with the guide coverage over the ACC row crossings
   (``runs/closing_4_congestion.png``, replaced by that of ``closing_5``)::

      congestion: row window nets tracks use_pct
      congestion: row 0 at y 492 west_strip (x 380 to 420) 36 126 28.6
      congestion: row 0 at y 492 west_macro (x 420 to 1123) 14 0 -
      congestion: row 0 at y 492 centre_gap (x 1123 to 1401) 387 867 44.7
      congestion: row 0 at y 492 east_macro (x 1401 to 2103) 19 0 -
      congestion: row 1 at y 859 west_strip (x 380 to 420) 69 126 54.8
      congestion: row 1 at y 859 west_macro (x 420 to 1123) 15 0 -
      congestion: row 1 at y 859 centre_gap (x 1123 to 1401) 465 867 53.7
      congestion: row 1 at y 859 east_macro (x 1401 to 2103) 19 0 -
      congestion: row 2 at y 1108 west_strip (x 380 to 420) 84 126 66.7
      congestion: row 2 at y 1108 west_macro (x 420 to 1123) 12 0 -
      congestion: row 2 at y 1108 centre_gap (x 1123 to 1401) 401 867 46.3
      congestion: row 2 at y 1108 east_macro (x 1401 to 2103) 17 0 -
      congestion: row 3 at y 1475 west_strip (x 380 to 420) 109 126 86.5
      congestion: row 3 at y 1475 west_macro (x 420 to 1123) 21 0 -
      congestion: row 3 at y 1475 centre_gap (x 1123 to 1401) 452 867 52.2
      congestion: row 3 at y 1475 east_macro (x 1401 to 2103) 22 0 -
      congestion: guide coverage over the free tracks of all layers by core gcell, median 27%, 99th percentile 104%, max 168% (guides overstate the wiring, so these are relative figures)
      congestion: picture build/flow/12_grt_congestion.png


Third round
-----------

The tree and global route of ``closing_4`` and the trials below gave the causes of this round. The fixes
that were judged are in commit a1645f1, whose clean-clone run is ``closing_5``; the others are trials
for the next closing run.

Capture port skew
   In capture mode each receiver domain takes its scan group's clock through the test input of its clock
   multiplexer, and the builder hangs that input on a leaf of the group tree: ``u_afey_clock.u_mux/A1`` sat
   on ``clknet_leaf_23`` of group 1's tree at 2.931 ns, and the domain's own tree, 1.1 to 1.6 ns deep,
   came on top. Timed in capture mode on ``closing_4``'s tree database (placement parasitics), the worst
   register was ``u_rx_y.data_fall`` at 4.79 ns against a mean of 3.37 ns, and 288 registers lay more than
   1.2 ns from the mean, all of ``u_fifo_y`` and ``u_rx_y``. The falling-edge inverter fix of the second
   round balanced the falling-edge flops against the rising-edge ones of their domain, not the domain
   against the rest.

   The tree stage now times capture mode in its own session (test mode set, the AFE clocks held low, and
   the multiplexers' test arcs, which the constraints cut, restored for that step), and gives each
   multiplexer's test input a ``sg13g2_buf_8`` of its own, fed from the level of the group tree that brings
   every register's distance from the mean lowest, with the other receiver's registers left out of the
   judgement of each. On ``closing_4``'s tree database this took the worst distance from 1.52 to 0.92 ns
   for the Y domain (tap 0.77 ns earlier) and from 0.98 to 0.93 ns for the X domain (0.13 ns earlier), and
   1.49 to 1.00 ns over all registers; a separate capture-mode timing of the result read 0.98 ns
   (``u_rx_y.data_fall`` at 4.26 ns against 3.28 ns). ``closing_5``'s tree stage gave the same step,
   1.48 to 1.00 ns.

   In shift mode the receivers' flops move the same 0.1 to 0.8 ns towards their group's other flops. The
   tree stage's hold repair times functional mode only, so the shift-mode hold of the chain hops at the
   domains' ends is left to the ECO stage, which repairs hold in all three modes.

Stagger select mutant
   The mutant ``clock_mux``: shift select of group 2 stuck at 0 survived the standard draw, and the
   gate-level shift run passed on a netlist with that fault, since group 2 then shifts with group 0 and
   every chain still shifts correctly. The run now compares each chain's first clock edge with its group's
   place in the stagger (group g at g steps of 15 delay cells, half a period later for a falling-edge first
   flop, within 0.5 ns) and fails otherwise. On the placed netlist of a clean clone of cac39f7 the unedited
   netlist passed with chains at 0, 9.75, 19.5 and 29.25 ns (20 ns later for the two chains whose first flop
   shifts on the falling edge), and the bad input ``gatesim_stagger_select`` failed with chain 4 first
   clocked at 0.00 ns against 19.50 ns.

Setup at global route
   The worst path at ``closing_5``'s global route is again lane 6's accumulator add, ``g_lane[6].u_acc.rd_data[0]``
   to ``g_lane[6].u_lane.wr_data[31]``, -1.010 ns (route estimate)::

      0.495    3.921 ^ u_core.g_lane[6].u_acc.rd_data[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
      ...
      0.074   10.819 ^ u_core.g_lane[6].u_lane.wr_data[31]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)

   Its data path is 6.9 ns from the clock pin, 30 gates, most of them ``sg13g2_nand3_1`` of the carry
   network, against the 7.35 ns period: with no skew at all it would still miss by about 0.6 ns. The
   requirements name this add on registered read data as a one-cycle risk. Yosys techmaps every adder
   to its default Brent-Kung carry network; the fourth round found that the generic gate pass after it
   turns the accumulate adder into a ripple (below). Three attempts followed, each a trial from the placement
   or synthesis of ``closing_5``'s commit, 6 threads:

   .. list-table::
      :header-rows: 1

      * - trial
        - change
        - result
      * - ``gate_balance``
        - clock gates whose flops come late move up their group tree (49 of 360 moved; worst gate 0.90 to
          0.37 ns after its group's mean, expected)
        - tree setup -0.126 ns (was +0.033), global route WNS -1.009 ns and TNS -48.2 ns (were -1.010 and
          -46.0): the worst paths are between free flops, so this did not help; not adopted
      * - ``sklansky``
        - adders of 24 bits and more as Sklansky prefix trees; gate clones joined before the tree stage's hold
          repair
        - on the synthesized netlist (ideal clocks, no wires) the accumulator's slack rose from 1.80 to
          2.27 ns and the phase adders' from 2.85 to 3.09 ns, for 1,066 um2 more cells (38,838 cells, die
          unchanged at 2,486 um); Kogge-Stone gave 2.58 and 3.34 ns but 9,882 um2 more, which grew the die
          to 2,490 um, past the locked outline, and Han-Carlson 2.16 and 2.81 ns. Placement WNS -0.009 ns
          (was -0.089), tree setup +0.075 ns, hold buffers 1.49%; global route WNS -0.928 ns, but TNS
          -66.3 ns (was -46.0). The worst path moved to ``c4_product[1]`` to ``wr_data[30]`` of lane 6, whose
          launch clock came 1.15 ns after its capture clock: the level-5 buffer ``clkbuf_5_0_0`` of its
          branch stood at (748, 1198) um, above lane 2's ACC row, 630 um from its loads below lane 4's row,
          and the leaf behind it took 0.743 ns on the route estimate
      * - ``tree_centre``
        - as ``sklansky``, and tree buffers over a macro go to their loads' centre before legalization
        - 174 tree buffers moved; tree setup +0.081 ns, hold buffers 1.56%. The first global route ran
          four rounds of extra iterations, disabling the clock NDR on gated-tree roots of the unmixer, and
          was stopped after 23 minutes as not converging; not adopted

   The prefix adders take about a tenth of the miss off the adder, and the rest is the tree's skew on routed
   wires: the builder times its branches on placement estimates, and branches whose buffers legalization
   left across a macro row from their loads grow by up to 0.7 ns when routed. Neither trial was adopted,
   since neither cleared global route's setup and the second did not route; the skew of tree branches over
   the ACC rows stays the open cause of the func setup class (``signoff/pending``).

TopMetal2 straps
   The 6 um TopMetal2 straps of the second round did not lower the shift drop. At slow the busiest window
   of ``closing_5`` drew 85.7 mA and read 1.92% on ``VDD`` and 1.70% on ``VSS``, where ``closing_3_eco1``
   read 1.39% and 1.50% at 89.0 mA with 2.2 um straps; at fast it read 2.37% and 2.08% (was 2.02% and
   2.06%). The sign-off DRC found TopVia2 width (2) and space (1) errors at (372, 473) um, where a strap met
   the west edge of the core. The straps are back at 2.2 um (commit f36f9b0, not yet run), and the shift
   drop at the fast corner stays open.

Tree fanout
   ``clkbuf_2_0_0`` of group 3's tree drove 9 loads against the limit of 8: two memory clock buffers,
   which take their level by arrival alone, joined it after the split of nets over the limit. A memory
   buffer, a falling-edge inverter or a receiver test clock now joins a level only where that level has
   fewer than 8 loads (commit f36f9b0). Trial ``fanout_guard`` ran f36f9b0 from synthesis through the tree
   stage (6 threads): no clock net over 8 loads, the same tree setup and hold as ``closing_5``, and 0.99 ns
   as the worst capture-mode distance from the mean. It has no route or sign-off yet.

Closing run of the third round
   ``closing_5`` is ``ECO_ROUNDS=1 make -k signoff THREADS=8`` in a clean clone of a1645f1 beside the
   locked limits, 05:30 to 10:32 (``runs/release_1_0.rst`` has the stage times). The ECO stage was held to
   one round for the session's time.

   .. list-table::
      :header-rows: 1

      * - stage
        - ``closing_4``
        - ``closing_5``
      * - placement, setup WNS
        - -0.089 ns
        - -0.089 ns
      * - tree, setup / hold
        - +0.033 / +0.038 ns
        - +0.033 / +0.038 ns; capture-mode worst distance from the mean 1.48 to 1.00 ns
      * - global route, WNS (route estimate)
        - -1.010 ns
        - -1.010 ns, TNS -46.0 ns, 0 overflow
      * - detailed route
        - 0 markers; antenna 25, 2, 1
        - 0 markers; antenna 0 after 4 passes
      * - routed, before the ECO stage (func slow)
        - not reached
        - setup -0.423 ns, hold -0.210 ns; shift and capture hold -0.457 and -0.451 ns
      * - after one ECO round (its own views)
        - not reached
        - func slow setup -0.309 ns, hold +0.003 ns; func fast hold -0.066 ns; shift and capture hold met
          (630 hold chains, 89 cells resized)
      * - sign-off
        - not reached
        - SIGNOFF FAIL, 25 passed; drc, clocks, electrical failed, slack open

   Against ``closing_3_eco1``: the capture port skew passes (worst port skew 0.898 ns over all modes, was
   1.447 ns in capture), the AMP output loads pass (15 pins over before), clock slew fell from 261.5 ps on
   19 pins to 171.2 ps on one, func slow setup from -0.386 to -0.303 ns, func slow hold from -0.073 ns to
   +0.040 ns, and the hold-buffer share from 3.42% to 3.29%. New misses: one tree net at fanout 9, three
   TopVia2 DRC markers, and 17 AMP address pin slews in place of 18 memory BIST clock slews.

   The congestion map of ``closing_5``'s global route, with the guide coverage over the ACC row crossings
   (generated by the global-route stage's ``flow/congestion.py``; its picture was replaced by
   ``closing_6``'s, below)::

      congestion: row window nets tracks use_pct
      congestion: row 0 at y 492 west_strip (x 380 to 420) 38 126 30.2
      congestion: row 0 at y 492 west_macro (x 420 to 1123) 13 0 -
      congestion: row 0 at y 492 centre_gap (x 1123 to 1401) 387 867 44.7
      congestion: row 0 at y 492 east_macro (x 1401 to 2103) 20 0 -
      congestion: row 1 at y 859 west_strip (x 380 to 420) 66 126 52.4
      congestion: row 1 at y 859 west_macro (x 420 to 1123) 15 0 -
      congestion: row 1 at y 859 centre_gap (x 1123 to 1401) 464 867 53.5
      congestion: row 1 at y 859 east_macro (x 1401 to 2103) 19 0 -
      congestion: row 2 at y 1108 west_strip (x 380 to 420) 83 126 65.9
      congestion: row 2 at y 1108 west_macro (x 420 to 1123) 11 0 -
      congestion: row 2 at y 1108 centre_gap (x 1123 to 1401) 402 867 46.4
      congestion: row 2 at y 1108 east_macro (x 1401 to 2103) 14 0 -
      congestion: row 3 at y 1475 west_strip (x 380 to 420) 111 126 88.1
      congestion: row 3 at y 1475 west_macro (x 420 to 1123) 18 0 -
      congestion: row 3 at y 1475 centre_gap (x 1123 to 1401) 461 867 53.2
      congestion: row 3 at y 1475 east_macro (x 1401 to 2103) 19 0 -
      congestion: guide coverage over the free tracks of all layers by core gcell, median 27%, 99th percentile 104%, max 147% (guides overstate the wiring, so these are relative figures)
      congestion: picture build/flow/12_grt_congestion.png


Fourth round
------------

Closing run
   ``closing_6`` is ``ECO_ROUNDS=1 make -k signoff THREADS=12`` in a clean clone of 6f4392a (the flow of
   f36f9b0: TopMetal2 straps at 2.2 um, the tree stage's fanout guard) beside the locked limits, 12:27 to
   16:03 (12,950 s). Twelve threads, against eight before, took detailed routing from 6,869 to 3,948 s and
   the ECO round from 3,682 to 2,411 s.

   .. list-table::
      :header-rows: 1

      * - stage
        - ``closing_5`` (8 threads)
        - ``closing_6`` (12 threads)
      * - placement, setup WNS
        - -0.089 ns
        - -0.089 ns
      * - tree, setup / hold
        - +0.033 / +0.038 ns
        - +0.033 / +0.038 ns
      * - global route, WNS (route estimate)
        - -1.010 ns, TNS -46.0 ns, 0 overflow
        - -1.104 ns, TNS -51.9 ns, 0 overflow
      * - detailed route
        - 0 markers; antenna 0 after 4 passes
        - 0 markers; antenna 36, 2, 0
      * - routed, before the ECO stage (func slow)
        - setup -0.423 ns, hold -0.210 ns
        - setup -0.893 ns, hold -0.187 ns; shift and capture hold -0.537 and -0.531 ns
      * - after one ECO round (its own views)
        - func slow setup -0.309 ns; func fast hold -0.066 ns
        - func slow setup -0.336 ns, hold +0.072 ns; func fast hold +0.020 ns; shift and capture hold
          +0.001 and +0.007 ns at slow (624 hold chains, 74 cells resized)
      * - sign-off
        - SIGNOFF FAIL, 25 passed; drc, clocks, electrical failed
        - SIGNOFF FAIL, 25 passed; drc and electrical failed on their stale pending rows and 20 slews, slack
          and clocks open

   What ``closing_6`` closed: the kit's DRC with its extra rules found no marker (three TopVia2 markers in
   ``closing_5``), no net is over the fanout limit, and func hold is met at every corner (+0.063, +0.122,
   +0.045 ns at slow, typical and fast; -0.050 ns at fast before). The drc and fanout rows of
   ``signoff/pending`` then failed as stale, and are removed. Still open: func setup at slow -0.340 ns
   (27 endpoints, lane 6's accumulate add again), one shift and capture hold endpoint at slow (-0.033 and
   -0.026 ns, ``u_unmix.tail_line[1]`` to ``mag1_pen[0]/SCD``), 20 memory input slews (worst
   ``g_amp[0]`` ``A_BIST_DIN[46]`` at 0.6234 ns against 0.5952 ns), one clock pin at 157.6 ps and the shift
   drop at fast (2.39% VDD, 2.21% VSS; slow 1.81% on both).

   The congestion map of ``closing_6``'s global route, with the guide coverage over the ACC row crossings
   (``runs/closing_6_congestion.png``, generated by the global-route stage's ``flow/congestion.py``)::

      congestion: row window nets tracks use_pct
      congestion: row 0 at y 492 west_strip (x 380 to 420) 36 126 28.6
      congestion: row 0 at y 492 west_macro (x 420 to 1123) 12 0 -
      congestion: row 0 at y 492 centre_gap (x 1123 to 1401) 386 867 44.5
      congestion: row 0 at y 492 east_macro (x 1401 to 2103) 20 0 -
      congestion: row 1 at y 859 west_strip (x 380 to 420) 73 126 57.9
      congestion: row 1 at y 859 west_macro (x 420 to 1123) 14 0 -
      congestion: row 1 at y 859 centre_gap (x 1123 to 1401) 467 867 53.9
      congestion: row 1 at y 859 east_macro (x 1401 to 2103) 18 0 -
      congestion: row 2 at y 1108 west_strip (x 380 to 420) 85 126 67.5
      congestion: row 2 at y 1108 west_macro (x 420 to 1123) 11 0 -
      congestion: row 2 at y 1108 centre_gap (x 1123 to 1401) 400 867 46.2
      congestion: row 2 at y 1108 east_macro (x 1401 to 2103) 12 0 -
      congestion: row 3 at y 1475 west_strip (x 380 to 420) 108 126 85.7
      congestion: row 3 at y 1475 west_macro (x 420 to 1123) 18 0 -
      congestion: row 3 at y 1475 centre_gap (x 1123 to 1401) 457 867 52.7
      congestion: row 3 at y 1475 east_macro (x 1401 to 2103) 19 0 -
      congestion: guide coverage over the free tracks of all layers by core gcell, median 27%, 99th percentile 104%, max 164% (guides overstate the wiring, so these are relative figures)
      congestion: picture build/flow/12_grt_congestion.png

ECO stage against the sign-off's extraction
   The ECO stage's own views after its round read no slew miss, where the sign-off found 20: its extraction
   read ``A_BIST_DIN[46]`` at 0.5744 ns, the sign-off's at 0.6234 ns, 8.5% more. They also read the one
   shift hold endpoint at +0.001 ns, under the 0.05 ns margin, so a second round would have taken it.
   The one clock pin over 150 ps at typical, ``u_regs.cfg_wdata[23]/CLK``, is on the leaf of the clock gate
   clone ``cfg_clk_clone2``, whose ``sg13g2_buf_16`` at (914, 1754) um drives one flop at (742, 1954) and
   another at (1164, 1542); the views time slow and fast, where it read 182.5 ps. The ECO stage now lists
   memory inputs from 90% of their slew limit, and puts a clock buffer beside register clock pins over
   173 ps at slow, which is 150 ps at typical by that pin's ratio (commit 6ae3a45). On ``closing_6``'s
   database its view listed 31 memory pins and 8 clock pins (``cfg_wdata[23]`` and seven receiver flops
   between 168 and 173 ps, which the bar leaves on their leaves, since a buffer would move their capture
   against the AFE input budget).

ECO rerun ``closing_6_eco2``
   Commit 6ae3a45 was run from the ECO stage: a second clone of 6ae3a45 beside the locked limits, with a
   copy of ``closing_6``'s build, so that make redid the ECO stage (whose script changed) and everything
   after it; ``ECO_ROUNDS=2 make -k signoff THREADS=8``, 15:27 to 18:33 (11,134 s, the ECO stage 5,886 s).
   It is not a clean-clone run. Round 1 added 624 hold chains, 13 load buffers, 3 larger drivers and a clock
   buffer beside ``cfg_wdata[23]``; that moved ``cfg_addr[4]`` on the same leaf to 186.6 ps at slow, and
   round 2 buffered it too, with 65 more hold chains. Its sign-off gave SIGNOFF FAIL with 25 passed, and
   func setup at slow is the only miss left: -0.341 ns on 28 endpoints. Hold is met in every mode and
   corner (func +0.062 / +0.111 / +0.023 ns, shift and capture +0.141 / +0.103 / +0.067 ns at slow,
   typical and fast), no memory input is over its slew limit, the worst clock pin reads 149.5 ps at
   typical, the kit's DRC found no marker and LVS passed 25 of 25. The pending rows of 6ae3a45 for drc,
   hold, clock slew, memory slew and fanout then failed as stale. Of the own checks, the hold-buffer share
   stopped on the new ``eco_clock`` cells, as it is built to for a kind of ECO cell that it does not know;
   commit cf4bdf7 lists them as clock buffers, and the check then passed on this run's final database with
   3.37% (2,162 cells). The clone was moved to cf4bdf7 for that during the sign-off's DRC; the sign-off had
   read its configuration at its start, since it judged the pending rows of 6ae3a45. Shift IR fails at fast
   as in ``closing_6`` (2.39% VDD, 2.21% VSS). ``signoff/pending`` now holds the setup row alone.

The accumulate adder
   ``closing_6``'s worst path is the path of earlier rounds, ``g_lane[6].u_acc.rd_data[0]`` to
   ``g_lane[6].u_lane.wr_data[31]``. Its carry runs through 24 ``sg13g2_nand3_1`` cells, of 35 lane gates in
   series, two a bit, which is a ripple and not a prefix network. Synthesizing one lane alone showed where it comes from:
   after techmapping, the longest path in ``corr_lane`` is 23 gate levels; after the generic gate pass of
   Yosys's ``synth`` (``fraig``, ``scorr``, ``dc2``, ``dch``, then ``&nf``, which maps for area), it is
   58, and the path is the accumulate add. The cell mapping that follows cannot rebuild it: with a delay
   target of 5.5 ns, ABC reported that it cannot meet it and kept 6.97 ns. With the generic pass left out for
   the lane, the cell mapping reached 5.61 ns, for 1,348 um2 more cells a lane, which would grow the die past
   the locked outline (the floorplan keeps 2,486 um up to about 5,500 um2 more cells).

   Trial ``abc_accumulate`` moves only the 32-bit accumulate adders of the lanes into modules of their own
   for the generic pass, and merges them back before the cell mapping. One lane alone then reads 5.81 ns,
   and its accumulate path has 1.0 ns more slack (3.31 against 2.30 ns at an ideal clock). On the whole
   synthesized netlist, ``wr_data[31]`` of lane 6 went from +1.796 to +2.750 ns, and cell area with scan
   flops from 783,248 to 787,956 um2 (die unchanged at 2,486 um, 39,160 cells). Placement WNS was -0.059 ns
   (``closing_6`` -0.089 ns) and tree setup -0.038 ns (+0.033). Its first global route, however, ran four
   rounds of 50 extra iterations and was stopped after 36 minutes. A three-iteration probe on its tree
   database left 1,806 overflowed gcell edges, nearly all on gcells with no capacity at the AMP macros'
   edges, between y 1,600 and 1,800 um, on ``amp_wdata`` and ``amp_rd_data`` nets; none in the lanes. A
   small change of the netlist moved the placement round the AMP macros enough to overflow there, as in
   trial ``tree_centre``, whose route also did not converge (where its overflow lay was not read). The
   change is kept as a trial and not committed: the AMP channel's routing has to take it first.

Not done
--------

- No SIGNOFF PASS: ``closing_6`` leaves func setup (-0.340 ns), one shift and capture hold endpoint at
  slow (-0.033 ns), one clock slew (157.6 ps), 20 memory input slews and the shift drop at fast open. The
  ECO rerun ``closing_6_eco2`` of commit 6ae3a45 leaves func setup (-0.341 ns) and the shift drop at fast;
  it restarted from the ECO stage and is not a clean-clone run, which 6ae3a45 and later still need.
- Func setup: the cause on the adder side is now known (the generic gate pass); the trial that removes it
  did not route round the AMP macros, whose channel has to be opened first. The tree skew over the ACC
  rows on routed wires stays the other part of the miss.
- The shift drop at the fast corner: three groups' edges fall in one 10 ns window there, since the
  stagger step of delay cells shrinks from 9.75 ns at slow to about 4.4 ns at fast.
- The reset trees' upper levels still cross the AMP channels; building them along the centre gap was not
  tried.
- Clock gate clones on trunk nets were not given leaf buffers.

Wapiti-PDC integration notes
============================

Wapiti-PDC sits between the two AFEs of a whiteboard panel and its host processor. It needs a 136 MHz core clock, the two AFEs with their forwarded 25 MHz clocks, an SPI host, and optionally the display's VSYNC. The pins, registers and arithmetic are defined in the interface manual. These notes give the order in which a board, its host software and the production tester use them, and what chip integration must provide around the die.

The die is handed over with four documents that are made from the final layout database by ``make handoff-docs``: the pinout, the stagger group map, the static IR drop results and a floorplan picture. The hand-off views (GDS, LEF, Liberty, netlists, SPEF and constraints) are described in the hand-off views document.

Supplies
--------

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Net
     - Value
     - Pads
   * - ``VDD``, ``VSS``
     - 1.2 V core (1.08 V to 1.32 V)
     - Six pads each: two on the north, one on the east, two on the south and one on the west side.
   * - ``IOVDD``, ``IOVSS``
     - 3.3 V I/O (3.0 V to 3.6 V)
     - Five pads each: one pair on each side and a second pair on the east side, where the AFE controls switch.

Every supply pad must be bonded. The pinout gives each supply pad's number, place and rail in "Supply pads". The core pads join the core ring on TopMetal1 and TopMetal2 through their pad straps, and the core grid is analysed with all six pads of each rail held at the supply, so the drop in the bond wires and the package comes on top of the figures in the static IR drop results. Those give the worst drop on each core rail in functional mode and in scan shift, with a map of each. The I/O rails feed only the pad ring and are not analysed.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Pin
     - Frequency
     - Notes
   * - ``clk``
     - 136 MHz
     - North side. 25 MHz in scan shift and capture, where it is the only clock.
   * - ``afex_clk``
     - 25 MHz
     - West side, forwarded by the X AFE with its data. Asynchronous to ``clk`` and to ``afey_clk``. Held low in scan test.
   * - ``afey_clk``
     - 25 MHz
     - South side, forwarded by the Y AFE. Held low in scan test.

The instant, one group of eight words from an AFE, lasts 160 ns at 25 MHz. Every time below that is given in instants scales with the AFE clock. The timing models in the hand-off views give the input and output timing against each clock in functional mode, without the board's 12 pF load and 5% derate, which their user applies.

Die, pads and keep-out
----------------------

The die is 2,486 um square, with the core of 1,723.68 um square at (380.16, 381.78) um from its south-west corner. Its 74 pads lie in one ring, 18 on the north side, 20 on the east, 19 on the south and 17 on the west, each an 80 x 180 um pad cell with a 70 um bond pad outside it. A seal ring and metal fill are part of the GDS.

The core's north-east 300 x 300 um, from (1,803.84, 1,805.46) to (2,103.84, 2,105.46) um on the die, is kept free for the temperature sensor and the process monitor that production test reads. They are not part of this design, and chip integration places them. The flow puts no cell and no power strap there and blocks every routing layer, Metal1 to TopMetal2, so neither signal wiring nor metal fill enters it. The core ring on TopMetal1 and TopMetal2 passes along its north and east edges, just outside the core. The picture shows the keep-out hatched in red, the memories with their 20 um halos, the placement regions of the lane channels (green), the middle band (yellow) and the Y receiver strip (violet), and the TopMetal straps of ``VDD`` (red) and ``VSS`` (blue).

.. image:: ../runs/floorplan_layout.png
   :alt: floorplan of Wapiti-PDC with memories, regions, keep-out and power grid

Power-up and reset
------------------

1. Hold ``rst_n`` low and ``test_mode`` and ``scan_en`` low while the supplies come up.
2. Start ``clk``. Keep ``rst_n`` low for at least 200 ns with ``clk`` running.
3. Release ``rst_n``. The core leaves reset a few ``clk`` cycles later, through its reset synchronizer. An SPI transaction that is in progress is ignored until ``spi_cs_n`` has been high.
4. Read ``ID`` (0x100), which returns 0x57504443.

The AFE clocks may start later. Each AFE domain stays in reset until its clock has given two edges after ``rst_n`` rises, and ``STATUS`` bits 4 and 5 show an AFE domain that is still in reset. Frames started meanwhile flag that axis as not started. Macro contents are not cleared by reset, so CFG holds no valid page after power-up.

Configuration
-------------

After reset frames are disabled and page 0 is active. A first configuration is written directly:

1. Optionally run the memory BIST (below), since it clears CFG.
2. Write ``RX_CFG`` (sync latency of the AFE, ``SETTLE``, gain, ``DWELL``), ``UNMIX_CFG``, ``THRESH``, ``GATE``, ``FRAME_PERIOD``, ``TIMEOUT`` and ``IRQ_MASK``.
3. Write page 0 of CFG (words 0x00 to 0x1F): the slot words, ``CODE_PERIOD`` and the matrix. Write page 1 too if it will be swapped in later.
4. Set ``CTRL.FRAME_EN``, and ``CTRL.VSYNC_EN`` when the display's VSYNC paces the frames.

While frames run, the active page must not be written. To change pens, write the whole idle page (the page that ``STATUS`` bit 1 does not name) and then write 1 to ``COMMAND.SWAP``. The swap takes effect at the next taken frame start, and the slot parameters, ``CODE_PERIOD`` and matrix change together. Wait until ``STATUS`` bit 2 (swap pending) has cleared before writing the idle page again, because writes to it after a swap request race the next frame start.

``RX_CFG`` is copied at every frame start, and ``UNMIX_CFG`` is used as the frames run. Neither is part of a CFG page, while the matrix depends on ``DWELL`` and the amplitude scale on ``CORR_SHIFT``. Change them with frames stopped: clear ``CTRL.FRAME_EN``, wait until ``STATUS`` bit 0 reads 0, write the new values and the matching page, and enable frames again. Otherwise one frame may combine the new dwell with the old matrix.

The frame timer counts ``FRAME_PERIOD`` x 128 core cycles (940.8 ns a unit). The reset value 17715 gives 16.67 ms, a 60 Hz frame rate. With VSYNC enabled the timer only fills in for a missing VSYNC.

Choosing P, SETTLE and DWELL
----------------------------

P (``CODE_PERIOD``)
   Each slot's code period is ``CODE_LEN x CHIP_LEN`` instants. P must be a common multiple of the code periods of all enabled slots, from 1 to 256 instants. The pen system must start chip 0 of each pen's code at every frame instant that is a multiple of its code period, counted from the sync. The chip has no means to find a pen's code phase, and a pen that is off by a chip correlates poorly or not at all.

``SETTLE``
   Cover the AFE's own bank switching time, rounded up to whole instants. Words of the previous bank that reach a dwell are correlated as if they belonged to the new bank.

``DWELL``
   From 32 to 512 instants. Choose a multiple of P, so that every dwell holds whole code periods. A longer dwell raises the signal gain in proportion, narrows the frequency spacing that separates pens (6.25 MHz / ``DWELL``, 12.2 kHz at 512 and 195 kHz at 32) and lowers the sum-frequency leakage (specification, "Sum-frequency leakage"). A shorter dwell gives a faster frame.

With ``DWELL`` a multiple of P, each bank takes ``DWELL + G`` instants, where ``G = P x ceil(SETTLE / P)`` is the gap that settling costs. The acquisition of a frame lasts ``16 x (DWELL + G)`` instants plus about 5 us, and the correlator is busy ``73.5% x DWELL / (DWELL + G)`` of that time.

.. list-table::
   :header-rows: 1
   :widths: 12 10 12 10 20 18 18

   * - DWELL
     - P
     - SETTLE
     - G
     - Instants
     - Acquisition
     - Busy
   * - 512
     - 32
     - 0
     - 0
     - 8,192
     - 1.31 ms
     - 73.5%
   * - 512
     - 32
     - 8
     - 32
     - 8,704
     - 1.39 ms
     - 69.2%
   * - 128
     - 16
     - 4
     - 16
     - 2,304
     - 0.37 ms
     - 65.3%
   * - 32
     - 8
     - 0
     - 0
     - 512
     - 0.08 ms
     - 73.5%

``TIMEOUT``
   The reset value 2126 (2.0 ms) exceeds the longest acquisition that any legal setting gives, 1.97 ms, while the AFE clocks run within 1.4% of 25 MHz. A smaller value, about 1.2 times the acquisition time, finds a stopped AFE clock sooner.

``CORR_SHIFT``
   A pen of amplitude A (in ADC codes) on a line gives a correlation of about ``2047 x DWELL x A / 2``, and with the matrix below it is reported as about ``2047 x DWELL x A / 2^(CORR_SHIFT + 1)``. Choose ``CORR_SHIFT`` so that the largest expected report stays below about 60,000, which also keeps the shifted correlations inside their 18-bit range. A full-scale pen (A 2047) at ``DWELL`` 512 reports about 65,500 at ``CORR_SHIFT`` 14, where the magnitude estimate can clip at 65,535, so 15 is the safe value there.

Pen frequencies and the matrix
------------------------------

The frequency word of a slot is ``FW = round(f x 2^24 x 160 ns) = round(2.68435456 x f)`` with f in hertz, 268,435 for 100 kHz. One step is 0.37 Hz, and f must stay below 3.125 MHz.

The host computes the matrix once for each set of pens and writes it with their slot words. Pen p is taken to send the code and frequency word of slot p. Over the enabled slots:

1. Form the normalized Gram matrix ``G[s][p] = (1/DWELL) x sum over k of c_s(k) x c_p(k) x exp(j x 2 pi x ((k x (FW_s - FW_p)) mod 2^24) / 2^24)`` for k = 0 to ``DWELL`` - 1, where ``c_s(k)`` is slot s's chip (+1 or -1) as the interface manual gives it. The diagonal is 1.
2. Invert G.
3. Write ``M[p][s] = round(16384 x inv(G)[p][s])``, real part as ``mr`` and imaginary part as ``mi``, and 0 in the rows and columns of disabled slots.

The reference model contains this calculation and gives the CFG page of a configuration. Every coefficient must lie between -2 and +2 less one step. A larger one means that two pens are too close in frequency and code to be separated at that dwell. The same matrix serves both axes and every bank, because every dwell restarts the references on a code-period boundary. If the pens' real frequencies differ from the slot words, the matrix no longer matches, and a silent slot shows a ghost of its neighbours.

With this scaling a lone pen of amplitude A is reported as about ``2047 x DWELL x A / 2^(CORR_SHIFT + 1)``.

The reported amplitude ``u + 3v/8`` approximates the magnitude within -2.8% and +6.8%.

Interrupts and reports
----------------------

``irq`` is an active-high registered level, high while any bit of ``IRQ_STATUS`` is set together with its bit in ``IRQ_MASK``. A handler:

1. Reads ``IRQ_STATUS``.
2. On ``FRAME_DONE``, reads 0x110 to 0x120 in one burst. The burst comes from one snapshot, so all slots belong to the frame that ``REPORT_FRAME`` names. A gap in ``REPORT_FRAME`` shows a report that was not read in time.
3. On ``FRAME_ERROR``, reads ``FRAME_ERR`` and ``COUNTERS`` (below).
4. On ``START_IGNORED``, notes that a frame start came while a frame or BIST was busy. Repeated, it means that the frames are longer than the VSYNC period.
5. On ``BIST_DONE``, reads ``BIST_RESULT``.
6. Writes 1 to each bit it has handled.

Errors and recovery
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - ``FRAME_ERR``
     - Meaning and action
   * - X or Y timeout
     - The axis did not finish within ``TIMEOUT``. Its receiver has been reset and its FIFO cleared. Check the AFE clock. The axis is started again once its domain is out of reset.
   * - X or Y overflow
     - A sample pair met a full FIFO. This points to an AFE clock well above 25 MHz or a core clock well below 136 MHz.
   * - X or Y not started
     - The receiver was in reset (AFE clock stopped, or ``CTRL.SRST_X`` or ``SRST_Y`` set) or had not acknowledged its previous start. Such a frame also ends at the timeout.

A frame with any flag is not published, so the report registers keep the last good frame. A receiver can be reset by hand by writing 1 and then 0 to its ``SRST`` bit in ``CTRL``. This works with its AFE clock stopped.

Memory BIST
-----------

Clear ``CTRL.FRAME_EN`` and write 1 to ``COMMAND.BIST_START``. BIST waits until no frame is acquiring, unmixing, peaking or tracking, then runs March C- on all 11 macros, during which ``bist_done`` is low for 2,567 ``clk`` cycles (18.9 us). Frame starts are ignored while BIST is pending or running. At the end ``bist_done`` rises, ``bist_fail`` shows whether any macro failed, ``BIST_RESULT`` names each failing macro and ``IRQ_STATUS.BIST_DONE`` is set.

BIST leaves every macro at 0, which in CFG means P of 1 and every slot disabled. Both CFG pages must be written again before frames are enabled. While BIST is pending or running, host reads of CFG return 0 and writes are dropped.

Production test
---------------

On a board ``test_mode`` and ``scan_en`` are tied low. The tester uses the pins below. The pinout gives what every pin does in shift and in capture, and its drive or strobe time.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Pin
     - Use in test
   * - ``test_mode``
     - High for scan. It disables every macro, passes ``rst_n`` straight to every domain and clocks the AFE domains from the stagger group clocks. Low for BIST.
   * - ``scan_en``
     - High selects shift, low capture. It may change only while ``clk`` has been low for a whole period.
   * - ``clk``
     - 25 MHz (40 ns) in shift and capture, 136 MHz for BIST.
   * - ``rst_n``
     - Held high in shift, because a reset would clear the chains. In capture it is data and reaches every flop's reset directly.
   * - ``afex_clk``, ``afey_clk``
     - Held low in shift and capture. Running at 25 MHz for BIST, as in the gate-level BIST run.
   * - ``afex_data[3:0]``, ``afey_data[3:0]``
     - Scan inputs of chains 0 to 3 and 4 to 7.
   * - ``afex_ctrl[3:0]``, ``afey_ctrl[3:0]``
     - Scan outputs of chains 0 to 3 and 4 to 7.
   * - ``bist_done``, ``bist_fail``
     - BIST result, readable without SPI.

Scan
~~~~

1. With ``clk`` low, raise ``test_mode`` and hold ``rst_n`` high and both AFE clocks low. Unless ``clk`` has run since power-up, give it one pulse with ``scan_en`` low, which closes the clock gate of stagger groups 2 and 3.
2. After ``clk`` has been low for a whole period, raise ``scan_en`` and shift at 25 MHz for as many cycles as the longest chain has flops (stagger group map, "Groups").
3. After ``clk`` has been low for a whole period again, lower ``scan_en`` and apply the capture cycles. Every flop takes the same rising edge of ``clk``, and inputs change and outputs are strobed at the times that the pinout gives.
4. Raise ``scan_en`` as in step 2 and unload the chains while the next pattern is shifted in.

Every group takes exactly one edge per shift pulse and one per capture pulse, and the receivers' falling-edge capture flops also capture on the fall of a single capture pulse. The clock gate of groups 2 and 3 keeps their inverted clock low from a capture pulse to the first shift pulse and high from the last shift pulse to the next capture pulse, so that no change of ``scan_en`` made as above gives a group a rising edge (specification, "Scan").

In shift the scan flops do not all take the same edge. ``scan_stagger`` gives groups 0 and 1 the rising edge of ``clk`` and groups 2 and 3 its falling edge through a clock gate, half a period later, and delays groups 1 and 3 by one step of its delay chain, so that the four groups switch in turn and no more than two of them draw their current in one quarter of the period. The step is about 10 ns at the slow corner and less than half of that at the fast corner. Group k holds chains 2k and 2k + 1. The tester therefore drives the scan inputs and strobes the scan outputs of each group at the group's own times, as the shift constraints give them: groups 2 and 3 counted from the falling edge of ``clk``, and the second group of each pair 7.5 ns after the first. The first flops of chains 0 and 2 take their bit on the falling edge of their group clock, so their scan inputs are driven earlier than the rest of their group. The stagger group map gives, for every scan input and output, its drive window or strobe time, the window that the final layout allows at both corners and the margins on each side. The smallest margin there is the tester's budget for its own edge placement accuracy.

The gate-level shift simulation of the final netlist passes through all eight chains with the stagger, but with fixed cell delays and its own input and sampling times (gate-level simulation, "Staggered shift"). The tester times therefore rest on the static timing in the stagger group map.

BIST
~~~~

1. Hold ``test_mode`` and ``scan_en`` low, run ``clk`` at 136 MHz and both AFE clocks at 25 MHz, and hold ``rst_n`` low for at least 200 ns.
2. Release ``rst_n`` and write 1 to ``COMMAND.BIST_START`` (bit 1 of 0x102) over SPI.
3. Wait for ``bist_done``. It is low from the cycle after BIST starts, a few cycles after the write, and rises 2,567 ``clk`` cycles later. ``bist_fail`` is then valid, and ``BIST_RESULT`` (0x10E) flags each failing macro: ACC 0 to 7, AMP 0 and 1, and CFG.

``bist_done`` and ``bist_fail`` stay until the next BIST start or reset. The temperature sensor and the process monitor in the keep-out are read by production test through connections that chip integration provides.

Pinout
------

The chip has 74 pads: 52 signals and 22 supplies. The pinout lists every pad with its number, its place in the pad list of its side, the centres of its pad cell and bond pad, its cell, its direction and what it does in functional mode, shift and capture. Pads are numbered clockwise from the west end of the north side. The order within each side is fixed with the floorplan. The pinout is made from the final database, and CI checks it against the flow's pad lists and scan port assignment.

.. list-table:: Pads per side
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Side
     - Signals
     - ``VDD``
     - ``VSS``
     - ``IOVDD``
     - ``IOVSS``
     - Total
   * - North
     - 12
     - 2
     - 2
     - 1
     - 1
     - 18
   * - East
     - 14
     - 1
     - 1
     - 2
     - 2
     - 20
   * - South
     - 13
     - 2
     - 2
     - 1
     - 1
     - 19
   * - West
     - 13
     - 1
     - 1
     - 1
     - 1
     - 17

North carries the host, control and test pins, east the AFE controls of both AFEs, south the Y AFE's data and clock and west the X AFE's data and clock.

``spi_miso`` is always driven, low when no read data is shifted. A host bus that is shared with other targets needs a buffer that ``spi_cs_n`` enables.

Hand-off documents
------------------

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Document
     - Content
     - Made by
   * - Pinout
     - Every pad, its place, cell and function in each mode, and the supply pads by rail
     - ``make handoff-pinout-doc``
   * - Stagger group map
     - Chains, flops, share and units of each stagger group, its shift clock edge at the slow and fast corners, and the tester's drive and strobe times with their margins
     - ``make handoff-stagger-doc``
   * - Static IR drop
     - Worst drop on ``VDD`` and ``VSS`` in functional mode and in scan shift, the power and activity behind it, the supply pads and a map of each mode
     - ``make handoff-ir-doc``
   * - Floorplan picture
     - Memories, halos, placement regions, keep-out and TopMetal power grid
     - ``make handoff-picture``

``make handoff-docs`` makes all four from ``FLOW_DIR`` and the sign-off folder (``SIGNOFF_DIR``) and must be given ``RUN_NAME``, the run that made them, which every document names. It reads the sign-off run and the shift IR check of the final layout checks, and runs neither. Every figure in these documents names its run.

Open items
----------

The design is signed off: the sign-off run of run ``closing_16`` gives SIGNOFF PASS, and every check of its
final layout passes. What bears on integration, from that run:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Item
     - Figure
     - Bearing on integration
   * - Functional setup at the slow corner
     - +0.072 ns, lane 0's ACC read data to the lane's write data
     - 136 MHz is met at 1.08 V and 125 C with 72 ps to spare: a core clock more than about 1% faster than
       136 MHz misses setup at the slow corner. Typical (+2.887 ns) and fast (+4.376 ns) have more.
   * - Hold at the fast corner
     - func +0.067 ns, shift and capture +0.059 ns
     - Met in every mode and corner; the smallest margins are at fast.
   * - Capture port skew
     - 0.926 ns at slow against 1.2 ns (``u_track.g_slot[0].vel_x_q[8]``)
     - Within the specification's 1.2 ns; the largest share of the budget is taken at the slow corner.

The functional IR drop is 1.04% (VSS) at 61.4 mW against 1.6%, and the shift IR drop of the final layout
checks 1.67% on VDD and 1.59% on VSS at fast, 1.55% and 1.50% at slow, against 2%. The shift IR activity is
an estimate, not a simulation of scan patterns.

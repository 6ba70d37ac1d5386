Wapiti-PDC integration notes
============================

Wapiti-PDC sits between the two AFEs of a whiteboard panel and its host processor. It needs a 136 MHz core clock, the two AFEs with their forwarded 25 MHz clocks, an SPI host, and optionally the display's VSYNC. The pins, registers and arithmetic are defined in the interface manual. These notes give the order in which a board and its host software use them.

Supplies and clocks
-------------------

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Net
     - Value
     - Notes
   * - ``VDD``, ``VSS``
     - 1.2 V core (1.08 V to 1.32 V)
     - Six pads each, on all sides.
   * - ``IOVDD``, ``IOVSS``
     - 3.3 V I/O (3.0 V to 3.6 V)
     - Five pads each, two pairs on the east side where the AFE controls switch.
   * - ``clk``
     - 136 MHz
     - 25 MHz in scan test.
   * - ``afex_clk``, ``afey_clk``
     - 25 MHz each
     - Asynchronous to ``clk`` and to each other.

The instant, one group of eight words from an AFE, lasts 160 ns at 25 MHz. Every time below that is given in instants scales with the AFE clock.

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

Clear ``CTRL.FRAME_EN`` and write 1 to ``COMMAND.BIST_START``. BIST waits until no frame is acquiring, unmixing, peaking or tracking, then runs March C- on all 11 macros in about 2,600 ``clk`` cycles (19 us). Frame starts are ignored while BIST is pending or running. At the end ``bist_done`` rises, ``bist_fail`` shows whether any macro failed, ``BIST_RESULT`` names each failing macro and ``IRQ_STATUS.BIST_DONE`` is set. The pins serve production test without reading the registers.

BIST leaves every macro at 0, which in CFG means P of 1 and every slot disabled. Both CFG pages must be written again before frames are enabled. While BIST is pending or running, host reads of CFG return 0 and writes are dropped.

Test mode
---------

On a board ``test_mode`` and ``scan_en`` are tied low. In production test:

* ``test_mode`` high disables every macro, passes ``rst_n`` straight to every domain and clocks the AFE domains from ``clk``.
* ``scan_en`` high selects shift, at 25 MHz on ``clk``. ``scan_en`` may change only while ``clk`` has been low for a whole period.
* Scan inputs are ``afex_data[3:0]`` (chains 0 to 3) and ``afey_data[3:0]`` (chains 4 to 7), and scan outputs the matching ``afex_ctrl[3:0]`` and ``afey_ctrl[3:0]``.
* In shift, chains 2k and 2k + 1 are clocked k x D after ``clk``, with D about 10 ns at the slow corner and about 4.4 ns at the fast corner. Each scan input is captured and each scan output changes at its own group's edge, so the tester times each pin against its group. The shift-mode timing run gives the windows.
* In capture every flop takes the same edge.

The core's north-east 300 x 300 um is kept free for the temperature sensor and process monitor that production test reads. They are not part of this design.

Pinout
------

The chip has 74 pads: 52 signals and 22 supplies. Pads are numbered clockwise from the west end of the north side. The order within each side is the pad script's first cut and is fixed with the floorplan. The die is about 2,100 um square, with pads of 80 x 180 um and corner cells of 180 x 180 um.

``spi_miso`` is always driven, low when no read data is shifted. A host bus that is shared with other targets needs a buffer that ``spi_cs_n`` enables.

North (18 pads, west to east)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 26 10 54

   * - Pad
     - Name
     - Dir
     - Cell
   * - 1
     - ``scan_en``
     - in
     - ``sg13g2_IOPadIn``
   * - 2
     - ``test_mode``
     - in
     - ``sg13g2_IOPadIn``
   * - 3
     - ``spi_sclk``
     - in
     - ``sg13g2_IOPadIn``
   * - 4
     - ``spi_cs_n``
     - in
     - ``sg13g2_IOPadIn``
   * - 5
     - ``spi_mosi``
     - in
     - ``sg13g2_IOPadIn``
   * - 6
     - ``spi_miso``
     - out
     - ``sg13g2_IOPadOut16mA``
   * - 7
     - ``VDD``
     - supply
     - ``sg13g2_IOPadVdd``
   * - 8
     - ``VSS``
     - supply
     - ``sg13g2_IOPadVss``
   * - 9
     - ``clk``
     - in
     - ``sg13g2_IOPadIn``
   * - 10
     - ``rst_n``
     - in
     - ``sg13g2_IOPadIn``
   * - 11
     - ``vsync``
     - in
     - ``sg13g2_IOPadIn``
   * - 12
     - ``irq``
     - out
     - ``sg13g2_IOPadOut16mA``
   * - 13
     - ``bist_done``
     - out
     - ``sg13g2_IOPadOut16mA``
   * - 14
     - ``bist_fail``
     - out
     - ``sg13g2_IOPadOut16mA``
   * - 15
     - ``VDD``
     - supply
     - ``sg13g2_IOPadVdd``
   * - 16
     - ``VSS``
     - supply
     - ``sg13g2_IOPadVss``
   * - 17
     - ``IOVDD``
     - supply
     - ``sg13g2_IOPadIOVdd``
   * - 18
     - ``IOVSS``
     - supply
     - ``sg13g2_IOPadIOVss``

East (20 pads, north to south)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 26 10 54

   * - Pad
     - Name
     - Dir
     - Cell
   * - 19
     - ``IOVSS``
     - supply
     - ``sg13g2_IOPadIOVss``
   * - 20
     - ``IOVDD``
     - supply
     - ``sg13g2_IOPadIOVdd``
   * - 21
     - ``VSS``
     - supply
     - ``sg13g2_IOPadVss``
   * - 22
     - ``VDD``
     - supply
     - ``sg13g2_IOPadVdd``
   * - 23
     - ``afex_ctrl[6]``
     - out
     - ``sg13g2_IOPadOut16mA``
   * - 24
     - ``afex_ctrl[5]``
     - out
     - ``sg13g2_IOPadOut16mA``
   * - 25
     - ``afex_ctrl[4]``
     - out
     - ``sg13g2_IOPadOut16mA``
   * - 26
     - ``afex_ctrl[3]``
     - out
     - ``sg13g2_IOPadOut16mA``, scan out 3
   * - 27
     - ``afex_ctrl[2]``
     - out
     - ``sg13g2_IOPadOut16mA``, scan out 2
   * - 28
     - ``afex_ctrl[1]``
     - out
     - ``sg13g2_IOPadOut16mA``, scan out 1
   * - 29
     - ``afex_ctrl[0]``
     - out
     - ``sg13g2_IOPadOut16mA``, scan out 0
   * - 30
     - ``afey_ctrl[6]``
     - out
     - ``sg13g2_IOPadOut16mA``
   * - 31
     - ``afey_ctrl[5]``
     - out
     - ``sg13g2_IOPadOut16mA``
   * - 32
     - ``afey_ctrl[4]``
     - out
     - ``sg13g2_IOPadOut16mA``
   * - 33
     - ``afey_ctrl[3]``
     - out
     - ``sg13g2_IOPadOut16mA``, scan out 7
   * - 34
     - ``afey_ctrl[2]``
     - out
     - ``sg13g2_IOPadOut16mA``, scan out 6
   * - 35
     - ``afey_ctrl[1]``
     - out
     - ``sg13g2_IOPadOut16mA``, scan out 5
   * - 36
     - ``afey_ctrl[0]``
     - out
     - ``sg13g2_IOPadOut16mA``, scan out 4
   * - 37
     - ``IOVSS``
     - supply
     - ``sg13g2_IOPadIOVss``
   * - 38
     - ``IOVDD``
     - supply
     - ``sg13g2_IOPadIOVdd``

South (19 pads, east to west)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 26 10 54

   * - Pad
     - Name
     - Dir
     - Cell
   * - 39
     - ``IOVSS``
     - supply
     - ``sg13g2_IOPadIOVss``
   * - 40
     - ``VDD``
     - supply
     - ``sg13g2_IOPadVdd``
   * - 41
     - ``VSS``
     - supply
     - ``sg13g2_IOPadVss``
   * - 42
     - ``afey_data[11]``
     - in
     - ``sg13g2_IOPadIn``
   * - 43
     - ``afey_data[10]``
     - in
     - ``sg13g2_IOPadIn``
   * - 44
     - ``afey_data[9]``
     - in
     - ``sg13g2_IOPadIn``
   * - 45
     - ``afey_data[8]``
     - in
     - ``sg13g2_IOPadIn``
   * - 46
     - ``afey_data[7]``
     - in
     - ``sg13g2_IOPadIn``
   * - 47
     - ``afey_data[6]``
     - in
     - ``sg13g2_IOPadIn``
   * - 48
     - ``afey_clk``
     - in
     - ``sg13g2_IOPadIn``
   * - 49
     - ``afey_data[5]``
     - in
     - ``sg13g2_IOPadIn``
   * - 50
     - ``afey_data[4]``
     - in
     - ``sg13g2_IOPadIn``
   * - 51
     - ``afey_data[3]``
     - in
     - ``sg13g2_IOPadIn``, scan in 7
   * - 52
     - ``afey_data[2]``
     - in
     - ``sg13g2_IOPadIn``, scan in 6
   * - 53
     - ``afey_data[1]``
     - in
     - ``sg13g2_IOPadIn``, scan in 5
   * - 54
     - ``afey_data[0]``
     - in
     - ``sg13g2_IOPadIn``, scan in 4
   * - 55
     - ``VSS``
     - supply
     - ``sg13g2_IOPadVss``
   * - 56
     - ``VDD``
     - supply
     - ``sg13g2_IOPadVdd``
   * - 57
     - ``IOVDD``
     - supply
     - ``sg13g2_IOPadIOVdd``

West (17 pads, south to north)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 26 10 54

   * - Pad
     - Name
     - Dir
     - Cell
   * - 58
     - ``IOVDD``
     - supply
     - ``sg13g2_IOPadIOVdd``
   * - 59
     - ``VSS``
     - supply
     - ``sg13g2_IOPadVss``
   * - 60
     - ``afex_data[0]``
     - in
     - ``sg13g2_IOPadIn``, scan in 0
   * - 61
     - ``afex_data[1]``
     - in
     - ``sg13g2_IOPadIn``, scan in 1
   * - 62
     - ``afex_data[2]``
     - in
     - ``sg13g2_IOPadIn``, scan in 2
   * - 63
     - ``afex_data[3]``
     - in
     - ``sg13g2_IOPadIn``, scan in 3
   * - 64
     - ``afex_data[4]``
     - in
     - ``sg13g2_IOPadIn``
   * - 65
     - ``afex_data[5]``
     - in
     - ``sg13g2_IOPadIn``
   * - 66
     - ``afex_clk``
     - in
     - ``sg13g2_IOPadIn``
   * - 67
     - ``afex_data[6]``
     - in
     - ``sg13g2_IOPadIn``
   * - 68
     - ``afex_data[7]``
     - in
     - ``sg13g2_IOPadIn``
   * - 69
     - ``afex_data[8]``
     - in
     - ``sg13g2_IOPadIn``
   * - 70
     - ``afex_data[9]``
     - in
     - ``sg13g2_IOPadIn``
   * - 71
     - ``afex_data[10]``
     - in
     - ``sg13g2_IOPadIn``
   * - 72
     - ``afex_data[11]``
     - in
     - ``sg13g2_IOPadIn``
   * - 73
     - ``VDD``
     - supply
     - ``sg13g2_IOPadVdd``
   * - 74
     - ``IOVSS``
     - supply
     - ``sg13g2_IOPadIOVss``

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

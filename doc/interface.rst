Wapiti-PDC interface
====================

This manual gives what is seen at the pins and registers of Wapiti-PDC, fully enough to verify the chip from. Times are at the pins. The core clock ``clk`` runs at 136 MHz (7.35 ns), and each AFE forwards its own 25 MHz clock. The three clocks are asynchronous. ``PEN_SLOTS`` is 4 in the built chip, and every size below is given for four slots.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - Port
     - Dir
     - Side
     - Function
   * - ``clk``
     - in
     - N
     - Core clock, 136 MHz. Scan clock (25 MHz) in test mode.
   * - ``rst_n``
     - in
     - N
     - Chip reset, active low, asynchronous assertion. Minimum length 200 ns.
   * - ``spi_sclk``
     - in
     - N
     - SPI clock, mode 0, at most 12 MHz, high and low phases at least 37 ns.
   * - ``spi_cs_n``
     - in
     - N
     - SPI chip select, active low. It falls at least 37 ns before the first rising edge of ``spi_sclk``, rises no earlier than its last falling edge, and stays high at least 37 ns.
   * - ``spi_mosi``
     - in
     - N
     - SPI data in, sampled on the rising edge of ``spi_sclk``.
   * - ``spi_miso``
     - out
     - N
     - SPI data out. Low whenever no read data is being shifted.
   * - ``vsync``
     - in
     - N
     - Display frame sync. A rising edge starts a frame when VSYNC mode is enabled. High and low phases at least 20 ns.
   * - ``irq``
     - out
     - N
     - Interrupt, active high, a registered level.
   * - ``test_mode``
     - in
     - N
     - Scan test mode. Held low in functional and BIST use.
   * - ``scan_en``
     - in
     - N
     - Scan shift enable. Held low in functional and BIST use.
   * - ``bist_done``
     - out
     - N
     - High once a memory BIST run has ended, until the next BIST start or reset.
   * - ``bist_fail``
     - out
     - N
     - High with ``bist_done`` when any macro failed.
   * - ``afex_clk``
     - in
     - W
     - X AFE forwarded clock, 25 MHz.
   * - ``afex_data[11:0]``
     - in
     - W
     - X AFE samples, two's complement, one word per clock edge. Bits [3:0] carry scan inputs 0 to 3 in test mode.
   * - ``afey_clk``
     - in
     - S
     - Y AFE forwarded clock, 25 MHz.
   * - ``afey_data[11:0]``
     - in
     - S
     - Y AFE samples, as for X. Bits [3:0] carry scan inputs 4 to 7.
   * - ``afex_ctrl[6:0]``
     - out
     - E
     - X AFE controls on ``afex_clk``: [3:0] bank, [4] sync, [6:5] gain. Bits [3:0] carry scan outputs 0 to 3 in test mode.
   * - ``afey_ctrl[6:0]``
     - out
     - E
     - Y AFE controls on ``afey_clk``, as for X. Bits [3:0] carry scan outputs 4 to 7.

Input timing
~~~~~~~~~~~~

AFE data changes between 1 ns and 9 ns after each edge of its forwarded clock at the pins, and the word launched at one edge is captured at the next edge of the opposite polarity. AFE controls change on the rising edge of their AFE clock and are valid within 22 ns of it, which leaves the AFE 18 ns of setup before the next rising edge. ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``vsync`` and ``rst_n`` are asynchronous to ``clk`` and pass two-stage synchronizers. ``spi_miso`` is valid at most 40 ns after the rising edge of ``spi_sclk`` at the pins, which leaves 43 ns of a 12 MHz period for the board and the host's setup. ``irq`` is valid at most 10 ns after the ``clk`` edge that sets it.

AFE protocol
------------

Each AFE launches one 12-bit word at every edge of its clock, cycling through its eight channels. A group of eight words, channels 0 to 7, is an instant (160 ns). The receiver drives the AFE controls from flops on the AFE clock.

Sync
   Let edge 0 be the rising edge at which the receiver raises ``ctrl[4]``. It stays high for one AFE period. The AFE launches channel 0 at the rising edge ``SYNC_LAT`` periods after edge 0, then channels 1 to 7 at the following edges, and continues with channel 0 of the next instant. ``SYNC_LAT`` is 2 to 15. The first instant after sync is instant 0 of the frame, and instants are numbered on from it.

Bank
   ``ctrl[3:0]`` selects which eight loops feed the channels. The AFE takes ``ctrl`` at each rising edge, and a bank taken at a rising edge applies to the words launched from that edge on, after the AFE's own switching time. Bank 0 is driven together with sync. Instant m's channel 0 is launched at the rising edge ``SYNC_LAT + 4m`` periods after edge 0, and the receiver drives a new bank from the rising edge one period before the launch of the first instant of that bank's period. Words are tagged with line ``{axis, bank, channel}``, where axis X is 0 and Y is 1, so lines 0 to 127 are X and 128 to 255 are Y.

Gain
   ``ctrl[6:5]`` follows ``RX_CFG.GAIN`` as held at frame start.

Bank sequence
~~~~~~~~~~~~~

Each bank has a period of discarded settling instants followed by a dwell of ``DWELL`` instants, which are correlated. The dwell of every bank starts at an instant whose number is a multiple of the common code period ``P`` (the ``CODE_PERIOD`` field of the active CFG page), because the pens send their codes without a break. With ``n_b`` the first instant of bank b's dwell:

* bank 0's period starts at instant 0, and ``n_0`` is the smallest n with n >= ``SETTLE`` and n mod P = 0,
* bank b+1's period starts at instant ``n_b + DWELL``, when the receiver selects bank b+1, and ``n_(b+1)`` is the smallest n with n >= ``n_b + DWELL + SETTLE`` and n mod P = 0,
* after bank 15's dwell the receiver tags no more words until the next frame start, and its controls keep bank 15 and the gain with sync low.

``SETTLE`` must cover the AFE's own bank switching time. Words of the previous bank that reach the receiver inside a dwell are correlated as if they belonged to the new bank. With ``SETTLE`` 0 and ``DWELL`` a multiple of P the dwells follow each other without a gap. The longest frame lasts 16 x (``SETTLE`` + P - 1 + ``DWELL``) instants plus the sync latency.

Pen code alignment
~~~~~~~~~~~~~~~~~~

A pen in slot s sends its code continuously, with chip 0 starting at every frame instant that is a multiple of its own code period ``CODE_LEN_s x CHIP_LEN_s``. The host sets P to a common multiple of the code periods of all enabled slots (1 to 256 instants), so every dwell starts at chip 0 of every pen. The carrier phase of a pen is free.

Signal processing
-----------------

The arithmetic below is exact. The reference model computes the same integers.

Reference generator
~~~~~~~~~~~~~~~~~~~

Each slot s has a 24-bit frequency word ``FW_s``, a code ``CODE_s`` of ``CODE_LEN_s`` chips (1 to 16, bit 0 first), a chip length ``CHIP_LEN_s`` in instants (1 to 256) and an enable. For instant k of a dwell (k = 0 for its first instant) the slot's reference is:

* phase ``phase_k = (k x FW_s) mod 2^24``, and ``p = phase_k[23:14]``, ``q = p[9:8]``, ``i = p[7:0]``,
* the table ``T[i] = round(2047 x sin(pi/2 x (i + 0.5)/256))`` for i = 0 to 255,
* ``sin = T[i], T[255-i], -T[i], -T[255-i]`` and ``cos = T[255-i], -T[i], -T[255-i], T[i]`` for q = 0, 1, 2, 3,
* chip ``c = +1`` if bit ``(k / CHIP_LEN_s) mod CODE_LEN_s`` of ``CODE_s`` is 1, else -1 (integer division),
* ``ref_i = c x cos`` and ``ref_q = c x sin``, both 0 for a disabled slot.

The phase and the chip restart at the first instant of every dwell, separately for each axis. All eight channels of an instant share one reference value.

Correlation
~~~~~~~~~~~

For each line and slot the dwell's samples x_k give ``I_s = sum(x_k x ref_i)`` and ``Q_s = sum(x_k x ref_q)``, each a 32-bit two's complement number, which cannot overflow because the dwell is at most 512 instants. ``I_s`` is held in accumulator macro ``2s`` and ``Q_s`` in macro ``2s+1``, at the line's address. The complex correlation of slot s is ``z_s = I_s + j Q_s``.

Unmixing
~~~~~~~~

For every line the unmixer forms four pen amplitudes from the active matrix page, with coefficient ``M[p][s] = (mr + j mi) / 16384``:

* ``zr_s = sat18(I_s >>> CORR_SHIFT)`` and ``zi_s = sat18(Q_s >>> CORR_SHIFT)``, where ``>>>`` is an arithmetic shift and ``sat18`` saturates to 18-bit two's complement,
* ``re_p = sum over s of (mr x zr_s - mi x zi_s)`` and ``im_p = sum over s of (mr x zi_s + mi x zr_s)``, exact,
* ``ar = sat18(re_p >>> 14)`` and ``ai = sat18(im_p >>> 14)``,
* with ``u = max(|ar|, |ai|)`` and ``v = min(|ar|, |ai|)``, ``amp_p = min(u + ((3 x v) >> 3), 65535)``.

The four amplitudes of a line form one AMP word, pen 0 in bits [15:0] and pen 3 in bits [63:48]. Frame f writes AMP page ``f mod 2`` (macro AMP0 or AMP1).

The 4 x 4 complex matrix models only the difference-frequency terms of a real input. The sum-frequency leakage that remains is stated in the specification for the allowed dwells and frequencies.

Peak
~~~~

For each pen p and axis, with ``y_j`` the pen's amplitude on line j = 0 to 127 of that axis (j = 8 x bank + channel):

* ``m`` is the lowest j with the largest ``y_j``, and ``y0 = y_m``,
* ``ya = y_(m-1)`` (0 when m = 0) and ``yb = y_(m+1)`` (0 when m = 127),
* ``den = 2 x y0 - ya - yb`` and ``num = 128 x (yb - ya)``,
* ``frac = 0`` when den is 0, else ``num / den`` rounded toward zero and limited to -128 to 127,
* the position is ``256 x m + frac`` (16-bit two's complement) and the amplitude is ``y0``.

Track
~~~~~

Each slot keeps a track of one pen, so the slot is the pen's identity. A pen is present when both axes' peak amplitudes are at least ``THRESH``. The track state is a history count h (0 to 2), a position, a velocity and a miss count, all cleared by reset. At each published frame, with measured position ``meas``:

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Case
     - New state
     - Reported position, flags
   * - not present
     - h = 0, misses = 0
     - ``meas``, none
   * - present, h = 0
     - pos = meas, vel = 0, h = 1, misses = 0
     - ``meas``, ACCEPTED
   * - present, h > 0, both axes within ``GATE`` of ``pred``
     - vel = sat16(meas - pos), pos = meas, h = 2, misses = 0
     - ``meas``, ACCEPTED
   * - present, h > 0, outside the gate, misses + 1 < ``MISS_LIMIT``
     - pos = pred, misses = misses + 1
     - ``pred``, none
   * - present, h > 0, outside the gate, misses + 1 >= ``MISS_LIMIT``
     - pos = meas, vel = 0, h = 1, misses = 0
     - ``meas``, ACCEPTED and RESTARTED

The prediction is ``pred = sat16(pos + vel)`` on each axis, and ``vel`` is 0 while h = 1. The gate test is ``|meas - pred| <= GATE`` on both axes, computed without overflow. ``TRACK_s.PRESENT`` is set in every row but the first, the reported miss count is the one after the update, and the position and amplitude registers are written in every row, so an absent pen reports its strongest line. The track state changes only at published frames.

Frame
-----

A frame starts at a synchronized rising edge of ``vsync`` when ``CTRL.VSYNC_EN`` is 1, or when the frame timer expires. The frame timer counts ``FRAME_PERIOD x 128`` core cycles. It restarts at every expiry, whether that start is taken or ignored, and at every ``vsync`` rising edge while ``VSYNC_EN`` is 1. A write to ``FRAME_PERIOD`` applies from the next restart. While ``CTRL.FRAME_EN`` is 0 the timer is held, and it counts a whole period from the write that sets ``FRAME_EN``. With ``VSYNC_EN`` 1 the timer therefore expires only when VSYNC has been missing for a whole period. ``STATUS.VSYNC_MISSING`` is set at every expiry while ``VSYNC_EN`` is 1, whether that start is taken or ignored, and a ``vsync`` rising edge while ``VSYNC_EN`` is 1 clears it. No frame starts while ``CTRL.FRAME_EN`` is 0, and no start is counted then.

A start is taken when no frame is acquiring or unmixing and no BIST is pending or running. Otherwise it is ignored, ``COUNTERS.IGNORED`` counts it and ``IRQ_STATUS.START_IGNORED`` is set. A taken start does the following, in order:

1. ``FRAME_COUNT`` increments. If a page swap is pending, the active CFG page changes and the request clears.
2. The loader reads the slot parameters and ``CODE_PERIOD`` from the active page.
3. The receiver settings (``RX_CFG`` and ``CODE_PERIOD``) are copied into a hold register that does not change until every started receiver has acknowledged it.
4. Each receiver that is out of reset and has acknowledged its previous start gets the start. Any other receiver is not started, and its axis is flagged in ``FRAME_ERR``.

The unmixer works through each bank of each axis as soon as its dwell has passed the correlator. When all 32 banks are unmixed, the frame has ended its acquisition, and peak, track and publication follow while the next frame may already run. Publication updates every report register in one ``clk`` cycle and sets ``IRQ_STATUS.FRAME_DONE``.

Errors
~~~~~~

A frame that has not ended its acquisition ``TIMEOUT x 128`` core cycles after its start is ended. Each axis that has not finished is flagged, and its receiver gets a soft reset pulse, which also clears its FIFO. No start is sent to that receiver until its AFE domain reports that it has left reset, and the axis stays flagged in each frame until then. An axis that dropped a sample pair on a full FIFO is flagged too. A dropped pair is flagged when the axis writes its next pair of that frame. One that holds the last sample of a dwell leaves the frame to end by its time limit. A frame with any flag is not published: ``FRAME_ERR`` holds its flags and ``IRQ_STATUS.FRAME_ERROR`` is set. An axis that was not started is also flagged as timed out when the frame ends by its time limit.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Reset
     - What it clears
     - Minimum length
   * - ``rst_n``
     - Every flop of every domain. Asserts asynchronously and leaves reset through a two-stage synchronizer in each clock domain. Macro contents are kept.
     - 200 ns, five AFE periods, so that every synchronizer sees two edges of its clock.
   * - ``CTRL.SRST_X``, ``CTRL.SRST_Y``
     - The receiver and the FIFO write side of that axis, asynchronously, and the FIFO read side and the core ends of that receiver's start and acknowledge handshake. The merge ignores that FIFO until both sides are out of reset.
     - Two ``clk`` cycles. An SPI write holds it far longer.
   * - Frame timeout
     - As ``SRST``, for each unfinished axis, for 8 ``clk`` cycles.
     - Fixed.

No port accepts a transfer while the logic behind it is in reset. Each domain leaves reset two rising edges of its clock after ``rst_n`` rises. The SPI target accepts a transaction whose ``spi_cs_n`` falls after the third rising ``clk`` edge that follows the rise of ``rst_n``, one cycle after the core has left reset, which is the first access that the port can take. At the pins a fall 30 ns after the rise of ``rst_n`` always suffices, because three periods and the 7.35 ns by which the paths of the two pins may differ add up to 29.4 ns. The target ignores a transaction whose ``spi_cs_n`` fell before the core left reset, until ``spi_cs_n`` has been high. One that starts in the cycle between may be taken either way, because ``spi_cs_n`` passes a synchronizer whose flops are still in reset at the edge on which the core leaves it. After a soft reset of a receiver, its axis takes part in the first frame that starts after ``STATUS`` shows the receiver out of reset. A receiver in reset drives ``ctrl`` low.

SPI
---

The SPI target is a mode 0 target oversampled by ``clk``. A transaction starts when ``spi_cs_n`` falls and ends when it rises. Bytes are sent most significant bit first.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Byte
     - Content
   * - 0
     - Bit 7 is 1 for a read and 0 for a write. Bits 6:4 are 0. Bits 3:0 are address bits [11:8].
   * - 1
     - Address bits [7:0], a word address.
   * - 2 (read only)
     - Dummy byte. MISO is low.
   * - next four
     - One 32-bit word, most significant byte first. The address then increments, wrapping from 0xFFF to 0, and the next four bytes are the next word.

A command with bits 6:4 not 0 is ignored to the end of the transaction. MOSI is ignored from the dummy byte of a read on. A write takes effect when the fourth byte of its word is complete, and a word cut short by ``spi_cs_n`` is dropped. MISO changes after the synchronized rising edge of ``spi_sclk``: each data bit is driven after the rising edge that precedes the edge on which the host samples it, and the first bit after ``spi_cs_n`` falls is 0. A read fetches its first word when the address byte is complete, and each next word during the word before it.

Register map
------------

Word addresses. Unlisted addresses read 0 and ignore writes. Reserved bits read 0.

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 64

   * - Address
     - Name
     - Access
     - Fields (reset value)
   * - 0x000-0x0FF
     - CFG
     - RW
     - The CFG macro, below.
   * - 0x100
     - ID
     - RO
     - 0x57504443.
   * - 0x101
     - CTRL
     - RW
     - [0] FRAME_EN (0), [1] VSYNC_EN (0), [2] SRST_X (0), [3] SRST_Y (0).
   * - 0x102
     - COMMAND
     - RW
     - Write 1 to [0] SWAP to request a page swap at the next taken frame start. Write 1 to [1] BIST_START. Reads give [0] swap pending and [1] BIST pending or running.
   * - 0x103
     - STATUS
     - RO
     - [0] frame acquiring or unmixing, [1] active page, [2] swap pending, [3] BIST pending or running, [4] X receiver in reset, [5] Y receiver in reset, [6] VSYNC_MISSING.
   * - 0x104
     - IRQ_STATUS
     - W1C
     - [0] FRAME_DONE, [1] FRAME_ERROR, [2] BIST_DONE, [3] START_IGNORED.
   * - 0x105
     - IRQ_MASK
     - RW
     - [3:0] (0). ``irq`` is the OR of the bits of IRQ_STATUS AND IRQ_MASK, registered.
   * - 0x106
     - RX_CFG
     - RW
     - [3:0] SYNC_LAT (4), [9:4] SETTLE (8), [11:10] GAIN (0), [21:12] DWELL (32). DWELL below 32 is taken as 32 and above 512 as 512. SYNC_LAT below 2 is taken as 2.
   * - 0x107
     - FRAME_PERIOD
     - RW
     - [15:0] frame timer period in units of 128 ``clk`` cycles (17715, 16.67 ms). 0 is taken as 1.
   * - 0x108
     - TIMEOUT
     - RW
     - [15:0] frame time limit in units of 128 ``clk`` cycles (2126, 2.0 ms). 0 is taken as 1. TIMEOUT applies from the next taken start.
   * - 0x109
     - UNMIX_CFG
     - RW
     - [3:0] CORR_SHIFT (8).
   * - 0x10A
     - THRESH
     - RW
     - [15:0] presence threshold (256).
   * - 0x10B
     - GATE
     - RW
     - [15:0] GATE (1024), [19:16] MISS_LIMIT (3). MISS_LIMIT 0 is taken as 1. THRESH and GATE are read as each frame is tracked, so a write during tracking may reach only some slots of that frame.
   * - 0x10C
     - FRAME_ERR
     - RO
     - Flags of the last frame that ended with an error: [0] X timeout, [1] Y timeout, [2] X overflow, [3] Y overflow, [4] X not started, [5] Y not started.
   * - 0x10D
     - COUNTERS
     - RW
     - [7:0] ignored starts, [15:8] timed-out frames, [23:16] X overflow events, [31:24] Y overflow events. A run of consecutive pairs dropped on a full FIFO counts as one event, when the axis writes its next pair of that frame. Each saturates at 255. Any write clears all four.
   * - 0x10E
     - BIST_RESULT
     - RO
     - [10:0] fail flag of each macro (ACC 0 to 7, AMP 0 and 1, CFG), [16] done, [17] fail.
   * - 0x10F
     - FRAME_COUNT
     - RO
     - [15:0] frames started.
   * - 0x110 + 4s
     - POS_s
     - RO
     - Slot s reported position: [15:0] X, [31:16] Y.
   * - 0x111 + 4s
     - AMP_s
     - RO
     - Slot s peak amplitude: [15:0] X, [31:16] Y.
   * - 0x112 + 4s
     - TRACK_s
     - RO
     - [0] PRESENT, [1] ACCEPTED, [2] RESTARTED, [7:4] misses.
   * - 0x120
     - REPORT_FRAME
     - RO
     - [15:0] FRAME_COUNT of the frame in the report, [16] a report has been published.
   * - 0x121
     - PERF_LINE
     - RO
     - [7:0] the longest time in ``clk`` cycles that the unmixer took for one line in the last frame that ended its acquisition, measured from the start of one line's computation to the start of the next. A frame ended by its time limit also updates PERF_LINE, PERF_BUSY and PERF_SPAN, from what it acquired.
   * - 0x122
     - PERF_BUSY
     - RO
     - [31:0] ``clk`` cycles with a sample at C0 in the last frame, from its first sample at C0 to its last.
   * - 0x123
     - PERF_SPAN
     - RO
     - [31:0] ``clk`` cycles from the first sample at C0 of the last frame to its last, both included.

CFG map
~~~~~~~

CFG holds two pages of 32 words, page 0 at 0x00 and page 1 at 0x20. A page holds everything that a frame reads from CFG, so a page swap changes the slot parameters and the matrix together. Words 0x40 to 0xFF are free for the host. Page 0 is active after reset. ``RX_CFG.DWELL`` and ``UNMIX_CFG.CORR_SHIFT`` are not part of a page, although the matrix depends on the dwell, so the host changes them only while ``CTRL.FRAME_EN`` is 0. Registers read back the value written, before any clamping.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Page offset
     - Content
   * - 2s
     - Slot s: [23:0] FW.
   * - 2s + 1
     - Slot s: [15:0] CODE, [19:16] CODE_LEN - 1, [27:20] CHIP_LEN - 1, [31] ENABLE.
   * - 0x08
     - [7:0] CODE_PERIOD - 1 (P, 1 to 256).
   * - 0x10 + 4p + s
     - Matrix coefficient M[p][s]: [31:16] mr, [15:0] mi, two's complement.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - CFG: unmixer, loader, host
     - One access per cycle, granted to the unmixer, then the loader, then the host. The unmixer leaves every other cycle free and the loader runs only between a frame start and the receivers' start, so a host access waits at most 34 cycles. Accesses take effect in grant order, and one requester's accesses in its own order. The loader reads the active page. A host write to the active page while frames run takes effect at an order that is free, so the host writes the idle page and then requests a swap. Writes to the idle page after a swap request race the next frame start, and the order is free.
   * - CFG: BIST
     - While BIST is pending or running, host reads of CFG return 0 and host writes are dropped.
   * - Report registers and an SPI read
     - A read transaction takes a snapshot of every report register (0x110 to 0x120) when its address byte is complete, and returns report words from that snapshot only, so a burst never mixes two frames. A publication in the same cycle as the snapshot is included in it.
   * - ACC line and the unmixer's read token
     - The token for a bank is issued only after the last sample of that bank's dwell has been written, and the line is not written again in the same frame, so the token reads the final sums.
   * - BIST start and frames
     - BIST_START sets a request. BIST starts when no frame is acquiring, unmixing, peaking or tracking and the correlator pipeline is empty. Frame starts are ignored while the request is pending and while BIST runs. BIST writes every word of every macro, so the host must rewrite CFG afterwards.
   * - Soft reset and traffic
     - Samples of that axis in the FIFO or not yet written are lost, samples already in the correlator pipeline complete, and a running frame that still needs the lost samples times out with that axis flagged. A soft reset that is set in ``CTRL`` at least 14 ``clk`` cycles after the rising edge of the axis's AFE clock that captures its last dwell word at the pins leaves that axis's frame to finish, and a nearer one may go either way. The 14 cycles follow from the RTL and the crossing constraints, and cover the receiver's path from that edge until the last pair has left the FIFO: one AFE period to the FIFO write, at most three ``clk`` periods for the pointer's crossing bound and its two synchronizer stages, and at most five cycles of arbitration in the merge, 98.8 ns in all. The rest of the axis's completion does not depend on the receiver. A start is not sent to the axis while it is in reset.
   * - IRQ_STATUS event and a write of 1 to clear
     - In the same cycle the event wins, so the bit stays set.
   * - COUNTERS event and a write
     - In the same cycle the write wins, so the counters read 0.
   * - BIST_START while BIST is pending or running
     - Ignored.
   * - Frame start and page swap
     - A swap requested before the cycle of a taken frame start applies to that frame. One requested in that cycle or later applies to the next taken start. These cycles are counted inside the chip, where a write acts two registers after the synchronized SCLK edge that completes it and a start is taken in the cycle of the synchronized ``vsync`` edge. At the pins, a swap whose last rising SCLK edge comes at least 5 ``clk`` cycles before the rising ``vsync`` edge applies to that frame. One whose edge comes at or after the ``vsync`` edge applies to the next, and one between may apply to either.

Memory BIST
-----------

Writing BIST_START runs March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0) on all 11 macros at once, through their BIST ports. Accumulator macros are written through port B and read through port A. ``MEN`` and ``BIST_MEN`` are low for a cycle on each side of a change of ``BIST_EN``. ``bist_done`` falls in the cycle after BIST starts and rises 2,567 cycles later, when the run ends. ``bist_fail`` then shows whether any macro failed, ``BIST_RESULT`` gives each macro's flag and ``IRQ_STATUS.BIST_DONE`` is set. Every macro holds 0 in every bit afterwards.

Test mode
---------

With ``test_mode`` high every macro is disabled (``MEN``, ``BIST_MEN`` and ``BIST_EN`` low), the reset synchronizers pass ``rst_n`` straight, and the AFE domains are clocked from the core clock. With ``scan_en`` low (capture) every flop runs its functional logic on the one core clock, so the SPI target, the frame control and the receivers work as in functional mode, apart from the macros, and ``afex_ctrl[6:4]`` and ``afey_ctrl[6:4]`` keep their functions. ``scan_en`` high selects shift. The eight scan chains run from ``afex_data[3:0]`` and ``afey_data[3:0]`` to ``afex_ctrl[3:0]`` and ``afey_ctrl[3:0]``.

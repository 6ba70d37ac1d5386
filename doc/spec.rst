Wapiti-PDC specification
========================

Wapiti-PDC is the pen digitizer controller of an interactive whiteboard. Two external analog front ends (AFEs) sample the X and Y loops of the panel, eight loops at a time, at 12 bits. The chip correlates every sample with the reference of each of four pen slots, separates simultaneous pens with the inverse Gram matrix that the host supplies, finds each pen's strongest line on each axis, interpolates it to 1/256 of a loop pitch and keeps each pen's identity from frame to frame. The host reads the positions over SPI. The chip is built in IHP SG13G2 with the kit's standard cells, SRAM macros and I/O cells.

What is seen at the pins and registers, including the arithmetic, is given in the interface manual. This document gives the design behind it: the pipeline, the frame, clocking and resets, test modes, memories, units, floorplan and power, with the sizes and margins that follow from them.

Design
------

The chip is implemented flat as one level, ``wapiti``. The top module ``wapiti_chip`` holds the pad ring and one instance of ``wapiti_core``. A flat layout of about 32,000 cells and 11 macros needs no port or IR budgets between levels.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Names
   * - Clocks in every SDC
     - ``clk`` (core), ``afex_clk``, ``afey_clk``
   * - Timing modes
     - ``func``, ``shift``, ``capture``
   * - Port prefixes
     - ``afex_`` X AFE, ``afey_`` Y AFE, ``spi_`` host, and ``clk``, ``rst_n``, ``vsync``, ``irq``, ``test_mode``, ``scan_en``, ``bist_done``, ``bist_fail``
   * - Sizing parameter
     - ``PEN_SLOTS`` in the package ``wapiti_pkg``, 4 in the built chip
   * - Sign-off configuration
     - ``signoff/wapiti.toml``, which includes the locked limits

``PEN_SLOTS`` sets the number of reference generators, the lanes and accumulator macros (``2 x PEN_SLOTS``), the unmixer's real multipliers (``ceil(PEN_SLOTS^2 / 8)``), the amplitude field in an AMP word (``floor(64 / PEN_SLOTS)`` bits) and the CFG map. Four slots give two multipliers, 16-bit amplitudes and the required 11 SRAMs. Five slots do not fit (design review, finding R10), and a change to three slots would revise the floorplan before layout.

BIST runs on the functional clocks at the functional period, so the ``func`` mode times it.

Signal path
-----------

Each AFE sends one 12-bit word on each edge of its 25 MHz clock (50 MS/s), cycling through its eight channels, so one instant of eight words lasts 160 ns. A bank select on the AFE controls picks which eight loops feed the channels. Sixteen banks give 128 lines per axis and 256 in all, addressed as ``{axis, bank, channel}``.

The receiver (``afe_rx``) captures both edges, counts channels from the sync latency, sequences the banks as the interface manual gives in "Bank sequence", discards the settling instants and tags each word with its line and the first and last instants of its dwell. Two words per AFE clock enter the sample FIFO together. The merge takes one sample per core cycle from the two FIFOs in turn.

Pipeline
~~~~~~~~

Cycles are counted from the FIFO read.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - C0
     - The merge pops a sample into the sample register (sample, line, axis, tags), or a token of the unmixer.
   * - C1
     - One copy of the sample register per lane channel. Each ``ref_gen`` steps the phase and chip of the sample's axis once per instant, or restarts them on the first instant of a dwell, and folds the phase.
   * - C2
     - ``ref_gen`` registers cosine and sine times the chip (signed, magnitude at most 2047).
   * - C3
     - Each lane presents the line to port A of its accumulator macro. Multiplier stage 1.
   * - C4
     - Port A data is registered beside the macro. Multiplier stage 2 gives the product.
   * - C5
     - The sum is the product alone on the first instant of the dwell, else the read data plus the product.
   * - C6
     - Port B writes the sum.

A sample therefore reaches its accumulator write within 7 cycles of the FIFO read, and the add with its first-sample clear is one cycle. All eight channels of one instant share one reference value. The phase and chip restart at every dwell, and every dwell starts on a multiple of the common code period P (interface manual, "Pen code alignment"), so every bank sees the same reference waveforms against the same pen chips and one matrix serves every line (design review, findings R1 and S1).

The sample register and the four reference buses fan out to eight multipliers and eight macros, which carry 256 bits of read-modify-write every cycle. The copy of the sample register per lane channel at C1 keeps that fan-out inside each channel.

Sizes and margins
~~~~~~~~~~~~~~~~~

Throughput
   The two AFEs deliver 2 x 50 MS/s = 100 MS/s. At 136 MHz (7.35 ns) one sample per cycle makes the correlator 100 MS/s x 7.35 ns = 73.5% busy at full rate. Unmixer tokens add 16 cycles per bank pair, 2.3% of the shortest bank period of 696 cycles.

Accumulator width
   A dwell has at most 512 instants, and each product is at most 2048 x 2047 in magnitude, so a sum is at most 512 x 2048 x 2047 = 2,146,435,072, which is 2^31 - 2^20 and fits a 32-bit two's complement word without overflow in either sign.

Read and write on one line
   A line returns only after the other seven channels of its AFE, at least 8 cycles later, while its read at C3 and write at C6 are 3 cycles apart. The read of one instant therefore never meets the write of the previous one, and no bypass is needed. A testbench assertion holds the distance.

FIFO
   Each FIFO holds 8 pairs of 33 bits (two samples, pair index, bank and tags). A pair arrives every 40 ns (5.4 cycles) on each axis, and the merge serves a waiting pair within 3 cycles (the other axis's pair and one token), so the FIFO stays near empty. The pointer synchronizers add about 3 cycles of latency, well inside the depth. A pair that meets a full FIFO is dropped and flagged (interface manual, "Errors").

Unmixing and reporting
----------------------

The unmixer (``unmix``) works through each bank as its dwell completes. It asks the merge for a slot, which carries a read-only token down the pipeline in place of a sample. The token for a bank is issued only after the last sample of that dwell has been written at C6, and the line is not written again in the frame, so the token reads the final sums. The lanes hold the eight read words and return them over one 32-bit bus, one word every four cycles, which is the rate at which the unmixer uses them.

Unmixer time
   A line needs the 4 x 4 complex matrix times four complex correlations, 16 complex products of 4 real products each. Two real multipliers take 2 cycles per coefficient, so a line takes 16 x 2 = 32 cycles. The 16 coefficients are read from CFG one in two cycles, and the eight correlation words arrive one in four cycles, which both fit the same 32 cycles.

Unmixer load
   Both axes finish a bank in one bank period, so the unmixer needs 2 x 8 x 32 = 512 cycles per bank period. The shortest bank period is a dwell of 32 instants with no gap, 32 x 160 ns = 5.12 us = 696 cycles. The margin is 184 cycles (26%). Five slots would need 50 cycles per line and 800 per bank period, which is why they do not fit.

Amplitudes
   The four 16-bit amplitudes of a line form one 64-bit word. Frame f writes AMP page f mod 2, so peak and track of one frame read one macro while the next frame's unmixer writes the other.

Peak and track time
   A frame start is taken while peak and track of the previous frame still run, and frame f's page is written again by frame f + 2. Frame f + 1 can last only 128 cycles, when a time limit of one unit ends it, and the soft reset that the limit gives both receivers keeps them from frame f + 2 until about 146 cycles after frame f's acquisition end. Frame f + 2 then completes its first bank after its start and sync latency and one shortest dwell (696 cycles), about 880 cycles after frame f's acquisition end, and the unmixer writes the first line of that bank about 80 cycles later. Frame f + 2 therefore writes frame f's page no earlier than about 960 cycles after frame f's acquisition end, and ``peak_find`` must have read the page by then. By the fixed sequences of ``peak_find`` (131 cycles an axis scan and up to 15 a pen) and ``track`` (20 cycles), its reads end at most 370 cycles after the acquisition end, and ``track`` publishes at most 405 cycles after it, when every pen's interpolation takes the longest division. The budget of about 960 cycles therefore holds with 590 cycles to spare. A simulation of the workload run with probes on the last AMP read and on publication, which are not part of the testbench, reached both bounds, 370 and 405 cycles.

Sum-frequency leakage
~~~~~~~~~~~~~~~~~~~~~

The correlation of a real input with a complex reference contains a difference-frequency term and a sum-frequency term. The 4 x 4 matrix models only the difference terms, so the sum terms leak through the unmixer. For a slot with a one-chip code (CODE_LEN 1), the sum term of a pen at frequency f_p in the correlation of slot s, relative to the wanted term, is at most ``1 / (DWELL x |sin(pi x (f_s + f_p) x 160 ns)|)``, because the sum of DWELL unit phasors that advance by 2 pi (f_s + f_p) x 160 ns per instant is at most ``1 / |sin(pi (f_s + f_p) 160 ns)|`` in magnitude, while the wanted term grows with DWELL. The term itself vanishes when (f_s + f_p) x DWELL x 160 ns is an integer that is not a multiple of DWELL. Evaluated for equal slot and pen frequencies:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - f_s = f_p
     - DWELL 32
     - DWELL 128
     - DWELL 512
   * - 50 kHz
     - 62%
     - 16%
     - 3.9%
   * - 100 kHz
     - 31%
     - 7.8%
     - 1.9%
   * - 200 kHz
     - 16%
     - 3.9%
     - 1.0%

These are bounds on the raw correlation before unmixing, for uncoded slots. The leakage after unmixing, for coded slots and for pens off the 1/T_dwell grid, is given by the analyses in the reference model document.

Frame
-----

A frame starts at the synchronized rising edge of ``vsync``, or at the frame timer. The rules for taking or ignoring a start, and the steps of a taken start, are in the interface manual, "Frame". In short, the page swap takes effect, the loader reads the slot parameters and ``CODE_PERIOD`` from the active page into the ``ref_gen`` registers, the receiver settings are copied into the hold register, and each receiver that is out of reset and has acknowledged its previous start receives the start through a toggle synchronizer. The receivers start only after the loader has finished, so no sample is tagged before its reference is loaded.

Longest frame
~~~~~~~~~~~~~

By the bank-sequence rule the first dwell starts at ``n_0 = P x ceil(SETTLE / P)`` and each bank period is ``P x ceil((DWELL + SETTLE) / P)`` instants, so acquisition ends at instant ``n_0 + 15 x period + DWELL``. When DWELL is a multiple of P this is ``16 x (DWELL + P x ceil(SETTLE / P))``. An exhaustive evaluation of the rule over every legal P (1 to 256), DWELL (32 to 512) and SETTLE (0 to 63) gives the longest acquisition as 12,288 instants (P 256, DWELL 512, SETTLE 1 or more), 12,288 x 160 ns = 1.966 ms.

Around it come the loader (about 12 cycles), the start toggle into the AFE domain (about 3 AFE periods), the sync latency (at most 16 AFE periods, 640 ns) and the tail after the last dwell (FIFO, pipeline and the last bank's 512 unmixer cycles, about 530 cycles or 3.9 us). These add about 4.8 us (estimate), so the longest frame lasts about 1.971 ms from its start to the end of its acquisition.

With no gap between dwells (SETTLE 0 and DWELL 512, a multiple of P) acquisition lasts 16 x 512 x 160 ns = 1.31 ms.

Frame timeout
~~~~~~~~~~~~~

``TIMEOUT`` counts units of 128 core cycles (940.8 ns). Its reset value 2126 gives 2126 x 940.8 ns = 2.0001 ms, which exceeds the longest frame of about 1.971 ms by 29 us (1.5%). The reset value therefore covers every legal setting as long as the AFE clocks are no more than about 1.4% below 25 MHz. A timeout ends the frame, flags each unfinished axis, gives its receiver a soft reset pulse of 8 cycles (which also clears its FIFO) and holds back further starts to that receiver until its AFE domain reports that it has left reset and it has acknowledged its previous start (design review, findings R5 and S3).

CFG and the host
----------------

CFG is one single-ported 256 x 32 macro. Each of its two pages holds everything that a frame reads from it: the slot parameters, ``CODE_PERIOD`` and the matrix. A swap therefore changes them together (design review, finding S2). The arbiter grants the unmixer first, then the loader, then the host. A granted read returns its data two cycles later.

Host wait
   The unmixer requests at most every other cycle, so while it runs the host waits at most one cycle. The loader runs only between a frame start and the receivers' start, when no frame is unmixing, so the two never compete. The host therefore waits longest when its request meets the loader's burst, at one word a cycle. The stated bound of 34 cycles is the longest burst that the CFG map allows (a whole page of 32 words) plus two cycles for the request and the grant. At four slots the loader reads nine words, so the bound has ample margin.

Dummy byte
   An SPI read of CFG has one dummy byte between its address and its data. At 12 MHz the byte lasts 8 x 83.3 ns = 667 ns, 90 core cycles. The host's fetch needs about 3 cycles for the synchronized SCLK edge, at most 34 cycles of wait, 2 cycles of read latency and 1 cycle to load the shift register, 40 cycles in all, which leaves 50 cycles of margin (design review, finding R7).

Report snapshot
   A read transaction takes a snapshot of the report registers when its address byte is complete, so a burst over 0x110 to 0x120 never mixes two frames.

Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Clock
     - Period
     - Source and reach
   * - ``clk``
     - 7.35 ns
     - Pad on the north side. Every core flop, the macros, and in test mode the AFE domains. 40 ns in shift and capture.
   * - ``afex_clk``
     - 40 ns
     - Forwarded by the X AFE, west side. X receiver and the write side of its FIFO.
   * - ``afey_clk``
     - 40 ns
     - Forwarded by the Y AFE, south side. Y receiver and the write side of its FIFO.

The three clocks are asynchronous. Every crossing is listed below, and each synchronizer is a ``sync_bit`` or ``reset_sync`` wrapper.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Crossing
     - Scheme
   * - Sample FIFOs
     - Gray-coded pointers through two-stage synchronizers, both directions.
   * - Frame start into each AFE domain
     - Toggle synchronizer. The AFE domain answers with an acknowledge toggle when it has captured the settings. A new start waits for the acknowledge, so two toggles never cancel while an AFE clock is stopped.
   * - Receiver settings
     - Hold register in the core, loaded at frame start and unchanged until the started receivers acknowledge. The AFE domain captures only the hold register (design review, finding R8).
   * - AFE domain in reset
     - ``sync_bit`` of each AFE domain's reset into ``clk``, read as status and by the merge.
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``vsync``, ``rst_n``
     - Two-stage synchronizers with a written maximum delay of one core period (7.35 ns) from the pin.

Timing budgets
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Path
     - Budget
   * - Core
     - 7.35 ns, setup uncertainty 0.22 ns, hold 0.05 ns, 5% derate, slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners.
   * - Macro read and write
     - Clock-to-output into a flop beside the pins. Macro clock about 0.8 ns (slow) ahead of its flops.
   * - AFE data
     - Valid 1 ns to 9 ns after each edge of the AFE clock at its pin. Capture flops near their pads on a short clock branch. Hold checked for both edges at both corners.
   * - AFE controls
     - Output delay 18 ns on the AFE's own clock, against the pin.
   * - SPI out
     - MISO changes after the synchronized rising edge of SCLK, at most 40 ns after that edge at the pins.
   * - ``irq``
     - Written maximum delay of 10 ns from its flop's clock to the pin.

Pad delays below come from the kit's I/O Liberty at the slow corner, read at the loads stated. They are estimates until the routed design is timed.

Macro clock advance
   The macros' address inputs need up to 0.85 ns of hold at the slow corner and their data and mask inputs up to 1.03 ns (1.05 ns on the 256 x 64 macro), against 0.34 to 0.40 ns at the fast corner (kit Liberty). With a balanced tree about 600 macro inputs would need delay cells, against the 8% hold-buffer limit (design review, finding R6). The clock tree therefore reaches every macro about 0.8 ns (slow) ahead of its flops. Each memory's clock pins, the BIST clocks among them, hang on one ``sg13g2_buf_8`` in the first row beyond its halo, fed from the level of its group tree whose arrival gives that lead. The hold still needed at slow is 1.05 + 0.05 - 0.8 = 0.30 ns, which the launching flop's clock-to-output (0.24 to 0.41 ns at slow) and its wire mostly cover, and hold repair adds the rest on the few short paths. The advance scales with the tree's cells to about 0.35 ns at fast (estimate, the same ratio as the stagger step), which leaves 0.40 + 0.05 - 0.35 = 0.10 ns to cover. On the read side the macro's clock-to-output (5.15 to 5.39 ns at slow) starts 0.8 ns earlier, so the read data reaches its flop about 4.6 ns after the flop's clock and leaves about 2.5 ns before derate. Paths into the macros lose the same 0.8 ns. Address and data have negative setup, and ``MEN`` and ``WEN`` need up to 0.97 ns, which leaves 7.35 - 0.22 - 0.8 - 0.97 = 5.36 ns for their flop and wire.

AFE data
   A word launched at one edge is captured at the next edge of the opposite polarity, 20 ns later at the pins. Setup has 20 - 9 = 11 ns less the pad and branch differences. Hold has 1 ns, less the excess of the clock's delay to the capture flop over the data's. The input pad's falling delay (0.68 ns and more at slow) is about 0.6 ns longer than its rising delay (0.13 ns and more), so for the falling-edge capture, where the clock passes the pad falling and new data may pass it rising, the clock branch may exceed the data wire by only about 0.3 ns (estimate). This is why the capture flops sit beside their pads on a short branch.

AFE controls
   An output delay of 18 ns on the 40 ns AFE clock leaves 40 - 18 = 22 ns from the rising clock edge at its pin to the control at its pin. The path holds the clock input pad (under 0.4 ns on its rising edge), the receiver's clock branch, the control flop's clock-to-output (about 0.4 ns), a buffered wire of up to about 2 mm to the east pads and the output pad (4.6 ns into 12 pF with the 16 mA cell). The fixed parts take about 5.5 ns and leave about 16 ns for the branch and the wire (estimate). The control flops stay in their receiver, on its compact clock branch, so that all port registers of one AFE clock lie together (design review, finding R12).

SPI MISO
   Counted from the rising SCLK edge at its pin: the written input bound of 7.35 ns (input pad included) brings it to the first synchronizer stage, which takes it at the next core edge, up to 7.35 ns later. The second stage and the MISO register, whose input the edge detector drives without a register of its own, take two more core cycles (14.7 ns). The MISO register's clock pin to the ``spi_miso`` pin has a written bound of 7.6 ns (the output pad takes about 5.6 ns of it into 12 pF). That gives 7.35 + 7.35 + 14.7 + 7.6 = 37.0 ns, and about 40 ns with the core clock's insertion delay. That exceeds the 41.7 ns low half of a 12 MHz SCLK less the host's setup, which is why MISO changes after the rising edge and is sampled by the host at the next rising edge (design review, finding R3). The host then has 83.3 - 40 = 43 ns for board flight and its own setup. MISO changes no earlier than two core cycles after the edge, which covers the host's hold. The first bit after ``spi_cs_n`` falls is a fixed 0.

SPI inputs
   Each SCLK phase lasts at least 37 ns, five core cycles, so the edge detector sees every level for at least two samples after the synchronizer's uncertainty of one cycle. MOSI changes at the falling edge and is stable for at least 37 ns before the rising edge, so its own synchronized copy is settled when the synchronized edge is detected.

Interrupt
   ``irq`` has 10 ns from its flop's clock to the pin. The output pad takes 4.6 ns into 12 pF, so the flop is placed near its north pad, with about 5 ns for clock latency, clock-to-output and wire (estimate).

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Reset
     - Action
     - Minimum length
   * - ``rst_n``
     - Asserts asynchronously in every domain and leaves reset through a ``reset_sync`` in each (core, X AFE, Y AFE). Macro contents are kept.
     - 200 ns
   * - ``CTRL.SRST_X``, ``CTRL.SRST_Y``
     - Asserts that AFE domain's reset asynchronously through its ``reset_sync``, so it works with the AFE clock stopped. Clears the FIFO's read side and the core ends of that receiver's toggles synchronously. The merge ignores that FIFO until both sides are out of reset.
     - 2 ``clk`` cycles
   * - Frame timeout
     - As the soft reset, for each unfinished axis.
     - 8 ``clk`` cycles, fixed

``rst_n`` lasts at least 200 ns, five AFE periods, so that every synchronizer sees at least two edges of its clock while the reset is held, with margin for an AFE clock that starts late. An AFE domain whose clock is stopped when ``rst_n`` rises stays in reset until its clock gives two edges, and the core sees it as in reset until then.

The soft reset's two cycles match the latency of the synchronizer that reports the AFE domain's reset to the core. The soft reset level covers the merge's ignore until the synchronized status takes over, so the ignore has no gap. An SPI write holds the bit for as long as the host wants, and the timeout pulse lasts 8 cycles.

No port accepts a transfer while the logic behind it is in reset. A receiver in reset drives its controls low and writes nothing. The SPI target ignores a transaction that is in progress when the core leaves reset, until ``spi_cs_n`` has been high. In test mode every ``reset_sync`` passes ``rst_n`` straight from the pin.

Test modes
----------

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Mode
     - Entry
     - Clocks
   * - Functional
     - ``test_mode`` 0
     - ``clk`` 136 MHz, AFE clocks 25 MHz
   * - BIST
     - ``test_mode`` 0, ``COMMAND.BIST_START`` over SPI
     - ``clk`` 136 MHz, macros through their BIST ports
   * - Shift
     - ``test_mode`` 1, ``scan_en`` 1
     - ``clk`` 25 MHz, four staggered group clocks
   * - Capture
     - ``test_mode`` 1, ``scan_en`` 0
     - ``clk`` 25 MHz, every flop on one edge

Memory BIST
~~~~~~~~~~~

``mbist`` runs March C- on all 11 macros at once through their BIST ports. Ten operations per address take 2,560 cycles for 256 addresses. With one cycle each to clear the collars, enter BIST mode, leave it and exit, and three to drain the last reads, ``bist_done`` is low for 2,567 cycles. One sequencer broadcasts the address, operation and pattern bit to a collar in each memory wrapper, which registers the broadcast near its macro, expands the pattern to the word width, compares the read data and keeps a fail flag. The broadcast keeps the nets that cross the accumulator rows few (design review, finding R11). BIST starts only with frames stopped and the pipeline empty, and it holds ``MEN`` and ``BIST_MEN`` low for one cycle on each side of a change of ``BIST_EN``, as the macro's datasheet requires (design review, finding R4). Every macro holds 0 afterwards, so CFG must be written again.

Scan
~~~~

Every flop is a scan flop, the synchronizers' and the DDR capture flops included. The eight chains run from the scan inputs on the AFE data pins to the scan outputs on the AFE control pins.

.. list-table::
   :header-rows: 1
   :widths: 12 24 24 12 28

   * - Chain
     - Scan in
     - Scan out
     - Group
     - Length
   * - 0
     - ``afex_data[0]``
     - ``afex_ctrl[0]``
     - 0
     - 972
   * - 1
     - ``afex_data[1]``
     - ``afex_ctrl[1]``
     - 0
     - 972
   * - 2
     - ``afex_data[2]``
     - ``afex_ctrl[2]``
     - 1
     - 1,031
   * - 3
     - ``afex_data[3]``
     - ``afex_ctrl[3]``
     - 1
     - 1,030
   * - 4
     - ``afey_data[0]``
     - ``afey_ctrl[0]``
     - 2
     - 991
   * - 5
     - ``afey_data[1]``
     - ``afey_ctrl[1]``
     - 2
     - 991
   * - 6
     - ``afey_data[2]``
     - ``afey_ctrl[2]``
     - 3
     - 935
   * - 7
     - ``afey_data[3]``
     - ``afey_ctrl[3]``
     - 3
     - 934

Chains 2k and 2k + 1 form group k. Each group holds 20 to 30% of the scan flops (24.7, 26.2, 25.2 and 23.8% of 7,856 in the placement recorded as ``place_scan_input_gate``, with the chain lengths above). The group of every instance is a table in ``wapiti_core``: groups 0 and 1 hold the lanes and references of the north lane channel, groups 2 and 3 those of the south one, and the other units are shared out so that each group holds about a quarter of the flops. Whether each phase's current is spread widely enough is judged by the shift IR check (final layout checks). The chains are stitched by group and location after placement, and no chain leaves its group, so shift paths see no stagger.

``scan_stagger`` gives each group its shift clock in shift and the plain clock otherwise. Groups 0 and 1 take the rising edge of ``clk``. Groups 2 and 3 take its falling edge, through an inverter (``sg13g2_inv_1``) and the kit's clock gate (``sg13g2_slgcp_1`` in ``clock_gate``), so they shift half a period (20 ns) later at every corner. Groups 1 and 3 follow groups 0 and 2 by one step D, a chain of 15 delay cells (``sg13g2_dlygate4sd3_1``, parameter ``STEP_CELLS``), so group 3 takes the gated clock delayed by D. The groups therefore shift at about 0, D, 20 and 20 + D ns of the 40 ns period, plus the clock pad and tree. D follows the cells, which the kit Liberty gives about 0.57 ns at the slow corner and 0.25 ns at the fast corner at light load. After the clock tree stage (``make cts``, placement parasitics, 5% derates, early arrivals) the multiplexers switch at 0.75, 9.88, 22.56 and 31.51 ns (slow) and 0.41, 4.40, 21.22 and 24.98 ns (fast), and the median flop of each group at 2.82, 12.07, 24.65 and 33.53 ns (slow) and 1.34, 5.36, 22.15 and 25.89 ns (fast). The step at the multiplexers is 9.13 ns from group 0 to 1 and 8.95 ns from group 2 to 3 at the slow corner, and 3.99 and 3.76 ns at the fast corner. Group 2 follows group 0 by more than half a period because the clock pad's fall delay is longer than its rise. The step and edges on the routed tree are to be measured.

The earlier stagger gave group k the clock delayed by k x D. At the fast corner D shrinks to about 40% of its slow value, so groups 0, 1 and 2 switched within one 10 ns window, and the shift IR check of run ``closing_6`` gave 2.39% on ``VDD`` and 2.21% on ``VSS`` at the fast corner against the 2% limit (1.81% on both rails at the slow corner). No step of delay cells serves both corners. Two groups per window at the fast corner need a step of at least 5.5 ns there, which is about 13.8 ns at the slow corner and places group 3 beyond the 40 ns period. With groups 2 and 3 half a period later, any 10 ns window holds at most two groups at either corner. The inverted clock alone would not do, because the group multiplexers would then make an extra edge on each change from capture to shift: with ``clk`` low the inverted input is high, so the multiplexer output would rise when shift is selected and shift those groups once more than the others. The clock gate removes that edge. The shift IR check on the database of the clock tree stage, with placement parasitics, gives 1.74% on ``VDD`` (window of groups 0 and 1) and 1.80% on ``VSS`` (window of groups 2 and 3) at the fast corner, and 1.26% and 1.70% at the slow corner (estimate without routing or the ECO stage). The shift IR check of the next routed run decides.

``scan_en`` changes only while ``clk`` has been low for a whole period (40 ns), so the delayed copy of ``clk`` is low too. The gate's latch is transparent while its clock input, the inverted ``clk``, is low, that is while ``clk`` is high, and it then takes the shift term (``test_mode`` and ``scan_en``). Its test input ``SCE`` is tied low. The gated clock therefore stays low from a capture pulse until the first shift pulse, and high from the last shift pulse until the next capture pulse. At each change of ``scan_en`` every multiplexer input is settled, and no group clock rises:

.. list-table::
   :header-rows: 1
   :widths: 12 20 28 20 20

   * - ``scan_en``
     - ``clk`` and its delayed copy
     - Gated clock and its delayed copy
     - Group clocks 0 and 1
     - Group clocks 2 and 3
   * - Rises
     - 0
     - 0, the latch holding 0 from the last capture pulse
     - Stay 0
     - Stay 0
   * - Falls
     - 0
     - 1, the latch holding 1 from the last shift pulse
     - Stay 0
     - Fall

The first shift pulse then shifts groups 0 and 1 on its rising edge, which also opens the latch, and gives groups 2 and 3 their first rising edge when it falls. From there every group takes exactly one edge per shift pulse. When ``scan_en`` falls, groups 2 and 3 fall with it, which clocks nothing, since the only falling-edge flops, the receivers' DDR capture flops, are in groups 0 and 1. The receivers must therefore stay in those two groups. The capture pulse's rising edge captures on every group and its falling edge on the falling-edge capture flops, as in functional mode, and the latch takes 0 while the pulse is high. After power-up the latch is unknown until ``clk`` has been high once with ``scan_en`` low, so at least one such pulse must come before the first shift (integration notes, "Scan").

In every mode the gate's enable is a constant under case analysis (``test_mode`` 0 in ``func``, both test pins 1 in ``shift``, ``scan_en`` 0 in ``capture``), so the timer has no clock gating check on it and no exception is needed. The gate is a latch, so scan replacement and stitching leave it alone, and the clock tree stage treats its net like the delay steps, without a tree or a clone, because it lies ahead of the group multiplexers.

In test mode the X AFE domain takes group clock 0 and the Y AFE domain group clock 1 through ``clock_mux``. The domain's own tree then comes on top of the group tree's depth, so the clock tree stage feeds each multiplexer's test input from a buffer of its own on the level of the group tree that brings the capture-mode arrival of every register nearest the mean (the 1.2 ns port skew limit of capture mode); in functional mode the input is unused. Clock gates take ``scan_en`` on their ``SCE`` pin, apart from the stagger's own gate. The DDR capture flops on the falling edge may sit in a chain with rising-edge flops, because each hop between the edges then has half a period (20 ns). No chain ends on a synchronizer's first stage, so that no path to a pad starts at a flop that can be metastable in functional mode.

In shift the macros are off by ``test_mode`` and the clock gate enables are overridden by ``SCE``, so paths into them are excluded in ``shift`` with that reason and a testbench assertion. The scan port registers of each group are clocked on the group's own edge on purpose, so the scan port registers of all four groups are listed as timing offsets, one entry per group with its edge as the reason (design review, finding R12).

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 18 32

   * - Name
     - Macro
     - Count
     - Size (um)
     - Content
   * - ACC
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 8
     - 702.83 x 136.97
     - One I or Q component per line and slot (macro 2s is I, 2s + 1 is Q). Port A reads, port B writes.
   * - AMP
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 2
     - 784.48 x 118.78
     - Four 16-bit pen amplitudes per line. AMP0 and AMP1 alternate between frames.
   * - CFG
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 1
     - 416.64 x 118.78
     - Two pages of slot parameters, ``CODE_PERIOD`` and matrix, and words free for the host.

Sizes are from the kit's LEF. Timing from the kit's Liberty, slow and fast:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Slow (1.08 V, 125 C)
     - Fast (1.32 V, -55 C view)
   * - Clock to output
     - 5.15 to 5.39 ns
     - 1.87 to 1.96 ns
   * - Address hold
     - up to 0.85 ns
     - up to 0.34 ns
   * - Data and mask hold
     - up to 1.03 ns (1.05 ns AMP)
     - up to 0.40 ns
   * - Address and data setup
     - negative
     - up to 0.11 ns
   * - ``MEN``, ``WEN`` setup
     - up to 0.97 ns
     - up to 0.51 ns

The kit ships the macros' fast view at -55 C only, and it stands in for the fast corner at -40 C.

Every read port drives a flop beside its pins with no logic between. ``A_DLY`` and ``B_DLY`` are tied high, and the mask inputs are all ones. Every wrapper forces ``MEN``, ``BIST_MEN`` and ``BIST_EN`` low while ``test_mode`` is high, because the macro takes all its inputs, its clock included, from the BIST port when ``BIST_EN`` is high, so holding ``MEN`` low alone would not stop accesses during shift (design review, finding R4). The supply pins ``VDD!`` and ``VDDARRAY!`` both connect to core ``VDD``.

Units
-----

Cell budgets are the plan's estimates. The synthesized counts by module are in the trial synthesis record in runs/ (38,624 logic cells at four slots).

.. list-table::
   :header-rows: 1
   :widths: 18 20 36 10 8 8

   * - Unit
     - Module
     - Function
     - Clock
     - Budget
     - Count
   * - Receiver
     - ``afe_rx``
     - DDR capture, channel count, bank sequencing and settling, AFE controls, FIFO write side
     - AFE
     - 1,000 each
     - 2
   * - Sample FIFO
     - ``sample_fifo``
     - Asynchronous FIFO of 8 pairs, Gray pointers
     - AFE, clk
     - 600 each
     - 2
   * - Merge
     - ``sample_merge``
     - Round robin over the two FIFOs, unmixer tokens, C0 register
     - clk
     - 400
     - 1
   * - Reference
     - ``ref_gen``
     - Per-axis phase accumulator and chip sequencer, quarter-wave cosine and sine
     - clk
     - 1,500 each
     - 4
   * - Lane
     - ``corr_lane``
     - 12 x 12 signed multiply, read-modify-write of one accumulator macro, read hold register
     - clk
     - 1,000 each
     - 8
   * - Unmixer
     - ``unmix``
     - 4 x 4 complex matrix times each line's correlations, amplitudes to AMP
     - clk
     - 5,000
     - 1
   * - Peak
     - ``peak_find``
     - Strongest line per pen and axis, three-point interpolation
     - clk
     - 2,500
     - 1
   * - Track
     - ``track``
     - Pen identity, constant-velocity prediction, gate, reports
     - clk
     - 3,000
     - 1
   * - Host
     - ``spi_target``, ``regs``
     - SPI target oversampled by ``clk``, registers, snapshot, interrupt
     - clk
     - 2,500
     - 1
   * - Frame
     - ``frame_ctrl``
     - VSYNC, frame timer, start and timeout, slot parameter loader
     - clk
     - 800
     - 1
   * - BIST
     - ``mbist``, ``bist_collar``
     - March C- sequencer and a collar in each memory wrapper
     - clk
     - 1,500
     - 1

The budgets add up to 32,900 cells, against the plan's round figure of 32,000 and the limit of 64,000.

The built chip keeps four pen slots. The requirements fix 11 SRAMs, with eight ACC macros that hold one I or Q component each, and a sustained four-pen workload. Three slots would give nine SRAMs and three pens, which cuts function. The planned size is therefore about 38,500 logic cells at four slots, as the trial synthesis gives (38,521 cells, buffers and ties aside, in the sign-off size figure of run ``full_pass_3``; the trial synthesis record in runs/ has the counts by module). The 32,000 of the requirements is an estimate, and no unit is padded or cut to meet it. Wrappers hold every kit cell that the RTL names: ``acc_ram``, ``amp_ram``, ``cfg_ram`` (with the CFG arbiter), ``clock_gate`` (``sg13g2_slgcp_1``), ``sync_bit``, ``reset_sync``, ``clock_mux`` and ``scan_stagger``.

Floorplan
---------

The outline is derived from the trial synthesis at 52% utilization, and it is fixed at RTL freeze. The RTL is frozen at its last change, commit 9576c33, because neither full pass calls for an RTL change (runs/second_full_pass.rst). The synthesis of the second pass gives 795,422 um2 of cells over 1,517,110 um2 of core less macros, halos and keep-out (52.4%), in the same die of 2,486 um and core of 1,723.68 um. The figures below come from the flow run recorded as ``place_scan_input_gate`` in the runs table (the trial synthesis record in runs/).

Utilization is the synthesized standard-cell area, scan flops included, over the core area less the macros with their halos and the keep-out. Note that the sign-off figure ``utilisation_pct`` counts macros as used area, so it reads higher.

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - Item
     - Derivation
     - Value
   * - Standard cells, scan flops included
     - trial synthesis, ABC buffers left out
     - 0.783 mm2
   * - Macros (kit LEF)
     - 8 ACC (702.83 x 136.97 um), 2 AMP (784.48 x 118.78 um), 1 CFG (416.64 x 118.78 um)
     - 1.006 mm2
   * - Macros with 20 um halos, and the keep-out
     - halos clipped at the core edge
     - 1.454 mm2
   * - Core
     - square, cells over the free area at 52%
     - 1,723.68 um, 2.971 mm2
   * - Free area
     - core less macros, halos and keep-out
     - 1.517 mm2
   * - Utilization
     - 0.783 / 1.517
     - 51.6%
   * - Die
     - core plus 380 um on each side
     - 2,486 um square

The band of 380 um between core and die edge holds the core ring and pad straps (60 um), the 180 um pad cells, the 70 um bond pads outside them and a 70 um seal-ring offset. The pad ring alone would need 2,240 um on the east side (20 pads of 80 um, two 180 um corners, bond pads and seal ring), so the core sets the die. The first cut of the plan (a 1,600 um core in a 2,100 um die) assumed 32,000 cells of 18 um2 and left out the bond pads and the seal ring.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Region
     - Place (core coordinates, origin south-west)
   * - ACC block
     - Four rows of two macros, one slot per row, its I macro west and its Q macro east. The west column starts at x 40 and the east column is flush with the core's east side, which leaves a centre gap of about 280 um on the 1,724 um core, wider than the first cut's 100 um.
   * - ACC rows
     - From the south: slot 3 (MX), slot 2 (R0), slot 1 (MX), slot 0 (R0), so that each pair of rows faces one lane channel with its pins.
   * - Lane channels
     - About 190 um of rows between the macro rows of slots 0 and 1 and of slots 2 and 3 (regions ``lanes_01`` and ``lanes_23``, 51% each), each holding four lanes and the two ``ref_gen`` of its slots. The frequency word and code registers of those slots (about 110 cells a band) join the band too, because their generator adds the word to its phase every cycle. The band sizes leave them out.
   * - Middle band
     - Between slots 1 and 2. X receiver at the west end, FIFOs and merge at the centre.
   * - Centre gap
     - Sample register copies, the Y sample path, the unmixer's 32-bit read bus and the BIST broadcast.
   * - West strip
     - 40 um west of the ACC block, kept free for the escape of the X data pads.
   * - Y receiver
     - A strip along the south edge, at the centre.
   * - AMP
     - AMP1 and AMP0 (both R0) above slot 0, from x 60, each over a channel of its own that its pins face: 20 um of rows under AMP1 and 35 um between the two macros, since that channel also holds AMP0's collar and the unmixer's field registers that feed both macros. Each read data pin drives a ``sg13g2_buf_4`` fixed in the channel's first row under the pin, so that the pin sees a few microns of wire and the buffer drives the way round the macro. The buffers are placed after global placement, because fixed before it they drew the read data flops into the channels, which the router could not then clear.
   * - Unmixer, peak, track
     - East of the AMP pair and in the north band, below and west of the keep-out.
   * - CFG, host, frame, BIST
     - North band, CFG at the north-west with its pins facing south.
   * - Keep-out
     - The core's north-east 300 x 300 um. No cells and no wires on any layer. It is reserved for the temperature sensor and process monitor that production test reads.

Lane channel
   Four lanes, their memory wrappers and two ``ref_gen`` take 167,400 um2 of cells in the trial synthesis. At 52% they need 322,000 um2, which is 190 um of rows across the 1,724 um core, plus two 20 um halos. The plan's first cut of 110 um between macro rows would have held 113% (design review, finding R2). The middle band (X receiver, FIFOs and merge) and the Y receiver strip are sized the same way.

Every macro keeps a 20 um halo. The macros block Metal1 to Metal4 and Metal5 carries straps, so the nets that cross the ACC rows are held to the read bus, the BIST broadcast and the settings (design review, finding R11). The AFE control flops stay in their receivers and drive the east pads through buffers. The floorplan, pads, pins and macros are placed by Python on OpenDB, finding objects by query. The pad order is given in the integration notes.

Power
-----

The core ring is on TopMetal1 and TopMetal2. The grid has Metal1 rails, TopMetal1 vertical straps and TopMetal2 horizontal straps, each 2.2 um wide at a pitch of 75.6 um. Macro grids cross each macro's Metal4 supply pins with Metal5 stripes. Metal5 carries no core strap, because a horizontal strap there would run along the rails and block their via stacks. TopMetal2 straps of 6 um were tried in run ``closing_5`` against the shift check's 2.06% at the fast corner: the drop at slow rose from 1.39% to 1.92% on ``VDD`` at about the same current, and the sign-off DRC found TopVia2 width and space errors at the west edge of the core, so the straps are back at 2.2 um (runs/closure.rst, "Third round"). The shift drop at the fast corner stays open until a routed run checks the gated inverted clock of groups 2 and 3 ("Scan"). Core ``VDD`` and ``VSS`` have six pads each, spread on all sides, and the I/O supplies five pairs.

Functional IR drop
   The limit is 2% of the supply at 1.25 times the sustained four-pen workload's power. Static drop is linear in current, so this is 2% / 1.25 = 1.6% at the workload's power itself, which is the locked limit at the slow corner, 1.6% x 1.08 V = 17 mV. The chip is one level, so the whole limit belongs to its grid and no share is kept for another level.

Shift IR drop
   The project's own script takes each group's switching charge over one shift cycle (its flops, the logic they drive and its clock tree) from OpenSTA's power at a toggle probability of 0.5 on every scan flop, spreads it over a quarter period (10 ns), multiplies the current by 1.25 and holds the static drop on each core rail to 2%, which is again 1.6% at the unscaled current. Every group is analysed, and the busiest sets the figure. The activity is an estimate, not a simulation of scan patterns (final layout checks, "Shift IR drop").

Hold buffers
   Hold buffers stay under 8% of the cell area, about 46,000 um2 at the estimated 0.576 mm2. The macro clock advance keeps the macro inputs out of this budget, and the four interleaved group trees may raise hold buffering at the fast corner. The hold-buffer script measures it.

Measured power, drop and hold-buffer area are to be measured.

Performance figures
-------------------

The testbench's sustained four-pen workload prints these figures, and the locked limits hold them as goals.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Figure
     - Goal
     - Expected
   * - ``busy_pct``
     - at least 72.0
     - 73.5 at full rate. With a gap of G settling instants per bank it is 73.5 x DWELL / (DWELL + G), so the workload keeps G within 2% of DWELL (for example SETTLE 0 and DWELL a multiple of P).
   * - ``dropped_samples``
     - 0
     - 0
   * - ``unmix_line_cycles``
     - at most 32
     - 32

``busy_pct`` is ``PERF_BUSY`` over ``PERF_SPAN``, and ``unmix_line_cycles`` is ``PERF_LINE``.

Wapiti-PDC testbench
====================

The top-level testbench ``wapiti_tb`` checks Wapiti-PDC at its pins against the interface manual. It holds one instance of ``wapiti_chip`` (``dut``), two AFE models, an SPI host, a VSYNC source and a reference model of the chip's arithmetic. It never reads a signal inside ``dut``. Every expected value comes either from the interface manual (reset values, the ID, protocol rules and the arithmetic) or from the command streams that the reference model in ``model/`` writes to ``tests/cases/vectors``.

The bench runs under Verilator (``--binary --timing``) once for each entry of the bench's plusargs in ``design.json``. A run passes when its last line is ``BENCH PASS``. Each failed check prints a line that starts with ``BENCH FAIL`` and gives the simulation time, and the run then ends with ``BENCH FAIL``. A watchdog ends any run after 20 ms of simulated time.

Files
-----

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Content
   * - ``tb/wapiti_tb_pkg.sv``
     - Pen stimulus, the reference generator's table, the expected reports of a frame (correlation, unmixing, peak and track), the error counter.
   * - ``tb/afe_model.sv``
     - One AFE: DDR words, sync latency, bank selection with a switching latency, and the checks on its control inputs.
   * - ``tb/spi_host.sv``
     - SPI host, mode 0, with adjustable high and low phases and MISO timing checks.
   * - ``tb/wapiti_tb.sv``
     - Clocks, reset, VSYNC, register access, the command-stream interpreter and the runs.

Clocks and reset
----------------

``clk`` runs at the period given by ``+period_ns`` (7.35 ns). ``afex_clk`` has a 40.000 ns period and ``afey_clk`` 39.992 ns, each from a random phase, so their phase to each other and to ``clk`` drifts through every value in about 0.2 ms. Either AFE clock, and ``clk`` too, can be stopped after its low phase and resumed.

``rst_n`` is held low for exactly 200 ns, the minimum length, in every run. At power-up it is first held high for 100 ns, so that the reset synchronizers leave their initial state and every asynchronous reset in the simulation sees a falling edge. Flops behind idle clock gates would otherwise keep their initial value instead of their reset value. The release is kept at least 0.1 ns away from a ``clk`` edge, so that the testbench counts the edges after it as the flops do. After each release an SPI transaction reads ``ID``. In the ``resets`` and ``reset_sweep`` runs its chip select falls 0.5 ns after the third ``clk`` edge after ``rst_n`` rises, the first cycle in which the interface manual requires the SPI target to take a transaction (the core leaves reset at the second edge, and the chip-select synchronizer samples from the third). In the other runs it falls two cycles later.

AFE model
---------

Each AFE model launches one word at every edge of its clock, 1 to 9 ns after the edge with a random delay per word. It takes ``ctrl`` at each rising edge. When it takes a rising ``ctrl[4]``, it launches channel 0 of instant 0 at the rising edge ``SYNC_LAT`` periods after the edge that raised sync, and counts channels and instants from there. ``SYNC_LAT`` follows the testbench's writes to ``RX_CFG``. A bank taken at a rising edge applies to the words launched from that edge on, except that words launched less than the switching latency (in instants) after the change still come from the previous bank. Each word is computed as the pen stimulus of the reference model defines it, from the bank that the AFE applies, the channel and the frame instant.

The model checks its control inputs against the interface manual:

* ``ctrl`` changes no later than 18 ns after a rising edge of its clock, except to 0 (a receiver in reset).
* A sync pulse appears only when the testbench has asked for a frame start, and never while the previous frame's bank sequence is still running.
* From each sync on, every value of ``ctrl`` matches the bank sequence of the interface manual for one of up to four candidate settings (``SYNC_LAT``, ``SETTLE``, ``DWELL``, ``GAIN`` and the code period P). Sync is high for one period, bank 0 comes with it, bank b+1 is driven from the rising edge ``SYNC_LAT + 4 (n_b + DWELL) - 1`` periods after sync, and the gain holds throughout. Candidates that stop matching are dropped, and the check fails when none is left. A fall of ``ctrl`` to 0 where the sequence expects another value is taken as a receiver reset and ends the check for that frame.

Line distance
~~~~~~~~~~~~~

The correlator must never see one line twice within eight cycles, or its read at C3 could miss its own write at C6. The testbench cannot see the correlator, so it checks the property where it starts: each AFE model asserts that no line ``{axis, bank, channel}`` is launched twice within eight consecutive words once it has aligned to a sync. The merge takes at most one sample per ``clk`` cycle and keeps each AFE's order, so eight words of one AFE occupy at least eight cycles, and words of the other AFE belong to other lines. The check therefore shows that the traffic offered to the chip keeps the distance. It does not show that the receiver tags words with the right line, that the merge keeps the order or the one-sample rate, or that a read token cannot meet a write, which the RTL's own assertion and the exact reports of every frame cover.

SPI host
~~~~~~~~

The host runs at 12 MHz (83.3 ns). The high and low phases are 37.5 ns and 45.8 ns (45/55 duty), or the other way round. MOSI changes at falling edges, and MISO is sampled 5 ns before each rising edge. The host fails a run when MISO is high before chip select falls, high during the command, address and dummy bytes of a read or anywhere in a write, or changes more than 37 ns after a rising edge of SCLK. Bursts of words are used for the CFG pages and for the report registers.

Reference model
~~~~~~~~~~~~~~~

The package computes each frame's reports from the interface manual: the bank schedule, the reference generator, the 32-bit correlation of each line and slot over its dwell, the unmixing with the active page's matrix, the peak with its interpolation and the track table. It keeps the track state across published frames and clears it at ``rst_n``. Fed with the command streams of the five cases in ``tests/cases``, it gives all 84 report words that they expect, so the two models agree.

Frames in the directed runs
---------------------------

The directed runs use two pens at 3 and 5 cycles per 32 instants, pen 1 with the code 1101 (bit 0 first) and two-instant chips, noise seed 5, and amplitudes of up to 420 on three lines per axis. ``RX_CFG`` holds ``SYNC_LAT`` 5, ``SETTLE`` 0, ``GAIN`` 1 and ``DWELL`` 32, ``CODE_PERIOD`` is 8 and ``CORR_SHIFT`` 10. A frame lasts 512 instants (82 us), and ``TIMEOUT`` is 100 (94 us). Page 0 holds slots 0 and 1 with a unit matrix. The swapped page used in the ``frame_start`` run exchanges the slots and turns slot 0's coefficient by 90 degrees.

For every published frame the testbench reads ``0x110`` to ``0x123`` in one burst and compares every ``POS``, ``AMP`` and ``TRACK`` word, the unlisted words between them and ``REPORT_FRAME`` with the reference model. It also requires a nonzero ``PERF_LINE`` and ``PERF_BUSY`` no larger than ``PERF_SPAN``. For a frame with errors it checks ``IRQ_STATUS.FRAME_ERROR``, the ``FRAME_ERR`` flags and that ``REPORT_FRAME`` still names the last published frame.

Command streams
---------------

The interpreter reads ``tests/cases/vectors/NAME.mem`` with ``$readmemh`` and executes it in order. A missing file fails the run. Reads (command 2) are compared under their mask. For each frame of command 7 the testbench sets ``IRQ_MASK`` bits 0 and 1 if both are clear, clears ``IRQ_STATUS`` bits 0 and 1, pulses VSYNC and waits for ``irq``, at most ``TIMEOUT x 128 + 60000`` cycles. Command 8 sets each AFE's switching latency from bits [3:0] and runs or stops its clock by bit 8. Where ``NAME.stim`` exists (channel, instant and value of bank 0 on the X axis), the stimulus of the AFE model is compared with it before the first frame.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Run
     - Cases
   * - ``+test=workload``
     - Command stream ``workload``: four pens at full rate, three frames, a page swap before the third. Prints the throughput figures below. Its activity gives the power figure.
   * - ``+test=r1_ghost``
     - Command stream ``r1_ghost``: two pens off the 1/T grid and a silent slot, whose ghost is checked on every line through the reports.
   * - ``+test=code_align``
     - Command stream ``code_align``: a code of 8-instant chips with ``SETTLE`` 8, where every dwell must start on a multiple of the code period.
   * - ``+test=cases``
     - Command streams ``basic`` and ``bist_then_frame``, each after its own reset.
   * - ``+test=resets``
     - Reset values of every register and of three unlisted addresses. The chip select of the first transaction after ``rst_n`` stepped to 0.5 ns after each of the first six ``clk`` edges after ``rst_n`` rises: an ``ID`` read after edge 1 returns 0 and the next transaction is taken, one after edge 2 returns 0 or the ID, and one after edges 3 to 6 returns the ID. A write after edge 1 is dropped and one after edge 3 takes effect. A two-word write whose chip select falls 20 ns before ``rst_n`` rises, with every SCLK edge after the release, is dropped entirely, and the next write is taken. Test mode in capture (``test_mode`` high, ``scan_en`` low), entered during reset: an ``ID`` read whose chip select falls after edge 1 is taken, because the reset synchronizers pass ``rst_n``, and after a VSYNC both receivers, now on the core clock, raise sync with the written gain on ``ctrl[6:4]``, whose bits are no scan outputs. The AFE models' checks are off in test mode, and ``rst_n`` ends it. A write and a read in progress while ``rst_n`` ends are ignored. ``rst_n`` in mid-frame, with the AFE controls low during reset and idle after it, reset values again, CFG contents kept. Then ``rst_n`` again, and a first transaction after edge 3 that writes ``CTRL`` and ``IRQ_MASK`` in one burst, followed at once by a VSYNC: both receivers take that first start, and the frame publishes exact reports with every other setting at its reset value. A clean frame with the directed settings follows. ``SRST_X`` and ``SRST_Y`` alone in mid-frame: that receiver's controls low, the other's running, ``STATUS`` bits, the frame timed out with only that axis flagged, ``COUNTERS`` timed-out field, and a frame started as soon as the receiver has left reset.
   * - ``+test=reset_sweep +seed=1``
     - From a random start state (random register writes and a frame cut short): both soft resets together, with the VSYNC stepped over 24 ``clk`` cycles around their release. Each axis either gets a sync or is flagged not started in ``FRAME_ERR``, never both or neither. Then ``rst_n`` asserted in each of the 48 ``clk`` cycles after VSYNC, across the start toggle, the settings capture and the acknowledge, with the controls low in reset and no sync after it. Then ``rst_n`` asserted in every second cycle of 24 after the X AFE launched the last word of bank 15, across the completion toggle, with no interrupt and no sync after it. Then soft resets held while ``rst_n`` pulses, and a clean frame.
   * - ``+test=bist``
     - BIST on all 11 macros: ``BIST_RESULT``, ``bist_done``, ``bist_fail``, ``IRQ_STATUS.BIST_DONE`` and ``irq``, CFG reads 0 and writes dropped while it runs, a VSYNC ignored and counted, every CFG word 0 afterwards. R4: BIST requested in mid-frame at full rate. The frame completes and publishes exact reports, a VSYNC during the wait is ignored, and ``bist_done`` rises exactly once after the request, no earlier than 2,560 cycles (one March C- pass of 256 words) after the publication. Then CFG rewritten and a clean frame, and ``bist_done`` cleared by ``rst_n``. Then capture mode (``test_mode`` high, ``scan_en`` low), entered during reset, in which every macro is disabled. A BIST run there can pass on no macro, because a disabled macro neither stores the patterns nor changes its output, so ``bist_fail`` must rise with ``bist_done`` and ``BIST_RESULT`` must read 0x307FF. A second run is ended by ``rst_n`` with ``clk`` stopped in the cycle in which ``bist_done`` rises, and ``clk`` resumes after the release. The reset synchronizers pass ``rst_n`` in test mode, so every flop must be cleared without a clock edge, and ``COMMAND``, ``STATUS``, ``IRQ_STATUS`` and ``BIST_RESULT`` must read 0 with the BIST pins low. After ``rst_n`` ends test mode, CFG must still hold the words written before it.
   * - ``+test=spi``
     - R3: sixteen write and read bursts with both duty cycles and SCLK stepped in 1/16 of a ``clk`` period. Commands with bits 6:4 set, words cut short, bursts, read-only and unlisted addresses, reserved bits. R7: all 72 words of both pages and of the free area read in one burst during a frame (loader and unmixer active) against the written values, then single reads whose address byte completes in each of 40 cycles from 4 before to 35 after a frame start, with the AFE clocks stopped so that every start is taken and ends by timeout quickly. Then both clocks resume with no sync, and a clean frame.
   * - ``+test=rx_cfg``
     - R8: 47 writes of ``RX_CFG`` that alternate between two settings (``SYNC_LAT`` 7 and 8, ``SETTLE`` 1 and 3, ``GAIN`` 1 and 2), with VSYNC at each cycle from 48 to 4 cycles before the write's last SCLK edge, and once long before and once long after. The bank sequence and gain seen by both AFEs must match entirely the old or entirely the new setting, the same one at both, and the old one and the new one at the two ends. ``TIMEOUT`` ends each frame after bank 1.
   * - ``+test=afe_clock``
     - R5: ``afex_clk`` starts only after configuration (X flagged not started). The first start after ``STATUS`` shows the X receiver out of reset takes X and publishes exact reports. ``afex_clk`` stopped in mid-dwell for longer than ``TIMEOUT``: X timed out, its controls low with the clock stopped, X flagged not started while it stays stopped, then resumed with the X pen moved. A start at the moment of resumption either publishes exact reports or flags X not started, and the next frame has the new X positions. Soft resets with each receiver after an odd and after an even number of frames since its last reset (X after one and after two, Y after six and after one), with no sync before the next VSYNC and a clean frame after each.
   * - ``+test=frame_start,limit_end``
     - ``frame_start``: VSYNC with ``FRAME_EN`` low. An early VSYNC (ignored, ``COUNTERS``, ``START_IGNORED``, the running frame unchanged). The idle page written in two bursts with a VSYNC between them and the swap requested afterwards: the frame uses the old page entirely and the next frame the new one, with ``STATUS`` and ``COMMAND`` showing the pending swap and the active page. A frame started by the frame timer 160 x 128 cycles after a VSYNC start, with VSYNC then missing (``VSYNC_MISSING`` set, then cleared by the next VSYNC, which comes before the timer expires again). A timer-driven frame with ``VSYNC_EN`` 0, ``FRAME_PERIOD x 128`` cycles after a VSYNC start within 200 ns. ``FRAME_PERIOD`` is always written before the start that restarts the timer, because a write applies only from the next restart. ``FRAME_PERIOD`` 0 with frames idle: the timer starts a frame within 5 us of ``FRAME_EN`` rising, as it does for a period of 1 (128 cycles). ``limit_end``: four enabled slots with ``CODE_PERIOD`` 1 and the directed ``RX_CFG``, and a time limit that meets the acquisition end in one ``clk`` cycle. Before each start the AFE clocks are stopped and restarted on one ``clk`` phase, so that every frame runs the same course. After both AFEs have seen sync, their next rising edges are held back by a whole number of ``clk`` periods, which moves the acquisition end against the limit one cycle at a time. A bisection of the limit from 88 x 128 to 96 x 128 cycles down to one cycle (10 frames) judges every frame. A published frame must give exact reports with ``FRAME_ERR``, ``COUNTERS`` and the AFE controls unchanged. A timed-out frame must flag an axis as timed out and raise ``COUNTERS[15:8]`` by exactly one. The run fails if the bisection never sees both outcomes.
   * - ``+test=fifo_full +slow_clk_ns=16``
     - One frame at full rate, then one with ``clk`` slowed to 16 ns after its start, which is slower than the samples arrive: both overflow flags, both overflow counters, no publication. ``clk`` returns to 7.35 ns, and the next frame is exact with no overflow. A third frame has ``clk`` slowed for 0.4 us in every 4 to 5 us, so that samples queue in the FIFOs and drain again. Because the interface manual does not give the FIFO depth, that frame must either publish exact reports or be flagged for overflow alone. With the 8-pair FIFOs it publishes. The run's own plusarg sets the slow period, because ``+period_ns`` is appended to every run.

Figures
-------

The workload run prints the following after its last frame. Each comes from registers read over SPI.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Figure
     - Definition
   * - ``busy_pct``
     - 100 x ``PERF_BUSY`` / ``PERF_SPAN`` of the last frame, both read in one burst that starts at ``PERF_LINE``.
   * - ``dropped_samples``
     - Sum of the X and Y overflow fields of ``COUNTERS``. Each counts overflow events, each of at least one sample pair, so the figure is 0 exactly when no pair was dropped.
   * - ``unmix_line_cycles``
     - ``PERF_LINE``, the longest line of the last frame, as read in the burst from ``0x110``. The run also reads it as the first word of a transaction and fails when the two differ or are 0.
   * - ``cycles``
     - ``clk`` cycles simulated in the run (every run prints it).

Results
-------

The table below comes from the bench check of the sign-off in run ``closing_16`` (``signoff run --record`` at 12 threads), which passed all twelve runs. The times are Verilator's wall times of each run, 45.8 s together beside the sign-off's other checks, against the check's aim of 40 s. Over that aim the check notes that its gate-level and mutant runs become slow, and fails nothing. The capture-mode part adds 22,190 ``clk`` cycles and about 0.3 s to ``bist``. Built as the sign-off's gate-level check builds it, ``bist`` also passed on the final netlist of the last clean rebuild from three random starts and from all ones. The gate-level check itself has not been run with it.

.. list-table::
   :header-rows: 1
   :widths: 40 14 16 30

   * - Run
     - Result
     - Time (s)
     - ``clk`` cycles
   * - ``test=workload``
     - pass
     - 2.9
     - 158,684
   * - ``test=r1_ghost``
     - pass
     - 1.1
     - 58,567
   * - ``test=code_align``
     - pass
     - 1.3
     - 57,990
   * - ``test=cases``
     - pass
     - 3.8
     - 173,413
   * - ``test=resets``
     - pass
     - 4.9
     - 225,220
   * - ``test=reset_sweep,seed=1``
     - pass
     - 10.9
     - 345,698
   * - ``test=bist``
     - pass
     - 2.0
     - 148,264
   * - ``test=spi``
     - pass
     - 2.3
     - 170,256
   * - ``test=rx_cfg``
     - pass
     - 2.5
     - 121,051
   * - ``test=afe_clock``
     - pass
     - 4.1
     - 199,353
   * - ``test=frame_start,limit_end``
     - pass
     - 7.8
     - 399,885
   * - ``test=fifo_full,slow_clk_ns=16``
     - pass
     - 2.0
     - 96,669

The workload run gives ``busy_pct`` 73.50, ``dropped_samples`` 0 and ``unmix_line_cycles`` 32.

Coverage over all twelve runs, from ``signoff run --only coverage``: 98.7% of the RTL's lines (1,880 of 1,905) and 96.6% of its branches (902 of 934), against 90% each. The lines and branches not reached are listed in the check's ``uncovered.txt``; they are a few quarter-wave table entries, the saturation arms of the unmixer, peak and track arithmetic, the collar's compare with a failing macro, a timeout that meets a loader cycle, and unused case defaults. The same figures (98.69% and 96.57%, from the check's ``lines_percent`` and ``branches_percent``) came from ``make ci`` on commit d73640b (run ``ci_d73640b``), whose bench includes the capture-mode part of ``bist``, in which the BIST run sets every collar's fail flag.

The mutant check (``signoff run --only lock,design,bench,coverage,mutants -j 2``, the standard draw, 1,359 s on the gated stagger) catches 26 of the 30 mutants drawn over all modules (85% required) and 19 of the 20 drawn in control logic (70% required), with one more control mutant proved equivalent. The all-module count is exactly at its bar, so one more survivor there fails the check. Before the capture-mode part of ``bist`` the same draw left two more control mutants, which that part now catches.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Mutant
     - Caught by
     - How
   * - ``mbist``: ``done`` without reset
     - ``bist``
     - With ``clk`` stopped through ``rst_n`` in test mode, the end-of-run pulse survives the reset and sets ``IRQ_STATUS.BIST_DONE`` at the first edge after it (0x4 read instead of 0). In functional mode the reset synchronizer holds the core for two edges, and the first one already clears the flop, so no functional reset can show it.
   * - ``acc_ram``: ``test_mode`` ignored on the access enable of accumulator 3
     - ``bist``
     - The BIST in capture mode passes on that macro alone (``BIST_RESULT`` 0x307F7 instead of 0x307FF). The gate-level shift run also fails on the same fault in a copy of the final netlist, because it watches every macro enable in test mode.

The survivors and the reasons why the pins cannot show them are as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Mutant
     - Reason
   * - ``acc_ram``: port A of accumulator 0 enabled during BIST writes
     - The extra reads load the dout flop only in cycles whose word the collar does not compare, and a read beside a write of the same word changes nothing stored.
   * - ``wapiti_core``: ``bus_channel_2`` without reset
     - It chooses between two channel words that the same reset clears, so while it holds a stale value both choices are 0, and the first edge after reset reloads it. This holds with ``clk`` stopped through the reset too.
   * - ``mbist``: ``bist_done`` cleared at any BIST start, not only from idle
     - Frame control sends a start only while no BIST is pending or running, and it ends the running state only on the sequencer's end pulse, which comes after the sequencer is idle. A start therefore never reaches the sequencer outside idle.
   * - ``scan_stagger``: a delay tap in the step of group 1 inverted
     - It acts only in shift, where the RTL's flops and the netlist's chains do different things, so no bench run can hold an expectation that both meet. The gate-level shift run catches the same fault in the netlist: with that delay cell replaced by an inverter in a copy of the placed netlist of ``make ci``, the clock pin of chain 2's first flop (a falling-edge capture flop) rises when ``scan_en`` falls and that of chain 3's first flop when it rises, both with ``clk`` held low, and the first flops of chains 2 and 3 are clocked 9.10 and 29.10 ns after ``clk`` against 9.75 and 29.75 ns, so the run fails.
   * - ``clock_mux``: the shift select of group 2 stuck at 0 (drawn on the net that also enables the stagger's clock gate)
     - Group 2 then shifts on the plain clock, together with group 0. The RTL's delay cells have no delay, so every group clock is the same in simulation, and the chains still shift correctly. The gate-level shift run catches the same fault in the netlist: it compares each chain's first clock edge with its group's place in the stagger (groups 0 and 1 at 0 and one step of 15 delay cells after the rising edge of ``clk``, groups 2 and 3 likewise after its falling edge, half a period later for a falling-edge first flop, within 0.5 ns), and with that select tied low (bad input ``gatesim_stagger_select``) it fails on chains 4 and 5, clocked 0.00 ns after ``clk`` against 20.00 ns. On the placed netlist of ``make place`` the unedited netlist passes with every chain at its expected edge, and the edited copy fails as expected.

Not covered
-----------

Apart from the capture-mode checks in ``resets`` and ``bist``, the bench runs in functional mode with ``scan_en`` low, and shift is left to the shift simulation. ``bist_fail`` is seen high only in capture mode, where every macro fails because it is disabled. No single macro can be made to fail from the pins, and the macro datasheet's rule on ``MEN`` around ``BIST_EN`` cannot be observed there. Both are checked at the macro pins by the gate-level BIST run, which fails on a stuck bit in one macro's model and on an enable that changes next to ``BIST_EN`` (gate-level simulation, "Memory BIST"). The macro enables in test mode are watched by the gate-level shift run. The reset sweeps step ``rst_n`` through every cycle of the start handshake but only every second cycle of the completion handshake, and they step the soft resets against the start alone. Nothing checks that a port ignores a transfer while the logic behind it is in reset other than through the frames and reads that follow.

Reference model
===============

The reference model (``model/wapiti_model.py``) computes, for every frame, the integers that the chip publishes: the AFE words of the pen stimulus, the receiver's dwell schedule, the reference of each slot, the 32-bit correlations, the unmixed amplitudes, the peak positions and the track reports. It follows the "Signal processing", "AFE protocol", "Frame" and "Track" sections of the interface manual exactly, and it uses numpy only for integer arithmetic, so every value is exact. The testbench does not run the model. It reads the expected register values from vector files that the model's generator writes.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Function
     - What it computes
   * - ``afe_words``
     - The words of channels 0 to 7 at given frame instants, from the pen stimulus formula. Pens transmit from frame instant 0 without a break, so a pen's carrier phase and code chip at a dwell start follow from the frame instant.
   * - ``bank_schedule``
     - The instant at which each bank is selected and the first instant of its dwell, with the alignment of every dwell start to the code period P.
   * - ``dwell_samples``
     - The words of one dwell. Words launched less than the AFE switching latency after a bank change come from the previous bank.
   * - ``reference``
     - ``ref_i`` and ``ref_q`` of a slot for dwell instants k, phase and chip restarted at k = 0, from the quarter-wave table.
   * - ``correlate``, ``correlate_axis``
     - ``I_s`` and ``Q_s`` of every line and slot, checked to fit 32 bits.
   * - ``unmix``
     - ``zr``, ``zi``, the Q2.14 complex matrix product, ``ar``, ``ai`` and ``amp``, with a count of every saturation.
   * - ``peak``
     - Position in 1/256 line and amplitude of one pen on one axis.
   * - ``track_update``
     - One row of the track table and the report of the slot.
   * - ``Chip``
     - Registers, CFG, page swap, BIST, frame start, loader and publication, as the host sees them.

The model has no notion of time. Frames start only when the stream asks for one, never end in an error, and BIST always passes, so ``PERF_LINE``, ``PERF_BUSY`` and ``PERF_SPAN`` have no model value and are never checked.

Unmixing matrix
---------------

``model/host.py`` computes the matrix as the host software would. For the enabled slots it forms the normalized Gram matrix of their references over one dwell,

``G[s][p] = (1/D) sum over k < D of c_s(k) c_p(k) exp(j 2 pi (FW_s - FW_p) k / 2^24)``,

inverts it and rounds ``M = G^-1`` to Q2.14 (``mr`` and ``mi``, nearest, ties upward). Rows and columns of disabled slots are 0. The normalization by D makes the diagonal of G equal to 1, so a lone pen keeps the amplitude that its own slot measures, and the host needs no other gain. A configuration whose coefficients do not fit Q2.14 (pens too close in frequency and code) is refused. The inverse is computed in plain Python so that every machine rounds it alike.

::

   python3 model/host.py --dwell 64 --period 32 --slot 215:+:1 --slot 300:+--+:8

prints the 32 words of a CFG page, one ``offset word`` pair a line.

Running
-------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Command
     - Result
   * - ``python3 model/gen_vectors.py``
     - Writes ``tests/cases/vectors/<case>.mem`` and ``<case>.stim`` for every ``tests/cases/*.json`` and prints each frame's reports.
   * - ``python3 model/gen_vectors.py basic workload``
     - The same for the named cases only.
   * - ``python3 model/gen_vectors.py --check``
     - Regenerates in memory and fails if a committed vector file differs or is missing.
   * - ``python3 model/self_test.py``
     - Compares the model with a scalar form written line by line from the interface manual, on lines of three cases, on the committed stimulus words, and on peak and track examples.

The generator uses no random numbers, and two runs give identical files. ``--check`` was seen to fail on a copy of the vectors with one word changed and one file removed (``--vectors`` points it at another directory).

Case definitions
----------------

A case is a JSON file in ``tests/cases``. Its fields are listed below. Frequencies are converted to frequency words by rounding ``f x 2^24 / 6.25 MHz`` to nearest, and codes are chip strings, chip 0 first (``"++--"`` is CODE 0x3 of length 4).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Field
     - Content
   * - ``seed``
     - Noise SEED.
   * - ``afe_latency``
     - AFE bank switching latency of X and Y in instants. SETTLE must cover it.
   * - ``registers``
     - Fields of RX_CFG, UNMIX_CFG, THRESH, GATE, FRAME_PERIOD and TIMEOUT by name. Fields not given keep their reset values.
   * - ``pages``
     - Up to two CFG pages: ``code_period`` and up to four slots (``freq_khz`` or ``fw``, ``code``, ``chip_len``, or ``null`` for a disabled slot). The matrix is computed for the case's DWELL.
   * - ``pens``
     - Stimulus of each pen: ``phase`` and, where they differ from the slot of page 0, ``freq_khz`` or ``fw``, ``code`` and ``chip_len``.
   * - ``frames``
     - One entry per frame: ``pens`` (position ``x`` and ``y`` in lines, peak amplitude ``amp``, ``width``, or ``null`` for a silent pen), ``swap``, ``pen_updates`` and ``present``, the presence that the case expects. The generator fails if the model disagrees with ``present`` or saturates anywhere.
   * - ``faults``
     - Model variants (``phase_reset: frame``, ``schedule_rule: unaligned`` or ``unaligned_first``) that must change at least one expected read. The generator fails otherwise, so each case is known to catch its fault.
   * - ``checks``
     - ``reset_values`` reads every register after reset, ``cfg_readback`` reads back every CFG word written.
   * - ``bist_first``
     - Runs BIST after CFG is written, checks the result and that CFG reads 0, and writes CFG again.

A pen's amplitude on line j of an axis is ``floor(amp x W / (W + d^2))`` with ``d = 256 j - round(256 x position)`` and ``W = (256 x width)^2``, on the nine lines nearest to the pen. The default width is 1.5 lines.

Vector files
------------

The ``.mem`` files use the command stream of the testbench. The generator emits the stream in this order: a label, the AFE settings (opcode 8, latency in bits [3:0] and bit 8 set), the seed, a read of ID, the register writes, IRQ_MASK 0x3, the CFG pages, the four pens, then for each frame its label, amplitudes, pen updates and page swap, a write of 0xF to IRQ_STATUS, CTRL 0x3 (FRAME_EN and VSYNC_EN) before the first frame, opcode 7 with a count of 1, and the reads of IRQ_STATUS, FRAME_COUNT, REPORT_FRAME, FRAME_ERR, STATUS and the twelve report registers. The stream ends with a read of COUNTERS and opcode 0xFF. Opcode 7 must make no SPI access of its own, because the stream clears IRQ_STATUS itself and checks FRAME_DONE after each frame. A label's text is ASCII, four characters a word with the first in bits [31:24], padded with spaces. Every case starts from ``rst_n``.

Each ``<case>.stim`` file gives 32 words of axis X in the first frame for checking a stimulus generator: the 16 words of instants 0 and 1 (bank 0), then the 16 words of the first two dwell instants of the bank with the strongest pen stimulus. A line holds the line number, the frame instant and the 12-bit word in hexadecimal. The first line is a comment.

Cases
-----

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Case
     - Setting
     - What it checks
   * - ``basic``
     - One pen at 250 kHz, code of one chip, P 1, DWELL 32, SETTLE 8, AFE latency 2, one frame.
     - Reset values of every register, CFG read-back, one pen's report.
   * - ``code_align``
     - Code ``++--`` with 8-instant chips at 292.97 kHz, P 32, DWELL 32, SETTLE 8, AFE latency 4. The pen peaks in bank 2 on X and bank 1 on Y.
     - Dwell alignment to P. Either unaligned schedule loses the pen in one of the two banks and moves its reported position.
   * - ``r1_ghost``
     - Pens at 380 and 415 kHz, codes ``++++`` and ``++--`` with 8-instant chips, pen 1 silent, DWELL 32, SETTLE 8, THRESH 2048, AFE latency 3.
     - Per-dwell reference reset. Slot 1 is absent with a ghost of 264 and 287. With one reset per frame it would be present (13081 and 5071).
   * - ``bist_then_frame``
     - BIST, then two pens, P 16, DWELL 32, SETTLE 4.
     - BIST_RESULT, IRQ_STATUS.BIST_DONE, CFG cleared by BIST, a frame after CFG is written again.
   * - ``workload``
     - Four pens at 215, 300, 385 and 470 kHz, P 32, DWELL 64, SETTLE 0, so the dwells follow without a gap, three frames, MISS_LIMIT 2.
     - Full-rate throughput. Track: accepted, velocity, a miss reported at the prediction, a restart, a pen leaving and coming back. Page swap in frame 3 with a new code in slot 3.

Per-dwell reference reset
-------------------------

Design review finding R1 showed that one reference reset per frame turns the reference of each slot by ``2 pi FW_s n_b / 2^24`` against the others at bank b, so one matrix serves only bank 0. The model shows the ghost of a silent pen on every bank, as the largest ratio of the silent slot's amplitude to the transmitting pen's over the eight channels and both axes. Pen 0 has amplitude 1000 (800 for the bench setting) on every line, and the stimulus noise is on.

::

   python3 model/analyze_r1.py review
   python3 model/analyze_r1.py bench

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Setting
     - Reset per dwell, all banks
     - Reset per frame, bank 0
     - Reset per frame, banks 1 to 15
   * - 100 and 110 kHz, DWELL 512, SETTLE 0, P 256, 64-instant chips
     - 1.75 to 2.05 %
     - 1.87 %
     - 1.20 to 32.5 %
   * - 380 and 415 kHz, DWELL 32, SETTLE 8, P 32, 8-instant chips
     - 0.98 to 1.21 %
     - 30.4 %
     - 6.3 to 51.5 %

The ghost that remains with the reset per dwell is the sum-frequency leakage of the next section. In the second setting bank 0 is also hit, because its dwell starts at instant 32. Bank 11 of the first setting happens to turn the two references by almost a whole turn against each other.

Code alignment
--------------

A reference code restarted at every dwell matches the pen's code only if the dwell starts at chip 0 of the pen. With code ``++--`` of 8-instant chips, DWELL 32 and SETTLE 8, a dwell that starts SETTLE instants after its bank is selected starts 8, 16, 24 or 0 instants into the code. At offsets 8 and 24 the code products cancel exactly.

::

   python3 model/analyze_code_alignment.py

.. list-table::
   :header-rows: 1
   :widths: 40 30 15 15

   * - Schedule
     - Dwell starts
     - Even banks
     - Odd banks
   * - Aligned to P (the chip)
     - 32, 96, 160, 224, ...
     - 100.0 %
     - 100.0 %
   * - SETTLE before every dwell, not aligned
     - 8, 48, 88, 128, ...
     - 0.1 %
     - 100.0 %
   * - Bank 0 at instant 0, SETTLE between dwells, not aligned
     - 0, 40, 80, 120, ...
     - 100.0 %
     - 0.1 %

Figures are the mean amplitude per bank in percent of the aligned mean (26947). The carrier is 292.97 kHz, where the sum-frequency terms of both the matched and the cancelled code vanish over 32 instants. At 250 kHz (``--freq 250``) the cancelled banks keep 25 to 27 % from those terms, and the aligned banks vary from 86 to 112 %.

Sum-frequency leakage
---------------------

The 4 x 4 complex matrix removes the difference-frequency terms of a real input. A pen of carrier phase theta also gives a term that turns as exp(+j theta), at the sum frequency, which no matrix can remove. The model sweeps the pen's phase over 32 values, separates the two terms of the unmixed ``ar + j ai`` and gives the sum term in percent of the pen's own term. The stimulus has no noise for this. For a pen in its own slot the leakage is ``|sin(D w) / (D sin w)|`` with ``w = 2 pi f / 6.25 MHz``, and the model agrees with it to within 0.12 percentage points in every cell.

The range assumed is 50 to 500 kHz, the band of electromagnetic pens for large panels. The leakage falls with frequency and dwell, so the lower edge of each band is its worst case, and a dwell shorter than about two carrier cycles (32 instants below 100 kHz) is of no use.

::

   python3 model/analyze_leakage.py --case tests/cases/workload.json

.. list-table:: Own-slot leakage, worst case in each band, % of the pen's amplitude (dB)
   :header-rows: 1
   :widths: 10 18 18 18 18 18

   * - DWELL
     - 50-100 kHz
     - 100-200 kHz
     - 200-300 kHz
     - 300-400 kHz
     - 400-500 kHz
   * - 32
     - 62.2 (-4)
     - 21.7 (-13)
     - 13.0 (-18)
     - 9.3 (-21)
     - 7.3 (-23)
   * - 64
     - 21.7 (-13)
     - 12.9 (-18)
     - 7.1 (-23)
     - 5.0 (-26)
     - 3.9 (-28)
   * - 128
     - 12.9 (-18)
     - 7.1 (-23)
     - 3.7 (-29)
     - 2.6 (-32)
     - 1.9 (-34)
   * - 256
     - 7.1 (-23)
     - 3.5 (-29)
     - 1.8 (-35)
     - 1.3 (-38)
     - 0.95 (-40)
   * - 512
     - 3.5 (-29)
     - 1.8 (-35)
     - 0.92 (-41)
     - 0.60 (-44)
     - 0.50 (-46)

The leakage is 0 where ``2 f D`` is a whole number of cycles (f a multiple of 1/(2 T_dwell)). Between slots the codes matter as well, because the product of two codes has spectral lines at multiples of 1/P, and one of them can move a sum frequency close to zero. In the workload set, pen 0 (215 kHz, one chip) leaks 12.9 % into slot 1 (300 kHz, ``+--+`` with 8-instant chips) and pen 1 leaks 14.0 % into slot 0, while every other pair stays below 3.5 %. The script's ``--case`` option gives this table for any slot set, so a host can check a set before using it.

Slot count
----------

Every unmixed line needs ``4 S^2`` real products on ``ceil(S^2/8)`` multipliers and ``S^2`` coefficient words from CFG, read at most every other cycle. A dwell of both axes holds 16 lines, and the shortest dwell (32 instants) lasts 696 ``clk`` cycles. The largest amplitude comes from the model with S pens of amplitude 400 at DWELL 32 and CORR_SHIFT 9.

::

   python3 model/analyze_slots.py

.. list-table::
   :header-rows: 1
   :widths: 8 8 8 8 10 10 10 10 10 9 9

   * - S
     - ACC
     - SRAMs
     - Mult.
     - Mult. cycles
     - CFG cycles
     - Line cycles
     - Dwell cycles
     - Page words
     - AMP field
     - Amp. bits
   * - 3
     - 6
     - 9
     - 2
     - 18
     - 18
     - 18
     - 288
     - 16
     - 21
     - 15
   * - 4
     - 8
     - 11
     - 2
     - 32
     - 32
     - 32
     - 512
     - 25
     - 16
     - 15
   * - 5
     - 10
     - 13
     - 4
     - 25
     - 50
     - 50
     - 800
     - 36
     - 12
     - 15

Five slots fail three ways: CFG delivers the 25 coefficients of a line in 50 cycles, so a dwell needs 800 cycles of the 696, a page needs 36 words of its 32, and a 12-bit AMP field cannot hold the amplitudes, which need 15 bits in this run and 16 bits at full scale.

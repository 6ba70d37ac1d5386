Testbench and mutants through sign-off
======================================

``make bench`` (``signoff run signoff/wapiti.toml -j 8 --only lock,design,bench,mutants``) on the RTL and
bench of commit 585a49e. The first run of the bench through sign-off, on the RTL of commit 32e481c, failed
four runs:

::

    FAIL  bench        13 of 21 items passed, 49 s
            fail run/test=workload: BENCH FAIL 1166329.5 ns: workload: PERF_LINE reads 00000000 at the start of a transaction ...
            fail run/test=resets: BENCH FAIL 5025.4 ns: ID in the first cycle after reset: read 00000000, expected 57504443 ...
            fail run/test=bist: BENCH FAIL 657614.1 ns: frame with a BIST request POS_0: read 00000061, expected 5a552522 ...

The BIST failure was a fault of ``frame_ctrl``: BIST could start in the one cycle between a frame's end
and the start of peak and track, and overwrote the AMP page that they were reading (plan review,
finding R4). ``bist_go`` now also waits while ``peak_start`` is high. The PERF_LINE failure was the
bench's: a later read overwrote the word before the comparison. The first access after reset started in
the cycle in which the chip-select synchronizer is still leaving reset. The interface manual now gives
the first edge after which a transaction is taken, and the bench starts there and checks that a transfer
in progress at the release is ignored.

The first mutant run caught 24 of 30 over all modules (at least 26 needed) and 16 of 20 in control logic.
Checks in capture mode, of a briefly slowed clock and of ``FRAME_PERIOD`` 0 caught three more:

::

    PASS  bench        17 of 17 items passed
    PASS  mutants      2 of 2 items passed
    figures: bench_busy_pct=73.5 bench_dropped_samples=0 bench_unmix_line_cycles=32 bench_cycles=1.5868e+05

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - bench runs passing
     - 8 of 12
     - 12 of 12
   * - mutants caught, all modules
     - 24 of 30
     - 27 of 30
   * - mutants caught, control logic
     - 16 of 20
     - 17 of 20

The survivors and the reason that each is not seen at the pins are listed in the test plan. Coverage and
gate-level simulation were not run.

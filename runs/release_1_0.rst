Release 1.0
===========

Release 1.0 is built by the closing run and judged by its release run. The latest closing run,
``closing_6``, was built and its release run failed, so there is **no release 1.0**; this record gives what
was run. (The run before it, ``closing_5`` of commit a1645f1, failed the same way; runs/closure.rst,
"Third round".)

Build
-----

- Commit 6f4392a, cloned to a folder beside the locked limits, with ``build/`` a link to an empty folder.
- Command: ``ECO_ROUNDS=1 make -k signoff THREADS=12`` (the flow from synthesis to the final GDS, the own
  checks and ``signoff run --record``), on this machine (15 cores, 47 GB), started 12:27 and ended 16:03
  (12,950 s).
- Stage times (s): synthesis 68, floorplan to stitching 161, placement 529, tree 402, global route 558,
  detailed route 3,948, ECO stage (one round) 2,411, final database 43; then the GDS finishing, the own
  checks and the sign-off (its DRC with the kit's extra rules took 3,943 s).

Own scripts on the final netlist and layout
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - floorplan and scan check on ``final.def``
     - pass: utilization 52.4%, keep-out empty, pads, layers, regions, 8 chains, groups 24.7 / 26.2 /
       25.2 / 23.8%
   * - staggered shift simulation, every chain
     - pass (95 s): all bits of all 8 chains; each chain's first clock edge at its group's stagger step;
       no macro enabled in test mode
   * - BIST on all 11 macros
     - pass (46 s); the stuck-bit bad input fails as required in ci
   * - four-state reset
     - pass (20 s)
   * - hold-buffer share
     - pass: 3.28% (2,097 cells, 33,049 of 1,007,778 um2), limit 8%
   * - pinout
     - pass: 74 pads, sides, order, supply pads, pad cells; ``final.def`` gives the same table
   * - shift IR
     - **fail**: slow 1.81% VDD and 1.81% VSS, fast 2.39% VDD and 2.21% VSS, limit 2%
   * - hand-off views (``make handoff``, ``make handoff-check``)
     - pass: 19 of 19 items

Sign-off
--------

- ``signoff run --record`` (in the make command above): SIGNOFF FAIL, 25 passed; failed drc and
  electrical; slack and clocks open under their pending rows. The drc and fanout rows failed because
  nothing failed under them any more (0 DRC markers, 0 fanout misses) and are removed; electrical also
  failed on 20 memory input slews. Figures in the README and in runs/signoff.csv.
- ``signoff run signoff/wapiti.toml --release -j 3 --out build/signoff/release``, on the same build once
  the final GDS existed, beside the own checks and the record run, 14:45 to 15:50 (3,877 s):
  **SIGNOFF FAIL**, 26 passed; failed drc (the stale row), slack, clocks and electrical. Slack and clocks
  fail here because a release allows no open item. The release run leaves out the kit's extra DRC rules at
  this size; the full deck of the record run found no marker either.

Not run
-------

- No release was made, since the release run failed; the misses and their causes are in
  ``signoff/pending`` and runs/closure.rst, "Fourth round".
- The ECO changes of commit 6ae3a45 (memory input slew margin, clock buffers for register clock pins
  over 173 ps at slow) have no clean-clone run.

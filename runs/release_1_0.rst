Release 1.0
===========

Release 1.0 was to be built by the closing run and its release run. The closing run ``closing_5`` was
built and its release run failed, so there is **no release 1.0**; this record gives what was run.

Build
-----

- Commit a1645f1, cloned to a folder beside the locked limits, with ``build/`` a link to an empty folder.
- Command: ``ECO_ROUNDS=1 make -k signoff THREADS=8`` (the flow from synthesis to the final GDS, the own
  checks and ``signoff run --record``), on this machine (15 cores, 47 GB), started 05:30 and ended 10:32.
- Stage times (s): synthesis 72, floorplan to stitching 250, placement 626, tree 476, global route 573,
  detailed route 6,869, ECO stage (one round, held to one for the session's time) 3,682, final database 51;
  then the GDS finishing, the own checks and the sign-off (about 66 minutes, most of it the kit's DRC).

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
     - pass: all bits of all 8 chains; each chain's first clock edge at its group's stagger step (0, 9.75,
       19.5, 29.25 ns, 20 ns later for the two falling-edge heads); no macro enabled in test mode
   * - BIST on all 11 macros
     - pass (38 s); the stuck-bit bad input fails as required in ci
   * - four-state reset
     - pass (18 s)
   * - hold-buffer share
     - pass: 3.29% (2,105 cells, 33,194 of 1,008,244 um2), limit 8%
   * - pinout
     - pass: 74 pads, sides, order, supply pads, pad cells; ``final.def`` gives the same table
   * - shift IR
     - **fail**: slow 1.92% VDD and 1.70% VSS, fast 2.37% VDD and 2.08% VSS, limit 2%
   * - hand-off views (``make handoff``, ``make handoff-check``)
     - pass: 19 of 19 items (237 s and 70 s)

Sign-off
--------

- ``signoff run --record`` (in the make command above): SIGNOFF FAIL, 25 passed; failed drc, clocks and
  electrical; slack open under its pending rows. Figures in the README and in runs/signoff.csv.
- ``signoff run signoff/wapiti.toml --release -j 6 --out build/signoff/release``, on the same build once
  the final GDS existed, beside the own checks, 09:03 to 09:40 (2,201 s): **SIGNOFF FAIL**, 25 passed;
  failed drc, slack, clocks, electrical and record. Slack fails here because a release allows no open
  item. Record fails because the figures it compares were still those of ``closing_3_eco1`` (power
  61.7 against 63.3 mW, wire length 3.96e6 against 4.37e6 um); the record run above then wrote the new
  ones. The release run leaves out the kit's extra DRC rules at this size; its three markers are the same
  TopVia2 markers that the full deck found.

Not run
-------

- No release was made, since the release run failed; the misses and their causes are in
  ``signoff/pending`` and runs/closure.rst, "Third round".
- The flow changes made after this run (TopMetal2 straps at 2.2 um, the fanout guard of the tree stage)
  have no full run.

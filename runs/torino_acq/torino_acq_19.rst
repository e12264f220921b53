torino_acq_19 and acq_tile_23: the whole sign-off of the new layout from a landed commit
========================================================================================

The whole ``make signoff`` (``scripts/signoff_all.sh``) of commit b105cfe,
started on 2026-12-29 at 14:31 UTC from a fresh clone of main with build/
linked to an empty folder under /var/cache, on a machine whose cache was
empty (no result of an earlier run was on it), 8 threads for each level.
Commit b105cfe holds the RTL, constraints and flow of run
``torino_acq_18`` (commit cf439ee) with the tile's shift constraints of
commit b7b67a1, the bench run ``abort_sums``, the top's views of run
``torino_acq_18``'s hand-off and the figures of its record run in
``runs/signoff.csv``. Nothing went into the clone while it ran.

.. image:: torino_acq_19_final.png

The picture (``make top-image STAGE_DB=6_final``) shows standard cells by
density (grey), the tiles, the three SRAM kinds, the routed clock nets (red)
and the keep-out (hatched). It is the layout of run ``torino_acq_18``.

Repeatability
-------------

The flow ran at the same thread counts as run ``torino_acq_18`` and gave
the same layout:

- The tile's four views (LEF and Liberty at SS, TT and FF) are byte for
  byte the committed ones, and its figures at sign-off equal those of
  ``acq_tile_15`` (its detailed route went 9,565, 1,469, 1,100, 39, 11,
  11 and 0 violations).
- The top's detailed route went 14,922, 1,783, 1,231, 15, 5, 5 and 0
  violations, and its ECO read setup +12.4 ps and hold -16.7 ps before
  repair and routed 14,779, 1,750, 1,147, 8 and 0: both as in run 18. The
  Vt step swapped no cell.
- The hand-off's Liberty views, LEFs, final netlists, final SDC and the
  register-file report have the SHA-256 of the committed ``views/MANIFEST``.
  The GDS and SPEF carry the time at which they were written. The
  synthesized netlists differ only in the clone's path inside Yosys's
  ``src`` attributes (8,143 and 4,764 occurrences, one character longer
  each, which is the whole size difference).

Sign-off
--------

The top's sign-off inside ``make signoff`` (36.8 minutes, 17.0 GiB)::

    PASS  rebuilt      4 of 4 items passed (the committed views against this
                       run's hand-off)
    PASS  levels       1 of 1 items passed (the tile's report of this run)
    PASS  faults       2 of 2 items passed
    PASS  record       15 of 15 items passed (against runs/signoff.csv)
    SIGNOFF PASS torino_acq: 31 passed; not applicable: lock, frozen, antenna

``lock`` is not applicable in a clone without the locked limits beside it;
``signoff lock`` passes in the checkout. The tile's sign-off gave SIGNOFF
PASS, 28 passed. Both levels' figures equal those of runs ``acq_tile_15``
and ``torino_acq_18``.

Worst slack by mode and corner::

    setup func SS   +16.3 ps    hold func SS  +19.8 ps
    setup func TT  +137.2 ps    hold func TT  +14.4 ps
    setup func FF  +190.6 ps    hold func FF   +1.8 ps
    setup shift SS +1,926.0 ps  hold shift    +19.8 (SS), +14.4 (TT), +1.8 ps (FF)

Other figures: 43,759 synthesized cells, 53,428 in the final netlist, of
7,414.5 um2; 537,302 um of wire and 513,647 vias; 0 router violations, 0
DRC violations (146,291 markers in the rules that stock blocks break too
are not judged); LVS passes; 219.44 mW (SRAMs at the assumed power, so an
estimate); IR drop 1.15%; 37,201 timed endpoints; clock-pin slew at TT
29.0 ps; mean clock arrival at the port registers 503.5 ps (core) and
489.6 ps (AXI) at SS, 385.5 and 368.7 ps at TT, 319.1 and 300.6 ps at FF;
bench search 68,262 cycles; lines 99.8% and branches 99.7% covered;
mutants 100% and 85% (control).

Project scripts
---------------

All passed in ``make signoff`` (exit code 0 for every step):

- Tile job: ``signoff run signoff/acq_tile.toml`` SIGNOFF PASS, 28 passed
  (4.4 minutes; not applicable: lock, frozen, macros, antenna, levels,
  faults); ``make tile-scan`` PASS (5 chains, 4,710 flops, longest 942);
  ``make tile-regfile`` PASS (2,483.3 um2, read path +491.9 ps at SS, hold
  +31.0 ps at FF); ``make tile-slvt`` PASS (15.0% of 22,254 cells); ``make
  top-tile-power`` PASS (16.468 mW); ``make check-four-state`` PASS (0
  unknown of 46,748 control samples); ``make top-bank-checks`` BANK CHECKS
  PASS, 7 of 7 runs, ``abort_sums`` among them; ``make top-mutant-proofs``
  m98 and m101 PASS.
- Top job: ``make handoff`` HANDOFF DONE (25 files); ``make top-scan`` PASS
  (48 chains, 45,296 flops, longest 994, 1,194 shift cycles at 200 MHz);
  ``make top-slvt`` PASS (12.6% SLVT of 53,428 cells); ``make
  top-clock-match`` PASS (the AXI tree 1.6 ps ahead of the core tree at SS
  and 17.1 ps ahead at FF, limit 30 ps).
- After both sign-offs: ``make top-flat-timing`` PASS, func and shift
  setup at SS +16.3 and +1,926.0 ps, hold +19.8, +14.4 and +1.8 ps at SS,
  TT and FF in both modes. Worst crossing each way, the skew window
  counted::

      core_clk to axi_clk   setup SS +91.1   hold SS +63.3   TT +32.4   FF  +9.0 ps
      axi_clk to core_clk   setup SS +97.1   hold SS +143.8  TT +64.6   FF +20.6 ps

  ``make top-chain-hops`` PASS: worst flat hold on a chain hop 13.6 ps (the
  func sum hop from tile 2 to tile 3); flat timing reads the func replica
  hop from tile 5 to tile 4 20.4 ps worse than the tiles' Liberty views,
  as in run 18 (0.4 ps beyond the tile's 20 ps ``TILE_HOLD_MARGIN``; the
  flat figure is met).

``make signoff`` ended at 19:14 with exit code 0 (``tile exit 0, top exit
0``), 4 hours 43 minutes after it started.

Release bars
------------

On the run's databases, in the run's clone:

- ``signoff run signoff/acq_tile.toml --release -j 4`` into a folder of its
  own (17:27 to 17:40, beside the top's ECO): SIGNOFF PASS, 28 passed, with
  the same figures (not applicable: lock, frozen, macros, antenna, levels,
  faults).
- ``signoff run signoff/torino_acq.toml --release -j 6`` into a folder of
  its own, started at 18:56 after the top's sign-off, beside the flat timing
  and the chain hops, ended at 20:12 (76 minutes, DRC 70 of them)::

      PASS  drc          3 of 3 items passed, 4209 s
      PASS  faults       2 of 2 items passed, 351 s
      PASS  record       15 of 15 items passed, 0 s
      SIGNOFF PASS torino_acq: 31 passed; not applicable: lock, frozen, antenna

  Its ``lock`` check is not applicable in a clone without the locked limits
  beside it; ``signoff lock`` passes in the checkout (0 of 71 locked files
  changed).
- ``make handoff HANDOFF_RUN=torino_acq_19 HANDOFF_TILE_RUN=acq_tile_23``
  into a folder of its own: HANDOFF DONE, 25 files; its manifest is
  ``views/MANIFEST``.

Stage times and memory
----------------------

From ``build/signoff_logs/times.csv`` and the builds' ``stamps/times.csv``.

=====================================  ==========  ==========
Step                                   Minutes     Peak MiB
=====================================  ==========  ==========
tile: build to abstract                52.8        13,974
tile: sign-off                         4.4         6,115
tile: bank checks                      16.2        3,129
top: synthesis                         1.5         774
top: floorplan                         1.0         935
top: placement                         15.1        2,061
top: tree                              9.8         2,021
top: global route                      27.3        3,412
top: detailed route                    55.8        18,929
top: ECO                               76.3        21,258
top: Vt step                           3.9         4,271
top: final                             8.4         4,805
top: hand-off                          4.5         1,736
top: scan shift                        17.3        4,943
top: clock match                       1.1         1,304
top: sign-off                          36.8        17,459
top: flat timing                       19.2        3,322
top: chain hops                        5.3         3,300
=====================================  ==========  ==========

The machine held 29.1 GiB in use at its peak (``free``), during the top's
ECO, beside which ``signoff run signoff/acq_tile.toml --release`` (below)
ran from 17:27 to 17:40. Detailed route and ECO took 3 and 13 minutes longer than
in run 18 with the same passes and counts.

Not run in this run
-------------------

- The floorplan checks (``make tile-check``, ``make top-check``) were not
  run on this run's databases; CI runs them on its own placement.
- The open items of the README stand: they are not changed by a run that
  repeats the layout.

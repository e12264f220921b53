acq_tile_13: ECO with Vt swaps, signed off
==========================================

The database of run 12's ECO, followed by a new stage (``make tile-eco-vt``)
that lets the resizer choose Vt swaps against the ECO's own extraction and
then makes them with ``swapMaster`` on the routed database. Swapping through
the resizer removed the wires of the four nets around the two swapped cells
(the first sign-off run on it failed ``routing`` and ``lvs`` with four open
nets), so the resizer only chooses and the swaps are made by hand. The
step stops if a net loses its wires.

.. image:: acq_tile.png

The two swapped cells are on the scan-enable tree::

    rebuffer3374 BUFx3_ASAP7_75t_SL
    rebuffer3372 BUFx2_ASAP7_75t_SL

The whole sign-off run (recorded in ``runs/signoff.csv``) gave::

    PASS  slack        30 of 30 items passed, 54 s
    PASS  lvs          7 of 7 items passed, 82 s
    PASS  routing      6 of 6 items passed, 166 s
    PASS  drc          3 of 3 items passed, 195 s
    SIGNOFF PASS acq_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

=============================  =========  ==========  ==========  ========  =========
Figure                         Before     Repaired    Rerouted    Vt swap   Sign-off
=============================  =========  ==========  ==========  ========  =========
WNS at SS (ps)                 -17.4      +30.7       -4.3        +1.8      +3.6
Hold (ps)                      +5.8       +10.0       +9.2        +9.2      +5.6
=============================  =========  ==========  ==========  ========  =========

The first four columns are the flow's own extraction, the repaired one an
estimate. Sign-off's hold figure is the worst over corners and modes (FF in
``func``: +8.7 ps).

Other sign-off figures: 17,299 cells at synthesis, 19,212 placed,
3,490.8 um2 of cells (58.3% of the core), 14.17 mW on the workload, static
IR drop 0.43% (budget 1.0%), clock slew 28.5 ps at TT, clock latency
235.1 ps at SS, 0 DRC and 0 router violations, coverage 100% of lines and
branches, mutants 100% and 100%.

The project's scripts on the final database:

- ``make tile-scan STAGE_DB=6_final``: PASS, 4 chains of 1,019 flops, each
  inverting, all on ``core_clk``.
- ``make tile-regfile STAGE_DB=6_final``: PASS, 2,117.5 um2 of register-file
  cells (3,398 flops, 34 clock gates, 6,957 select and decode gates),
  read-address path +472.9 ps setup at SS and +37.7 ps hold at FF, storage to
  tree input +659.7 ps and +27.5 ps.
- ``make tile-slvt``: PASS, 17.0% SLVT of 19,212 cells.
- ``make top-tile-power``: PASS, 14.171 mW.

Hold inside a block can read a few ps worse in flat timing than alone; the
flat run across both levels is in the record of the top.

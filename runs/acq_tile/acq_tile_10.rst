acq_tile_10: decoded read selects
=================================

Run 09 missed setup by 14.2 ps on the register-file read. Each bit of the
binary read address fanned out to 1,088 mux inputs through five buffers
(about 570 ps) before the 8-to-1 select. The RTL now also keeps the read
address one-hot, in 32 flip-flops loaded from ``ctl_in`` at the same edge as
the control register, so each select bit drives the 272 inputs of one entry
and the select is an AND-OR. The tile timing table is unchanged.

.. image:: acq_tile.png

The change also removed most of the mux logic that synthesis had built for
the binary select. The tile went from 25,657 to 17,348 synthesized cells and
from 108.0 x 68.04 um to 93.74 x 68.04 um at the same 54% target. The flow
ran with the settings of run 09 (10 ps setup and hold margins), and a whole
sign-off run on the result gave::

    OPEN  slack        29 of 30 items passed, 45 s
            fail setup/func/SS: -0.004832 ns (at least 0), scan_en to u_regfile.g_col[9].store_q[112]$_DFF_P_/SE; 13 of 12314 endpoints miss, by 0.03504 ns in all
    SIGNOFF OPEN acq_tile (not signed off): 25 passed; open: slack

The read path now has slack. The 13 misses are on the scan enable in
functional mode: ``scan_en`` arrives 450 ps after the clock by the tile's
budget and reaches the SE pins of a register-file column through a BUFx5
that drives 34 pins at a 97 ps slew::

     34   43.9670    0.0973    0.0611    0.9513 v place1850/Y (BUFx5_ASAP7_75t_L)
                     0.1640    0.0484    0.9997 v u_regfile.g_col[9].store_q[112]$_DFF_P_/SE
                                        -0.0048   slack (VIOLATED)

The fix is an ECO on the routed database that splits that fan-out, or a
scan-enable tree built with the same care as the one from run 05.

===========  ============  =========  =========  ========  ========  ====  ===========
Run          Stage         WNS (ps)   TNS (ps)   Hold      Overflow  DRC   Area (um2)
===========  ============  =========  =========  ========  ========  ====  ===========
acq_tile_09  routed        -14.2      -49.7      +4.7      0         0     3,971
acq_tile_10  routed        -4.8       -35.0      +5.8      0         0     3,485
===========  ============  =========  =========  ========  ========  ====  ===========

Every other check of the run passed: DRC, LVS, routing, IR drop 0.39% at
14.1 mW against the tile's 1.0% share, clock slew 26.5 ps, gate-level runs
from four starts, equivalence, mutants 30 of 30 and 20 of 20. The
intermediate stage reports were not written in this run, so only the
sign-off figures are given. The top has not been rebuilt on this smaller
tile.

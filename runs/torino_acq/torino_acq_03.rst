torino_acq_03: macro clock pins, AXI match and scan order
=========================================================

These runs rebuild the top's clock tree step from the placed database of
torino_acq_02, then place again with a new scan order (run 8). Run 8 reads
a later write of the tile views, still 108.0 x 68.04 um, whose insertion
delay is 251.4 ps instead of 252.1 ps. The SRAM views are typical only, so every
figure here is an estimate from placement parasitics.

.. image:: torino_acq_03_cts.png

SRAM and tile clock pins
------------------------

In torino_acq_02 each macro clock pin was hung straight on a tree net up to
a few hundred microns away, and ``repair_clock_nets`` then buffered those
wires, which moved the pins by up to 234 ps after they had been aimed. Each
SRAM and tile clock pin now has a buffer of its own just outside the macro
edge, and that buffer taps a pin of the ungated ``core_clk`` tree within
120 um, so no wire is long enough to be buffered again. The tap is chosen
by arrival, measured, and chosen again with the aim moved by the error.

An SRAM is aimed 30 ps ahead of the flops that drive its inputs. The
fakeram views ask 50 ps of hold at every corner, more than a flop's clock to
output at FF, so a pin clocked with its flops needs hold buffers on every
input. The lead covers most of that, and the read paths out of the SRAMs
gain the same 30 ps.

The first version reached only late leaf nets near the tiles, because the
early trunk nets pass up to 100 um from a tile's pin::

    [INFO FLW-0958] g_tile\[7\].u_tile/core_clk at 601.4 ps (slow), target 350.6 ps

The reach now grows from 60 to 120 um until a tap lies within 15 ps of the
aim. The tiles are tapped first, because their loads on the trunk move all
later arrivals by about 20 ps, and the targets are taken again in every
pass.

Hold buffers and the scan order
-------------------------------

With the SRAM pins near their targets, hold repair still inserted 8,019
buffers. More than half of them sat in front of scan inputs. The top's
chains were stitched by location alone, so successive flops often hung on
different clock gates, whose branches can differ by more than 100 ps::

    u_spine_b_load.data_out[79]$_DFF_P_/QN -> u_spine_b_load.valid_out[2]$_SDFF_PN0_/SI  -122.9 ps

The chains keep their strips and lengths, but within a strip the flops of
one clock net now follow each other, and the nets follow each other in
serpentine order of their centres. Hold repair then found 1,725 endpoints
instead of 3,540 and inserted 4,364 buffers.

AXI tree match
--------------

The match in torino_acq_02 was built before the macro clock pins were hung.
Their loads then moved the core tree's crossing flops by 54 ps at SS, so the match
that passed in the session failed at FF in the check. The chain is now built
after the macro pins, and it is judged by the nominal latency at each corner,
which is how the check reads it. The chain uses SLVT buffers, whose fast
delay is 0.62 of their slow delay against 0.58 for LVT, closer to the core
tree's 0.63::

    [INFO FLW-0957] axi_clk takes 17 match buffers: core leads by -3.2 ps slow and 18.1 ps fast
    CLOCK MATCH PASS: slow, difference -11.5 ps, within 30 ps
    CLOCK MATCH PASS: fast, difference 16.4 ps, within 30 ps

Results
-------

Run 5 is the tree of torino_acq_02. Runs 6 and 7 start from its placement,
and run 8 from a new placement with the new scan order. The macro figures
are the spread of arrival minus target at SS.

==============================  ==============  ============  ============  ============
Figure                          Run 5           Run 6         Run 7         Run 8
==============================  ==============  ============  ============  ============
SRAM clock pins (ps)            -154 to +234    -22 to +6     -39 to +55    -34 to +59
Tile clock pins (ps)            -25 to +55      +9 to +251    -23 to +41    +12 to +73
Hold buffers                    11,983          8,334         8,019         4,364
WNS at SS (ps)                  -103.1          -103.1        -103.1        -103.3
TNS at SS (ps)                  -1,582.3        -1,319.5      -1,196.4      -1,141.2
Hold at FF (ps)                 +4.9            +9.6          +9.3          +9.9
Accumulator loop at SS (ps)     +5.4            +1.5          +7.1          +0.6
Clock match SS / FF (ps)        28.2 / 44.2     not run       -9.4 / 10.8   -11.5 / 16.4
==============================  ==============  ============  ============  ============

Run 8 has 22 failing setup endpoints at SS, none failing hold at FF:

- the five ready outputs cleared from their port resets (up to -103.3 ps,
  ``cap_ready`` -1.9 ps);
- 15 bits of ``u_bridge.win_data`` (up to -91.9 ps), whose data cone is
  placed near the bank and reaches the flops in the west strip over an
  unbuffered wire of 56 fF with a slew of 664 ps;
- the result stream's clock gate enable from ``res_tready`` (-37.3 ps);
- one NCO sector bit (-0.7 ps).

The same report lists slew up to 715 ps on the test enables of the loader's
clock gates and on the ``win_data`` inputs, against the 320 ps limit. The
clock tree step runs no slew repair, and global routing repairs these
(torino_acq_04).

Open after this run: the macro pins still miss by up to 73 ps. A pin that
is re-tapped in the last pass keeps a tap whose arrival was never measured,
so the next change is to return each pin to the best tap it measured.

Floorplan, timing and power plan
================================

The floorplan follows the data flow. Samples and settings enter at the west
edge, the keystream at the south-west, and results leave at the east edge.
The eight tiles sit in the middle in two columns and four rows, and the sum
chain runs through them as a serpentine that ends at the accumulator bank in
the south-east.

Top
---

The die is 524.88 x 349.92 um (1.5:1) and routes M1 to M7. All coordinates
below are in um from the south-west corner of the die, for the 80-tap tile.

=====================  ==================================  ================================
Region                 Box (x, y)                          Contents
=====================  ==================================  ================================
West strip             0 to 60, 0 to 349.92                snapshot SRAMs (MY, pins east)
                                                           at y 150 to 320 beside the
                                                           loader; AXI slave, registers
                                                           and the core-side crossing
                                                           registers north of them;
                                                           keystream SRAMs (MY) at y 8 to
                                                           94 beside the feeder
Tile array             64.03 to 293.21, 8.02 to 316.10     2 columns x 4 rows
Accumulator bank       300.21 to 522.21, 4.03 to 170.63    four SRAM pairs for bins
                                                           {0,4}, {1,5}, {2,6}, {3,7}
Result stream logic    above the bank                      pins on the east edge, y 180
                                                           to 280
Keep-out               479.88 to 524.88, 304.92 to 349.92  nothing: no cells, macros,
                                                           signal or clock wires, no pins
                                                           on its edges
=====================  ==================================  ================================

Tile rows and orientation:

=====  ========================  ============  ===========
Row    Tiles (west, east)        Chain flows   Orientation
=====  ========================  ============  ===========
0      ``u_tile1``, ``u_tile0``  west          R180
1      ``u_tile2``, ``u_tile3``  east          R0
2      ``u_tile5``, ``u_tile4``  west          R180
3      ``u_tile6``, ``u_tile7``  east          R0
=====  ========================  ============  ===========

East-flowing rows are placed R0 and west-flowing rows R180, so every tile's
north edge faces a spine. Spine A runs in the channel between rows 0 and 1,
and spine B between rows 2 and 3. They carry the load bus, the reload bus,
the clock, the reset and the scan signals from the west strip. The control
word reaches tile 0 through registers in spine A, and the feeder's head
stream reaches tile 7 through registers in spine B.

Each accumulator pair is an MY SRAM, a 14 um channel and an R0 SRAM, so both
pin edges face the channel, which holds the pair's read-modify-write adders,
squarers and peak registers. Tree j's sums feed pair j only. Every SRAM input
has room for about five hold buffers near its pins.

Die size
~~~~~~~~

The floorplan generator reads the tile's outline and pin positions from its
abstract and builds the die from the west edge to the east edge. Every part
keeps the size and the gap that the plan gives it, and only the array grows
with the tile.

============================================  ===============================  =======
Part                                          Width                            um
============================================  ===============================  =======
West strip                                    SRAMs of 16.72 and logic         60.000
Gap to the array                              to the first track position      4.032
Tile array                                    2 x 108.594 + 11.982 + 0.006     229.176
Gap to the bank, for the bank's input stage                                    7.000
Accumulator bank                              4 x (2 x 20.33 + 14) + 3 x 1.12  222.000
East margin                                                                    2.000
Sum                                                                            524.208
============================================  ===============================  =======

The height that the die needs is set by the array (8.016 +
4 x 68.04 + 3 x 11.976 = 316.104) and by the snapshot SRAMs, which end at
320.016, plus 6 um, so 326 um. At 1.5:1 that would need a width of 489 um,
less than the row above, so the width sets the die. The width is rounded up
to a multiple of 0.81 um, so that both sides of a 1.5:1 die hold whole sites
(0.054 um) and rows (0.27 um), which gives 524.88 x 349.92 um. The extra
0.67 um stays east of the bank.

The keep-out is the 45 um square in the north-east corner, x 479.88 to
524.88 and y 304.92 to 349.92. It clears the bank, which ends at y 170.63,
by 134 um, the result pins, which end at y 280, by 25 um, and the array,
which ends at x 293.21, by 187 um. The room north of the array (y 316 to
350) and between the bank and the keep-out is left to the top's own logic.

Channels and pin tracks
~~~~~~~~~~~~~~~~~~~~~~~

The macro placer moves a block until its pins lie on the top's M4 and M5
tracks, both 0.048 um apart. If the tiles were placed at a nominal 12 um
pitch, that shift would widen some channels past 12 um. On the placed
database of ``torino_acq_07`` they measure 12.012 um between the columns and
12.024 um between rows 0 and 1 and rows 2 and 3. The generator therefore
puts every tile origin on a position where the pins already lie on tracks,
rounded towards the channel. The channels are then 11.982 um between the
columns and 11.976 um between the rows. A west-flowing row starts 0.006 um
east of an east-flowing one, because the tile's width is not a whole number
of track pitches.

The generator stops with an error when a channel would exceed 12 um, when
the keep-out would reach the array, or when the bank or the keep-out would
cover the east edge's stretch for the result pins.

Tile
----

At 80 taps the synthesized tile needs a core of 106.434 x 65.880 um for 54%
of its cell area, with scan flops counted at their own size. A ring of four
rows (1.08 um) on every side makes it 108.594 x 68.040 um, and the array's
pitch is 120.576 x 80.016 um. The tile's height is the same as at 68 taps,
because the height is fixed at 68 um for four rows in the array.

The top is built against the tile's committed abstract and timing views,
which the tile's sign-off compares with the views that a rebuild writes, so
both levels can be built side by side.

Inside a tile the TAPS / 4 sample columns run west to east. Each column
holds its register-file bits, read selects, tree input registers and
replica bits, and the trees reduce toward the chain adders near the east
edge. The tile routes M1 to M6 and brings its supply pins out on M6.

Timing plan
-----------

The paths that set the clock, at SS with 27 ps of uncertainty and 5% OCV,
are:

- the register-file read (address register, decode and 8-to-1 select on
  1,024 bits);
- the tree;
- the chain hop (the neighbour's register, the channel, the 11-bit add);
- the accumulator loop (SRAM read at 218 ps plus 10% for its typical-only
  view, the 18-bit add and 50 ps of SRAM setup);
- the NCO lane adders and the squarers.

Each is registered at both ends and pipelined in the RTL until placed timing
is within 5% of the period. The accumulator loop is the one path that
cannot take a stage, because a single-port SRAM must read and write in one
two-cycle slot. About 570 ps are left for the wire along the pin edge
(``rd_out`` lies at 0 to 68 um, ``wd_in`` at 70 to 138 um), the first-window
select and the add. Its hold at FF (55 ps at ``wd_in``) is fixed on the
operand side, between the bank register and the adder.

Short chain hops between tiles need hold buffers at FF. The top's clock tree
must deliver the tiles' clock pins early by the tiles' own insertion delay,
so that flat timing across the levels holds.

The tiles' Liberty views read the chain hops more kindly than flat timing
does. A view's clock-to-output arc comes from the tile's late path, and its
hold checks carry no derate of the tile's own clock tree (about 146 ps at FF,
so 7.3 ps at 5%). On the tree-step estimate of ``torino_acq_11`` the flat
session read the func hops 10 to 16 ps worse than the views
(``make top-chain-hops``), and on the extraction of ``torino_acq_12`` 12 of
the 14 func hops 15.9 to 20.0 ps worse. The top's hold repair therefore asks
``TILE_HOLD_MARGIN`` = 20 ps more on every path into a tile pin, given as
hold uncertainty on the tiles' clock pins.

Clock tree
----------

Sign-off allows 60 ps of slew at every flop clock pin at TT. The tree is
judged on its placement estimate, which read the leaves of ``torino_acq_10``
at most 1.18 times faster than their extraction (95th percentile over 800
leaves), so the tree step aims at 48 ps, 20% under the limit. On that
extraction, leaves up to 40 um across stayed within 35 ps. The flow therefore bounds
leaf clusters to 16 sinks and 30 um, and after the tree splits any clock net
that reaches a flop or a clock gate while its loads span more than 40 um.
Each leaf buffer is then moved to the middle of its loads.

The registers of each spine stage have one driver and one load each, up to
160 um apart, and the placer spreads a stage along its way. Each stage's
clock gate and registers are packed together after global placement, so
that one small gated tree clocks them.

Every SRAM, tile and port-register group has a clock branch of its own,
aimed at the tree step on the placement estimate. Between the tiles only
the 12 um channels and the 4 um gap along the west strip carry wires below
M7, and the global router takes some branch wires through them on long
detours: on ``torino_acq_12`` tile 1's branch ran 280 um of wire for 100 um
of distance, and its clock pin landed 131 ps after its aim on the
global-route estimate. Each branch's repeaters are therefore kept out of the
blocks and legalized before the branch is measured, and the global-route
step aims every branch again on its own estimate before its repairs, by the
branch's extra buffers, the size of its repeaters and the Vt of its sink
buffer. On the trial ``torino_acq_13`` that took the worst branch from
115.6 ps to 14.6 ps off, and every tile clock pin to within 9.7 ps.

Port budgets of the top count from the mean clock arrival at the port
registers:

==============================  ===========  ======
Ports                           Budget       Side
==============================  ===========  ======
capture                         355 ps       west
keystream                       480 ps       south
result stream                   400 ps       east
AXI4-Lite, ``irq``              890 ps       west
other ports                     355 ps       \-
every port in ``shift``         2.0 ns       \-
==============================  ===========  ======

Power
-----

Static IR drop is shared out as 1.0% for the tile and 2.0% for the top, so
the sum stays within the 3% of the requirements. The top joins the tiles and
the SRAMs from M7 straps and is fed through its M7 pins. For the analysis
the SRAMs draw 4 mW (2048x39), 3 mW (256x128) and 2 mW (256x64), and each
tile draws the power of its own sign-off run. SLVT cells are kept to at
most 35% of the cells at each level.

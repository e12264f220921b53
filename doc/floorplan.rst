Floorplan, timing and power plan
================================

The floorplan follows the data flow. Samples and settings enter at the west
edge, the keystream at the south-west, and results leave at the east edge.
The eight tiles sit in the middle in two columns and four rows, and the sum
chain runs through them as a serpentine that ends at the accumulator bank in
the south-east.

Top
---

The die is 495 x 330 um (1.5:1) and routes M1 to M7. All coordinates below
are in um from the south-west corner of the die.

=========================  ==========================  ==================================
Region                     Box (x, y)                  Contents
=========================  ==========================  ==================================
West strip                 0 to 60, 0 to 330           snapshot SRAMs (MY, pins east) at
                                                       y 150 to 320 beside the loader;
                                                       AXI slave, registers and the
                                                       core-side crossing registers north
                                                       of them; keystream SRAMs (MY) at
                                                       y 8 to 94 beside the feeder
Tile array                 65 to 264, 8 to 316         2 columns x 4 rows, 12 um channels
Accumulator bank           271 to 493, 4 to 171        four SRAM pairs for bins {0,4},
                                                       {1,5}, {2,6}, {3,7}
Result stream logic        above the bank              pins on the east edge, y 180 to 280
Keep-out                   450 to 495, 285 to 330      nothing: no cells, macros, signal
                                                       or clock wires, no pins on its
                                                       edges
=========================  ==========================  ==================================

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

Tile
----

The first plan assumed a tile of 96 x 68 um, which holds 3,500 um2 of cells
at 54%. At 68 taps, with decoded read selects, the synthesized tile needs a
core of 91.48 x 65.88 um for 54%, so the tile is 93.74 x 68.04 um and the
array's pitch is 105.74 x 80.04 um. The array keeps its east edge at x 264
and grows west as the tile grows; at this size it starts at x 64.5 and
leaves a west strip of 60.5 um. The snapshot and keystream SRAMs (16.7 um
wide) keep about 43 um of logic beside them. The floorplan generator reads
the tile's size from its abstract and stops when the strip would fall under
30 um.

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

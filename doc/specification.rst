Torino-ACQ specification
========================

Torino-ACQ is the Galileo E6-C acquisition engine of the receiver SoC. It
correlates a 1 ms snapshot of 2-bit I and Q samples with the encrypted E6-C
chips that the security module delivers, over 2,048 half-chip code phases and
8 Doppler bins, and reports the two strongest peaks of each bin on a result
stream. The receiver has one engine.

The engine is hardened on ASAP7 in two levels. The correlator tile
``acq_tile`` is placed eight times (``u_tile0`` to ``u_tile7``). The top
``torino_acq`` holds the twelve SRAMs and every other unit. Both levels run
on one core clock of 889 ps (1.125 GHz). The register interface runs on an
AXI clock of half that rate.

All arithmetic is exact integer arithmetic. The Python reference model in
``model/`` computes every sum, power and result beat of a search bit for bit,
and the testbenches check the RTL against it.

Numbers and formats
-------------------

Samples
~~~~~~~

A sample is one 2-bit code for I and one for Q. A code c in {0, 1, 2, 3}
stands for the value 2c - 3, that is {-3, -1, +1, +3}. Negating a value
inverts both bits of its code, so a replica chip costs an XOR and no
increment.

A sample is carried as a nibble with the I code in bits 1:0 and the Q code in
bits 3:2. This packing is used on the capture port, in the snapshot SRAMs, on
the load bus and in the tile register file.

Sizing
~~~~~~

The sizing parameter is ``TAPS``, the number of taps in one tile. The usable
range is 60 to 80 in steps of 4, because below 60 a search no longer fits in
95,000 cycles (see `Search time`_). The plan started from 64 and a planned
tile of 26,000 cells. The first synthesis gave 24,071 cells at 64 taps, so
``TAPS`` was set to 68. Decoded register-file read selects then brought the
tile down to 17,299 cells at 68 taps, and ``TAPS`` moved to 80, the top of
the range and the value nearest the planned size.

The planned sizes are now the measured ones. At 80 taps the tile
synthesizes to 20,132 cells (3,406 um2 of cells, 4,710 flip-flops). The
top's own logic synthesizes to 43,759 cells with the current RTL (43,917
with that of commit 698d576), mostly in the bank, the peak unit, the feeder
and the loader, against the planned 15,000. Both levels hold 204,815 cells
at synthesis and 231,460 in the final netlists (8 x 22,254 in the tiles and
53,428 in the top, run torino_acq_18, tap and fill cells not counted). The following follow from ``TAPS`` and are derived in the RTL
package ``acq_pkg``:

========================  ==============================  ==============
Quantity                  Formula                         TAPS = 80
========================  ==============================  ==============
Window length             8 x TAPS samples                640
Windows per search W      ceil(10,240 / (8 x TAPS))       16
Samples per search N      8 x TAPS x W                    10,240
Chips per search C        ceil((N + 2,047) / 2), rounded  6,144
                          up to a multiple of 64
Keystream beats per       C / 32                          192
search
Keystream words per       C / 64                          96
search
Largest ``SNAP_BASE``     512 - N / 32                    192
Load columns per tile     TAPS / 4                        20
``ld_col`` width          clog2(TAPS / 4)                 5
``rl_data`` width         TAPS / 2                        40
Tile scan chains          ceil(tile flip-flops / 1,024)   5
========================  ==============================  ==============

Carrier wipe-off
~~~~~~~~~~~~~~~~

Bin d (0 to 7) has a 32-bit phase ``PHASE_d`` and a 32-bit frequency word
``FREQ_d``. Sample n of a search (n = 0 to N - 1) is rotated by the sector

    k_d(n) = ((PHASE_d + n x FREQ_d) mod 2^32) >> 28

which is the top four bits of the NCO phase. The rotated sample is the
nearest point of the 2-bit grid to (I + jQ) x exp(-j 2 pi (k + 0.5) / 16),
each component rounded to the nearest odd value and limited to +-3. The
rounding never meets a tie, because the half-sector offset keeps every
component away from 0 and +-2. The table below is the definition. The RTL
and the model use it, and neither computes it.

Each row is one sector k. Each entry gives the rotated codes I'Q' for the
input codes I and Q, in the order I = 0 to 3 and, within each I, Q = 0 to 3.

====  ===================================================
k     I'Q' for IQ = 00 01 02 03 10 11 12 13 20 21 22 23 30 31 32 33
====  ===================================================
0     00 01 02 03 10 11 12 13 20 21 22 23 30 31 32 33
1     01 02 13 13 01 11 12 23 10 21 22 32 20 20 31 32
2     02 02 13 23 01 12 22 23 10 11 21 32 10 20 31 31
3     03 13 23 33 02 12 22 32 01 11 21 31 00 10 20 30
4     03 13 23 33 02 12 22 32 01 11 21 31 00 10 20 30
5     13 23 32 32 13 12 22 31 02 11 21 20 01 01 10 20
6     23 23 32 31 13 22 21 31 02 12 11 20 02 01 10 10
7     33 32 31 30 23 22 21 20 13 12 11 10 03 02 01 00
8     33 32 31 30 23 22 21 20 13 12 11 10 03 02 01 00
9     32 31 20 20 32 22 21 10 23 12 11 01 13 13 02 01
10    31 31 20 10 32 21 11 10 23 22 12 01 23 13 02 02
11    30 20 10 00 31 21 11 01 32 22 12 02 33 23 13 03
12    30 20 10 00 31 21 11 01 32 22 12 02 33 23 13 03
13    20 10 01 01 20 21 11 02 31 22 12 13 32 32 23 13
14    10 10 01 02 20 11 12 02 31 21 22 13 31 32 23 23
15    00 01 02 03 10 11 12 13 20 21 22 23 30 31 32 33
====  ===================================================

For example, in sector 1 the input I = 0, Q = 2 (values -3, +1) becomes
I' = 1, Q' = 3 (values -1, +3).

Note that sectors 0 and 15, and 3 and 4, 7 and 8, 11 and 12, give the same
codes. The rotation by one sixteenth of a turn is too small to move a point
of the 2-bit grid across a decision level there.

Keystream and replica
~~~~~~~~~~~~~~~~~~~~~

The keystream of a search is C chips. Chip value 0 stands for +1 and 1 for
-1. Half-chip j of a search is chip j >> 1. Tap k (0 to 8 x TAPS - 1, counted
over all tiles, tile t holding taps TAPS x t to TAPS x t + TAPS - 1) of window
w at code phase p meets half-chip

    h = 8 x TAPS x w + p + k

The largest half-chip used is 8 x TAPS x (W - 1) + 2,047 + 8 x TAPS - 1 =
12,286 at TAPS = 80, so 6,144 chips are used, which is already a whole
number of 64-bit words. At other values of ``TAPS`` the chips beyond the used
ones are carried but never meet a tap.

Correlation, accumulation and power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Window w of a search holds samples n = 8 x TAPS x w + k for the taps k. For
bin d, window w and phase p, each tree adds the codes of the rotated samples,
each inverted where its half-chip is -1. The I and Q parts are summed
separately. Over the eight tiles this code sum S lies in 0 to 3 x 8 x TAPS
(1,920 at TAPS = 80), so the sum chain is 11 bits wide in each of its 8
lanes.

The top turns the code sum into the signed correlation value

    V = 2 S - 3 x 8 x TAPS

which is the sum over the window of sample value times chip sign. It
accumulates V over the W windows of a search in 18-bit two's complement for
I and for Q. The largest magnitude, 3 x N = 30,720, leaves two bits of
margin, so the accumulation never wraps.

The power of bin d at phase p is I^2 + Q^2 of the accumulated values. It is
exact, at most 2 x 30,720^2 (about 1.9e9), and carried in 36 bits.

Peak rule
~~~~~~~~~

For each bin the engine reports b1, the largest power of the search with its
phase p1, and b2, the largest power whose phase lies at least 3 half-chips
from p1, so the second peak lies more than one chip from the first. On equal
powers the earlier phase is kept.

The rule runs in one pass over p = 0 to 2,047 in order. It keeps b1, b2 and
a copy of b1 delayed by two phases, which is b1 as it stood after phase
p - 3. All three start empty, and an empty entry is smaller than any power.
For each phase p with power v:

- if v > b1, b2 takes the delayed copy and b1 takes (v, p);
- otherwise, if p - p1 >= 3 and v > b2, b2 takes (v, p).

Taking the old b1 instead of the delayed copy would lose a second peak
whenever b1 creeps forward by one or two phases. For example, with powers
40, 30, 60, 50, 90 at phases 100 to 104 and 10 at phase 20, b1 is 90 at 104
and b2 is 40 at 100, not 10 at 20. An entry that is still empty at the end
is reported as power 0 at phase 0. With 2,048 phases this cannot happen.

Result beats
~~~~~~~~~~~~

A search reports 16 beats of 64 bits, in the order bin 0 b1, bin 0 b2,
bin 1 b1, and so on to bin 7 b2. ``res_tlast`` is set on the sixteenth.

=======  ===========================================
Bits     Field
=======  ===========================================
35:0     power
46:36    phase (0 to 2,047)
47       rank: 0 for b1, 1 for b2
50:48    bin
63:51    0
=======  ===========================================

Units
-----

=============================  =====  ==========================================
Unit                           Level  Function
=============================  =====  ==========================================
AXI4-Lite slave and registers  top    control, status, NCO settings,
                                      ``SNAP_BASE``, interrupt, read window on
                                      the accumulators (``axi_clk``)
Snapshot buffer                top    capture port, 8 beats to a 128-bit word,
                                      two 256x128 SRAMs, 16,384 samples
Wipe-off loader                top    8 NCOs, each rotating 4 samples a cycle,
                                      32 samples a cycle on the load bus
Keystream feeder               top    keystream port, two 256x64 SRAMs as one
                                      512-word space of five slots, replica
                                      reload words and head stream
Sequencer                      top    search state machine, control word
Register file                  tile   8 entries of TAPS samples, one load port,
                                      4 read ports
Replica segment                tile   TAPS half-chips, shift and reload
Adder trees                    tile   4 trees of TAPS taps for I and Q, chain
                                      adder
Accumulator                    top    eight 2048x39 SRAMs, one a bin
Peak unit                      top    I^2 + Q^2, two peaks a bin, result stream
=============================  =====  ==========================================

Snapshot buffer
~~~~~~~~~~~~~~~

The capture port takes 4 samples a beat, sample s of the beat in bits
4s + 3 to 4s. Eight beats form one 128-bit word, sample s of the word in bits
4s + 3 to 4s. The buffer holds 512 words (16,384 samples). Word a lies in
snapshot SRAM a[8] at address a[7:0]. Filling is linear from word 0 and ends
when word 511 is written, and the buffer is then full.

Sample n of a search is sample 32 x ``SNAP_BASE`` + n of the buffer, so a
search reads words ``SNAP_BASE`` to ``SNAP_BASE`` + N / 32 - 1.
``SNAP_BASE`` may be at most 512 - N / 32 (192 at TAPS = 80).

Wipe-off loader
~~~~~~~~~~~~~~~

In the load phase of each window the loader reads one snapshot word every 8
cycles. In each cycle it takes 4 samples, rotates each of them for all 8 bins
and drives one column of one tile on the load bus. ``ld_data`` carries bin e
(entry e) in bits 16e + 15 to 16e, and within it sample s (0 to 3) in bits
16e + 4s + 3 to 16e + 4s. Column c of tile t receives taps 4c to 4c + 3 of
that tile, that is global taps TAPS x t + 4c to TAPS x t + 4c + 3. The
2 x TAPS cycles of the load phase fill the 8 tiles in the order tile 0 to
tile 7, and columns in increasing order.

NCO d keeps its phase in 32 bits. Each cycle it forms the phases of the
next 4 samples from its running phase and multiples of ``FREQ_d``, which are
set at the search start. The sector of each sample is the formula above,
exactly.

Keystream feeder
~~~~~~~~~~~~~~~~

The two 256x64 SRAMs form one space of 512 words, word a in SRAM a[8] at
address a[7:0]. It holds five slots of 102 words, slot s at words 102 s to
102 s + 101. A search uses 96 words (C / 64) of its slot, and the rest of the
slot is unused.

Beat b of a packet (b = 0 to C / 32 - 1) carries chips 32b to 32b + 31, chip 32b + i
in bit i of ``ks_data``. Beats 2m and 2m + 1 form word m of the slot, the even
beat in bits 31:0. A word is written to its SRAM when its odd beat arrives.

Slots are filled in ring order 0, 1, 2, 3, 4, 0, and so on, and used by
searches in the same order. The feeder reads words for two purposes.

- In the load phase of window w it reloads each tile. Tile t receives the
  TAPS / 2 chips that start at chip (8 x TAPS x w + TAPS x t) / 2, chip i of
  them in bit i of ``rl_data``. At TAPS = 80 such a field starts at a bit that
  is a multiple of 8 and can straddle two words.
- In the compute phase it sends half-chips 8 x TAPS x (w + 1) + p (p = 0 to
  2,047) into tile 7 as the head stream, one for each replica step. The last
  step of a window takes a half-chip that no tap uses before the next
  reload.

Tile
~~~~

The tile holds three parts.

- The register file has 8 entries of TAPS samples (entry e is the window of
  bin e), 8 x TAPS x 4 flip-flops in all. Its load port writes one column of
  4 samples in all 8 entries at once. Its 4 read ports each deliver all TAPS
  samples of one entry, and any port can read any entry.
- The replica segment has TAPS half-chip flip-flops. On a step every
  half-chip moves one tap down (tap i takes tap i + 1), tap TAPS - 1 takes
  ``rep_in`` and tap 0 drives ``rep_out``. On a reload, chip i of ``rl_data``
  goes into taps 2i and 2i + 1.
- Four adder trees. Tree j adds, for I and for Q, the TAPS codes of read port
  j, each inverted where its replica half-chip is 1. The chain adder adds
  each of the 8 tree sums to the matching lane of ``sum_in`` and registers
  the result on ``sum_out``.

The sum chain carries 8 lanes of 11 bits. Lane 2j is tree j's I sum and lane
2j + 1 its Q sum, lane L in bits 11L + 10 to 11L.

The control word ``ctl_in`` carries a slot from tile to tile. The tile uses
the valid, step and read-address fields, and passes every field on unchanged
one cycle later on ``ctl_out``. The first, last and phase fields are for the
accumulator.

=======  ==========  =====================================================
Bits     Field       Meaning
=======  ==========  =====================================================
0        valid       a slot is present
1        step        the replica steps after this slot (set on slot B)
13:2     raddr       read address of port j in bits 3j + 4 to 3j + 2
14       first       first window of the search
15       last        last window of the search
26:16    phase       code phase of the slot
=======  ==========  =====================================================

Tile timing, counted from the clock edge E at which a word is captured from
``ctl_in`` into the tile's control register:

======  ================================================================
Edge    Event
======  ================================================================
E       control register takes ``ctl_in``; ``ctl_out`` shows it from E
E + 1   tree input register takes the 4 entries that raddr names
E + 2   first tree stage register
E + 3   tree output register
E + 4   ``sum_out`` takes ``sum_in`` plus the tree sums
E + 2   the replica steps, if the word had valid and step set; tap
        TAPS - 1 takes ``rep_in`` at this edge
======  ================================================================

So the tile latency from ``ctl_in`` to ``sum_out`` is 4 cycles, and from
``ctl_in`` to ``ctl_out`` 1 cycle. Because every tile has the same latency
and the control word moves one tile a cycle, tile t + 1 adds its tree sums
for a slot exactly when tile t's sum for that slot is on its ``sum_out``.
The replica of tile t steps one cycle before that of tile t + 1, so the
half-chip that tile t takes from ``rep_out`` of tile t + 1 is still the old
one, and the replica moves one tap a step across tile boundaries with no
extra register. The tree stage count is the same in every tile.

``sum_out`` changes only at the edge that completes a valid slot. It holds
its value after a word captured without valid and through a reset. The
reset is synchronous, so a slot that completes at the edge at which the
reset is first sampled still lands, and the reset clears the valid bits at
that same edge. A reset
clears the valid bits of the control word and of the tree pipeline. It does
not clear the register file or the replica, whose contents are undefined
until they are loaded again.

The load port and the reload port are registered at the tile's edge. A load
beat (``ld_en``, ``ld_col``, ``ld_data``) driven into the tile before edge F
is captured at F and written into the register file at F + 1. A reload
(``rl_en``, ``rl_data``) captured at F is written into the replica at F + 1.
The sequencer never reloads a replica while it steps, and never loads a
column while a read of it is in the pipeline.

Tile port budgets
~~~~~~~~~~~~~~~~~

The tile is hardened alone, so each of its ports has a delay budget that the
top must meet at the tile's pins. A budget counts from the mean clock arrival
at the tile's registers and applies in ``func`` at SS. Every input is driven
by ``BUFx4_ASAP7_75t_R`` and every output drives 5 fF. The wire delays below
are estimates from the floorplan of the top.

- A chain hop (sums, control word, replica) leaves a flip-flop of one tile and
  enters the next tile across a channel of about 12 um. The launching tile is
  allowed 130 ps from its clock to its pin. This covers about 50 ps from clock to
  QN of an LVT scan flop, 15 ps for the inverter that restores the polarity,
  40 ps for the output buffer into 5 fF, the 5% derate and up to 20 ps by which
  the port registers may follow the mean. The channel adds about 10 ps, so a
  chain input arrives 140 ps after the clock. The receiving tile has the rest
  of the period, less the 27 ps setup uncertainty, for its wire to the chain
  adder, the 11-bit add and setup. For the launching tile the output is
  therefore due 889 - 27 - 130 = 732 ps before the next edge.
- The load and reload buses come from the spine registers in the channel
  north of the tile. A spine register needs about 90 ps to its output and up
  to 200 um of buffered wire along the spine about 120 ps more. With 40 ps of
  margin for repair at the top the budget is 250 ps. The tile registers these
  inputs at once and needs far less than the remaining 612 ps.
- ``core_rst_n`` comes from the reset register of the top, up to about 300 um
  from the farthest tile, and has 400 ps.
- ``scan_en`` also drives the test enables of the clock gates. The gates take
  their clock about 150 ps ahead of the mean and need about 75 ps of setup on
  that pin, and the buffer tree of ``scan_en`` in the tile takes about 115 ps.
  That leaves 450 ps outside the tile. ``scan_in`` and ``scan_out`` reach
  single flip-flops and have 550 ps, the top's 355 ps at its test ports plus
  about 200 ps across the top.

Every minimum delay is 0. Each tile fixes the hold of its own inputs, and its
outputs only need to change later than the hold uncertainty. Between two tiles
this keeps the clock-to-output of the launching flip-flop (about 40 ps at FF)
as margin against the skew between their clock pins.

=============================================================  =========  =======  =======
Ports                                                          Direction  Maximum  Minimum
=============================================================  =========  =======  =======
``sum_in``, ``ctl_in``, ``rep_in``                             in         140 ps   0
``sum_out``, ``ctl_out``, ``rep_out``                          out        732 ps   0
``ld_en``, ``ld_col``, ``ld_data``, ``rl_en``, ``rl_data``     in         250 ps   0
``core_rst_n``                                                 in         400 ps   0
``scan_en``                                                    in         450 ps   0
``scan_in``                                                    in         550 ps   0
``scan_out``                                                   out        550 ps   0
every port in ``shift``                                        both       2.0 ns   0
=============================================================  =========  =======  =======

Sequencer and schedule
~~~~~~~~~~~~~~~~~~~~~~

A window has a load phase and a compute phase. In the load phase the loader
writes the register files (2 x TAPS cycles) and the feeder reloads the eight
replica segments. In the compute phase the sequencer issues 2,048 phases of
two slots each, one slot a cycle with no gaps:

- slot A: raddr = (0, 1, 2, 3) on ports 0 to 3, step 0;
- slot B: raddr = (4, 5, 6, 7) on ports 0 to 3, step 1.

So tree j handles bin j in slot A and bin j + 4 in slot B. The control word
reaches tile 0 through registers in spine A, and the head stream reaches
tile 7 through registers in spine B. Both latencies are constants of the
RTL.

Each accumulator SRAM sees one read and one write in every two cycles,
because consecutive slots of a bin use consecutive phases, and there is no
address hazard. The next window's load phase begins once the last slot of
the window has left tile 7's register file read and the last step has been
taken.

Accumulator
~~~~~~~~~~~

The accumulator has one 2048x39 SRAM for each bin, at address p for phase p.
Bits 17:0 hold the I sum and bits 35:18 the Q sum, both 18-bit two's
complement. Bits 38:36 are written 0.

Tile 7's ``sum_out`` and its control word reach the bank through one
register stage near it. Tree j's lanes feed pair j, the SRAMs of bins j and
j + 4. For every slot the SRAM of the slot's bin reads word p in one cycle
and writes word p in the next. In the first window it writes V without
reading. In the last window it writes back as usual and also passes the
final I and Q to the peak unit. This read, add and write-back loop is the
one path that cannot take a pipeline stage.

Peak unit and result stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The peak unit squares the final I and Q of each bin and phase in a
pipeline, and applies the peak rule to each bin. When the last phase of the
last window has been judged, the 16 result beats are copied into a result
buffer, which sends them on the result stream. The stream holds each beat
until it is accepted. A search that reaches its last window while the
previous search's results are still in the buffer waits there until they
are out, so no result is overwritten.

The peak units stop judging in the cycle in which an abort reaches the bank.
The bank's abort input gates the peak enable that each pair receives
(``peak_live = peak_enable & ~abort``), and the bank's enable register
clears one cycle later. A window that an abort cuts short must never be
judged or latched as a result, so the peak enable of every pair is 0 in each
cycle in which the bank's abort input is 1. The enable register is set again
only when the first window of a new search reaches the bank, and the result
buffer is latched only while the pairs' enable is 1.

Control
-------

Starting a search
~~~~~~~~~~~~~~~~~

``CTRL.START`` arms a search. At that moment the core copies every search
setting (the eight NCO phases and frequencies and ``SNAP_BASE``). The search
begins once all of the following hold:

- the snapshot buffer is full;
- the next keystream slot holds a complete packet;
- no accumulator read is in flight;
- no search is running.

A late keystream or snapshot therefore delays the search and loses nothing.
A search consumes its slot when it begins, even if it is aborted later.
START is refused and ``STATUS.START_ERR`` is set when a search is already
armed or running, when ``SNAP_BASE`` is above 512 - N / 32, or when the
slave sees the core in reset (see `Resets`_). The core refuses a START for
an out-of-range ``SNAP_BASE`` or for a search armed or running, and raises
its ``START_ERR`` event 3 core edges after the AXI edge that issued the
strobe. The flag is then set at the second AXI edge after the write's action
edge, which the interface defines in its section "AXI4-Lite slave".

A search whose slot holds a packet of the wrong length consumes the slot,
ends at once with no results and sets ``STATUS.SEARCH_ERR``.

A search is running from the cycle in which it begins to the cycle in which
its results enter the result buffer. ``STATUS.DONE`` is set when its last
result beat is accepted.

Abort
~~~~~

``CTRL.ABORT`` cancels an armed or running search. Results not yet on the
stream are dropped. A result packet whose first beat has been presented
always runs to ``res_tlast``. Aborting an armed search consumes no slot.
When START and ABORT are written together, the abort is applied first and
the start then arms a new search.

Capture port
~~~~~~~~~~~~

The capture port is ready while no search is running and the buffer is not
full, including while a search is armed, except in single cycles while the
last beat of a fill is awaited (see the interface, section "Streams").
``cap_ready`` is already 0 in the core cycle in which a search begins and
stays 0 until the search ends, so no beat is taken while a search reads the
buffer.

``SNAP_CTRL.ARM`` empties the buffer and restarts the fill at word 0. It
acts in the core cycle in which it reaches the core, whatever the state of
the search, and is never kept for later. Beats accepted before the ARM
strobe reaches the core are dropped, and the first beat accepted after it is
sample 0 of word 0. The outcome for a search depends on the cycle in which
ARM reaches the core.

- A search that is still armed waits for the new fill, because a search
  begins only on a full buffer.
- A running search reads the old contents, which stay in the SRAMs until
  the fill writes them again. ``SNAP_LEVEL`` reads 0 at once, and the fill
  starts when the search ends.
- A search that begins in that same cycle is treated as running. Its start
  conditions are judged on the buffer as it stood before the ARM, so it
  begins on the old contents and the fill starts when it ends.

Keystream port
~~~~~~~~~~~~~~

The keystream carries one search's chips as a packet. Its first beat has
``ks_first`` set and its last beat ``ks_last``. The feeder fills the slots in
order while one is free. A slot is free when it holds no packet that waits
for a search and it is not the slot of the running search. A slot is freed
when its search ends or is aborted.

- A beat outside a packet without ``ks_first`` is dropped, and
  ``STATUS.KS_ERR`` is set.
- A beat with ``ks_first`` inside a packet is stored as an ordinary beat, and
  the packet is marked bad.
- A packet of more or fewer than C / 32 beats is marked bad. Beats beyond
  C / 32 are dropped. A bad packet keeps its slot and sets ``STATUS.KS_ERR``.
- After a core reset and after ``CTRL.KS_CLEAR``, the feeder drops beats until
  one carries ``ks_first``, and accepts that packet in full. Beats dropped
  while it waits do not set ``KS_ERR``.
- KS_CLEAR also drops every packet that waits for a search and the packet
  being received, so ``KS_SLOTS`` reads 0. It does not touch the slot of a
  running search, which the search reads to its last window. The fill and
  the next search then restart at the slot after the running search's slot,
  in ring order. The running search's slot is not filled again until the
  search ends, so at most four packets are taken while it runs. With no
  search running, both restart at the slot after the last complete packet.
- KS_CLEAR in the core cycle in which an armed search begins empties the
  slots before the search can take one, so the search stays armed and waits
  for a new packet.
- A packet cut by a core reset is lost with the slots, including one whose
  only accepted beat was taken at the first edge of the reset.

A fill write that meets a feeder read of the same SRAM waits in one holding
word, and the port drops ready while that word is full.

Result stream
~~~~~~~~~~~~~

The result stream follows AXI4-Stream. ``res_tvalid`` stays high and
``res_tdata`` and ``res_tlast`` stay stable until the beat is accepted.

Accumulator read window
~~~~~~~~~~~~~~~~~~~~~~~

The host can read every accumulator word through the read window while the
engine is idle, that is while no search is armed or running and the core is
not in reset. The read returns OKAY and the I or Q sum, sign-extended to 32
bits. Otherwise it returns SLVERR and data 0. A search does not begin while
such a read is in flight. The core answers one window read at a time. The
tag that pairs a read with its word, and the handling of a read that an AXI
reset withdraws, are described under `Resets`_.

Clocks, resets and modes
------------------------

============  ============  =============================  ==========================
Clock         Port          Period                         Domain
============  ============  =============================  ==========================
``core_clk``  ``core_clk``  889 ps (func), 5 ns (shift)    everything but the slave
``axi_clk``   ``axi_clk``   1,778 ps (func), 5 ns (shift)  AXI4-Lite slave, registers
============  ============  =============================  ==========================

``axi_clk`` is divided from ``core_clk`` outside the block by the SoC clock
controller and is edge-aligned with it. Every rising edge of ``axi_clk``
coincides with a rising edge of ``core_clk``. The two are timed together, and
a path between them is an ordinary timed path of one core period. There is
no synchronizer in the design.

One AXI cycle spans two core cycles, so two rules apply.

- The core takes each AXI strobe (START, ABORT, KS_CLEAR, ARM) on its rising
  edge, as one core pulse. Its edge register follows the strobe during core
  reset, so a strobe already high when the reset ends is not taken. The slave
  issues no strobe while it sees the core in reset.
- The core holds each event for the AXI domain (done, start refused,
  keystream error, search error, window word) for two core cycles, so exactly
  one AXI edge samples it. A core reset never shortens an event that has been
  raised.

The two clock trees form one latency group. The AXI tree is built to match
the core tree's latency at the crossing registers, within 30 ps at SS and at
FF. The crossing registers of the core side sit in the west strip beside the
slave, and the accumulator read word is registered there in the core domain
before it crosses.

Resets
~~~~~~

``core_rst_n`` and ``axi_rst_n`` are active low and synchronous to their
clocks at the port. Each is registered once, by a flip-flop next to its pin,
and every unit behind the port is reset from that registered copy. The top's
own core logic and the eight tiles take the same copy, so there is no second
fan-out register. The spines that carry the reset to the tiles start in the
west strip beside the port, and a second register there would only add a
cycle.

Core edges are counted from E0, the first core edge that samples ``core_rst_n``
low, to R, the first edge that samples it high again. The reset is
L = R - E0 core cycles long. AXI edges are counted in the same way for
``axi_rst_n``.

============  ==============================================================
Edge          Core reset
============  ==============================================================
E0            The port register samples the reset. The logic behind the port
              is not yet held and completes whatever transfer it sees at this
              edge. Every handshake register takes 0 as its next state, and
              no core event is raised.
E0 + 1 to R   The logic is held in its reset state. Every handshake output is
              0, so no transfer completes. A transfer completed at E0 is
              cleared at E0 + 1 with the rest of the state.
R + 1         The logic runs. A ready output can be 1 at this edge, so a beat
              can be accepted in the first cycle after the reset.
============  ==============================================================

The AXI reset follows the same table with AXI edges. The latency from a port
reset to the logic behind it is therefore one cycle of its clock, both when
it is asserted and when it is released.

The handshake outputs are:

==========  ====================================================================
Reset       Handshake outputs cleared from the raw port reset
==========  ====================================================================
core        ``cap_ready``, ``ks_ready``, ``res_tvalid``
AXI         ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``,
            ``s_axil_bvalid``, ``s_axil_rvalid``
==========  ====================================================================

Each of them is a flip-flop whose next state is 0 while its raw port reset
is low. No path runs from an input port to an output port inside the block.
A response or a result beat that is pending at E0 is dropped without a
handshake, which is why the AXI master and the result sink must be reset with
the same signals as the block.

The core events (search done, START refused, keystream error, search error)
follow the same rule. The raw core reset clears the next state of their
registers, so no event is raised at E0. An event raised before E0 is still
held for its two core cycles, because the registered copy clears it only from
E0 + 1. A last result beat accepted at E0 completes the packet for the sink
but sets no ``DONE``, whichever AXI phase E0 falls in.

The registered core reset reaches the AXI domain as an ordinary timed path.
The slave therefore sees the core in reset at every AXI edge from E0 + 1 to R,
and at least one AXI edge falls in that range. While it sees the core in
reset:

- a read of the accumulator window returns SLVERR and data 0, and a window
  read that is still waiting for its word ends with SLVERR. A window read is
  judged at the edge at which its address is taken, so a read whose address
  is taken at R returns SLVERR although the core is free one AXI cycle later;
- every strobe (START, ABORT, KS_CLEAR and ARM) is refused and sets its
  flag at the write's action edge. A refused START sets
  ``STATUS.START_ERR`` and a refused ABORT, KS_CLEAR or ARM sets
  ``STATUS.STROBE_ERR``. The write itself is answered OKAY;
- ``STATUS.CORE_RST`` reads 1.

A strobe that the slave issues at an AXI edge up to E0 reaches the core, and
the reset clears its effect with the rest of the core state, so no search is
armed after the reset. Only the flag of a START that the core refuses can
remain, when the core has raised its event before E0 (see
`Starting a search`_). ``STATUS.START_ERR`` is therefore set when E0 falls
4 or more core edges after the AXI edge of the strobe, and it is not set
when E0 falls 0 to 3 core edges after it.

Each window read carries a tag bit, which the slave inverts for every new
window read and the core returns with the word. The slave takes only a word
whose tag matches its own request. The tag is cleared while the slave sees
the core in reset and is kept through an AXI reset.

An AXI reset withdraws a window read in flight, because the request of the
slave (``win_req``) is low from AXI edge E0 + 1. The core bridge passes a
read to the bank only while the request is high. A withdrawn read that still
waits for the chain to drain (``WIN_WAIT``) is dropped at the next core edge
and never reaches the bank. A read already passed to the bank (``WIN_BANK``)
is finished, and its word is ignored. The latest such read leaves
``WIN_WAIT`` at the core edge of AXI edge E0 + 1, where the bridge registers
the bank request. The bank request register, three bank stages, the bank
valid register and the answer register of the bridge follow at one core edge
each, so the word is registered 6 core cycles later. The bridge holds its
done event for 2 more core cycles, and the read has ended 8 core cycles after
AXI edge E0 + 1. The slave raises its next request at R + 2 at the earliest
(address taken at R + 1, decoded at R + 2). That is L + 1 AXI cycles after
E0 + 1, or 12 core cycles at the minimum L of 5, which leaves 4 core cycles
of margin. The stale word therefore arrives and is gone while the request is
low, before any later read is raised. The tag is not needed to tell it apart
after one AXI reset, and two AXI resets cannot meet the same read in flight.

Release 1.0 differs in this case. Its bridge kept a withdrawn read in
``WIN_WAIT`` and issued it to the bank once the chain was free, so a read
cut during the drain after an ABORT stayed in flight across later AXI
resets. After two minimum AXI resets the one-bit tag had flipped three
times, and a third read was answered with the word of the first and OKAY.
Release 1.1 changes only the bridge (ECO 1).

================  ==============  ==========================================
Reset             Minimum         Clears
================  ==============  ==========================================
``core_rst_n``    9 core cycles   search, snapshot fill state, slots,
                                  keystream packet framing, peak state,
                                  result buffer and stream, accumulator read
                                  in flight, events
``axi_rst_n``     5 AXI cycles    registers, slave, sticky flags, interrupt,
                                  strobes
================  ==============  ==========================================

Each minimum is one cycle for the port register and the hold time that the
rest of the design needs: eight core cycles, in which the slave sees the core
in reset at four AXI edges, and four AXI cycles. The design itself needs two
cycles of each clock, one to register the reset and one in which the held
state is settled before the handshake registers restart from it.

A core reset alone ends any search, empties the snapshot buffer and the
slots, and drops the result buffer and any packet on the stream. The
registers keep their values. After the reset the snapshot fills from word 0,
and the feeder drops keystream beats until one carries ``ks_first`` and takes
that packet in full. A keystream packet cut by the reset is lost with the
slots, even one whose only accepted beat was taken at E0, and the source must
send again from a packet start. Beats dropped in this way do not set
``KS_ERR``.

An AXI reset alone returns the registers, the slave, the sticky flags and
``irq`` to their reset values. An armed or running search goes on with the
settings it copied. A window read already passed to the bank is finished
and its word is ignored, and one that still waits for the chain is dropped.
Events that the core raises while the AXI domain is in reset are lost.

The two resets may be applied alone or together, in any order. At power-up
both must be asserted together, so that the window tag starts from a known
value.

The result sink is reset with ``core_rst_n``, and the AXI master with
``axi_rst_n``.

Modes
~~~~~

The modes are ``func`` and ``shift``. In ``shift``, ``test_mode`` and
``scan_en`` are 1, both clocks run at 200 MHz and every clock gate is open.
``test_mode`` holds the chip enable of every SRAM low, so a shift does not
disturb the memories. Chains never mix clock domains, hold at most 1,024
flip-flops and reach the top's ``scan_in`` and ``scan_out`` ports. Each
tile's chains have their own ``scan_in`` and ``scan_out`` ports, declared in
its RTL.

Clock gates are ASAP7 ``ICGx*`` cells behind the wrapper ``acq_clock_gate``,
with ``scan_en`` on the test enable. SRAMs are behind wrappers.

Search time
-----------

A search takes

    W x (4,096 + 2 x TAPS + G) + D + 16

cycles, where G is the gap between windows for the pipeline to drain and D
is the final drain of the sum chain, the accumulator and the peak unit into
the result buffer. G is 8 cycles in the RTL and D a few tens. This gives
about 68,300 cycles at TAPS = 80 (16 windows of 4,264 cycles), 80,600 at
TAPS = 68 and 84,700 at TAPS = 64, against the limit of 95,000. At TAPS = 56
it would be 23 windows of 4,208 cycles, already 96,784. The top testbench's
workload measured 68,262 cycles at TAPS = 80. The testbench measures
it from the cycle in which START is accepted to the cycle in which the last
result beat is accepted, with the snapshot full and the keystream slot
loaded, and prints ``FIGURE search_cycles N``.

RTL freeze
----------

The RTL is frozen at commit 698d576 for both levels. It is the RTL of the
previous freeze, commit 3468658, with four changes to the top. The tile's
RTL is unchanged. Commit 3468658 had set ``TAPS`` to 80 and five scan chains
a tile (design review, sizing at 80 taps) and brought in the registered
handshake outputs and the reset rework of the top (design review rows A1 to
A6). The freeze before it was at commit c239c32.

.. list-table::
   :header-rows: 1
   :widths: 40 48 12

   * - Change
     - Reason
     - Commit
   * - The feeder keeps the running search's slot out of the fill until the
       search ends. KS_CLEAR during a search restarts both slot pointers at
       the slot after the held one.
     - Design review row A7 (high), and the top bench's run ``collisions``,
       whose cases ks_clear_running and arm_at_begin failed on the RTL of
       commit 3468658.
     - b7ca844
   * - ``cap_ready`` stays 0 while a search runs, including the cycle in
       which it begins.
     - Design review row A8 (medium), and the same run.
     - b7ca844
   * - The result stream's data clock gate is enabled from registered state
       (``latch``, ``res_tvalid`` and the reset). ``res_tready`` acts on the
       hold multiplexer of the data path.
     - The project's flat-timing check on run torino_acq_08 gave -14.8 ps of
       setup at SS from ``res_tready`` into the gate's enable.
     - b7ca844
   * - KS_CLEAR in the cycle in which an armed search begins wins over the
       begin, and the search stays armed.
     - Design review row A10 (high), found by tracing the feeder and the
       sequencer: the search ran on the empty next-fill slot and
       ``KS_SLOTS`` wrapped to 7.
     - 698d576

Input ports are kept away from clock-gate enables. A gate takes its clock
ahead of the registers that it feeds, so an input with a 400 ps budget has
less than its share of the period at the gate's enable pin. The beat
register is now clocked on every edge while a packet is on the stream, and
its hold multiplexer keeps the beat until the beat is accepted.

From here on an RTL change needs a reason from a report, a review finding or
a failing test, given in its commit message and in the record of the run
that carries it.

Where a change is made as an ECO, the frozen RTL and scripts stay as they
are and the change is a patch applied to a copy, with its own sign-off
configuration.

Release 1.0 is the frozen RTL above. Release 1.1 is ECO 1 on it, which
changes only the window-read state machine of the core bridge (design review
row A11, and `Resets`_ above). Its RTL and testbench changes are the patches
``eco/rtl.patch`` and ``eco/tb.patch``, and its layout change is a script on
the 1.0 final database, signed off by ``signoff/torino_acq_eco1.toml``. The
tile is the same in both releases.

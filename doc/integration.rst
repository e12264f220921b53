Integration notes
=================

Torino-ACQ is delivered as one hard macro, ``torino_acq``, for the SoC to
place and route to. It holds the eight correlator tiles, the twelve SRAMs and
the rest of the engine, and is routed on M1 to M7. The SoC sees only its pins,
its supply straps and the keep-out at its north-east corner.

Figures below name the run that made them. The top's figures come from run
torino_acq_18, the whole ``make signoff`` of a clean checkout that built the
current layout, release 1.2 (section "Views" gives the releases). Its
release run torino_acq_19 rebuilt the same layout and gave the same
figures. The tile's come from run acq_tile_15, which is signed off, and
which acq_tile_22 and acq_tile_23 repeat byte for byte. The pin table and
the strap figures are read from the LEF that ``make handoff`` wrote from run
torino_acq_18, which is committed as ``views/torino_acq.lef`` and is byte
for byte that of releases 1.0, 1.1 and 1.2.
Figures that rest on the typical-only SRAM views or on the assumed SRAM
power are marked as estimates.

Instantiation
-------------

The macro is the module ``torino_acq`` of the RTL. It has no parameters to
set, since ``TAPS`` and the chain counts are constants of the package
``acq_pkg``. Its ports are listed in the interface note, section "Top ports".
Inside the macro the tiles are the instances ``g_tile[0].u_tile`` to
``g_tile[7].u_tile`` of ``acq_tile``, which is how they appear in the
netlists, the SPEF and the GDS.

Run torino_acq_18 is 524.88 x 349.92 um. Its pins lay as follows:

=======  =====  =================  ====  ===================================
Side     Layer  Stretch            Pins  Ports
=======  =====  =================  ====  ===================================
west     M4     y 96.2 to 147.8    141   clocks, resets, capture, AXI4-Lite,
                                         ``irq``
south    M5     x 18.6 to 59.4     36    keystream
south    M5     x 65.2 to 292.0    98    ``test_mode``, ``scan_en``,
                                         ``scan_in``, ``scan_out``
east     M4     y 180.7 to 279.3   67    result stream
north    \-     \-                 0     none
=======  =====  =================  ====  ===================================

The stretches give the centres of the first and last pins. Every signal pin
is 0.024 x 0.24 um on a routing track and straddles the die edge. No pin lies
on the two edges of the keep-out.

Clocks
------

``core_clk`` runs at 1.125 GHz (889 ps). ``axi_clk`` must be ``core_clk``
divided by two in the SoC clock controller, so that every rising edge of
``axi_clk`` falls on a rising edge of ``core_clk``. The block times the two
clocks as one synchronous pair and has no synchronizer between them. An
unrelated or phase-shifted AXI clock is not supported. In ``shift`` both
clocks run at 200 MHz, edge-aligned as in functional mode.

The SoC should time ``axi_clk`` as a clock generated from ``core_clk`` at
its divider, and deliver the two pins of the block as one balanced group. The
crossings inside the block are plain timed paths of one core period. The
block's sign-off times them with a skew window between the pins, given as
clock uncertainty between the two clocks on top of the 27 ps (setup) and
8 ps (hold) that every path carries:

- the ``axi_clk`` pin may switch up to 40 ps before the ``core_clk`` pin;
- the ``axi_clk`` pin may switch up to 20 ps after the ``core_clk`` pin.

A late ``axi_clk`` pin costs core-to-AXI hold and AXI-to-core setup, and an
early one the other two, so each direction carries its own share of the
window. A skew outside the window is not supported. The worst crossing path
in each direction keeps the following slack with the window already counted
(run torino_acq_18, ``make top-flat-timing``, both levels flat with their
extracted parasitics).

=====================  ========  ========  ========  ========
Crossing               Setup SS  Hold SS   Hold TT   Hold FF
=====================  ========  ========  ========  ========
core_clk to axi_clk    91.1 ps   63.3 ps   32.4 ps   9.0 ps
axi_clk to core_clk    97.1 ps   143.8 ps  64.6 ps   20.6 ps
=====================  ========  ========  ========  ========

Setup at TT and FF is not tabulated, because every path gains setup slack
there. The binding figure is core-to-AXI hold at FF, from a sticky-flag
stretcher of the bridge to ``irq``. Inside the block, the AXI tree arrives
at the crossing registers 1.6 ps before the core tree at SS and 17.1 ps
before it at FF (``make top-clock-match``), within the 30 ps that the
specification allows.

The block presents the following mean clock latency from its pins to its own
registers. The SoC's tree must deliver each pin early by this latency for the
port budgets below to hold.

=============  ========  ========  ========
Clock          SS        TT        FF
=============  ========  ========  ========
``core_clk``   503.5 ps  385.5 ps  319.1 ps
``axi_clk``    489.6 ps  368.7 ps  300.6 ps
=============  ========  ========  ========

These are the sign-off figures of run torino_acq_18. Delivering each pin
early by its own latency leaves the ``axi_clk`` pin 13.9 ps after the
``core_clk`` pin at SS, 16.8 ps at TT and 18.5 ps at FF, inside the window.
The figures count the top's own registers, which include every port register,
since no tile has a pin on the block's boundary.

Resets
------

``core_rst_n`` and ``axi_rst_n`` are active low, synchronous to their own
clocks at the pins and registered once at their ports. Their minimum lengths,
and what each clears, are given in the specification, section "Resets". A
core reset alone ends any search, empties the snapshot buffer and the
keystream slots, and drops the result buffer and any packet on the result
stream, while the registers keep their values and ``STATUS.CORE_RST`` shows
the core in reset. An AXI reset alone returns the registers, the slave and
``irq`` to their reset values, and an armed or running search goes on with
the settings that it copied. No port accepts a transfer while the logic
behind it is held in reset. The result sink must therefore be reset with
``core_rst_n`` and the AXI master with ``axi_rst_n``. After any core reset the
feeder drops keystream beats until one carries ``ks_first``. A packet cut by
the reset is lost with the slots, so the security module must resend from a
packet start.

Keystream source
----------------

The security module sends one packet for each search, with ``ks_first`` on
its first beat and ``ks_last`` on its last. At 80 taps a packet is 192 beats
of 32 chips. A packet of any other length is kept in its slot but marked bad,
and its search ends without results. The source may run up to four searches
ahead of the running one.

Port budgets
------------

Each budget is the external delay that the SoC may take at the pin, counted
from the mean arrival of the clock at the block's own port registers. Every
input is assumed driven by ``BUFx4_ASAP7_75t_R`` and every output loaded with
5 fF. The minimum delay is 0 on every port, so the block fixes the hold of its
own inputs. These are the specification's locked limits.

=================  ============================================  ======  ========  =========  ==========
Interface          Ports                                         Side    Clock     Input max  Output max
=================  ============================================  ======  ========  =========  ==========
Core reset         ``core_rst_n``                                west    core_clk  355 ps     \-
AXI reset          ``axi_rst_n``                                 west    axi_clk   890 ps     \-
Capture            ``cap_valid``, ``cap_data``, ``cap_ready``    west    core_clk  355 ps     355 ps
AXI4-Lite          ``s_axil_*``, ``irq``                         west    axi_clk   890 ps     890 ps
Keystream          ``ks_valid``, ``ks_data``, ``ks_first``,      south   core_clk  480 ps     480 ps
                   ``ks_last``, ``ks_ready``
Result stream      ``res_tvalid``, ``res_tdata``,                east    core_clk  400 ps     400 ps
                   ``res_tlast``, ``res_tready``
Test               ``test_mode``, ``scan_en``,                   south   core_clk  355 ps     355 ps
                   ``scan_in[46:0]``, ``scan_out[46:0]``
Test, AXI chain    ``scan_in[47]``, ``scan_out[47]``             south   axi_clk   355 ps     355 ps
Every port         all, in ``shift``                             \-      both      2.0 ns     2.0 ns
=================  ============================================  ======  ========  =========  ==========

Note that the AXI4-Lite budgets in and out add up to 1,780 ps, more than the
1,778 ps period. No path inside the block may therefore run from an input to
an output. Every handshake output is driven by a register, and on run
torino_acq_18 no path runs from an input port to an output port: the top's
timing models of that run have no combinational arc (run torino_acq_07
cleared its ready outputs through a gate from their port resets and missed
by 103.6 ps at SS).

In ``func``, ``test_mode`` and ``scan_en`` must be held at 0, and setup into
and out of the scan ports is not timed, because a scan flop ignores its scan
input while ``scan_en`` is 0.

Power
-----

The supply pins are ``VDD`` and ``VSS``, as vertical M7 straps across the
die. In run torino_acq_18 each net has 61 straps of 0.544 um, and a ``VDD``
and ``VSS`` pair repeats every 8.64 um. The straps east of x 479.88 stop at
the south edge of the keep-out (y 304.85). The SoC joins them from its own grid above M7. The block leaves
M8 and M9 free over its whole area.

The requirements allow 3% of static IR drop on each rail inside the block.
The locked limits share it out as 1.0% for the tile and 2.0% for the top,
since a tile's drop adds to the drop of the top's grid that feeds it. The SoC's drop down to
the M7 straps is outside this share.

===============  =====  ==========  ========  ================
Level            Limit  Power       IR drop   Run
===============  =====  ==========  ========  ================
Tile, each       1.0%   16.5 mW     0.42%     acq_tile_15
Top with tiles   2.0%   219.4 mW    1.15%     torino_acq_18
===============  =====  ==========  ========  ================

The tile's figure is its own draw in its testbench's workload. The top's
figure includes the eight tiles at the top's workload and the twelve SRAMs at
the assumed 4 mW (2048x39), 3 mW (256x128) and 2 mW (256x64), so it is an
estimate. The top's drop was computed with every M7 strap held at the supply,
so the SoC's grid must feed the straps along their whole length.

Keep-out
--------

The north-east corner of 45 x 45 um (x 479.88 to 524.88, y 304.92 to 349.92
in run torino_acq_18) is kept for the SoC's process and temperature monitor. The
block has no cells, macros, signal, clock or supply wires in it, and no pins
on its two edges. The LEF abstract obstructs M1 to M7 over the die except
this corner, which is left open on every layer so that the monitor and its
own wires can be placed there. The corner stays at the north-east when the
die grows at 80 taps.

Scan
----

In ``shift``, ``test_mode`` and ``scan_en`` are 1 and every clock gate is
open. ``test_mode`` also holds the chip enable of every SRAM low, so a shift
leaves the memories alone. Every chain has its own ``scan_in`` and
``scan_out`` pin, holds at most 1,024 flip-flops and never mixes the two
clock domains.

=============  ==========  =============================================
Chains         Clock       Contents
=============  ==========  =============================================
0 to 39        core_clk    the tiles, chains 5t to 5t + 4 in tile t
40 to 46       core_clk    the top's own core-side flip-flops
47             axi_clk     the AXI slave and the register bank
=============  ==========  =============================================

The scan flip-flops of the library have only an inverted output, so a chain
can invert its data. Each chain's length and polarity must be read from the
final netlist of the closing run. Run torino_acq_18 has 48 chains (5 a tile),
45,296 flip-flops, the longest of 994 and the AXI chain of 660, and all 48
shifted correctly in the project's own shift simulation (``make top-scan``).

Views
-----

``make handoff`` writes the views of one run of each level into
``build/handoff``, with a manifest that gives each file's size, SHA-256, run
and commit. The run names are given as ``HANDOFF_RUN`` and
``HANDOFF_TILE_RUN``. The target fails when any file is missing or empty.
``make signoff`` writes it too, before the top's sign-off.

The current layout is release 1.2: run torino_acq_18, built from RTL whose
words after an aborted search follow the interface note, section
"Accumulator read window", and timed with the constraints above. Its
release run torino_acq_19 (with acq_tile_23), the whole ``make signoff`` of
commit b105cfe from a clean checkout, rebuilt the same layout and gave
SIGNOFF PASS at both levels. The top's LEF and Liberty views and the
release hand-off's manifest are committed in ``views/``, and the tile's
views are those of release 1.0. The GDS, netlists and SPEF are not
committed. ``make signoff`` from a clean checkout builds them, and the
manifest gives the checksums that they had in run torino_acq_19. The GDS
and the SPEF carry the time at which they were written, so theirs change on
a rebuild, and the synthesized netlists carry the checkout's path in their
``src`` attributes. Against release 1.1, the top's LEF is unchanged and the
Liberty views differ in their clock latencies and arc values (area 70,770.2
against 70,674.3 um2).

The earlier releases are earlier layouts. Release 1.0 is the hand-off of
runs torino_acq_16 and acq_tile_20 (commit e9e4508). Release 1.1 is ECO 1
on that layout, the hand-off of runs torino_acq_eco1_03 and acq_tile_21
(commit 756fce3), whose top views are committed in ``views/1.1``. Each
release's commit holds its scripts and its own integration notes.

==================================  =============================================  =================
Files                               Contents                                       Corners, modes
==================================  =============================================  =================
``torino_acq.gds``                  final layout, the tile's GDS merged in         \-
``torino_acq.lef``                  abstract: size, pins, M7 supply straps,        \-
                                    M1 to M7 obstructed but the keep-out
``torino_acq_CORNER.lib``           timing model of the top                        SS, TT, FF; func
``acq_tile_CORNER.lib``             timing model of the tile                       SS, TT, FF; func
``torino_acq_synth.v``,             synthesized netlists, before scan              \-
``acq_tile_synth.v``
``torino_acq_final.v``,             final netlists, with scan chains and trees     \-
``acq_tile_final.v``
``torino_acq_CORNER.spef``,         extracted parasitics                           SS, TT, FF
``acq_tile_CORNER.spef``
``torino_acq_MODE.sdc``,            the constraints as written for the flow        func, shift
``acq_tile_MODE.sdc``
``torino_acq_final.sdc``,           the flow's constraints at its final stage,     func
``acq_tile_final.sdc``              with the port delays resolved
``acq_tile_regfile.txt``            register-file area and read-path slack         SS, FF
==================================  =============================================  =================

CORNER is ``slow`` (SS, 0.63 V, 100 C), ``typical`` (TT, 0.70 V, 25 C) or
``fast`` (FF, 0.77 V, 0 C). The platform has one set of extraction rules, so
the three SPEF files of a level come from one extraction and are equal.

Each timing model is written in an OpenROAD session that holds only its own
corner, from the extracted parasitics, with propagated clocks. The arcs
include the block's clock latency. They leave out input drivers and on-chip
variation, so the SoC applies its own driver and derate exactly once (the
block's sign-off uses 5%). The top's models read the tile's models of the same
corner. In run torino_acq_18 no boundary path of the top passes an SRAM (the
view script counts them at each corner), so none of its arcs rests on the
typical-only SRAM views.

The constraints as written source the SDC helper of the sign-off command,
which computes the mean clock arrival and is not part of the hand-off. The
final SDC files have those numbers resolved. The top's final SDC is the
flow's own variant of ``func``, in which ``test_mode`` and ``scan_en`` are
left free rather than held at 0.

Torino-ACQ interface
====================

The engine is seen from outside through three streams on ``core_clk`` (capture
in, keystream in, results out), an AXI4-Lite slave with its interrupt on
``axi_clk``, two resets and the test ports. This note gives what can be
observed at those ports and in the register map, which is what a testbench
needs to check the block. The units behind the ports are described in the
specification. Every input is sampled on the rising edge of the clock named
for it.

Top ports
---------

===================  ===  =====  ========  ======  ====================================
Port                 Dir  Width  Clock     Side    Function
===================  ===  =====  ========  ======  ====================================
``core_clk``         in   1      \-        west    core clock
``core_rst_n``       in   1      core_clk  west    core reset, active low
``axi_clk``          in   1      \-        west    AXI clock, core_clk / 2, aligned
``axi_rst_n``        in   1      axi_clk   west    AXI reset, active low
``cap_valid``        in   1      core_clk  west    capture beat valid
``cap_ready``        out  1      core_clk  west    capture beat accepted
``cap_data``         in   16     core_clk  west    4 samples
``s_axil_awvalid``   in   1      axi_clk   west    write address valid
``s_axil_awready``   out  1      axi_clk   west    write address accepted
``s_axil_awaddr``    in   18     axi_clk   west    write byte address
``s_axil_wvalid``    in   1      axi_clk   west    write data valid
``s_axil_wready``    out  1      axi_clk   west    write data accepted
``s_axil_wdata``     in   32     axi_clk   west    write data
``s_axil_wstrb``     in   4      axi_clk   west    write byte strobes
``s_axil_bvalid``    out  1      axi_clk   west    write response valid
``s_axil_bready``    in   1      axi_clk   west    write response accepted
``s_axil_bresp``     out  2      axi_clk   west    OKAY (00) or SLVERR (10)
``s_axil_arvalid``   in   1      axi_clk   west    read address valid
``s_axil_arready``   out  1      axi_clk   west    read address accepted
``s_axil_araddr``    in   18     axi_clk   west    read byte address
``s_axil_rvalid``    out  1      axi_clk   west    read data valid
``s_axil_rready``    in   1      axi_clk   west    read data accepted
``s_axil_rdata``     out  32     axi_clk   west    read data
``s_axil_rresp``     out  2      axi_clk   west    OKAY (00) or SLVERR (10)
``irq``              out  1      axi_clk   west    interrupt, active high, level
``ks_valid``         in   1      core_clk  south   keystream beat valid
``ks_ready``         out  1      core_clk  south   keystream beat accepted
``ks_data``          in   32     core_clk  south   32 chips
``ks_first``         in   1      core_clk  south   first beat of a packet
``ks_last``          in   1      core_clk  south   last beat of a packet
``res_tvalid``       out  1      core_clk  east    result beat valid
``res_tready``       in   1      core_clk  east    result beat accepted
``res_tdata``        out  64     core_clk  east    result beat
``res_tlast``        out  1      core_clk  east    last beat of a search
``test_mode``        in   1      \-        south   1 in shift mode
``scan_en``          in   1      \-        south   1 while shifting
``scan_in``          in   48     both      south   chain inputs
``scan_out``         out  48     both      south   chain outputs
===================  ===  =====  ========  ======  ====================================

The scan width is ``TOP_CHAINS`` of ``acq_pkg``, 48 at 80 taps. The
Integration notes list which chain holds which flip-flops in their section
"Scan", and give the external delays and the rules for the test ports in
"Port budgets". The bit layouts of ``cap_data``, ``ks_data`` and
``res_tdata`` are defined in the specification, in sections "Samples",
"Snapshot buffer", "Keystream feeder" and "Result beats".

Streams
~~~~~~~

A stream beat is transferred at a rising edge at which valid and ready are
both 1. The engine never lowers ``res_tvalid`` nor changes ``res_tdata`` or
``res_tlast`` before the beat is accepted, except in a core reset. The
sources may change their beats at will while ready is 0. Every handshake
output (each ready, ``res_tvalid``, ``s_axil_bvalid`` and ``s_axil_rvalid``)
comes from a flip-flop, so none depends on an input in the same cycle.

In normal operation the ports behave as follows.

- ``cap_ready`` is 1 while no search is running and the snapshot buffer is
  not full. It is already 0 in the core cycle in which a search begins. A
  search reads the buffer only once it is full. While the buffer holds 4,095
  beats, a cycle in which ``cap_ready`` is 1 and no beat is taken is followed
  by one in which it is 0.
- ``ks_ready`` is 1 while a slot is free for the next packet and the
  holding word of the feeder is empty. A packet is C / 32 beats (192 at 80
  taps), with ``ks_first`` on its first beat and ``ks_last`` on its last.
  While only one slot is left for the packet being received or the next one,
  ``ks_ready`` is 0 in each cycle that follows a cycle in which it was 1, so
  that packet is taken at half rate.
- A search sends exactly 16 result beats, ``res_tlast`` on the sixteenth.

AXI4-Lite slave
~~~~~~~~~~~~~~~

The slave handles one transaction at a time and answers every request in
order. An idle slave holds ``s_axil_arready`` at 1, so a read address is
taken at the first edge at which ``s_axil_arvalid`` is 1. The slave takes the
address and the data of a write in one handshake, so
``s_axil_awready`` and ``s_axil_wready`` are always equal and rise only once
both ``s_axil_awvalid`` and ``s_axil_wvalid`` have been seen.

AXI edges are numbered from the edge that completes a handshake.

- A read whose address is taken at edge A raises ``s_axil_rvalid`` at A + 1,
  so its data handshake completes at A + 2 at the earliest. A window read
  takes longer (see `Accumulator read window`_).
- A write whose two valids an idle slave first sees at edge V raises both
  ready outputs at V, and its handshake completes at V + 1. The write acts at
  V + 2, its action edge. There the register is written, a
  strobe is issued to the core, a sticky flag is cleared, and
  ``s_axil_bvalid`` rises.

A register read therefore spans 3 AXI cycles and a write 4 at the least.

Registers
---------

Addresses are byte addresses. Registers are 32 bits wide and are accessed as
whole words. An address with bits 1:0 not 0 returns SLVERR, with data 0 for
a read, and so does an address outside this map. Writes honour
``s_axil_wstrb`` by byte lane. Reserved bits read 0 and ignore writes. A
write to a read-only register or bit is ignored and answered OKAY, and a read
of a write-only register returns 0 with OKAY.

=======  ===============  ======  ============================================
Offset   Name             Access  Contents
=======  ===============  ======  ============================================
0x000    ``CTRL``         W       search strobes (below), reads 0
0x004    ``STATUS``       R/W1C   state and sticky flags (below)
0x008    ``IRQ_EN``       R/W     interrupt enables (below)
0x00C    ``SNAP_CTRL``    W       bit 0 ARM, reads 0
0x010    ``SNAP_BASE``    R/W     bits 8:0, first snapshot word of a search
0x014    ``SNAP_LEVEL``   R       bits 9:0, snapshot words filled (0 to 512)
0x100    ``NCO_PHASE0``   R/W     initial phase of bin 0, 32 bits
0x104    ``NCO_FREQ0``    R/W     phase step of bin 0 per sample, 32 bits
...      ...              ...     bin d at 0x100 + 8d and 0x104 + 8d
0x138    ``NCO_PHASE7``   R/W     initial phase of bin 7
0x13C    ``NCO_FREQ7``    R/W     phase step of bin 7
0x20000  ``ACC``          R       read window, 0x20000 to 0x3FFFC (below)
=======  ===============  ======  ============================================

The R/W registers, the sticky flags and ``irq`` are 0 after an AXI reset. A
core reset leaves them as they are. ``SNAP_BASE`` stores any value up to 511,
but a START with a value above 512 - N / 32 (192 at 80 taps) is refused.

CTRL and SNAP_CTRL
~~~~~~~~~~~~~~~~~~

A strobe acts when its bit is written as 1 with ``s_axil_wstrb[0]`` set.
Writing 0 has no effect. The strobes of one write reach the core together.

=========  ====  ============  ==============================================
Register   Bit   Strobe        Action
=========  ====  ============  ==============================================
CTRL       0     START         arms a search and copies the eight NCO
                               settings and ``SNAP_BASE`` for it
CTRL       1     ABORT         cancels an armed or running search
CTRL       2     KS_CLEAR      empties every slot that waits for a search,
                               keeps the running search's slot, then the
                               feeder waits for ``ks_first``
SNAP_CTRL  0     ARM           empties the snapshot buffer and restarts the
                               fill at word 0
=========  ====  ============  ==============================================

The conditions under which an armed search begins are given in the
specification, section "Starting a search".

STATUS and IRQ_EN
~~~~~~~~~~~~~~~~~

=====  ===============  ======  ==============================================
Bit    Name             Access  Meaning
=====  ===============  ======  ==============================================
0      ``ARMED``        R       a search is armed and has not begun
1      ``RUNNING``      R       a search is running
2      ``DONE``         W1C     a search's last result beat was accepted
3      ``SNAP_FULL``    R       the snapshot buffer is full
4      ``CORE_RST``     R       the slave sees the core in reset
5      ``START_ERR``    W1C     a START was refused
6      ``KS_ERR``       W1C     a keystream packet closed bad, or a beat
                                outside a packet was dropped
7      ``SEARCH_ERR``   W1C     a search ended on a bad packet, no results
10:8   ``KS_SLOTS``     R       slots that hold a complete packet waiting,
                                bad packets included
11     ``STROBE_ERR``   W1C     an ABORT, KS_CLEAR or ARM was refused because
                                the core was in reset
=====  ===============  ======  ==============================================

``IRQ_EN`` has one enable for each sticky flag, at bits 2, 5, 6, 7 and 11.
Its other bits read 0. ``irq`` is high while a sticky flag is set whose
enable is set, and it changes at the same AXI edge as the flag or the enable.
A write of 1 clears a sticky flag at the write's action edge. Bits 7:0 are
written with ``s_axil_wstrb[0]`` and bits 11:8 with ``s_axil_wstrb[1]``, in
``STATUS`` and in ``IRQ_EN`` alike.

The read-only bits of ``STATUS`` other than ``CORE_RST``, and
``SNAP_LEVEL``, show the core state as it stood after the core edge at which
the read address was taken. The sticky flags read as they stand after the
AXI edge at which the read address was taken. ``CORE_RST`` reads 1 for an
address taken at a core edge from E0 - 1 to R - 2, and the slave sees the
core in reset at every AXI edge from E0 + 1 to R of a core reset (see
`Resets`_).

A core event is held for two core cycles, so exactly one AXI edge sets its
flag. For the events that follow a port transfer, that edge is as follows.

- ``DONE`` is set at the first AXI edge at least 2 core cycles after the edge
  that accepts the last result beat.
- ``KS_ERR`` is set at the first AXI edge at least 3 core cycles after the
  edge that accepts the stray beat, or the last beat of a bad packet.

Accumulator read window
~~~~~~~~~~~~~~~~~~~~~~~

A read of the window returns the I or the Q sum of one bin and phase,
sign-extended to 32 bits, with OKAY, while the engine is idle, that is while
no search is armed or running and the core is not in reset. Otherwise it
returns SLVERR with data 0. Writes to the window return SLVERR.

=====  ==========================================
Bits   Field of ``s_axil_araddr``
=====  ==========================================
17     1 for the window
16:14  bin
13:3   phase
2      0 for the I sum, 1 for the Q sum
1:0    0
=====  ==========================================

The words hold what the last search wrote. After a completed search they are
its final sums. After an aborted search each word holds the sum over the
windows that the search completed, and over the cut window too where that
window had already passed the word's phase. Neither reset clears them, and they are undefined until a first
search has written them. A window read is answered later than a register
read, because its word is fetched from the accumulator SRAM in the core
domain. Each window read carries a tag that returns with its word, and a
read withdrawn by an AXI reset ends before a later read is raised, so the
slave never answers a read with the word of an earlier one. Release 1.0 could
do so in the case of row W9.

Resets
------

E0 is the first edge that samples a port reset low and R the first edge that
samples it high again, counted on that port's clock. The edge-by-edge rules
and the minimum lengths are in the specification, section "Resets". At the
ports they show as follows.

- A transfer that completes at E0 is taken, and the reset then clears it.
- Every handshake output of the domain is 0 at each edge from E0 + 1 to R,
  so no transfer completes there.
- A transfer can complete at R + 1. The capture and keystream ports take a
  beat there when their ready rules hold.
- A response or result beat still pending at E0 is dropped without a
  handshake. The result sink must be reset with ``core_rst_n`` and the AXI
  master with ``axi_rst_n``.

Where requests meet
-------------------

Each table lists the places where two requests can meet on one register, port
or resource, with the outcome. The identifiers are used in `Testbench
coverage`_.

Register bank and slave
~~~~~~~~~~~~~~~~~~~~~~~

===  ================================================  ================================================
ID   Case                                              Outcome
===  ================================================  ================================================
A1   a read and a write presented in the same cycle    the read is taken first and returns the value
                                                       from before the write, then the write is taken
A2   write of 1 to a sticky flag at the edge at which  the flag stays set
     the flag is set again
A3   ``IRQ_EN`` written while a sticky flag is set     ``irq`` follows the new enables at the write's
                                                       action edge
A4   a setting written while a search is armed or      the search keeps the values copied at START,
     running                                           and the next START copies the new value
A5   a setting written just before START               START copies it, because the slave ends one
                                                       write before it takes the next
A6   AXI reset during a transaction                    the transaction ends without a response, a
                                                       strobe issued up to E0 still reaches the core,
                                                       and every register returns to 0
===  ================================================  ================================================

Search strobes
~~~~~~~~~~~~~~

===  ================================================  ================================================
ID   Case                                              Outcome
===  ================================================  ================================================
S1   START while a search is armed or running          refused, ``START_ERR`` set, the search goes on
S2   START with ``SNAP_BASE`` above 512 - N / 32       refused, ``START_ERR`` set
S3   START and ABORT in one write                      the abort is applied first, then a new search
                                                       is armed
S4   ABORT while idle                                  no effect
S5   ABORT while a search is armed                     the search is dropped and consumes no slot
S6   ABORT while a search is running                   the search ends, its slot is freed, its results
                                                       are dropped and ``DONE`` is not set
S7   ABORT in the core cycle in which an armed search  the search is dropped and consumes no slot
     would begin
S8   ABORT as the results of a running search enter    either the whole packet is sent and ``DONE`` is
     the result buffer                                 set, or no beat is presented, and a packet is
                                                       never cut
S9   ABORT while a result packet is on the stream      the packet runs to ``res_tlast`` and ``DONE`` is
                                                       set when its last beat is accepted
S10  START while the previous results are on the       accepted, and the new search runs (see P1)
     stream
===  ================================================  ================================================

Snapshot buffer and capture port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===  ================================================  ================================================
ID   Case                                              Outcome
===  ================================================  ================================================
C1   capture beat while a search is running            not accepted (``cap_ready`` is 0)
C2   capture beat while armed, buffer not full         accepted
C3   capture beat while the buffer is full             not accepted
C4   ARM during a fill                                 beats accepted before ARM reaches the core are
                                                       dropped, and the first beat accepted after it
                                                       is sample 0 of word 0
C5   ARM while a search is armed, before the cycle in  the buffer empties and the search waits for the
     which it begins                                   new fill
C6   ARM while a search is running                     the buffer empties (``SNAP_LEVEL`` reads 0), the
                                                       running search reads the old contents, and the
                                                       fill starts when the search ends
C7   ARM in the core cycle in which an armed search    as C6, ARM acts at once (``SNAP_LEVEL`` reads
     begins                                            0) and the search begins on the old contents.
                                                       ``cap_ready`` stays 0 from that cycle to the end
                                                       of the search, and the fill starts when the
                                                       search ends
C8   search reads against fill writes of the           they never meet, because the port is not ready
     snapshot SRAMs                                    while a search runs and a search begins only on
                                                       a full buffer
===  ================================================  ================================================

Keystream slots and port
~~~~~~~~~~~~~~~~~~~~~~~~

===  ================================================  ================================================
ID   Case                                              Outcome
===  ================================================  ================================================
K1   fill write meets a feeder read of the same SRAM   the read goes first, the write waits in the
                                                       holding word, and ``ks_ready`` is 0 while it is
                                                       full
K2   keystream beat with no free slot                  not accepted (``ks_ready`` is 0)
K3   a packet completes while a search is armed        the search begins on it once the other start
                                                       conditions hold
K4   KS_CLEAR during a packet                          the packet is dropped, the feeder drops beats up
                                                       to the next ``ks_first``, and the dropped beats
                                                       set no ``KS_ERR``
K5   KS_CLEAR while a search is running                the search keeps its slot and reads it to its
                                                       last window. The waiting packets and the packet
                                                       being received are dropped, and ``KS_SLOTS``
                                                       reads 0. The next packets fill the slots in ring
                                                       order from the one after the running search's
                                                       slot, which the next search takes first. Four
                                                       packets can be taken while the search runs, and
                                                       ``ks_ready`` is 0 after the fourth until the
                                                       search ends
K6   KS_CLEAR while a search is armed                  the slots are emptied and the search waits for a
                                                       new packet
K7   KS_CLEAR in the core cycle in which a search      as K5, the search runs on the slot that it took
     takes its slot, one cycle after it begins
K8   beat accepted as KS_CLEAR reaches the core        dropped, even when it carries ``ks_first``, with
                                                       no ``KS_ERR``
K9   KS_CLEAR and ABORT in one write                   both act, the search is cancelled and every slot
                                                       is emptied
K10  KS_CLEAR in the core cycle in which an armed      the slots are emptied before the search takes
     search begins                                     one, and the search stays armed and waits for a
                                                       new packet, as K6
===  ================================================  ================================================

Window reads
~~~~~~~~~~~~

===  ================================================  ================================================
ID   Case                                              Outcome
===  ================================================  ================================================
W1   window read while a search is armed or running    SLVERR, data 0
W2   window read and START presented together          the read is taken first and completes with OKAY,
                                                       then the search is armed and begins
W3   a search ready to begin while a window read is    the search waits for the read to end
     in flight
W4   window read right after ABORT of a running        the read waits for the aborted slots to drain,
     search                                            then returns OKAY with the partial sums
W5   window read while a result packet is on the       OKAY with the final sums, and the packet is
     stream                                            unaffected
W6   window read while the core finishes a read cut    never happens, because a cut read ends 8 core
     by an AXI reset                                   cycles after AXI edge E0 + 1 at the latest and
                                                       the next request rises 12 or more core cycles
                                                       after that edge. The new read gets its own word.
                                                       In release 1.0 a read cut while it waited for
                                                       the chain was issued later, and the new read
                                                       waited for it
W7   window read whose address is taken at an AXI      SLVERR, data 0, even when the core is free again
     edge at which the slave sees the core in reset    before the word would be fetched
W8   core reset while a window read waits for its      SLVERR, data 0
     word
W9   AXI reset during a window read                    a read that still waits for the chain is
                                                       dropped, and one already passed to the bank is
                                                       finished and its word ignored. In release 1.0 a
                                                       waiting read was issued later, and after two
                                                       AXI resets its word could answer a third read
                                                       with OKAY
===  ================================================  ================================================

Result stream
~~~~~~~~~~~~~

===  ================================================  ================================================
ID   Case                                              Outcome
===  ================================================  ================================================
P1   a search reaches its last window while the        it waits there until the last previous beat is
     previous results are still on the stream          accepted, so no result is overwritten
P2   core reset during a result packet                 the packet is dropped at once, and the sink is
                                                       reset with the same signal
P3   last result beat accepted at E0 of a core reset   the packet ends for the sink, ``DONE`` is not
                                                       set and ``irq`` does not rise
P4   AXI reset during a result packet                  the packet goes on to ``res_tlast``
===  ================================================  ================================================

Resets against traffic
~~~~~~~~~~~~~~~~~~~~~~

===  ================================================  ================================================
ID   Case                                              Outcome
===  ================================================  ================================================
X1   handshake at E0 of either reset                   completed, then cleared by the reset
X2   strobe issued at an AXI edge up to E0 of a core   cleared by the reset, and no search is armed. A
     reset                                             START that the core refuses sets ``START_ERR``
                                                       when E0 falls 4 or more core edges after the
                                                       AXI edge of the strobe, and no flag is set when
                                                       E0 falls 0 to 3 core edges after it
X3   strobe whose action edge lies from E0 + 1 to R    refused and answered OKAY, and sets its flag at
     of a core reset                                   the write's action edge, ``START_ERR`` for
                                                       START and ``STROBE_ERR`` for the others
X4   core reset while a search is armed or running     the search ends with no results and no flag
X5   core reset during a keystream packet              the packet is lost, even if its only accepted
                                                       beat was taken at E0, and the feeder drops beats
                                                       up to the next ``ks_first`` with no ``KS_ERR``
X6   capture or keystream beat held valid through a    accepted at R + 1, the capture beat as sample 0
     core reset                                        of word 0, and the keystream beat kept only when
                                                       it carries ``ks_first``
X7   AXI reset while a search is armed or running      the search goes on with its copied settings
X8   core event while the slave is in reset            lost
X9   core event raised before E0 of a core reset       held for its two core cycles, so its flag is set
X10  both resets together, or overlapping in any       each acts as it does alone, and at power-up both
     order                                             must be asserted together
===  ================================================  ================================================

Test mode
~~~~~~~~~

===  ================================================  ================================================
ID   Case                                              Outcome
===  ================================================  ================================================
T1   ``test_mode`` raised while the logic asks for     no SRAM is accessed, the words written meanwhile
     SRAM accesses                                     are lost, and a window read is answered OKAY
                                                       with undefined data
===  ================================================  ================================================

Tile ports
----------

The tile's ports are given in its own frame (R0). At the top, tiles of
west-flowing rows are placed R180, so their west and east sides swap.

================  ===  ===========  ======  ==========================================
Port              Dir  Width        Side    Function
================  ===  ===========  ======  ==========================================
``core_clk``      in   1            north   core clock
``core_rst_n``    in   1            north   reset, active low, already registered
``sum_in``        in   88           west    sum chain from the previous tile
``sum_out``       out  88           east    sum chain to the next tile, registered
``ctl_in``        in   27           west    control word from the previous tile
``ctl_out``       out  27           east    control word, registered
``rep_in``        in   1            east    replica half-chip from the next tile
``rep_out``       out  1            west    replica tap 0, registered
``ld_en``         in   1            north   load a register-file column
``ld_col``        in   clog2(T/4)   north   column to load
``ld_data``       in   128          north   8 entries of 4 samples
``rl_en``         in   1            north   reload the replica
``rl_data``       in   T/2          north   T / 2 chips
``scan_en``       in   1            north   scan shift enable and clock-gate test
``scan_in``       in   TC           north   chain inputs
``scan_out``      out  TC           north   chain outputs
================  ===  ===========  ======  ==========================================

T is ``TAPS`` and TC is ``TILE_CHAINS``, both of ``acq_pkg`` (80 and 5, so
``ld_col`` has 5 bits and ``rl_data`` 40). The control word, the tile timing
and the port budgets are in the tile sections of the specification.

===  ================================================  ================================================
ID   Case                                              Outcome
===  ================================================  ================================================
T2   reload and replica step at the same edge          never issued by the top, and the tile takes the
                                                       step and loses the reload
T3   column write and a read of that column at the     never issued by the top, and the read takes the
     same edge                                         old samples
T4   tile reset first sampled at the edge at which a   the slot lands, and the reset clears the valid
     slot lands on ``sum_out``                         bits at that edge
===  ================================================  ================================================

Testbench coverage
------------------

The top testbench and its runs (workload, stalls, core_reset,
axi_reset, reset_min, review, reset_edges, reset_packets, collisions) were read
against the rules above. The following are not covered by the testbench.

- A2 for any flag other than ``KS_ERR``. The review run makes ``KS_ERR`` meet
  its clearing write, and no run does this for ``DONE``, ``START_ERR``,
  ``SEARCH_ERR`` or ``STROBE_ERR``.
- A3, an enable written while its flag is already set.
- A4 while a search is armed. Settings are rewritten only while a search
  runs.
- S1 while a search is running. START is refused only while a search is
  armed.
- S3 while a search is armed or running. START with ABORT is written only
  while idle.
- S7 in part. The collisions run moves ABORT across the begin of an armed
  search and takes the begin cycle from the last trial in which the packet
  keeps its slot, so no run checks from the ports that this is the begin
  cycle. Its KS_CLEAR trials (K6, K7 and K10) are placed by that cycle.
- S8, ABORT against the latching of the results of a search.
- C4, ARM while capture beats are being accepted. ARM is written only with the
  buffer full or the capture port idle.
- C8. No run checks that a fill write and a search read of the snapshot
  never meet.
- K1. No run makes a fill write meet a feeder read on purpose, and none
  checks that one happened.
- K5 in part. ks_clear_running checks that the waiting packet is dropped,
  that four new packets are taken while the search runs and that its 16
  beats match the model. No case runs the next search on those packets or
  checks ``ks_ready`` after the fourth.
- K8. The KS_CLEAR trials of the collisions run drop the last beat of a
  packet at some offsets, but the ports do not show which beat meets
  KS_CLEAR in the core, and no run tries a beat with ``ks_first``.
- K9. KS_CLEAR is written with ABORT only to tidy up between trials, where
  the outcome is not checked.
- W3, a search held back by a window read in flight.
- W5, a window read while a result packet is on the stream.
- P1, a search held before its last window by results still on the stream.
- X2 for a START that the core refuses. The reset_edges run moves only a
  START that the core accepts across a core reset.
- X8 and X9, core events against an AXI reset and against the start of a
  core reset.
- X10 with the AXI reset asserted before the core reset. The runs assert
  both together or the core reset first.
- T1 while a search runs. The loader's and the feeder's reads and the bank's
  read-modify-write are not tried in test mode.
- T2 to T4. These are tile rules, which the top testbench cannot reach from
  its ports.
- The timing rules of the slave (3 and 4 AXI cycles, the action edge), of
  ``STATUS`` (the core state after the address edge) and of the flags (the
  ``DONE`` and ``KS_ERR`` edges). The bench waits fixed settling times, and
  the review run measures the ``KS_ERR`` latencies without comparing them
  with this note.
- A write to a read-only register or bit, the byte-lane clear of ``STATUS``
  and a window read with address bits 1:0 not 0.

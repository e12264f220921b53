Torino-ACQ interface
====================

This note gives what is seen at the ports and registers of ``torino_acq``
and ``acq_tile``, fully enough to verify from. The behaviour behind it is in
the specification. All ports are synchronous to the clock named in the
tables. Each input is sampled on the rising edge of its clock.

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
``s_axil_awvalid``   in   1      axi_clk   west    AXI4-Lite write address
``s_axil_awready``   out  1      axi_clk   west
``s_axil_awaddr``    in   18     axi_clk   west
``s_axil_wvalid``    in   1      axi_clk   west    AXI4-Lite write data
``s_axil_wready``    out  1      axi_clk   west
``s_axil_wdata``     in   32     axi_clk   west
``s_axil_wstrb``     in   4      axi_clk   west
``s_axil_bvalid``    out  1      axi_clk   west    AXI4-Lite write response
``s_axil_bready``    in   1      axi_clk   west
``s_axil_bresp``     out  2      axi_clk   west
``s_axil_arvalid``   in   1      axi_clk   west    AXI4-Lite read address
``s_axil_arready``   out  1      axi_clk   west
``s_axil_araddr``    in   18     axi_clk   west
``s_axil_rvalid``    out  1      axi_clk   west    AXI4-Lite read data
``s_axil_rready``    in   1      axi_clk   west
``s_axil_rdata``     out  32     axi_clk   west
``s_axil_rresp``     out  2      axi_clk   west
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
``scan_in``          in   SC     both      south   chain inputs
``scan_out``         out  SC     both      south   chain outputs
===================  ===  =====  ========  ======  ====================================

SC is the number of top-level chains: every tile chain has its own pair of
top ports, and the top's own chains follow them. It is a constant of
``acq_pkg``.

Handshakes
~~~~~~~~~~

Every stream port transfers a beat at a rising edge at which valid and ready
are both 1. The engine never lowers ``res_tvalid`` nor changes ``res_tdata``
or ``res_tlast`` before the beat is accepted, except in a core reset. The
sources may change their beats at will while ready is 0. Every handshake
output (each ready, ``res_tvalid``, ``s_axil_bvalid`` and ``s_axil_rvalid``)
comes from a flip-flop, so none depends on an input in the same cycle.

A reset clears every handshake output from the first edge after the one that
first samples the reset low, up to and including the first edge that samples
it high. A transfer at the first edge that samples the reset low still
completes, and the reset then clears it. The edge-by-edge timing is in the
specification, section "Resets".

The AXI4-Lite slave handles one transaction at a time. A write needs both
its address and its data. When a read and a write are presented together,
the read is taken first. Every write is answered on the B channel and every
read on the R channel, in order.

Registers
---------

Addresses are byte addresses. Registers are 32 bits wide and must be
accessed as whole words, so an address with bits 1:0 not 0 returns SLVERR.
Writes honour ``s_axil_wstrb``. Reserved bits read 0 and ignore writes. A
write to a read-only register is ignored and answered OKAY, and a read of a
write-only register returns 0 with OKAY. An address outside this map returns
SLVERR, for reads and writes alike.

A register read takes 3 AXI cycles from the address handshake to the end of
the data handshake at the earliest, and a write 4 cycles from the cycle in
which both its address and data are valid.

=======  ==============  ======  ============================================
Offset   Name            Access  Contents
=======  ==============  ======  ============================================
0x000    ``CTRL``        W       strobes: bit 0 START, bit 1 ABORT, bit 2
                                 KS_CLEAR; reads 0
0x004    ``STATUS``      R/W1C   state and sticky flags (below)
0x008    ``IRQ_EN``      R/W     interrupt enables for the sticky flags, at
                                 their STATUS bit positions
0x00C    ``SNAP_CTRL``   W       strobe: bit 0 ARM; reads 0
0x010    ``SNAP_BASE``   R/W     bits 8:0, first snapshot word of a search
0x014    ``SNAP_LEVEL``  R       bits 9:0, snapshot words filled (0 to 512)
0x100    ``NCO_PHASE0``  R/W     initial phase of bin 0, 32 bits
0x104    ``NCO_FREQ0``   R/W     phase step of bin 0 per sample, 32 bits
...      ...             ...     bin d at 0x100 + 8d and 0x104 + 8d
0x138    ``NCO_PHASE7``  R/W
0x13C    ``NCO_FREQ7``   R/W
0x20000  ``ACC``         R       read window, 0x20000 to 0x3FFFC (below)
=======  ==============  ======  ============================================

All R/W registers reset to 0.

STATUS
~~~~~~

=====  ===============  ======  ==============================================
Bit    Name             Access  Meaning
=====  ===============  ======  ==============================================
0      ``ARMED``        R       a search is armed
1      ``RUNNING``      R       a search is running
2      ``DONE``         W1C     a search's last result beat was accepted
3      ``SNAP_FULL``    R       the snapshot buffer is full
4      ``CORE_RST``     R       the core is in reset
5      ``START_ERR``    W1C     a START was refused
6      ``KS_ERR``       W1C     a keystream packet was bad or a beat dropped
7      ``SEARCH_ERR``   W1C     a search ended on a bad packet, no results
10:8   ``KS_SLOTS``     R       slots that hold a complete packet waiting
11     ``STROBE_ERR``   W1C     an ABORT, KS_CLEAR or ARM was refused because
                                the core was in reset
=====  ===============  ======  ==============================================

The read-only bits are copies of core state and lag it by a few cycles,
except ``CORE_RST``, which is the core's registered reset itself and reads 1
from the first AXI edge after the core reset is first sampled.
``irq`` is high while any sticky flag is set whose ``IRQ_EN`` bit is set.
A sticky flag that is set in the same AXI cycle as a write of 1 to it stays
set.

Accumulator read window
~~~~~~~~~~~~~~~~~~~~~~~

A read of address 0x20000 + (bin << 14) + (phase << 3) + (q << 2) returns the
I sum (q = 0) or the Q sum (q = 1) of that bin and phase, sign-extended to 32
bits, with OKAY, while the engine is idle. Writes to the window return
SLVERR.

Where requests meet
-------------------

===============================================  ===========================================
Case                                             Outcome
===============================================  ===========================================
START while a search is armed or running         refused, ``START_ERR`` set, the search
                                                 goes on
START while the core is in reset                 refused, ``START_ERR`` set, answered OKAY
ABORT, KS_CLEAR or ARM while the core is in      refused, ``STROBE_ERR`` set, answered OKAY
reset
START with ``SNAP_BASE`` above 512 - N / 32      refused, ``START_ERR`` set
START and ABORT in one write                     abort first, then a new search is armed
ABORT while idle                                 no effect
ABORT while armed                                the search is dropped, no slot consumed
ABORT while running                              the search ends, its slot is freed, its
                                                 results are dropped
ABORT while a result packet is on the stream     the packet runs to ``res_tlast``
ARM while a search is armed                      the buffer empties, the search waits for
                                                 the new fill
ARM while a search is running                    the buffer empties, the fill starts when
                                                 the search ends, the running search
                                                 reads the old contents
Capture beat while a search is running           not accepted (``cap_ready`` is 0)
Capture beat while armed, buffer not full        accepted
Accumulator read while armed or running          SLVERR, data 0
Accumulator read meets START in one cycle        the read is taken first and completes
                                                 with OKAY; the search begins after it
Search ready to begin while a read is in flight  the search waits for the read to end
Keystream fill write meets a feeder read         the read goes first, the write waits in the
                                                 holding word, ready drops while it is full
Keystream beat with no free slot                 not accepted (``ks_ready`` is 0)
Results of a search meet the previous results    the later search waits before its last
                                                 window until the buffer is empty
Core reset during an accumulator read            SLVERR, data 0
Accumulator read while the core is in reset      SLVERR, data 0
AXI reset during an accumulator read             the core finishes the read, and its word is
                                                 ignored by every later read
Accumulator read while the core finishes a read  the new read waits and is answered with its
cut by an AXI reset                              own word
Strobe issued just before a core reset           cleared by the reset, no search armed and no
                                                 flag set
Handshake at the first edge of a reset           completed, then cleared by the reset
Last result beat accepted at the first edge of   the packet ends for the sink, ``DONE`` is not
a core reset                                     set
Core reset during a stream packet                the packet is dropped at once; the sink is
                                                 reset with the same signal
Core reset during a keystream packet             the packet is lost, even if its only accepted
                                                 beat was taken at the first edge of the
                                                 reset, and the feeder drops beats up to the
                                                 next beat with ``ks_first``
AXI reset while a search is armed or running     the search goes on with its copied settings
Write of 1 to a sticky flag as it is set again   the flag stays set
===============================================  ===========================================

Tile ports
----------

The tile's ports in its own frame (R0). At the top, tiles of west-flowing
rows are placed R180, so their west and east sides swap.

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
``rl_data``       in   T/2          north   32 chips
``scan_en``       in   1            north   scan shift enable and clock-gate test
``scan_in``       in   TC           north   chain inputs
``scan_out``      out  TC           north   chain outputs
================  ===  ===========  ======  ==========================================

T is ``TAPS`` and TC the number of tile chains, both constants of
``acq_pkg``. The timing of these ports is in the tile section of the
specification.

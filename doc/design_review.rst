Design review
=============

The plan was reviewed against the requirements before design work began,
by reading and by working concrete cases through it by hand. No flow was
run for the review. Each row below is a case that breaks the first plan,
the fix that the specification now carries, and the test or run that must
show that the fix holds. A second reading of the plan gave rows 12 to 16.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - START is held for one AXI cycle, so the core sees it on two edges and
       counts a refused second start. A done pulse of one core cycle on an
       edge between AXI edges is never sampled, so ``irq`` stays low.
     - high
     - The core takes each strobe on its rising edge as one pulse, with an
       edge register that follows the strobe during core reset. Core events
       are held for two core cycles.
     - Top bench: strobes in each core-cycle phase give exactly one action;
       a done in each phase raises ``irq`` once.
   * - 2
     - A core reset after 100 beats of a packet: the next beat is stored as
       chip 0, and every later search correlates against the wrong chips
       with no flag.
     - high
     - Packets are framed, and after a core reset the feeder drops beats up
       to the next packet start (see row 13). Wrong lengths are flagged.
     - Top bench: core reset mid-packet, then a search that matches the
       model; short and long packets raise ``KS_ERR``.
   * - 3
     - Powers 40, 30, 60, 50, 90 at phases 100 to 104 and 10 at phase 20: a
       rule that keeps the old b1 as b2 reports 10 at 20, although 40 at 100
       lies 4 half-chips from p1 = 104.
     - medium
     - b2 is the largest power at least 3 half-chips from p1, kept in one
       pass with a copy of b1 delayed by two phases.
     - Model unit tests with this case and a creeping maximum; top bench
       search with a second path 3 and 4 half-chips from the main peak.
   * - 4
     - With four slots of 8,192 chips, the running search holds one slot to
       its last window, so only three later searches are buffered.
     - medium
     - Five slots of 102 words in one 512-word space.
     - Top bench: four complete packets are accepted while a search runs.
   * - 5
     - An armed search that begins whenever its slot completes would run on
       reset settings after an AXI reset, could not be aborted, and an
       accumulator read would return the next search's first window.
     - medium
     - Settings are copied at START. ABORT cancels armed and running
       searches. The read window answers only when idle and holds off a
       search start.
     - Top bench: AXI reset while armed, ABORT while armed, accumulator read
       while armed.
   * - 6
     - Ready registers fed from the live state are 1 at the first edge of a
       core reset, so a beat is taken and lost.
     - medium
     - Every ready output is cleared from its port reset directly.
     - Top bench: valid held high through each reset with no handshake, and
       a beat in the first cycle after reset is stored.
   * - 7
     - ABORT or a core reset at beat 5 of 16 of a held result packet drops
       ``res_tvalid`` without a handshake. An AXI reset with a read
       outstanding leaves the master waiting.
     - medium
     - A started packet always runs to ``res_tlast``. The sink shares
       ``core_rst_n`` and the AXI master ``axi_rst_n``, as the integration
       notes state.
     - Top bench: ABORT with ``res_tready`` low mid-packet; each reset alone
       mid-packet and mid-transaction.
   * - 8
     - The core tree reaches about 550 ps at SS against about 150 ps for
       the AXI tree. Core-to-AXI setup fails by about 10 ps, and AXI-to-core
       hold at FF needs about 17 buffers on each of 540 bits.
     - high
     - The two trees form one latency group, matched within 30 ps at the
       crossing registers at SS and FF. The crossing registers and the read
       word sit beside the slave.
     - Project script on the routed top that reports the latency difference
       at SS and FF and fails above 30 ps; flat timing of the crossings.
   * - 9
     - Hold repair at the SRAMs' ``wd_in`` (about 15 ps short at FF) puts
       buffers of 35 ps each into the read-add-write loop, which has about
       137 ps of slack.
     - medium
     - Hold is fixed on the operand side, never on the adder-to-``wd_in``
       nets. The loop's SS slack after hold repair is reported.
     - Top run record with the loop's SS slack after hold repair and its FF
       hold.
   * - 10
     - Above 64 taps a 4-bit ``ld_col`` cannot address the columns, and four
       chains of 1,024 flip-flops overflow near 76 taps. Below 60 taps the
       search takes 96,784 cycles at 56.
     - low
     - Widths and chain counts follow ``TAPS`` in the RTL package. Only 60
       to 80 taps are used.
     - First synthesis record with flip-flop count, chain count and
       ``TAPS``; search time from the workload run.
   * - 11
     - ``SNAP_BASE`` beyond 512 - N / 32 words wraps a linear fill and joins
       the newest samples to the oldest.
     - low
     - Such a START is refused and flagged.
     - Top bench: START with an out-of-range ``SNAP_BASE``.
   * - 12
     - ``SNAP_CTRL.ARM`` then ``CTRL.START`` before the snapshot is full: if
       the capture port is ready only when no search is armed, the fill
       stops and the armed search waits forever.
     - high
     - The capture port is ready whenever no search is running and the
       buffer is not full, armed or not. ARM during an armed search makes
       it wait for the new fill.
     - Top bench: START before the snapshot is full, then the fill and the
       search complete.
   * - 13
     - A core reset between two packets: a feeder that drops beats up to
       the next ``ks_last`` throws away a whole valid packet, and the next
       search takes the wrong chips. After power-up the first packet is
       lost the same way.
     - high
     - The keystream port carries ``ks_first``. After any core reset the
       feeder drops beats until one carries ``ks_first`` and accepts that
       packet in full.
     - Top bench: core reset between packets, then a search that matches
       the model; core reset mid-packet.
   * - 14
     - After an abort, or on a packet of the wrong length, the slot that
       the next search uses is undefined, so host, feeder and model can
       disagree by one packet.
     - medium
     - A search consumes its slot when it begins, even if aborted. Aborting
       an armed search consumes none. A bad packet keeps its slot, and its
       search ends with ``SEARCH_ERR`` and no results.
     - Top bench: abort while armed and while running, then searches that
       match the model; a bad packet followed by a good one.
   * - 15
     - The top's IR analysis lists only the SRAMs' 42 mW. If the eight tiles
       counted as 0 mW, the top could pass 2% with straps several times too
       weak.
     - medium
     - Each tile draws its own sign-off run's power at its M6 supply pins in
       the top's analysis, which is the default for a hardened block. The
       top run fails if a tile's figure is missing or zero.
     - Top sign-off run (power and IR) and the project's check of the
       tile's power figure.
   * - 16
     - A core reset alone during an accumulator read clears the core's half
       of the read, and the slave waits for RVALID forever. An AXI reset
       alone can leave the core's in-flight state set, so no later search
       begins.
     - medium
     - A core reset ends any pending or new window read with SLVERR. The
       core's in-flight state follows the slave's request, so an AXI reset
       clears it. Both minimum reset lengths cover this.
     - Top bench: each reset alone during a window read, then a search.

The review also found sound the counterflow replica across skewed tiles, the
two-cycle accumulator slot, the chain, accumulator and power widths, the
chips per search, the floorplan's fit and pin counts, the search time at 64
taps, the register-file read and chain-hop timing estimates, and the IR
split between the levels.

Changes after the first full pass
---------------------------------

The plan's changes after the first full pass (80 taps, the larger outlines
and registered handshake outputs) were reviewed in the same way. E0 is the
first core edge that samples a reset low. Rows A1 and A9 come from the
timing of routed tops rather than from the reading. Rows A11 to A13 come
from a reading of the RTL of release 1.0. The fix of row A1 replaces the fix
of row 6, the fix of row A4 replaces the in-flight rule of row 16, and the
fix of row A11 limits that of row A4 to reads already passed to the bank.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - A ready output cleared by a gate from its port reset makes a path from
       ``axi_rst_n`` (890 ps of external delay) to ``s_axil_awready`` (890 ps)
       in a period of 1,778 ps. The keystream pair (355 ps on ``core_rst_n``,
       480 ps on ``ks_ready``) leaves 27 ps for the gate. The placed top
       misses by 104 ps.
     - high
     - Each port reset is registered once at its pin and the logic is reset
       from that copy. Every handshake output is a flip-flop whose next
       state the raw port reset clears. No path runs from an input port to
       an output port.
     - Top bench: a transfer at E0 taken and then cleared, none while the
       logic is held, an access in the first cycle after each reset. Top
       setup slack on the handshake outputs.
   * - A2
     - The last beat of packet P, with ``ks_last``, is taken at E0. A rule
       that drops beats up to the next ``ks_last`` then throws away all of
       P + 1, so the packet that the next search uses depends on the cycle
       of the reset.
     - high
     - Already fixed by ``ks_first``: after any core reset the feeder drops
       beats until one carries ``ks_first``. A packet cut by the reset is
       lost with the slots, and the source sends again from a packet start.
     - Top bench: core reset first sampled on each of the last four and
       first four beats of a packet and between packets, then a search that
       matches the model.
   * - A3
     - Core reset alone: an accumulator read taken at E0 reaches the core
       at E0 + 1 and is cleared by the registered reset, so
       ``s_axil_rvalid`` never rises. A START written during the core reset
       is answered OKAY and dropped without a flag.
     - high
     - The registered core reset reaches the slave as a timed path. While
       the slave sees it, window reads get SLVERR, a waiting window read
       ends with SLVERR, and every strobe is refused and flagged
       (``START_ERR`` or ``STROBE_ERR``).
     - Top bench: core reset first sampled in each core cycle of a window
       read and of a START, ABORT, KS_CLEAR and ARM write.
   * - A4
     - AXI reset alone after the core has taken a window read: the stale
       word arrives after the reset, and the restarted master's next read is
       answered with it, OKAY.
     - medium
     - Each window read carries a tag bit that the core returns with its
       word, and the slave takes only the word with its own tag. The core
       finishes a taken read and clears its in-flight state when the word
       is registered. The tag is kept through an AXI reset.
     - Top bench: AXI reset in each AXI cycle of a window read, then a read
       at the first edge after the reset that must return its own word.
   * - A5
     - A done event raised at E0 is cleared by the registered reset after
       one core cycle, so ``irq`` rises or not with the clock phase.
     - medium
     - The core event registers follow the handshake rule. The raw core
       reset clears their next state, so no event is raised at E0, and an
       event raised before E0 keeps its two core cycles.
     - Top bench: last result beat accepted at E0 on an aligned and on a
       middle core edge, with ``irq`` and ``STATUS`` as specified in both.
   * - A6
     - (Found by the top bench's run ``reset_edges``, not by the reading.) A
       window read whose address is taken at R or one AXI cycle before it
       was judged an AXI cycle later, when the core was free again, and was
       answered OKAY with a word where the specification asks for SLVERR.
     - low
     - The slave records at the address edge whether it sees the core in
       reset, and such a read gets SLVERR and data 0.
     - Top bench: window read moved across a core reset one core cycle a
       step (``reset_edges``).
   * - A7
     - (Found by reading the interface document against the RTL.) KS_CLEAR
       while a search runs: the fill that follows goes round the five
       slots without skipping the running search's slot, so with one packet
       waiting at KS_CLEAR the fourth new packet overwrites the keystream
       that the running search reads.
     - high
     - Fixed at commit b7ca844. KS_CLEAR during a search restarts the fill
       and the next search at the slot after the running search's slot, which
       stays out of the fill until the search ends.
     - The top bench's collision cases (ks_clear_running, arm_at_begin).
       ks_clear_running sends KS_CLEAR with one packet waiting, has four
       packets taken while the search runs and checks its 16 beats against
       the model.
   * - A8
     - (Found the same way.) ARM in the cycle in which an armed search
       begins: ``cap_ready`` rises for one cycle after the start, so one
       capture beat is taken while the search runs. The search itself
       begins on the old snapshot, as the interface document's collision
       table gives it, while the specification's capture section said that
       an armed search waits for the new fill.
     - medium
     - Fixed at commit b7ca844. The capture port's ready register also takes
       0 in the cycle in which a search begins, and both documents now give
       the search the old contents with the ARM taken at once.
     - The top bench's collision cases (ks_clear_running, arm_at_begin).
       arm_at_begin moves the last capture beats a core cycle a step against
       ARM and checks that no beat is taken while the search runs and that
       its first window matches the model.
   * - A9
     - (Found by the project's flat-timing check on run torino_acq_08.) The
       result stream's data clock gate was enabled by the beat advance,
       which contains ``res_tready``. The port has a 400 ps budget and the
       gate takes its clock ahead of the registers it feeds, so setup at the
       gate's enable missed by 14.8 ps at SS.
     - medium
     - Fixed at commit b7ca844. The gate's enable is formed from registered
       state (``latch``, ``res_tvalid`` and the reset), and ``res_tready``
       acts on the hold multiplexer of the beat register.
     - ``make top-flat-timing`` on the first routed top with this RTL, and
       the top bench's stalls run, whose random ``res_tready`` holds beats.
   * - A10
     - (Found by reading the feeder against the interface document.) A
       KS_CLEAR that reaches the core in the cycle in which an armed search
       begins moves the slot pointers one cycle before the search takes its
       slot. The search then runs on the slot that the next packet will
       fill, and the count of waiting packets wraps from 0 to 7, so
       ``KS_SLOTS`` reads 7.
     - high
     - Fixed at commit 698d576. KS_CLEAR wins over the begin in that
       cycle, as ABORT already does, so the search stays armed and waits
       for a new packet.
     - Top bench, run ``collisions``: KS_CLEAR moved a core cycle a step
       from three cycles before to three after the begin of an armed search.
       It fails on the RTL of commit b7ca844 (``KS_SLOTS`` 7, 24 of 24
       first-window words wrong) and passes on 698d576.
   * - A11
     - (Found by reading the RTL of release 1.0.) ABORT during a search, then
       window read 1 (bin 0, phase 5), which the core bridge holds in
       ``WIN_WAIT`` for about 32 core cycles while the aborted slots drain.
       A minimum AXI reset, read 2 (phase 6), which the busy bridge does not
       take, a second minimum AXI reset and read 3 (phase 7) follow. The
       bridge then issues read 1 and answers it with tag 1. The one-bit tag
       has flipped three times, so read 3 takes the word of read 1 with OKAY
       (1005 where 1007 is due, with bin 0 holding 1000 + phase).
     - medium
     - ECO 1, release 1.1. The bridge returns from ``WIN_WAIT`` to idle when
       the request falls and passes a read to the bank only while the
       request is high. A withdrawn read can then be in flight only in
       ``WIN_BANK``, and it ends at most 8 core cycles after AXI edge E0 + 1,
       before the slave can raise a new request 12 core cycles after that
       edge. The specification derives the bound in section "Resets".
     - ECO 1 top bench, run ``test=withdrawn_reads``. It fails on the RTL
       of release 1.0 and passes on that of release 1.1.
   * - A12
     - (Found the same way.) A START that the core refuses (for example
       with ``SNAP_BASE`` above 192), issued at an AXI edge 4 or more core
       edges before E0 of a core reset. The specification and interface row
       X2 said that such a strobe sets no flag, but the core raises the
       refusal 3 core edges after the strobe and the slave sets
       ``START_ERR`` at the next AXI edge.
     - low
     - Documents only. The specification (section "Resets") and row X2 give
       the boundary as the RTL has it. The flag is set when E0 falls 4 or
       more core edges after the AXI edge of the strobe, and not when it
       falls 0 to 3 core edges after it.
     - Not covered. The top bench's run ``reset_edges`` moves only an
       accepted START across a core reset.
   * - A13
     - (Found the same way.) The specification gave the code-sum range of
       64 taps, 3 x 8 x 64 = 1,536. At 80 taps it is 1,920.
     - low
     - Document only. The figure is corrected. The 11-bit lane of the sum
       chain holds 1,920, and the RTL derives the offset 3 x 8 x ``TAPS``
       from the package.
     - No run. The RTL was already right.

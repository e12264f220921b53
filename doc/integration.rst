Integration notes
=================

Torino-ACQ is delivered as one hard macro, ``torino_acq``, with its GDS, LEF
abstract, Liberty views for each corner, the netlist, SPEF and the SDC of
each mode. The notes below are for the SoC that places it.

Clocks
------

- ``core_clk`` runs at 1.125 GHz (889 ps) in functional mode.
- ``axi_clk`` must be ``core_clk`` divided by two in the SoC clock
  controller, with every rising edge of ``axi_clk`` on a rising edge of
  ``core_clk``. The block times the two clocks together and has no
  synchronizer between them. An unrelated AXI clock is not supported.
- In ``shift`` both clocks run at 200 MHz.

Resets
------

- Both resets are active low and synchronous to their clocks. They are
  registered at the block's ports.
- ``core_rst_n`` must be held low for at least 8 core cycles, and
  ``axi_rst_n`` for at least 4 AXI cycles.
- The result sink must be reset with ``core_rst_n``, and the AXI master with
  ``axi_rst_n``. A core reset drops a result packet in the middle, and an
  AXI reset drops the slave's transaction in the middle.
- The two resets may be applied alone or together, in any order.

Keystream source
----------------

The security module sends one packet per search, with ``ks_first`` on its
first beat and ``ks_last`` on its last. After a core reset the block
discards beats until it sees ``ks_first``, so the source need not be reset
with the core.

Test
----

- In ``shift``, ``test_mode`` and ``scan_en`` are 1. ``test_mode`` holds every
  SRAM's chip enable low.
- Every scan chain has its own ``scan_in`` and ``scan_out`` port. Chains do
  not mix clock domains and hold at most 1,024 flip-flops.

Physical
--------

- The macro routes M1 to M7 and is fed through its M7 supply pins.
- The 45 x 45 um keep-out at the north-east corner is free of cells,
  macros and signal routing. The SoC's process and temperature monitor
  goes there.
- Port sides: capture, AXI4-Lite, clocks and resets on the west edge; the
  keystream and test ports on the south edge; the result stream on the east
  edge between y 180 and 280 um.

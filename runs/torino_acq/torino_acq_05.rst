torino_acq_05: first top on the 93.74 um tile (trial)
=====================================================

This run builds the top from synthesis to global routing on the views of
acq_tile_10, with the read-window change of commit c239c32 (the bank
selects the I or Q half before its output register). It ran in a trial
build folder on four threads, to judge the floorplan and the tree before
the tile's next run was ready, and was stopped during hold repair at global
route.

The array now starts at x 64.5 and the west strip is 60.5 um wide. Setup
after the tree and after global routing misses only on the four ready
outputs (-105.9 ps at ``s_axil_awready``); the read-window word no longer
appears among the failing paths.

Two faults showed:

- The macro clock taps left tiles 1 and 6 153 ps late and tiles 0 and 3
  48 ps late against their 341.4 ps target::

      [INFO FLW-0958] g_tile\[1\].u_tile/core_clk at 494.4 ps (slow), target 341.4 ps
      [INFO FLW-0958] g_tile\[6\].u_tile/core_clk at 492.2 ps (slow), target 341.4 ps

  The early trunk runs along the middle channel, more than 120 um from the
  clock pins of the outer rows, and the tap search used the arrivals read
  before any tap was made.
- Hold at global route started at -59.7 ps on 754 endpoints and stayed at
  -43.0 ps after 258 buffers in 120 iterations, on a spine register's scan
  input. With placement estimates the same pair met hold by 12.7 ps; the
  capture flop's leaf moved by 56 ps once the clock nets were estimated on
  the layers that the global router chose (M4 and up), while the tree was
  built against M5.

Fixes for the next run: taps within 200 um, re-read in every pass, and clock
nets routed on M5 to M7 (``MIN_CLK_ROUTING_LAYER``).

Not run: detailed routing, the floorplan checks and the clock match on this
database.

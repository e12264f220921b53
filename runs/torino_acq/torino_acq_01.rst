torino_acq_01: first top runs on the planning abstract
======================================================

These runs placed the top before the tile flow had written its views. The
tile stood in as a planning abstract of 95.9 x 67.0 um, with its pins on the
planned edges and its arcs taken from the tile's port budgets. All timing
figures below rest on that abstract and on the typical-only SRAM views, so
they are estimates.

Synthesis gave 43,176 cells, 7,403 flip-flops and 115 clock gates. The RTL
then had six core chains, and the stitch reported::

    [WARNING FLW-0943] chain 32 of core_clk holds 1125 flops, over 1024

``TOP_CORE_CHAINS`` has since become 7 in the RTL package.

Floorplan
---------

The first floorplan check failed on the keep-out::

    FAIL 313 instances lie in the keep-out, first PHY_EDGE_ROW_1159_2_Right_6918

The tap and end cap insertion ignores placement blockages, so the rows are
now cut back to the keep-out's west edge before it runs. The first
placement then stopped in legalization::

    [WARNING DPL-0004] Placed in rows check failed (6195).

Every tap and end cap counted as misplaced while the half-density blockages
along the SRAM pin edges were in the database, and the count fell to the 313
keep-out cells once they were removed. The strips along the pin edges are
now 2 um soft blockages, which keep logic out in global placement and leave
the room to hold buffers.

Placement
---------

With the test inputs left free in the flow, the worst paths ran from
``scan_en`` to the scan enables and clock gates (-385 ps), which are static
in both sign-off modes. The flow constraints now take setup from
``test_mode`` and ``scan_en`` out, and sign-off keeps its case analysis.

Read as sign-off reads it, the first placed top missed by -181.6 ps,
partly on scan ports in functional mode (``scan_out[7]`` -106.9 ps,
``g_tile[3].u_tile/scan_in[1]`` -91.7 ps). Scan data is ignored while
``scan_en`` is 0, so the functional constraints now take setup from
``scan_in`` and to ``scan_out`` out, and shift mode times them. The next
placement missed by -150.7 ps (TNS -8,132 ps) over 316 endpoints of three
kinds:

- ``ks_ready``, ``cap_ready`` and the three AXI ready outputs, each a
  combinational path from its port reset, whose input and output budgets
  leave no time for it (AXI: 890 + 890 ps of 1,778 ps);
- the row turns of the sum chain (tiles 1 to 2, 3 to 4, 5 to 6, -60 ps),
  where the abstract's budget arcs leave about 10 ps for a route of up to
  146 um, because R0 and R180 tiles put the same bit at opposite ends of
  their edges;
- a few load and reload bits.

The accumulator loop met at +15.8 ps.

Clock tree
----------

Repair after the tree stopped on the held loop nets::

    [ERROR ODB-0372] Attempt to disconnect iterm _54109_/B of dont_touch net _21434_

Setup repair now runs first and hold repair alone runs with the loop held.
The tree builder put the tiles on one macro tree with the clock gates, and
their clock pins arrived between 677 and 828 ps against 648 ps at the flops,
so the tiles are now taken off the tree and hung on it later. The first AXI
match predicted 21 buffers from one and overshot::

    [INFO FLW-0957] axi_clk takes 21 match buffers: core leads by -117.2 ps slow and -25.4 ps fast

The chain is now built one buffer at a time.

=============================  ===========  =========  =================
Step                           WNS (ps)     TNS (ps)   Failing endpoints
=============================  ===========  =========  =================
placement, first               -181.6       -9,437     not counted
placement, scan ports out      -150.7       -8,132     316
clock tree, first AXI match    -200.2       -56,732    973
=============================  ===========  =========  =================

No global or detailed route was run on the planning abstract.

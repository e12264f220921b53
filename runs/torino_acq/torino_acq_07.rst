torino_acq_07: the top routed and through sign-off
==================================================

This run builds the top of RTL commit c239c32 from synthesis to GDS with
the settings of the trial runs 05 and 06 (clock nets on M5 to M7, taps
within 200 um), on eight threads. It was built on the tile's views of
acq_tile_11. The final tile of acq_tile_13 has the same footprint and pins,
and its timing views differ from those by the tile's ECO; sign-off read the
final ones, and ``make`` rebuilds the top on them.

.. image:: torino_acq_07_final.png

Tree and global route
---------------------

After the tree, setup missed only on the ready outputs (-104.2 ps) and hold
by 5.5 ps, with 4,323 hold buffers. The AXI tree matched the core tree with
22 buffers, core leading by -18.4 ps at SS and +7.0 ps at FF. The tiles'
clock taps still missed their target (406.8 ps) on three tiles::

    [INFO FLW-0958] g_tile\[0\].u_tile/core_clk at 450.9 ps (slow), target 406.8 ps
    [INFO FLW-0958] g_tile\[2\].u_tile/core_clk at 525.4 ps (slow), target 406.8 ps
    [INFO FLW-0958] g_tile\[3\].u_tile/core_clk at 450.6 ps (slow), target 406.8 ps

Global routing had no overflow (586,340 um of wire). Setup repair left the
four ready outputs and one more endpoint, and hold repair ended at +1.4 ps
with 261 buffers. Detailed routing took 58 minutes and ended with no
violations; 89,778 um2 of cells (56% of the core, macros included).

ECO and Vt swaps
----------------

The flow's extraction of the routed top read -101.0 ps setup (the ready
outputs only) and -50.4 ps hold, with 83 endpoints missing besides the four
ready outputs (``ECO_KNOWN_MISSES``). The ECO added 100 hold buffers,
stopped with -10.4 ps left on ``ks_data[24]`` (RSZ-0064), and routed the
top again in about 55 minutes, with no violations::

    ECO after
    worst slack max -103.6
    worst slack min -5.7
    tns max -390.3

The Vt step swapped two cells and changed neither figure. It also renamed
the 20 macro clock nets, which carried the names of their buffers
(``macro_clock_N``): a first sign-off run failed gate-level simulation,
equivalence, power and the parasitics of those nets on the clash. The tree
script now names them ``macro_clock_net_N``. The rename step came after
the tile's run acq_tile_13; the tile has no such nets, so its database does
not depend on it.

Sign-off
--------

The whole run, after the rename, gave (pending rows aside)::

    FAIL  structure    constant_output: 15 constant outputs not listed under [[allow]]: res_tdata[51] ...
    FAIL  crossings    unlisted/func: 32 crossings with no [[crossing]] entry: scan_in[31] (asynchronous) to g_tile[7].u_tile.scan_in[3]
    FAIL  electrical   slew/func/SS: 93 pins over; worst clkbuf_leaf_40_core_clk_regs/A 0.4536 ns (at most 0.32)
    FAIL  slack        output_setup/func/SS: -0.10355 ns, axi_rst_n to s_axil_awready; 4 of 95 endpoints miss
                       setup/func/SS: -0.022695 ns, ks_data[22] to u_feeder.data_q[22]$_DFF_P_/D; 28 of 18247 endpoints miss
    FAIL  clocks       port_skew/func/SS/core_clk: 0.13611 ns (at most 0.04445), u_feeder.data_q[20]$_DFF_P_/CLK at 0.6938, mean 0.5577
                       slew/func/TT: 371.29 ps (at most 60), u_loader.rotate_tile_q[1]$_DFF_P_/CLK; 16 of 7563 pins over

Design, bench, coverage, mutants, equivalence, rtl, gate-level runs,
placement, grid, macros, corners, sdc, constrained, exceptions, routing,
LVS, power and IR drop passed (each then failed only on its stale pending
row, which is now removed).

- The keystream inputs miss setup because their capture flops
  (``u_feeder.data_q``) are clocked 136 ps after the mean arrival at the
  port registers. Hold at the port (``-min 0``) then took up to 15 hold
  buffers a bit, which cost the setup side. The fix belongs in the tree:
  the port registers need a branch that meets the mean.
- The slew misses come from the ECO's fresh route, which ran timing repair
  but no slew repair, and from the long tap wires of the macro clocks on
  the trunk nets that feed ``clkbuf_leaf_33`` to ``40``.
- The 15 constant outputs are ``res_tdata[63:51]``, which the
  specification fixes at 0, and ``s_axil_bresp[0]`` and ``s_axil_rresp[0]``,
  since the slave answers only OKAY or SLVERR. They are now listed under
  ``[[allow]]``, and the scan inputs into the tiles have a static crossing
  entry with its reason. A run of ``signoff run --only structure,crossings``
  on this database then passed both checks (7 of 7 and 3 of 3 items).

Project checks
--------------

=====================================  ====================================================
Check                                  Result
=====================================  ====================================================
``make top-scan STAGE_DB=6_final``     PASS, 40 chains, 40,171 flops, longest 1,019
``make top-slvt``                      PASS, 14.6% SLVT of 49,998 cells
``make top-clock-match``               FAIL at SS: core_clk leads axi_clk by -85.0 ps at the
                                       crossing flops (568 AXI flops at 647.4 ps), limit 30 ps
``make top-flat-timing``, func SS      FAIL, -103.6 ps (ready outputs), -64.8 ps (keystream)
``make top-flat-timing``, func FF      PASS, +0.7 ps
``make top-flat-timing``, shift SS     PASS, +843.4 ps
=====================================  ====================================================

The clock match was measured on the database before the rename, with the
flow's extraction. After the tree the two trees matched within 18.4 ps;
with routed wires the core tree came out about 80 ps earlier than its
estimate, while the AXI tree, mostly its chain of 22 match buffers, did not
move. Flat timing found every boundary between the levels met: chain hops
+136.8 ps setup and +6.4 ps hold, spines into the tiles +2.7 ps hold, tile 7
into the bank +13.2 ps hold, and the reset into the tiles +112.6 ps setup
(-51 ps on the estimate of run 04).

The accumulator loop (design review finding 9) met at SS by 8.6 ps at global
route, with hold at FF +10.1 ps at ``wd_in``. In the ECO, after its hold
repair with the loop nets held (the extraction of the first route, with
estimates on the changed nets), the loop read +36.3 ps at SS (``u_bank.g_pair[2].u_pair.u_bin_low`` ``wd_in[34]``) and
+14.5 ps hold at FF (``g_pair[2].u_bin_high`` ``wd_in[2]``). The loop is not
among the worst paths of the sign-off reports, so sign-off's own figures for
it were not read.

=========================  ===========  ===========  ============  =========
Figure                     Tree         Global route ECO, routed   Sign-off
=========================  ===========  ===========  ============  =========
WNS at SS (ps)             -104.2       -109.9       -103.6        -103.6
Other setup misses         -            1            0             28
Hold (ps)                  -5.5         +1.4         -5.7          met
Hold buffers               4,323        261 more     100 more      \-
=========================  ===========  ===========  ============  =========

Next: a tree step that brings the port registers and the AXI crossing flops
to their targets after routing (or balances them against routed estimates),
taps with a shorter reach, slew repair in the ECO, and the two
configuration entries above.

# Torino-ACQ

Torino-ACQ is the Galileo E6-C acquisition engine of a GNSS receiver SoC. It
correlates a 1 ms snapshot of 2-bit I and Q samples with the encrypted E6-C
chips from the security module over 2,048 half-chip code phases and 8
Doppler bins, and streams the two strongest peaks of each bin. It is
hardened on ASAP7 at 1.125 GHz as eight correlator tiles (`acq_tile`, 80
taps each) under the top `torino_acq`, which holds the 12 SRAMs.

The design is not signed off. The tile `acq_tile` is (SIGNOFF PASS, run
`acq_tile_15`, and again as `acq_tile_18` in the whole `make signoff` of
commit 51085df from a clean clone, with the same figures and byte-identical
views). The top `torino_acq` gave SIGNOFF FAIL on run `torino_acq_14` of
that `make signoff`: its clock-pin slew, clock skew at the ports and every
slew and capacitance limit now pass, and what fails is hold at FF (-22.4 ps
on 109 feeder endpoints, -7.6 ps at TT on 27), which the ECO repairs. The
ECO's detailed route stopped on a router error (DRT-1231), as on run 12,
and its route from the guides in the same session stalled, so the run was
taken on from its routed database without the ECO's repair. The top's ECO
now routes every net again from the kept guides in one call; that has not
yet finished on the top. Release 1.0 has not been cut.

![Routed torino_acq, run torino_acq_14](runs/torino_acq/torino_acq_14_final.png)

The routed top of run `torino_acq_14` (524.88 x 349.92 um): standard cells
by density, the eight tiles, the three SRAM kinds, the clock nets and the
keep-out.

## Targets and results

Figures name the run that made them. The tile's come from the whole
`signoff` run on `acq_tile_15` (RTL of commit 3468658, scripts of commit
d0b6d61; record in `runs/acq_tile/acq_tile_15.rst`), which `acq_tile_16`,
`acq_tile_17` and `acq_tile_18` repeat. The top's come from run
`torino_acq_14`: the whole `make signoff` of commit 51085df from a clean
clone up to its ECO, which was stopped (see the record), then the Vt step,
final stage, the whole `signoff` run and the project's scripts on its
routed database in the same clone (record in
`runs/torino_acq/torino_acq_14.rst`). The records give the figures in
`runs/signoff.csv`. CI passed on commits 51085df and 5e8476e; the commit
after 5e8476e corrects one time in the record and changes this sentence.

| Target | Requirement | Tile (`acq_tile_15`, signoff) | Top (`torino_acq_14`, signoff) |
|---|---|---|---|
| Core clock at SS, setup | 889 ps, WNS >= 0 | +7.9 ps | +13.8 ps (flat timing across both levels: +13.8 ps, `make top-flat-timing`) |
| Hold | >= 0 | +3.6 ps (FF) | -22.4 ps (FF), 109 endpoints, 1.36 ns in all; -7.6 ps (TT), 27 endpoints (no ECO) |
| Search time | <= 95,000 cycles | - | 68,262 cycles (top bench workload) |
| Cells | planned sizes corrected to measured counts | 20,132 synthesized, 22,254 placed | 43,917 synthesized, 51,088 placed |
| Cells at both levels | about 223,000 planned | 8 tiles | 204,973 synthesized, 229,120 placed (8 x the tile plus the top's own; placed cells are the final netlist's cells, repair and clock buffers included, tap and fill cells not) |
| Die | tile <= 7,750 um2, top about 525 x 350 um | 108.594 x 68.04 um (7,388.7 um2) | 524.88 x 349.92 um |
| Tile utilization | 54% | 58.2% routed (54% at synthesis) | - |
| Routing layers | tile M1-M6, top M1-M7 | M2-M6, 0 router violations | M2-M7, clocks M5-M7, 0 router violations |
| DRC, LVS | clean | pass, pass | pass (0 violations), pass |
| Slew, capacitance | Liberty limits | pass | pass |
| SLVT share | <= 35% | 15.0% (`make tile-slvt`) | 14.2% (`make top-slvt`) |
| Static IR drop | tile 1.0%, top 2.0% | 0.42% at 16.47 mW | 0.79% at 219.4 mW (SRAM power assumed) |
| Scan chains | <= 1,024 flops | 5, longest 942, shift simulated (`make tile-scan`) | 48, longest 991, 660 on `axi_clk`, shift simulated (`make top-scan`) |
| Clock slew at flops (TT) | <= 60 ps | 34.8 ps | 30.6 ps (run 09: 170.6 ps) |
| Port skew | <= 44.45 ps | 22.7 ps | 28.9 ps (core, SS), 9.7 ps (AXI) |
| AXI and core trees at crossings | within 30 ps, SS and FF | - | AXI 0.6 ps ahead at SS, 21.9 ps ahead at FF (`make top-clock-match`) |
| Register file | report area and read slack | 2,483.3 um2; read +491.9 ps SS, +31.0 ps FF (`make tile-regfile`) | - |
| Mutants caught | 85% of 30, 70% of 20 control | 100%, 100% | 100%, 85% (98 and 101 proved equivalent, 104 caught by `make top-bank-checks`) |
| Coverage, lines and branches | 90% | 100%, 100% | 99.8%, 99.7% |

## Status

Closed at this commit:

- RTL freeze at commit 698d576, declared in the specification with the four
  changes after the freeze of commit 3468658 and their reasons: the feeder
  keeps the running search's keystream slot on KS_CLEAR (design review A7),
  `cap_ready` stays 0 from the cycle in which a search begins (A8), the
  result stream's clock gate is enabled from registers only (flat timing on
  run 08), and KS_CLEAR in the cycle of a search start wins over the start
  (A10). The top bench's `collisions` run covers A7, A8 and A10 and fails on
  the RTL before each fix.
- Top bench: its sources and sinks count a beat taken at the edge of a
  flush, so no beat of a later packet is skipped, and each fails the bench
  if its indices cross. `reset_edges`, `reset_min` and `reset_packets` pass
  on 20 seeds from zero and random start states, and gate-level simulation
  passes on both netlists of run 09.
- The peak units stop judging in the cycle in which an abort reaches the
  bank (specification, peak unit). `make top-bank-checks` asserts it on
  every pair and catches control mutant 104, which sign-off's bench cannot
  hold (it refuses a bind); mutants 98 and 101 are proved equivalent
  (`make top-mutant-proofs`).
- Tile: SIGNOFF PASS on `acq_tile_15`, the tile that `make tile` builds
  from the committed scripts. Rebuilt on a new machine (`acq_tile_16`),
  again from the ECO on with the ECO scripts of commit 139047d
  (`acq_tile_17`), and in the whole `make signoff` of commit 51085df from a
  clean clone (`acq_tile_18`, 65 minutes to its abstract), it gave SIGNOFF
  PASS with the same figures and byte-identical views, and its scan shift, register-file, SLVT, power,
  four-state, bank-check and mutant-proof scripts pass. Its views are in
  `views/`, checked by the `rebuilt` table.
- Top clock-pin slew: each spine stage is packed with its clock gate after
  global placement; leaf clusters are bounded to 16 sinks and 30 um; clock
  nets whose loads span over 40 um are split by a twin buffer and each leaf
  buffer is moved to its loads. Sign-off on `torino_acq_14` reads 30.6 ps
  at TT against 60 ps (run 09: 170.6 ps), and `make top-clock-slew` checks
  the tree step, the global route and the final extraction.
- Tile hold margin: on the extraction of `torino_acq_12`, `make
  top-chain-hops` read 12 of the 14 func chain hops 15.9 to 20.0 ps worse
  flat than through the tiles' Liberty views; `TILE_HOLD_MARGIN` is now
  20 ps (was 15).
- Flat timing counts port delays from the top's own registers, as the top's
  sign-off does; `make top-chain-hops` tabulates hold on every chain hop
  with the tiles as views and as netlists.
- Each stage records its peak memory beside its time, and `make signoff`
  records each step's largest process and the machine's peak.
- Top clock branches: aimed again on the global-route estimate, they
  brought the top's `clocks` and `electrical` checks to pass on
  `torino_acq_14` (run 12: core port skew 46.05 ps against 44.45 ps, one
  clock-branch pin at 333.4 ps against 320 ps).
- `signoff/pending` lists every failure of the last whole sign-off run
  (`torino_acq_14`); the rows for `clocks` and `electrical`, under which
  nothing fails any more, are removed.

Open:

- Top sign-off. `torino_acq_14` gave SIGNOFF FAIL. Hold misses at FF by
  22.4 ps on 109 feeder endpoints and at TT by 7.6 ps on 27, since the
  routed database went to sign-off without the ECO's repair; `clocks` and
  `electrical` failed only because their pending rows had nothing under
  them (now removed); `record` failed only because `runs/signoff.csv` still held run 12's
  figures (now run 14's). These stand in `signoff/pending`.
- ECO at the top. The ECO's detailed route stopped on DRT-1231 at the
  router's third pass on `torino_acq_14`, the third top ECO in three that
  kept the wires of unchanged nets, and the route from the guides that
  followed in the same session kept the failed call's 1,240 violations
  through 64 passes. The top ECO now keeps the guides of unchanged nets
  and routes every net again in detail in one call (`ECO_REROUTE=guides`,
  commits 796152f and 900f538), and DRT-1231 ends the stage. A trial of it
  on run 14's routed database was killed by the out-of-memory killer at
  18.7 GiB beside that run's sign-off (recorded as failed); it has not yet
  finished.
- `make top-flat-timing` fails on `torino_acq_14` on the top's own hold
  misses (func -22.4 ps, shift -8.8 ps at FF); setup passes in both modes
  and every chain hop between tiles holds by 26.2 ps or more at FF (run 12:
  -30.0 ps into tile 1).
- The window gate's enable (`u_bank.u_win_gate.u_icg/ENA`) misses setup by
  71.1 ps after the global route's repair on `torino_acq_14`: its data
  comes from the core reset register through 10 buffers and a NAND2 across
  the die. The route recovers it (setup +13.8 ps on the extraction), but
  the global-route repair cannot.
- Clock branches at global route: tiles 2 and 6 stayed 12.5 and 11.2 ps
  late on run 14, since the Vt trim had no step left; commit 230de88 takes
  a buffer away or sizes the repeaters up in that case, not yet run.
- Release 1.0 (a whole `make signoff` from a clean checkout with both
  levels signed off) has not been cut. The next step is a top run from
  run 14's routed database through the new ECO and sign-off, then the
  clean run again, started early in a session.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, floorplan and timing plan, design review, integration notes |
| `model/` | Python reference model and its unit tests |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbenches of the tile and the top, SRAM and clock-gate models |
| `tests/` | vector generators and the generated vectors (`tests/cases/`) |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configurations, Tcl hooks and Python floorplan generators |
| `scripts/` | the project's own checks, the sign-off script, hand-off |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `views/` | the tile's committed LEF and Liberty views (generated, run `acq_tile_15`) |
| `runs/` | table of runs, run records and layout pictures |

## Tools

The flow needs the tools installed on the build machine: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, SymbiYosys with ABC, KLayout, Python 3 with NumPy, GNU time (`/usr/bin/time`,
which `make signoff` uses for each step's peak memory), and the ASAP7 platform of ORFS. Sign-off is the installed `signoff` command, which the project needs
and does not contain.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, model tests, design, bench, coverage and mutants at both levels, the four-state run, the bank checks and mutant proofs, both levels through global placement with their checks, early sign-off of both levels |
| `make tile` | tile from RTL to GDS and abstract views, with the ECO and Vt-swap stages |
| `make top` | top from RTL to GDS, using the tile's views |
| `make signoff` | both levels side by side from a clean checkout to GDS (`scripts/signoff_all.sh`), each level's `signoff` run when its build ends, and the project's scripts; stage times in `build/signoff_logs/times.csv` and each build's `stamps/times.csv` |
| `make handoff` | the hand-off views of one run of each level, with their manifest |
| `make top-bank-checks` | the top bench with the peak-enable assertion bound into the bank, on the runs that abort a search |
| `make top-mutant-proofs` | proofs that control mutants 98 and 101 are equivalent to the RTL |
| `make top-clock-slew STAGE_DB=4_cts` | flop clock-pin slew at TT against 48 ps (the 60 ps limit less 20%), from the placement or global-route estimate or the final extraction |
| `make top-flat-timing` | both levels timed flat in sta at SS and FF in both modes, from the sign-off runs' netlists and SPEF |
| `make top-chain-hops` | hold at FF on every chain hop between tiles, with the tiles as Liberty views and as netlists |
| `make check-bad-inputs` | each project check on a bad input of its own, which it must reject (needs the flow's databases) |

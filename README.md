# Torino-ACQ

Torino-ACQ is the Galileo E6-C acquisition engine of a GNSS receiver SoC. It
correlates a 1 ms snapshot of 2-bit I and Q samples with the encrypted E6-C
chips from the security module over 2,048 half-chip code phases and 8
Doppler bins, and streams the two strongest peaks of each bin. It is
hardened on ASAP7 at 1.125 GHz as eight correlator tiles (`acq_tile`, 80
taps each) under the top `torino_acq`, which holds the 12 SRAMs.

The design is not signed off. The tile `acq_tile` is (SIGNOFF PASS, run
`acq_tile_15`, built from the committed scripts and rebuilt with the same
figures and views as `acq_tile_16` and `acq_tile_17`). The top `torino_acq`
gave SIGNOFF FAIL on run `torino_acq_12`, the first whole sign-off with the
reworked clock tree: the clock-pin slew at TT now passes (31.7 ps against
60 ps; run 09: 170.6 ps). That run's ECO stopped on a router error, so its
routed database went to sign-off without the ECO's repair, and hold at FF
misses by up to 22.1 ps on 138 endpoints, one clock-branch pin is 13.4 ps
over the slew limit at SS, and the core port registers' clock skew is
46.05 ps against 44.45 ps. The flow has been changed at each cause since
(see [Status](#status)); no run has yet been made with those changes from
placement to sign-off. Release 1.0 has not been cut.

![Routed torino_acq, run torino_acq_12](runs/torino_acq/torino_acq_12_final.png)

The routed top of run `torino_acq_12` (524.88 x 349.92 um): standard cells
by density, the eight tiles, the three SRAM kinds, the clock nets and the
keep-out.

## Targets and results

Figures name the run that made them. The tile's come from the whole
`signoff` run on `acq_tile_15` (RTL of commit 3468658, scripts of commit
d0b6d61; record in `runs/acq_tile/acq_tile_15.rst`), which the rebuilds
`acq_tile_16` and `acq_tile_17` repeat. The top's come from the whole
`signoff` run on `torino_acq_12` (RTL of commit 698d576, the tile views of
`acq_tile_15`, tree and global route with the scripts of commit b85faed,
route, Vt step and final stage with those of commit 139047d, no ECO; record
in `runs/torino_acq/torino_acq_12.rst`), with `levels`, `power`, `ir` and
`record` run again after the tile's own sign-off, and the project's scripts
on it. The records give the figures in `runs/signoff.csv`. CI passed on
commit 2e00346; the commit after it changes this sentence only.

| Target | Requirement | Tile (`acq_tile_15`, signoff) | Top (`torino_acq_12`, signoff) |
|---|---|---|---|
| Core clock at SS, setup | 889 ps, WNS >= 0 | +7.9 ps | +11.5 ps (flat timing across both levels: -19.5 ps, tile 1's clock late, `make top-flat-timing`) |
| Hold | >= 0 | +3.6 ps (FF) | -22.1 ps (FF), 138 endpoints, 0.85 ns in all (no ECO) |
| Search time | <= 95,000 cycles | - | 68,262 cycles (top bench workload) |
| Cells | planned sizes corrected to measured counts | 20,132 synthesized, 22,254 placed | 43,917 synthesized, 50,747 placed |
| Cells at both levels | about 223,000 planned | 8 tiles | 204,973 synthesized, 228,779 placed (8 x the tile plus the top's own; placed cells are the final netlist's cells, repair and clock buffers included, tap and fill cells not) |
| Die | tile <= 7,750 um2, top about 525 x 350 um | 108.594 x 68.04 um (7,388.7 um2) | 524.88 x 349.92 um |
| Tile utilization | 54% | 58.2% routed (54% at synthesis) | - |
| Routing layers | tile M1-M6, top M1-M7 | M2-M6, 0 router violations | M2-M7, clocks M5-M7, 0 router violations |
| DRC, LVS | clean | pass, pass | pass (0 violations), pass |
| Slew, capacitance | Liberty limits | pass | 1 pin at SS, 333.4 ps against 320 ps (tile 1's clock branch) |
| SLVT share | <= 35% | 15.0% (`make tile-slvt`) | 14.3% (`make top-slvt`) |
| Static IR drop | tile 1.0%, top 2.0% | 0.42% at 16.47 mW | 0.74% at 219.3 mW (SRAM power assumed) |
| Scan chains | <= 1,024 flops | 5, longest 942, shift simulated (`make tile-scan`) | 48, longest 991, 660 on `axi_clk`, shift simulated (`make top-scan`) |
| Clock slew at flops (TT) | <= 60 ps | 34.8 ps | 31.7 ps (run 09: 170.6 ps) |
| Port skew | <= 44.45 ps | 22.7 ps | 46.05 ps (core, SS), 9.7 ps (AXI) |
| AXI and core trees at crossings | within 30 ps, SS and FF | - | -15.1 ps at SS, +7.2 ps at FF (`make top-clock-match`) |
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
  from the committed scripts. Rebuilt on a new machine (`acq_tile_16`) and
  again from the ECO on with the ECO scripts of commit 139047d
  (`acq_tile_17`), it gave SIGNOFF PASS with the same figures and
  byte-identical views, and its scan shift, register-file, SLVT, power,
  four-state, bank-check and mutant-proof scripts pass. Its views are in
  `views/`, checked by the `rebuilt` table.
- Top clock-pin slew: each spine stage is packed with its clock gate after
  global placement; leaf clusters are bounded to 16 sinks and 30 um; clock
  nets whose loads span over 40 um are split by a twin buffer and each leaf
  buffer is moved to its loads. Sign-off on `torino_acq_12` reads 31.7 ps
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
- `signoff/pending` lists every failure of the last whole sign-off run
  (`torino_acq_12`), so its verdict reads OPEN.

Open:

- Top sign-off. `torino_acq_12` gave SIGNOFF FAIL without its ECO, whose
  detailed route stopped 45 minutes in on DRT-1231 (a register's scan
  input without an access point beside a changed cell). Its misses:
  hold -22.1 ps at FF on 138 feeder endpoints, one pin of tile 1's clock
  branch at 333.4 ps against 320 ps at SS, core port skew 46.05 ps
  against 44.45 ps; `levels` and `record` failed in the whole run, since
  the rebuilt tile had not been signed off yet, and passed when run again
  after it. `make top-flat-timing` fails (func setup -19.5 ps and hold
  -30.0 ps, shift hold -29.8 ps), all on hops out of or into tile 1, whose
  clock pin the global router's detour made late. These stand in
  `signoff/pending`.
- Changes since that run, none of them yet through a whole top run:
  the clock branches are kept out of the blocks and aimed again on the
  global-route estimate (trial `torino_acq_13`: worst branch 115.6 ps off
  before, 14.6 ps after, tile pins within 9.7 ps, hold at global route
  repaired to +10.0 ps); the spine packing moves the inverters between
  stages, which had stayed 40 um away and made a -364.1 ps path on a fresh
  global route; the ECO reroutes the row neighbours of changed cells and
  retries on DRT-1231. A second ECO of `torino_acq_12` with that script was
  killed by the out-of-memory killer at 20.6 GB while the run's sign-off
  (17.3 GB) ran beside it; it is recorded as failed.
- The window gate's enable (`u_bank.u_win_gate.u_icg/ENA`) read -64.7 ps
  of setup after the trial's global-route repair (run 12: -15.2 ps); not
  yet looked into.
- ECO reroute: the ECO now keeps the wires of unchanged nets (run 12:
  50,687 of 52,774 kept), but on the top it has not yet finished a route.
- Release 1.0 (a whole `make signoff` from a clean checkout with both
  levels signed off) has not been cut. The next step is that run, started
  early in a session.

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

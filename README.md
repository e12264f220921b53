# Torino-ACQ

Torino-ACQ is the Galileo E6-C acquisition engine of a GNSS receiver SoC. It
correlates a 1 ms snapshot of 2-bit I and Q samples with the encrypted E6-C
chips from the security module over 2,048 half-chip code phases and 8
Doppler bins, and streams the two strongest peaks of each bin. It is
hardened on ASAP7 at 1.125 GHz as eight correlator tiles (`acq_tile`, 80
taps each) under the top `torino_acq`, which holds the 12 SRAMs.

**Release 1.0.** Both levels are signed off. The whole `make signoff` of
commit f31049e from a fresh clone, with an empty build folder (runs
`acq_tile_20` and `torino_acq_16`), gave SIGNOFF PASS for the tile and for
the top, and every project script passed on it: scan shift, register file,
SLVT share, clock match at SS and FF, flat timing at SS and FF in both
modes, four-state, bank checks and mutant proofs. `signoff run --release`
passes at both levels on that run's databases. The release commit adds the
top's LEF and Liberty views from that run to `views/`, with the hand-off
manifest, a `[[rebuilt]]` table for them in the top's sign-off
configuration, and a hand-off step in `make signoff`; no other file that
the flow reads differs from commit f31049e. Release 1.0 is commit e9e4508,
tagged `v1.0`; CI passed on it.

**Release 1.1 (ECO 1).** Release 1.0 answers a window read with another
read's word, and OKAY, when two AXI resets withdraw reads while the first
waits for an aborted search to drain (design review row A11). ECO 1 fixes
the core bridge on the 1.0 layout: the RTL and bench changes are patches in
`eco/` that `make` applies to a copy, and the layout change is a script on
the 1.0 final database that adds four gates in the sites of five fill
cells, routes the 28 nets of the changed cone among the kept 1.0 wires of
all others, and mends hold by Vt swaps. The whole `make signoff` of commit
7635388 from a fresh clone, with an empty build folder (runs `acq_tile_21`,
`torino_acq_17` and `torino_acq_eco1_03`, record in
`runs/torino_acq_eco1/torino_acq_eco1_03.rst`), built both 1.0 levels and
then the ECO in 4 h 34 min, and gave SIGNOFF PASS on the tile (28 passed),
on the 1.0 top (30 passed) and on the ECO's configuration
`signoff/torino_acq_eco1.toml` (32 passed, 24 nets routed again against the
cone's bound of 28); every project script passed on the ECO's database.
`signoff run --release` on the ECO configuration passes on that run's
databases. The new bench run `withdrawn_reads` fails on the 1.0 bridge and
passes on 1.1's. The hand-off of release 1.1 comes from that run. Release
1.1 is commit 756fce3, tagged `v1.1`, which adds that run's records and the
1.1 manifest; no file that the flow reads differs from commit 7635388. CI
passed on commit 2ee29d0, which adds a table to the run record after the
tag.

![Routed torino_acq, run torino_acq_16](runs/torino_acq/torino_acq_16_final.png)

The routed top of run `torino_acq_16` (524.88 x 349.92 um): standard cells
by density, the eight tiles, the three SRAM kinds, the clock nets and the
keep-out.

## Targets and results

Figures name the run that made them. The tile's come from the whole
`signoff` run on `acq_tile_15` (RTL of commit 3468658, scripts of commit
d0b6d61; record in `runs/acq_tile/acq_tile_15.rst`), which `acq_tile_16`
to `acq_tile_20` repeat with the same figures. The top's come from run
`torino_acq_16`, the release run: the whole `make signoff` of commit
f31049e from a fresh clone (record in `runs/torino_acq/torino_acq_16.rst`),
whose every sign-off figure equals that of run `torino_acq_15` (commit
c133083). The records give the figures in `runs/signoff.csv`.

The release 1.1 column comes from run `torino_acq_eco1_03`, the release run
of 1.1: ECO 1 in the whole `make signoff` of commit 7635388 from a fresh
clone, on that run's 1.0 top `torino_acq_17` (record in
`runs/torino_acq_eco1/torino_acq_eco1_03.rst`). Its final database is byte
for byte that of run `torino_acq_eco1_02` (the same ECO scripts on the
databases of `torino_acq_16`), and `torino_acq_17` and `acq_tile_21` repeat
the figures of `torino_acq_16` and `acq_tile_15`.

| Target | Requirement | Tile (`acq_tile_15`, signoff) | Top 1.0 (`torino_acq_16`, signoff) | Top 1.1 (`torino_acq_eco1_03`, signoff) |
|---|---|---|---|---|
| Core clock at SS, setup | 889 ps, WNS >= 0 | +7.9 ps | +21.1 ps (flat timing across both levels: +21.1 ps, `make top-flat-timing`) | +21.1 ps (flat: +21.1 ps, `make eco1-flat-timing`) |
| Hold | >= 0 | +3.6 ps (FF) | +0.4 ps (FF), +12.2 ps (TT), +10.1 ps (SS); flat: +0.4 ps func, +4.4 ps shift (FF) | +3.7 ps (FF), +12.2 ps (TT), +9.5 ps (SS); flat: +3.7 ps func, +4.2 ps shift (FF) |
| Search time | <= 95,000 cycles | - | 68,262 cycles (top bench workload) | 68,262 cycles |
| Cells | planned sizes corrected to measured counts | 20,132 synthesized, 22,254 placed | 43,917 synthesized, 51,421 in the final netlist | 43,304 synthesized (patched RTL), 51,425 in the final netlist |
| Cells at both levels | about 223,000 planned | 8 tiles | 204,973 synthesized, 229,453 placed (8 x the tile plus the top's own; placed cells are the final netlist's cells, repair and clock buffers included, tap and fill cells not) | 229,457 placed |
| Die | tile <= 7,750 um2, top about 525 x 350 um | 108.594 x 68.04 um (7,388.7 um2) | 524.88 x 349.92 um | the same |
| Tile utilization | 54% | 58.2% routed (54% at synthesis) | - | - |
| Routing layers | tile M1-M6, top M1-M7 | M2-M6, 0 router violations | M2-M7, clocks M5-M7, 0 router violations | the same, 0 router violations |
| DRC, LVS | clean | pass, pass | pass (0 violations), pass | pass, pass |
| Slew, capacitance | Liberty limits | pass | pass | pass |
| SLVT share | <= 35% | 15.0% (`make tile-slvt`) | 14.1% (`make top-slvt`) | 14.1% (`make eco1-slvt`) |
| Static IR drop | tile 1.0%, top 2.0% | 0.42% at 16.47 mW | 0.80% at 219.4 mW (SRAM power assumed) | 0.80% at 219.4 mW (SRAM power assumed) |
| Scan chains | <= 1,024 flops | 5, longest 942, shift simulated (`make tile-scan`) | 48, longest 991, 660 on `axi_clk`, shift simulated (`make top-scan`) | the same chains, shift simulated (`make eco1-scan`) |
| Clock slew at flops (TT) | <= 60 ps | 34.8 ps | 28.9 ps (run 09: 170.6 ps) | 28.9 ps |
| Port skew | <= 44.45 ps | 22.7 ps | 24.4 ps (core, SS), 9.9 ps (AXI) | 24.4 ps (core, SS), 9.9 ps (AXI) |
| AXI and core trees at crossings | within 30 ps, SS and FF | - | AXI 3.1 ps behind at SS, 18.6 ps ahead at FF (`make top-clock-match`) | 3.5 ps behind at SS, 18.3 ps ahead at FF (`make eco1-clock-match`) |
| Register file | report area and read slack | 2,483.3 um2; read +491.9 ps SS, +31.0 ps FF (`make tile-regfile`) | - | - |
| Mutants caught | 85% of 30, 70% of 20 control | 100%, 100% | 100%, 85% (98 and 101 proved equivalent, 104 caught by `make top-bank-checks`) | 100%, 85% (the same survivors; `make eco1-bank-checks` passes) |
| Coverage, lines and branches | 90% | 100%, 100% | 99.8%, 99.7% | 99.8%, 99.7% |
| ECO size | the changed cone | - | - | 4 cells added, 0 removed, 3 Vt swaps, 0 moved; 24 nets with new wires against a goal of 28 (the cone), every other wire that of 1.0 |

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
- Release run (`acq_tile_20` and `torino_acq_16`): the whole `make
  signoff` of commit f31049e from a fresh clone, build/ linked to an empty
  folder, 8 threads a level, 3 h 57 min. Tile: SIGNOFF PASS (28 passed),
  views byte for byte the committed ones. Top: SIGNOFF PASS (29 passed;
  `record` 15 of 15, every figure equal to run `torino_acq_15`'s). `make
  top-scan`, `make top-slvt`, `make top-clock-match`, `make
  top-flat-timing`, `make tile-scan`, `make tile-regfile`, `make
  tile-slvt`, `make top-tile-power`, `make check-four-state`, `make
  top-bank-checks` and `make top-mutant-proofs` pass on it, and the
  floorplan checks (`make tile-check`, `make top-check`) pass on its placed
  databases. Stage times
  and peak memory are in the run record.
- Release bars: `signoff run signoff/acq_tile.toml --release` (29 passed)
  and `signoff run signoff/torino_acq.toml --release` (31 passed, `rebuilt`
  4 of 4 among them) give
  SIGNOFF PASS on the release run's databases, the latter with the top's
  new `[[rebuilt]]` table comparing the committed views with that run's
  hand-off.
- Hand-off: `make handoff HANDOFF_RUN=torino_acq_16
  HANDOFF_TILE_RUN=acq_tile_20` in the release run's clean clone wrote all
  25 files, its manifest naming commit f31049e without modification. The
  top's LEF and three Liberty views and the manifest are committed in
  `views/`; the top's timing models have no combinational arc, and no
  boundary path passes an SRAM. GDS, netlists and SPEF are not committed:
  `make signoff` builds them and writes the hand-off (below).
- Tile: SIGNOFF PASS on `acq_tile_15`, the tile that `make tile` builds
  from the committed scripts; rebuilt five times since (`acq_tile_16` to
  `acq_tile_20`, three of them in a whole `make signoff` from a clean
  clone) with the same figures and byte-identical views.
- Top clock-pin slew: each spine stage is packed with its clock gate after
  global placement; leaf clusters are bounded to 16 sinks and 30 um; clock
  nets whose loads span over 40 um are split by a twin buffer and each leaf
  buffer is moved to its loads. Sign-off reads 28.9 ps at TT against 60 ps
  (run 09: 170.6 ps), and `make top-clock-slew` checks the tree step, the
  global route and the final extraction.
- Tile hold margin: on the extraction of `torino_acq_12`, `make
  top-chain-hops` read 12 of the 14 func chain hops 15.9 to 20.0 ps worse
  flat than through the tiles' Liberty views; `TILE_HOLD_MARGIN` is
  20 ps. On the release run every func chain hop holds by 15.9 ps or more
  in flat timing at FF.
- Flat timing counts port delays from the top's own registers, as the top's
  sign-off does; `make top-chain-hops` tabulates hold on every chain hop
  with the tiles as views and as netlists.
- Each stage records its peak memory beside its time, and `make signoff`
  records each step's largest process and the machine's peak.
- Top clock branches: aimed again on the global-route estimate, taking a
  buffer away or sizing the repeaters up once the Vt trim has no step
  left; all 32 branches end within 8 ps of their aims in five passes, and
  the core port skew is 24.4 ps at SS against 44.45 ps (run 12: 46.05 ps).
- Top ECO: it keeps the guides of unchanged nets and routes every net again
  in detail in one call (`ECO_REROUTE=guides`); a second round, when one is
  needed, keeps the first round's wires, and the first round stands if the
  router stops there on DRT-1231. On the release run it took hold at FF
  from -21.8 ps to +0.4 ps in one round (63.7 minutes, 21.2 GiB, 0 router
  violations), as on `torino_acq_15`.
- Release run of 1.1 (`acq_tile_21`, `torino_acq_17`,
  `torino_acq_eco1_03`): the whole `make signoff` of commit 7635388 from a
  fresh clone, build/ linked to an empty folder, 8 threads a level, 4 h 34
  min. It built both 1.0 levels from RTL, started the ECO when the 1.0
  top's final database was written, and wrote both hand-offs inside the
  run. Tile: SIGNOFF PASS (28 passed), views byte for byte the committed
  ones. 1.0 top: SIGNOFF PASS (30 passed; `rebuilt` 4 of 4 on the hand-off
  that the run wrote, `record` 15 of 15), final netlist byte for byte that
  of `torino_acq_16`. ECO: SIGNOFF PASS (32 passed; `frozen` 6 of 6, `goals`
  4 of 4, `faults` 1 of 1, `rebuilt` 4 of 4, `record` 15 of 15), final DEF
  byte for byte that of `torino_acq_eco1_02`. `make eco1-scan`, `make
  eco1-slvt`, `make eco1-clock-match`, `make eco1-flat-timing`, `make
  eco1-four-state` and `make eco1-bank-checks` passed on it, and so did
  every script of the tile and the 1.0 top. It is the first whole `make
  signoff` recorded in `runs/` that ran the hand-off step of the 1.0 top
  (added with the release commit of 1.0); that hand-off's LEF and Liberty
  views equal the committed 1.0 views. Each step's time, largest
  process and machine memory are in the record; `make signoff`'s own steps
  held the machine at 30.4 GiB or less.
- Release bar of 1.1: `signoff run signoff/torino_acq_eco1.toml --release`
  on the release run's databases gives SIGNOFF PASS (33 passed, `lock` 2 of
  2 and `record` 15 of 15 among them). `make handoff-eco1
  ECO1_HANDOFF_RUN=torino_acq_eco1_03 ECO1_HANDOFF_TILE=acq_tile_21` in the
  release run's clone wrote the 25 files of the 1.1 hand-off; its LEF and
  Liberty views are byte for byte those in `views/1.1`, and its manifest is
  committed there.
- ECO 1 (release 1.1): first run as `torino_acq_eco1_02` on release 1.0's
  databases, then in the release run above with the same result.
  The top bench run `withdrawn_reads` fails on the 1.0 bridge (three `BENCH
  FAIL` lines, read 3 answered with read 1's word) and passes on the patched
  RTL with the nine runs of 1.0; the ECO configuration plants the 1.0
  bridge as a fault, which that run catches. The ECO's layout keeps ports,
  pins, outline, clock tree and placement (`frozen` 6 of 6); it adds 4
  cells, removes none, and gives 24 nets new wires against the bound of 28
  that the route stage draws from the changed cone before it routes (the
  nets whose terms change, those of the cells beside the gates, and those
  whose 1.0 wires cross a gate on M1 or M2). Every other wire is that of
  1.0: the clock nets' non-default rules are off during the route, which
  takes away the 771 markers that the router raised on the unchanged 1.0
  wiring, and their 1.0 wires are put back after it. The netlist is proved
  equal to the synthesis of the patched RTL and to that RTL, and every
  figure of the 1.0 top's sign-off holds on it (table above). `make
  eco1-scan`, `make eco1-slvt`, `make eco1-clock-match`, `make
  eco1-flat-timing`, `make eco1-four-state` and `make eco1-bank-checks`
  pass on it. `make handoff-eco1` wrote the 1.1
  hand-off, whose LEF and Liberty views and manifest are committed in
  `views/1.1` with a `[[rebuilt]]` table in the ECO configuration (the LEF
  equals 1.0's, and every Liberty table lies within 0.2 ps of 1.0's).
- The documents describe 1.1: the specification (section "Resets") derives
  the bound on a withdrawn read, 8 core cycles against the 12 of the
  shortest gap between requests, and states the START_ERR boundary and the
  code-sum range at 80 taps; the interface rows W6, W9 and X2 and the design
  review rows A11 to A13 say where 1.0 differs.

Open (release 1.1, listed, not failing):

- The ten top bench runs take about 39 s of CPU together, against the 40 s
  that sign-off advises; on the loaded machine of the release run both top
  sign-offs reported 47 s.
- CI runs the ECO configuration's lock, design and bench checks and the
  four-state run on the patched RTL; its coverage and mutants run only in
  `make signoff`, since CI is already over 20 minutes.
- Not covered by a bench run: a refused START across a core reset (the
  START_ERR boundary of design review row A12).
- A second `signoff run` started beside the sign-off steps of `make
  signoff` overfills the machine's 48 GiB: on the release run, a
  `--release` run started by hand beside the ECO's sign-off was ended by the
  OOM killer at 48.1 GiB (record of `torino_acq_eco1_03`, stage times, note
  (a)); `make signoff`'s own steps were not touched. The release bar is run
  after `make signoff`.

Open (weaknesses of the signed-off design 1.0, listed, not failing):

- Hold at FF is met by 0.4 ps at the top (spine stage 0 inputs from the
  sequencer): the ECO repairs to 10 ps on the extraction before its route,
  and the fresh route takes 9.6 ps of it.
- The window gate's enable (`u_bank.u_win_gate.u_icg/ENA`) misses setup by
  71.1 ps after the global route's repair: its data comes from the core
  reset register through 10 buffers and a NAND2 across the die. The route
  recovers it (+21.1 ps after the route), but the global-route repair
  cannot.
- The top's power and IR figures are estimates: the SRAMs count at the
  assumed 4, 3 and 2 mW of the locked limits, and their timing views are
  typical-only, so paths that touch them are estimates too (no boundary
  path of the top does).

## Hand-off

`make signoff` from a clean checkout builds both levels and writes the
hand-off into `build/handoff` before the top's sign-off (whose `rebuilt`
table compares it with `views/`), with the run names `make-signoff`. For a
release, write it again with the runs' names:

    make handoff HANDOFF_RUN=torino_acq_16 HANDOFF_TILE_RUN=acq_tile_20

It holds the top's GDS (the tile merged in), both levels' LEF, Liberty at
SS, TT and FF, synthesized and final netlists, SPEF, SDC by mode, the tile's
register-file report and `MANIFEST` with each file's size and SHA-256. The
committed `views/MANIFEST` is that of release 1.0, so a rebuild can be
compared with it file by file; the GDS and SPEF carry the time at which
they were written, so their checksums change on every rebuild. The integration notes say how to use them.

For release 1.1, `make handoff-eco1` writes the same files from the ECO's
final database into `build/handoff_eco1` (`ECO1_HANDOFF_RUN` and
`ECO1_HANDOFF_TILE` name the runs), and `make signoff` writes it before the
ECO's sign-off. For release 1.1 it was written again with the runs' names:

    make handoff-eco1 ECO1_HANDOFF_RUN=torino_acq_eco1_03 ECO1_HANDOFF_TILE=acq_tile_21

`views/1.1` holds its LEF, Liberty views and manifest (run
`torino_acq_eco1_03`, commit 7635388).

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
| `views/` | the committed LEF and Liberty views of both levels and the release hand-offs' manifests (generated; runs `acq_tile_15` and `torino_acq_16`, and `torino_acq_eco1_03` in `views/1.1`) |
| `eco/` | ECO 1 (release 1.1): the RTL and bench patches, the layout scripts on the 1.0 final database, their make rules |
| `runs/` | table of runs, run records and layout pictures |

## Tools

The flow needs the tools installed on the build machine: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, SymbiYosys with ABC, KLayout, Python 3 with NumPy, GNU time (`/usr/bin/time`,
which `make signoff` uses for each step's peak memory), GNU patch (which applies the ECO's patches),
and the ASAP7 platform of ORFS. Sign-off is the installed `signoff` command, which the project needs
and does not contain.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, model tests, design, bench, coverage and mutants at both levels, the four-state run, the bank checks and mutant proofs, lock, design and bench of the ECO 1 configuration and the four-state run on its patched RTL, both levels through global placement with their checks, early sign-off of both levels |
| `make tile` | tile from RTL to GDS and abstract views, with the ECO and Vt-swap stages |
| `make top` | top from RTL to GDS, using the tile's views |
| `make signoff` | both levels side by side from a clean checkout to GDS (`scripts/signoff_all.sh`), each level's `signoff` run when its build ends (the top's after its hand-off into `build/handoff`), and the project's scripts, and ECO 1 on the 1.0 top from the moment its final database is written, with its hand-off, its `signoff` run and the project's scripts on it; the steps of 20 GiB and more (the two routes and the two top sign-offs) run one after the other; stage times in `build/signoff_logs/times.csv` and each build's `stamps/times.csv` |
| `make handoff` | the hand-off views of one run of each level, with their manifest |
| `make eco1` | ECO 1 on the 1.0 top's final database: the patched copy of the RTL and bench in `build/eco1/src`, its synthesis, the gates, their route, the fill, the hold swaps and the final GDS in `build/flow_eco1` (`make top` builds it too) |
| `make handoff-eco1` | the hand-off of release 1.1 from the ECO's final database into `build/handoff_eco1` |
| `make eco1-image` | a picture of the ECO's window with the new gates marked |
| `make top-bank-checks` | the top bench with the peak-enable assertion bound into the bank, on the runs that abort a search |
| `make top-mutant-proofs` | proofs that control mutants 98 and 101 are equivalent to the RTL |
| `make top-clock-slew STAGE_DB=4_cts` | flop clock-pin slew at TT against 48 ps (the 60 ps limit less 20%), from the placement or global-route estimate or the final extraction |
| `make top-flat-timing` | both levels timed flat in sta at SS and FF in both modes, from the sign-off runs' netlists and SPEF |
| `make top-chain-hops` | hold at FF on every chain hop between tiles, with the tiles as Liberty views and as netlists |
| `make check-bad-inputs` | each project check on a bad input of its own, which it must reject (needs the flow's databases) |

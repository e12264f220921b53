# Torino-ACQ

Torino-ACQ is the Galileo E6-C acquisition engine of a GNSS receiver SoC. It
correlates a 1 ms snapshot of 2-bit I and Q samples with the encrypted E6-C
chips from the security module over 2,048 half-chip code phases and 8
Doppler bins, and streams the two strongest peaks of each bin. It is
hardened on ASAP7 at 1.125 GHz as eight correlator tiles (`acq_tile`, 80
taps each) under the top `torino_acq`, which holds the 12 SRAMs.

**Main: release 1.2, signed off.** Release 1.2 mends three faults of
release 1.1: the words of an aborted search could hold wrong sums (the head
stream stopped at the abort while issued slots still stepped the replicas),
the shift hold of every scan flop behind a clock gate was untimed (OpenSTA
passes no clock through an ICG whose SE is held at 1), and the integration
notes' clock-skew window did not come from the crossings. The sequencer now
keeps the head shifts on their schedule after an abort, shift mode holds
only the scan flops' SE pins, and the crossings carry the SoC's pin skew
window (`axi_clk` from 40 ps before to 20 ps after `core_clk`) as
inter-clock uncertainty. ECO 1's bridge change is part of `rtl/`. The
layout was built by run `torino_acq_18` (record in
`runs/torino_acq/torino_acq_18.rst`). The release run, the whole `make
signoff` of commit b105cfe from a fresh clone on a machine with an empty
cache (runs `acq_tile_23` and `torino_acq_19`, record in
`runs/torino_acq/torino_acq_19.rst`), rebuilt the same layout in 4 h 43 min
and gave SIGNOFF PASS at both levels, with every project script passing. On its
databases the release bars (`signoff run --release`) passed at both
levels. The release is the commit that adds that record (tag `v1.2`),
and its views and hand-off manifest are in `views/`. What is still open is
listed under "Status".

**Earlier releases.** Release 1.1 (ECO 1, commit 756fce3, tag `v1.1`, built from
commit 7635388; release run `torino_acq_eco1_03`) and release 1.0 (commit
e9e4508, tag `v1.0`; release run `torino_acq_16`) were signed off the same
way. ECO 1's scripts and patches
(`eco/`), its sign-off configuration (`signoff/torino_acq_eco1.toml`) and
its design file (`designs/torino_acq_eco1.json`) stay in the tree for
commit 756fce3, where `make eco1` and `make signoff` run them on the 1.0
layout; the current `make` and CI no longer read them, and they do not run
at this commit.

![Routed torino_acq, run torino_acq_19](runs/torino_acq/torino_acq_19_final.png)

The routed top of release run `torino_acq_19` (524.88 x 349.92 um; the picture is byte for byte that of `torino_acq_18`): standard cells
by density, the eight tiles, the three SRAM kinds, the clock nets and the
keep-out.

## Targets and results

Figures name the run that made them. The tile's come from the whole
`signoff` run on `acq_tile_15` (RTL of commit 3468658, scripts of commit
d0b6d61; record in `runs/acq_tile/acq_tile_15.rst`), which `acq_tile_16`
to `acq_tile_23` repeat with the same figures and views. The main column
(release 1.2) comes from run `torino_acq_18` (the top's sign-off inside its
`make signoff`, and the project's scripts on its databases); the release run
`torino_acq_19` gave every figure of that column again. The 1.1 column comes from
the release run of 1.1, `torino_acq_eco1_03`. The records give the figures
in `runs/signoff.csv`.

| Target | Requirement | Tile (`acq_tile_15`, signoff) | Top, main = release 1.2 (`torino_acq_18`, signoff; `torino_acq_19` the same) | Top, release 1.1 (`torino_acq_eco1_03`, signoff) |
|---|---|---|---|---|
| Core clock at SS, setup | 889 ps, WNS >= 0 | +7.9 ps | +16.3 ps (flat across both levels: +16.3 ps) | +21.1 ps (flat: +21.1 ps) |
| Hold, func | >= 0 | +3.6 ps (FF) | +1.8 ps (FF), +14.4 ps (TT), +19.8 ps (SS); flat: the same | +3.7 ps (FF), +12.2 ps (TT), +9.5 ps (SS) |
| Hold, shift (every scan flop clocked) | >= 0 at SS, TT, FF | +3.6 ps (FF), +10.1 ps (TT), +22.7 ps (SS), on `acq_tile_22` | +1.8 ps (FF), +14.4 ps (TT), +19.8 ps (SS) | not timed behind clock gates (flat +4.2 ps at FF on the other flops) |
| Crossings with the skew window | >= 0 | - | hold at FF +9.0 ps core to AXI, +20.6 ps AXI to core; setup at SS +91.1 and +97.1 ps (`make top-flat-timing`) | window not timed |
| Search time | <= 95,000 cycles | - | 68,262 cycles (top bench workload) | 68,262 cycles |
| Cells | planned sizes corrected to measured counts | 20,132 synthesized, 22,254 placed | 43,759 synthesized, 53,428 in the final netlist | 43,304 synthesized, 51,425 in the final netlist |
| Cells at both levels | about 223,000 planned | 8 tiles | 204,815 synthesized, 231,460 placed (8 x the tile plus the top's own; placed cells are the final netlist's, repair and clock buffers included, tap and fill cells not) | 229,457 placed |
| Die | tile <= 7,750 um2, top about 525 x 350 um | 108.594 x 68.04 um (7,388.7 um2) | 524.88 x 349.92 um | the same |
| Tile utilization | 54% | 58.2% routed (54% at synthesis) | - | - |
| Routing layers | tile M1-M6, top M1-M7 | M2-M6, 0 router violations | M2-M7, clocks M5-M7, 0 router violations | the same |
| DRC, LVS | clean | pass, pass | pass (0 violations), pass | pass, pass |
| Slew, capacitance | Liberty limits | pass | pass | pass |
| SLVT share | <= 35% | 15.0% (`make tile-slvt`) | 12.6% (`make top-slvt`) | 14.1% |
| Static IR drop | tile 1.0%, top 2.0% | 0.42% at 16.47 mW | 1.15% (VSS) at 219.4 mW (SRAM power assumed) | 0.80% at 219.4 mW (SRAM power assumed) |
| Scan chains | <= 1,024 flops | 5, longest 942, shift simulated (`make tile-scan`) | 48, longest 994, 660 on `axi_clk`, shift simulated (`make top-scan`) | 48, longest 991, shift simulated |
| Clock slew at flops (TT) | <= 60 ps | 34.8 ps | 29.0 ps | 28.9 ps |
| Port skew | <= 44.45 ps | 22.7 ps | 23.2 ps (core, SS), 34.2 ps (core, FF), 8.7 ps (AXI, SS) | 24.4 ps (core, SS), 9.9 ps (AXI) |
| AXI and core trees at crossings | within 30 ps, SS and FF | - | AXI 1.6 ps ahead at SS, 17.1 ps ahead at FF (`make top-clock-match`) | 3.5 ps behind at SS, 18.3 ps ahead at FF |
| Register file | report area and read slack | 2,483.3 um2; read +491.9 ps SS, +31.0 ps FF (`make tile-regfile`) | - | - |
| Mutants caught | 85% of 30, 70% of 20 control | 100%, 100% | 100%, 85% (98 and 101 proved equivalent, 104 caught by `make top-bank-checks`) | 100%, 85% |
| Coverage, lines and branches | 90% | 100%, 100% | 99.8%, 99.7% | 99.8%, 99.7% |
| Planted faults | caught by a bench run | - | 1.1 sequencer by `abort_sums`, 1.0 bridge by `withdrawn_reads` | 1.0 bridge by `withdrawn_reads` |

## Status

Closed at this commit:

- Accumulator words after an abort: each word of an aborted search holds
  the sum over the completed windows, or over those and the cut window
  (interface, "Accumulator read window"). The sequencer keeps the head
  stream's shifts for 13 cycles after an abort (`HEAD_TAIL`, held below the
  32-cycle drain by a static check). The top bench run `abort_sums` cuts a
  search at six core edges in windows 1 and 2 and reads 256 words around
  each cut; it fails on the 1.1 sequencer (38 to 52 wrong words a cut) and
  passes on the RTL, and the top's sign-off plants the 1.1 sequencer as a
  fault, which it catches (`faults` 2 of 2 on run `torino_acq_18`).
- Shift timing clocks every scan flop: both levels' shift constraints hold
  the SE pins of the SDFH flops at 1 and leave the clock gates' SE pins to
  `scan_en`, which is a timed input in shift. Sign-off times shift hold at
  SS, TT and FF on the final extraction, and so does `make
  top-flat-timing`; both meet it on run `torino_acq_18` (table above).
- Crossings: the SoC's pin skew window is timed as clock uncertainty between
  the two clocks (`constraints/torino_acq/func.sdc`, "CLOCK CROSSINGS"), the
  integration notes give that window with each direction's slack at SS, TT
  and FF, and their latency table (run `torino_acq_18`) puts the `axi_clk`
  pin 13.9 to 18.5 ps after the `core_clk` pin, inside the window. `make
  top-flat-timing` prints the worst crossing each way and fails where none
  is timed.
- ECO 1's bridge and bench changes are part of `rtl/` and `tb/`, and the
  locked files are those of release 1.1 with the power check's corner and
  workloads (`signoff lock` passes).
- The documents state the ready rules of the capture and keystream ports
  and the register details of the interface note.
- Sign-off of release 1.2: the whole `make signoff` of commit b105cfe
  from a fresh clone (runs `acq_tile_23` and `torino_acq_19`, 4 h 43 min)
  gave SIGNOFF PASS at both levels inside the run (tile 28 passed; top 31
  passed, `rebuilt` 4 of 4 against the committed views, `levels`, `faults`
  2 of 2 and `record` 15 of 15 among them), and every project script of the
  run passed: `make tile-scan`, `make tile-regfile`, `make tile-slvt`,
  `make top-tile-power`, `make check-four-state`, `make top-bank-checks`
  (7 of 7), `make top-mutant-proofs`, `make handoff`, `make top-scan`,
  `make top-slvt`, `make top-clock-match`, `make top-flat-timing` and `make
  top-chain-hops`. The layout, views, final netlists and figures are those
  of run `torino_acq_18`. On its databases `signoff run --release` gave
  SIGNOFF PASS at both levels (tile 28, top 31 passed; `lock` is not
  applicable in a clone without the locked limits beside it, and `signoff
  lock` passes in the checkout), and `make handoff
  HANDOFF_RUN=torino_acq_19 HANDOFF_TILE_RUN=acq_tile_23` wrote the
  release's hand-off, whose manifest is `views/MANIFEST`. CI passed on
  commit b105cfe on the same machine.

Open:

- The `abort_sums` sites are placed where r1's chips show the 1.1 fault; a
  scan of other slots found cuts at which the 1.1 sequencer gives no wrong
  word, so a cut elsewhere in another search can miss it (bench README,
  "Partial sums after ABORT").
- The eleven top bench runs take about 103 s together on a loaded machine
  (39 s without `abort_sums` on the 1.1 release run), against the 40 s that
  sign-off advises for gate-level simulation and mutants.
- Not covered by a bench run: a refused START across a core reset (the
  START_ERR boundary of design review row A12).
- Hold at FF is met by 1.8 ps at the top (bank request to a window-read
  register), and core-to-AXI crossing hold at FF by 9.0 ps beyond the skew
  window.
- `make top-chain-hops` on runs `torino_acq_18` and `torino_acq_19` reads one chain hop (func
  replica, tile 5 to tile 4) 20.4 ps worse flat than through the tiles'
  Liberty views, 0.4 ps beyond the tile's 20 ps `TILE_HOLD_MARGIN`; its flat
  hold is met, and the worst flat hop holds by 13.6 ps.
- The top's power and IR figures are estimates: the SRAMs count at the
  assumed 4, 3 and 2 mW of the locked limits, and their timing views are
  typical-only, so paths that touch them are estimates too (no boundary
  path of the top does).
- A second `signoff run` started beside the sign-off steps of `make
  signoff` can overfill the machine's 48 GiB (record of
  `torino_acq_eco1_03`); run release bars after `make signoff`.

## Hand-off

`make signoff` from a clean checkout builds both levels and writes the
hand-off into `build/handoff` before the top's sign-off (whose `rebuilt`
table compares it with `views/`), with the run names `make-signoff`. For a
release, write it again with the runs' names:

    make handoff HANDOFF_RUN=torino_acq_NN HANDOFF_TILE_RUN=acq_tile_NN

It holds the top's GDS (the tile merged in), both levels' LEF, Liberty at
SS, TT and FF, synthesized and final netlists, SPEF, SDC by mode, the tile's
register-file report and `MANIFEST` with each file's size and SHA-256. The
committed `views/MANIFEST` is that of release 1.2's hand-off (run
`torino_acq_19`), so a rebuild can be compared with it file by file; the GDS and SPEF carry the
time at which they were written, so their checksums change on every
rebuild. The integration notes say how to use them. Release 1.1's views and
manifest are in `views/1.1`; release 1.0's are those of commit e9e4508.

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
| `views/` | the committed LEF and Liberty views of both levels and the hand-offs' manifests (generated; runs `acq_tile_15`, `torino_acq_18` and `torino_acq_19`, and release 1.1's run `torino_acq_eco1_03` in `views/1.1`) |
| `eco/` | ECO 1 (release 1.1): the RTL and bench patches, the layout scripts on the 1.0 final database and their make rules, which run at commit 756fce3 and are not read at this commit |
| `runs/` | table of runs, run records and layout pictures |

## Tools

The flow needs the tools installed on the build machine: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, SymbiYosys with ABC, KLayout, Python 3 with NumPy, GNU time (`/usr/bin/time`,
which `make signoff` uses for each step's peak memory), GNU patch (which applies the sign-off's planted faults),
and the ASAP7 platform of ORFS. Sign-off is the installed `signoff` command, which the project needs
and does not contain.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, model tests, design, bench, coverage and mutants at both levels, the four-state run, the bank checks and mutant proofs, both levels through global placement with their checks, early sign-off of both levels |
| `make tile` | tile from RTL to GDS and abstract views, with the ECO and Vt-swap stages |
| `make top` | top from RTL to GDS, using the tile's views |
| `make signoff` | both levels side by side from a clean checkout to GDS (`scripts/signoff_all.sh`), each level's `signoff` run when its build ends (the top's after its hand-off into `build/handoff`), and the project's scripts; the steps of 20 GiB and more (the top's route, ECO and sign-off) run one after the other; stage times in `build/signoff_logs/times.csv` and each build's `stamps/times.csv` |
| `make handoff` | the hand-off views of one run of each level, with their manifest |
| `make top-bank-checks` | the top bench with the peak-enable assertion bound into the bank, on the runs that abort a search |
| `make top-mutant-proofs` | proofs that control mutants 98 and 101 are equivalent to the RTL |
| `make top-clock-slew STAGE_DB=4_cts` | flop clock-pin slew at TT against 48 ps (the 60 ps limit less 20%), from the placement or global-route estimate or the final extraction |
| `make top-flat-timing` | both levels timed flat in sta in both modes, setup at SS and hold at SS, TT and FF, from the sign-off runs' netlists and SPEF, with the worst crossing each way between the clocks |
| `make top-chain-hops` | hold at FF on every chain hop between tiles, with the tiles as Liberty views and as netlists |
| `make check-bad-inputs` | each project check on a bad input of its own, which it must reject (needs the flow's databases) |

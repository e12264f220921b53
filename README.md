# Torino-ACQ

Torino-ACQ is the Galileo E6-C acquisition engine of a GNSS receiver SoC. It
correlates a 1 ms snapshot of 2-bit I and Q samples with the encrypted E6-C
chips from the security module over 2,048 half-chip code phases and 8
Doppler bins, and streams the two strongest peaks of each bin. It is
hardened on ASAP7 at 1.125 GHz as eight correlator tiles (`acq_tile`, 80
taps each) under the top `torino_acq`, which holds the 12 SRAMs.

The design is not signed off. The tile `acq_tile` is (SIGNOFF PASS, run
`acq_tile_14`). The top `torino_acq` gives SIGNOFF OPEN on run
`torino_acq_08`: 28 checks pass, setup, hold, clocks, DRC and LVS among
them, and slew at 37 pins and one gate-level reset run are open. The
project's crossing clock match and flat timing also miss. See
[Status](#status).

![Routed torino_acq, run torino_acq_08](runs/torino_acq/torino_acq_08_final.png)

The routed top of run `torino_acq_08` (524.88 x 349.92 um): standard cells
by density, the eight tiles, the three SRAM kinds, the clock nets and the
keep-out.

## Targets and results

Figures name the run that made them. The tile's come from the whole
`signoff` run on `acq_tile_14` (RTL of commit 3468658, flow scripts of
commit 041bb89 except its ECO stage, which ran with those of commit
3468658; figures in `runs/signoff.csv`, record in
`runs/acq_tile/acq_tile_14.rst`). The top's come from the whole `signoff`
run on `torino_acq_08` (RTL of commit 3468658, flow scripts of commit
041bb89, bench of commit d291b63; record in
`runs/torino_acq/torino_acq_08.rst`) and the project's scripts on it. CI
passed on commit d291b63.

| Target | Requirement | Tile (`acq_tile_14`, signoff) | Top (`torino_acq_08`, signoff) |
|---|---|---|---|
| Core clock at SS, setup | 889 ps, WNS >= 0 | +10.2 ps | +8.7 ps (flat timing across both levels: -14.8 ps, `flat_timing`) |
| Hold | >= 0 | +2.8 ps (FF) | +5.7 ps (flat timing: -2.9 ps on chain hop 1 to 2) |
| Search time | <= 95,000 cycles | - | 68,262 cycles (top bench workload) |
| Cells | planned sizes corrected to measured counts | 20,132 synthesized, 22,291 placed | 42,986 synthesized, 47,577 placed; 189,900 at both levels |
| Die | tile <= 7,750 um2, top about 525 x 350 um | 108.594 x 68.04 um (7,388.7 um2) | 524.88 x 349.92 um |
| Tile utilization | 54% | 58.3% routed (54% at synthesis) | - |
| Routing layers | tile M1-M6, top M1-M7 | M2-M6, 0 router violations | M2-M7, clocks M5-M7, 0 router violations |
| DRC, LVS | clean | pass, pass | pass (382 of 1,908 windows drawn), pass |
| Slew, capacitance | Liberty limits | pass | 37 pins over 320 ps at SS, worst 476 ps (`torino_acq:electrical`) |
| SLVT share | <= 35% | 15.4% (`make tile-slvt`) | 13.9% (`make top-slvt`) |
| Static IR drop | tile 1.0%, top 2.0% | 0.43% at 16.56 mW | 1.04% at 219.9 mW |
| Scan chains | <= 1,024 flops | 5, longest 942, shift simulated (`make tile-scan`) | 48, longest 991, 660 on `axi_clk`, shift simulated (`make top-scan`) |
| Clock slew at flops (TT) | <= 60 ps | 35.1 ps | 47.1 ps |
| Port skew | <= 44.45 ps | 22.8 ps | 36.3 ps |
| AXI and core trees at crossings | within 30 ps, SS and FF | - | -36.5 ps at SS on the routed top (`make top-clock-match`), -16.7 ps at global route |
| Register file | report area and read slack | 2,483.5 um2; read +491.9 ps SS, +31.0 ps FF (`make tile-regfile`) | - |
| Mutants caught | 85% of 30, 70% of 20 control | 100%, 100% | 100%, 95% |
| Coverage, lines and branches | 90% | 100%, 100% | 99.8%, 99.7% |

## Status

Closed at this commit:

- `TAPS` is 80, the top of its range and the value nearest the planned
  size. The specification gives the measured sizes: 20,132 cells a tile
  and 42,986 for the top's own logic at synthesis, 204,042 at both levels.
  A search takes 68,262 cycles on the top bench's workload.
- Registered handshake outputs: each port reset is registered once, the
  logic is reset from that copy, and every handshake output and core event
  register is a flop whose next state the raw port reset clears. No path
  runs from an input port to an output port. Window reads carry a tag bit
  and are judged at their address edge, and strobes during a core reset are
  refused and flagged. The top bench's runs `reset_edges` and
  `reset_packets` cover design review rows A1 to A6.
- RTL freeze, declared in the specification: the RTL of commit 3468658.
  Later RTL changes need a reason from a report, a review finding or a
  failing test.
- Tile: SIGNOFF PASS on `acq_tile_14` (108.594 x 68.04 um, 7,388.7 um2,
  under the 7,750 um2 goal). Scan shift simulation (5 chains, longest 942),
  register-file report, SLVT share and tile power pass on its final
  database. Its LEF and Liberty views are committed in `views/` and checked
  by the `rebuilt` table.
- Top: routed to GDS on run `torino_acq_08` (524.88 x 349.92 um, derived
  from the tile's abstract), SIGNOFF OPEN. In its whole `signoff` run, slack, clocks,
  design, bench, coverage, mutants, equivalence, rtl, placement, grid,
  macros, routing, DRC, LVS, power, IR drop, corners, sdc, constrained,
  exceptions, levels, goals and record pass. The scan shift simulation of all 48
  chains and the SLVT share pass. The tree took 1,891 hold buffers (4,323
  on run 07) and the ECO 290.
- The project's own checks, each of which `make check-bad-inputs` runs on a
  bad input and sees fail (9 of 9 caught, on the databases of this
  session's runs).
- Hand-off: `make handoff HANDOFF_RUN=... HANDOFF_TILE_RUN=...` writes the
  top GDS and LEF, Liberty views of both levels at SS, TT and FF, netlists,
  SPEF, SDC and the register-file report with a manifest
  (`scripts/handoff.mk`). It has been tried on the previous session's databases only; the views of a signed-off run are not written yet, and the top's LEF and Liberty are not committed.
- CI (`make ci`): lock, model tests, design, bench, coverage and mutants at
  both levels, the four-state run, and both levels through global placement
  with floorplan checks and early sign-off.

Open (each is listed in `signoff/pending`):

- Slew: 37 pins over the 320 ps limit at SS after the ECO's fresh route,
  worst 476 ps. The ECO's design repair judges slew from its own estimates
  and mended 8 of 45.
- Gate-level runs: `reset_edges` fails from seed 2 on the synthesized and
  the final netlist (`KS_SLOTS` reads 0 after a minimum core reset). The RTL
  bench fails the same way with that random initial state
  (`+verilator+rand+reset+2 +verilator+seed+2`), so some state that no reset
  clears, in the design or in the bench, decides it. The cause is not found.
- Crossing clock match (`make top-clock-match`): -36.5 ps at SS on the
  routed top against 30 ps (-85.0 ps on run 07).
- Flat timing (`make top-flat-timing`): -14.8 ps of setup at SS from
  `res_tready` into the result stream's clock-gate enable, and -2.9 ps of
  hold at FF on chain hop 1 to 2. Three tiles' clock pins were 27 to 42 ps
  late against their target after the tree.
- Design review rows A7 and A8, found by reading the interface document
  against the RTL: KS_CLEAR during a search can overwrite the running
  search's keystream slot, and `cap_ready` rises for one cycle when ARM
  meets the start of a search. `make top-known-misses` fails on both with
  the frozen RTL and passes on a corrected copy. The fix needs an RTL change
  and a new top run.
- Mutants: one control mutant survives at the top (the peak enable of pair
  0 stuck on during ABORT). `tb/README.rst` gives the reason no behaviour
  that the specification defines can expose it.
- Release 1.0 has not been cut: it needs a whole `make signoff` from a
  clean checkout with both levels signed off.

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
| `scripts/` | the project's own checks, hand-off and known-miss targets |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `views/` | the tile's committed LEF and Liberty views (generated) |
| `runs/` | table of runs, run records and layout pictures |

## Tools

The flow needs the tools installed on the build machine: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, and the ASAP7 platform of
ORFS. Sign-off is the installed `signoff` command, which the project needs
and does not contain.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, model tests, design, bench, coverage and mutants at both levels, the four-state run, both levels through global placement with their checks, early sign-off of both levels |
| `make tile` | tile from RTL to GDS and abstract views, with the ECO and Vt-swap stages |
| `make top` | top from RTL to GDS, using the tile's views |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff` and the project's scripts |
| `make handoff` | the hand-off views of one run of each level, with their manifest |
| `make top-known-misses` | the bench run for open RTL findings (fails while they are open) |
| `make check-bad-inputs` | each project check on a bad input of its own, which it must reject (needs the flow's databases) |

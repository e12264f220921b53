# Torino-ACQ

Torino-ACQ is the Galileo E6-C acquisition engine of a GNSS receiver SoC. It
correlates a 1 ms snapshot of 2-bit I and Q samples with the encrypted E6-C
chips from the security module over 2,048 half-chip code phases and 8
Doppler bins, and streams the two strongest peaks of each bin. It is
hardened on ASAP7 at 1.125 GHz as eight correlator tiles (`acq_tile`) under
the top `torino_acq`, which holds the 12 SRAMs.

The design is not signed off. The tile `acq_tile` is (SIGNOFF PASS, run
`acq_tile_13`); the top is not. See [Status](#status).

![Routed acq_tile, run acq_tile_13](runs/acq_tile/acq_tile.png)

The routed tile of run `acq_tile_13` (93.636 x 68.04 um).

## Targets and results

Figures name the run that made them. The tile's come from the whole
`signoff` run on `acq_tile_13` (RTL of commit c239c32, recorded in
`runs/signoff.csv`). The top's come from the whole `signoff` run on
`torino_acq_07` (not signed off) and the project's scripts on it; the
figures of that run are in `runs/signoff.csv` and its record in
`runs/torino_acq/torino_acq_07.rst`. That run used the flow scripts of
commit 6f2efd4, with the net rename of the Vt step added at this commit.

| Target | Requirement | Tile (`acq_tile_13`, signoff) | Top (`torino_acq_07`, signoff) |
|---|---|---|---|
| Core clock at SS, setup | 889 ps, WNS >= 0 | +3.6 ps | -103.6 ps on the four ready outputs (`ready_port_budget`), -22.7 ps on 28 keystream inputs |
| Hold | >= 0 | +5.6 ps (+8.7 ps at FF in `func`) | +0.7 ps |
| Search time | <= 95,000 cycles | - | 80,598 cycles (top bench workload) |
| Cells | 26,000 a tile, 15,000 top | 17,299 synthesized at 68 taps, 19,212 placed | 43,641 synthesized, 49,998 placed; 169,592 at both levels |
| Tile utilization | 54% | 58.3% routed (54% at synthesis) | - |
| Routing layers | tile M1-M6, top M1-M7 | M2-M6, 0 router violations | M2-M7, clocks M5-M7, routing check passes |
| DRC, LVS | clean | pass, pass | pass (340 of 1,700 windows drawn), pass |
| SLVT share | <= 35% | 17.0% (`make tile-slvt`) | 14.6% (`make top-slvt`) |
| Static IR drop | tile 1.0%, top 2.0% | 0.43% at 14.17 mW | 0.85% at 200.4 mW |
| Scan chains | <= 1,024 flops | 4 x 1,019, shift simulated (`make tile-scan`) | 40 chains, longest 1,019, 653 on axi_clk, shift simulated (`make top-scan`) |
| Clock slew at flops (TT) | <= 60 ps | 28.5 ps | 371 ps (16 of 7,563 pins over) |
| AXI and core trees at crossings | within 30 ps, SS and FF | - | -85.0 ps at SS on the routed top (`make top-clock-match`), -18.4 ps after the tree |
| Register file | report area and read slack | 2,117.5 um2; read +472.9 ps SS, +37.7 ps FF (`make tile-regfile`) | - |
| Mutants caught | 85% of 30, 70% of 20 control | 100%, 100% | 90%, 90% (CI run of commit 6f2efd4) |
| Coverage, lines and branches | 90% | 100%, 100% | 99.8%, 99.7% (CI run of commit 6f2efd4) |

## Status

Closed at this commit:

- Specification, interface, floorplan plan, design review and integration
  notes in `doc/`. `TAPS` is 68, set from the first synthesis.
- RTL freeze, declared in the specification: the RTL of commit c239c32.
  Later RTL changes need a reason from a report, a review finding or a
  failing test.
- Reference model, RTL of both levels, and both testbenches passing, with
  the search-time figure printed by the workload run.
- Tile: routed to GDS through an ECO and a Vt-swap stage on the routed
  database, timing views written one corner a session, SIGNOFF PASS on
  `acq_tile_13`. The scan shift simulation, register-file report, SLVT
  share and tile power checks pass on its final database.
- Top: routed to GDS (`torino_acq_07`) and through a whole `signoff` run.
  Design, bench, coverage, mutants, equivalence, rtl, gate-level runs,
  placement, grid, macros, routing, DRC, LVS, power, IR drop, corners, sdc,
  constrained, exceptions and levels pass. The scan shift simulation of all
  40 chains and the SLVT share pass, and flat timing across both levels
  meets every boundary between them.
- The top's constant outputs (`res_tdata[63:51]` and the low response
  bits) and the scan inputs into the tiles are listed with their reasons in
  `signoff/torino_acq.toml`; structure and crossings pass on `torino_acq_07`
  in a run of `signoff run --only structure,crossings`, made after the
  whole run.
- The project's own checks, each of which `make check-bad-inputs` runs on a
  bad input and sees fail (9 of 9 caught).
- CI (`make ci`): lock, model tests, design, bench, coverage and mutants at
  both levels, the four-state run, and both levels through global placement
  with floorplan checks and early sign-off.

Open (each is listed in `signoff/pending`):

- The top is not signed off (SIGNOFF FAIL on the stale pending rows of that
  run, which are now removed, and open on the items below).
- Slack: the ready outputs `ks_ready`, `s_axil_awready`, `s_axil_wready` and
  `s_axil_arready` are cleared from their port resets by a gate, as the
  specification requires, and that path cannot meet the locked port
  budgets (-103.6 ps). The AXI4-Lite budgets alone (890 ps in, 890 ps out)
  exceed the 1,778 ps period before any gate. 28 keystream inputs miss by
  22.7 ps, because their capture flops are clocked 136 ps after the mean
  and took hold buffers.
- Clocks: port-register skew up to 136 ps (limit 44.5 ps) and clock slew up
  to 371 ps at TT on 16 flops. Electrical: slew up to 454 ps at SS on 93
  pins after the ECO's fresh route, which has no slew repair.
- Crossing clock match (`make top-clock-match`): the AXI tree is 85 ps
  late against the core tree at the crossing flops on the routed top
  (limit 30 ps), though within 18.4 ps after the tree.
- Flat timing fails only on the ready outputs and the keystream inputs.
- The tiles' clock taps leave three tiles 44 to 119 ps late against their
  target after the tree. Flat timing absorbs it.
- The top's database of `torino_acq_07` was built on the tile's views of
  `acq_tile_11`, which have the final tile's footprint and pins; `make`
  rebuilds it on the final views.
- The tile has 17,299 cells at 68 taps since the read selects were decoded,
  well below the planned 26,000, and both levels hold 169,592 cells against
  the planned 223,000. `TAPS` was set on the first synthesis and has not
  been revisited.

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
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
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
| `make check-bad-inputs` | each project check on a bad input of its own, which it must reject (needs the flow's databases) |

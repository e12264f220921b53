# Torino-ACQ

Torino-ACQ is the Galileo E6-C acquisition engine of a GNSS receiver SoC. It
correlates a 1 ms snapshot of 2-bit I and Q samples with the encrypted E6-C
chips from the security module over 2,048 half-chip code phases and 8
Doppler bins, and streams the two strongest peaks of each bin. It is
hardened on ASAP7 at 1.125 GHz as eight correlator tiles (`acq_tile`) under
the top `torino_acq`, which holds the 12 SRAMs.

The design is not signed off. See [Status](#status).

![Routed acq_tile, run acq_tile_10](runs/acq_tile/acq_tile.png)

The routed tile of run `acq_tile_10` (93.74 x 68.04 um). The top's placed
floorplan is in `runs/torino_acq/torino_acq_02_place.png`.

## Targets and results

Figures name the run that made them. The tile's come from a whole `signoff`
run on run `acq_tile_10` (tile RTL of commit f8b3434). The top's come from
the flow's own reports of runs `torino_acq_02` to `torino_acq_04`, which rest on typical-only
SRAM views and are estimates. Nothing at the top has been through `signoff`
beyond the function checks and the early check.

| Target | Requirement | Tile (`acq_tile_10`, signoff) | Top (`torino_acq_04`, flow) |
|---|---|---|---|
| Core clock at SS, setup | 889 ps, WNS >= 0 | -4.8 ps (scan_en to 13 SE pins) | -104.3 ps placed, -105.6 ps at global route (-84.1 ps without the ready ports) |
| Hold at FF | >= 0 | +5.8 ps | +9.9 ps after the tree, -49.5 ps at global route |
| Search time | <= 95,000 cycles | - | 80,598 cycles (top bench workload) |
| Cells | 26,000 a tile, 15,000 top | 17,348 synthesized at 68 taps | 43,693 synthesized |
| Tile utilization | 54% | 58.2% routed (54% at synthesis) | - |
| Routing layers | tile M1-M6, top M1-M7 | M2-M6, 0 router violations | global route only, 0 overflow |
| DRC, LVS | clean | pass, pass | not run |
| SLVT share | <= 35% | 6.4% placed (run 09) | 10.2% after the tree |
| Static IR drop | tile 1.0%, top 2.0% | 0.39% at 14.1 mW | not run |
| Scan chains | <= 1,024 flops | 4 x 1,019 | 7 core chains of about 990, 1 AXI of 653 |
| Clock slew at flops (TT) | <= 60 ps | 26.5 ps | not run |
| AXI and core trees at crossings | within 30 ps, SS and FF | - | -11.5 ps SS, +16.4 ps FF (`torino_acq_03`) |
| Mutants caught | 85% of 30, 70% of 20 control | 30/30, 20/20 | 27/30, 19/20 |
| Coverage, lines and branches | 90% | 100%, 100% | 805/807, 325/326 |

## Status

Closed at this commit:

- Specification, interface, floorplan plan, design review and integration
  notes in `doc/`. `TAPS` is 68, set from the first synthesis.
- Reference model, RTL of both levels, and both testbenches passing, with
  the search-time figure printed by the workload run.
- Tile routed to GDS and abstract views. Its whole `signoff` run is OPEN on
  one item: 13 scan-enable endpoints 4.8 ps short at SS. Every other check
  passes.
- Top synthesized, floorplanned, placed, clock-tree built and globally
  routed with no overflow, on the views of the earlier, larger tile (run
  `acq_tile_08`). The AXI and core trees match within 30 ps at SS and FF.
- The project's own checks: four-state simulation, scan shift simulation,
  register-file report, SLVT share, floorplan checks of both levels, clock
  match at the crossing registers, tile power for the top's IR analysis.

Open (each is listed in `signoff/pending` where `signoff` judges it):

- The top is not routed, and no whole `signoff` run has been made on it. It
  must be rebuilt on the smaller tile of run `acq_tile_10`.
- The tile has 17,348 cells at 68 taps since the read selects were decoded,
  well below the planned 26,000. `TAPS` was set on the first synthesis and
  has not been revisited.
- Flat timing (`make top-flat-timing`) fails on the reset into the tiles
  (-51 ps, estimated) besides the ready ports.
- The ready outputs `ks_ready`, `s_axil_awready`, `s_axil_wready` and
  `s_axil_arready` are cleared from their port resets by a gate, as the
  specification requires, and that path cannot meet the port budgets. The
  AXI4-Lite budgets alone (890 ps in, 890 ps out) exceed the 1,778 ps
  period before any gate.
- At global route the top misses setup by 84.1 ps on the read-window word
  (`u_bridge.win_data`, whose select logic sits at the bank) and hold by
  49.5 ps at FF, with a 438 ps clock slew on spine B's gated branch.
- Flat timing across the levels has not been run.
- RTL freeze has not been declared.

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
| `make ci` | the test command: lock, model tests, design and bench at both levels, tile flow through global placement with its checks, early sign-off of both levels |
| `make tile` | tile from RTL to GDS and abstract views |
| `make top` | top from RTL to GDS, using the tile's views |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff` and the project's scripts |

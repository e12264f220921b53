PROJECT   := $(abspath .)
BUILD     := $(PROJECT)/build
FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3
OPENROAD  ?= openroad
KLAYOUT   ?= klayout
NUM_CORES := 8

STAGE = $(PYTHON) $(PROJECT)/flow/common/stage.py

# SHARED ORFS SETTINGS
# DONT_USE_CELLS goes on the command line because the platform assigns it
# unconditionally. It frees the scan flops and clock gates, and bars DFFHQx4,
# which has no scan twin.
DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*
ORFS_ARGS := NUM_CORES=$(NUM_CORES) PROJECT_DIR=$(PROJECT) DONT_USE_CELLS='$(DONT_USE)'

.PHONY: tile tile-synth tile-floorplan tile-place tile-cts tile-grt tile-route \
        tile-eco tile-eco-vt tile-final tile-abstract tile-report tile-check tile-early tile-image

# TILE
TILE_CONFIG  := flow/acq_tile/config.mk
TILE_BUILD   := $(BUILD)/flow_tile
TILE_RESULTS := $(TILE_BUILD)/results/asap7/acq_tile/base
TILE_STAMPS  := $(TILE_BUILD)/stamps
TILE_ORFS     = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                DESIGN_CONFIG=$(PROJECT)/$(TILE_CONFIG) WORK_HOME=$(TILE_BUILD) $(ORFS_ARGS)
TILE_RTL     := rtl/acq_pkg.sv rtl/acq_clock_gate.sv $(sort $(wildcard rtl/acq_tile*.sv))
TILE_SDC     := constraints/acq_tile/func.sdc

tile: tile-abstract

tile-synth:
	$(STAGE) --stamp $(TILE_STAMPS)/synth --result $(TILE_RESULTS)/1_synth.odb \
	  --inputs $(TILE_RTL) $(TILE_SDC) --text "$(ORFS_ARGS)" \
	  --config $(TILE_CONFIG) --sections DESIGN SYNTHESIS \
	  --run "$(TILE_ORFS) do-yosys-canonicalize do-yosys do-1_synth"

tile-floorplan: tile-synth
	$(STAGE) --stamp $(TILE_STAMPS)/floorplan --after $(TILE_STAMPS)/synth \
	  --result $(TILE_RESULTS)/2_floorplan.odb \
	  --inputs flow/acq_tile/floorplan.py flow/acq_tile/pins.tcl flow/acq_tile/grid.tcl \
	    flow/acq_tile/pdn.tcl flow/common/scan_swap.tcl flow/common/tapcell.tcl flow/common/rc.tcl \
	  --config $(TILE_CONFIG) --sections FLOORPLAN \
	  --run "$(OPENROAD) -python -no_splash -exit flow/acq_tile/floorplan.py \
	      $(TILE_RESULTS)/1_synth.odb $(TILE_BUILD)/floorplan.mk \
	    && $(TILE_ORFS) do-floorplan"

tile-place: tile-floorplan
	$(STAGE) --stamp $(TILE_STAMPS)/place --after $(TILE_STAMPS)/floorplan \
	  --result $(TILE_RESULTS)/3_place.odb --inputs flow/common/scan_stitch.tcl flow/common/place_repair.tcl \
	  --config $(TILE_CONFIG) --sections PLACEMENT \
	  --run "$(TILE_ORFS) do-place"

tile-cts: tile-place
	$(STAGE) --stamp $(TILE_STAMPS)/cts --after $(TILE_STAMPS)/place \
	  --result $(TILE_RESULTS)/4_cts.odb --inputs flow/common/cts_repair.tcl \
	  --config $(TILE_CONFIG) --sections "CLOCK TREE" \
	  --run "$(TILE_ORFS) do-cts"

tile-grt: tile-cts
	$(STAGE) --stamp $(TILE_STAMPS)/grt --after $(TILE_STAMPS)/cts \
	  --result $(TILE_RESULTS)/5_1_grt.odb \
	  --run "$(TILE_ORFS) do-5_1_grt"

tile-route: tile-grt
	$(STAGE) --stamp $(TILE_STAMPS)/route --after $(TILE_STAMPS)/grt \
	  --result $(TILE_RESULTS)/5_3_fillcell.odb \
	  --run "$(TILE_ORFS) do-5_2_route do-5_3_fillcell"

# ECO on the routed database: extracted parasitics at each corner, timing
# repair, incremental global and detailed route. It writes 5_route.odb.
tile-eco: tile-route
	$(STAGE) --stamp $(TILE_STAMPS)/eco --after $(TILE_STAMPS)/route \
	  --result $(TILE_RESULTS)/5_4_eco.odb --inputs flow/common/eco.tcl \
	  --config $(TILE_CONFIG) --sections ECO \
	  --run "rm -f $(TILE_RESULTS)/5_4_eco.odb && $(TILE_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/common/eco.tcl \
	    RUN_LOG_NAME_STEM=5_4_eco && grep -q '^ECO DONE' $(TILE_BUILD)/logs/asap7/acq_tile/base/5_4_eco.log"

# Vt swaps on the ECO's routed database (flow/common/eco_vt.tcl). It writes 5_route.odb.
tile-eco-vt: tile-eco
	$(STAGE) --stamp $(TILE_STAMPS)/eco_vt --after $(TILE_STAMPS)/eco \
	  --result $(TILE_RESULTS)/5_route.odb --inputs flow/common/eco_vt.tcl \
	  --config $(TILE_CONFIG) --sections ECO \
	  --run "rm -f $(TILE_RESULTS)/5_route.odb \
	    && $(TILE_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/common/eco_vt.tcl RUN_LOG_NAME_STEM=5_5_eco_vt_choose ECO_VT_STEP=choose \
	    && grep -q '^ECO VT CHOSEN' $(TILE_BUILD)/logs/asap7/acq_tile/base/5_5_eco_vt_choose.log \
	    && $(TILE_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/common/eco_vt.tcl RUN_LOG_NAME_STEM=5_5_eco_vt ECO_VT_STEP=apply \
	    && grep -q '^ECO VT DONE' $(TILE_BUILD)/logs/asap7/acq_tile/base/5_5_eco_vt.log"

tile-final: tile-eco-vt
	$(STAGE) --stamp $(TILE_STAMPS)/final --after $(TILE_STAMPS)/eco_vt \
	  --result $(TILE_RESULTS)/6_final.gds \
	  --run "$(TILE_ORFS) do-finish do-gds"

tile-abstract: tile-final
	$(STAGE) --stamp $(TILE_STAMPS)/abstract --after $(TILE_STAMPS)/final \
	  --result $(TILE_RESULTS)/acq_tile.lef --inputs flow/common/views.tcl $(TILE_SDC) \
	  --run "for corner in slow typical fast; do \
	      $(TILE_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/common/views.tcl \
	        RUN_LOG_NAME_STEM=7_views_\$$corner ACQ_VIEW_CORNER=\$$corner || exit 1; \
	    done"

# Timing, area and cell report of one stage, e.g. make tile-report STAGE_DB=3_place
STAGE_DB ?= 3_place
tile-report:
	$(TILE_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/common/report.tcl \
	  RUN_LOG_NAME_STEM=report_$(STAGE_DB) ACQ_STAGE_DB=$(STAGE_DB)

tile-check:
	$(OPENROAD) -python -no_splash -exit scripts/check_floorplan.py \
	  $(TILE_RESULTS)/3_place.odb $(TILE_CONFIG) --level tile

tile-early:
	signoff run signoff/acq_tile.toml --early $(TILE_RESULTS)/3_place.odb --out $(TILE_BUILD)/early

tile-image:
	$(KLAYOUT) -zz -r flow/common/image.py -rd gds=$(TILE_RESULTS)/6_final.gds \
	  -rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd png=runs/acq_tile/acq_tile.png

include flow/torino_acq/rules.mk
include scripts/checks.mk
include scripts/bank_checks.mk
include scripts/mutant_proofs.mk
include scripts/selftest.mk
include scripts/ci.mk
include scripts/handoff.mk

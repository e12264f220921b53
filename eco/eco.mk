.PHONY: eco1 eco1-src eco1-synth eco1-route eco1-fill eco1-hold eco1-final eco1-report eco1-image handoff-eco1

# ECO 1 (RELEASE 1.1)
# The 1.0 sources stay as released. The RTL and bench changes are patches
# applied to a copy, the layout change is a script on the 1.0 final database.
ECO1_SRC     := $(BUILD)/eco1/src
ECO1_STAMPS  := $(BUILD)/eco1/stamps
ECO1_PATCHES := eco/rtl.patch eco/tb.patch
ECO1_BUILD   := $(BUILD)/flow_eco1
ECO1_RESULTS := $(ECO1_BUILD)/results/asap7/torino_acq/base
ECO1_LOGS    := $(ECO1_BUILD)/logs/asap7/torino_acq/base
ECO1_SYNTH   := $(BUILD)/flow_eco1_synth
ECO1_SOURCES := $(sort $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard tb/models/*.sv))

ECO1_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
            DESIGN_CONFIG=$(PROJECT)/$(TOP_CONFIG) WORK_HOME=$(ECO1_BUILD) $(ORFS_ARGS) \
            ACQ_TILE_VIEWS=$(TOP_TILE_VIEWS) ACQ_TILE_GDS=$(TOP_TILE_GDS)

eco1: eco1-final

top: eco1-final

eco1-src:
	$(STAGE) --stamp $(ECO1_STAMPS)/src --result $(ECO1_SRC)/rtl/acq_core_bridge.sv \
	  --inputs $(ECO1_SOURCES) $(ECO1_PATCHES) \
	  --run "rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC) && cp -r rtl tb $(ECO1_SRC)/ \
	    && for patch in $(ECO1_PATCHES); do patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(ECO1_SRC) < \$$patch || exit 1; done"

# Synthesis of the patched RTL with the 1.0 settings, for the equivalence
# check of the ECO's netlist.
eco1-synth: eco1-src top-views
	$(STAGE) --stamp $(ECO1_STAMPS)/synth --after $(ECO1_STAMPS)/src \
	  --result $(ECO1_SYNTH)/results/asap7/torino_acq/base/1_2_yosys.v \
	  --inputs $(TOP_SDC) $(TOP_TILE_FILES) --text "$(DONT_USE) $(TOP_TILE_VIEWS)" \
	  --config $(TOP_CONFIG) --sections DESIGN SYNTHESIS \
	  --run "$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT)/$(TOP_CONFIG) \
	    WORK_HOME=$(ECO1_SYNTH) $(ORFS_ARGS) ACQ_TILE_VIEWS=$(TOP_TILE_VIEWS) ACQ_TILE_GDS=$(TOP_TILE_GDS) \
	    VERILOG_FILES='$(addprefix $(ECO1_SRC)/,$(TOP_RTL))' do-yosys-canonicalize do-yosys"

# The netlist change, its placement and the route, then the fill and the
# extraction, each with its own database.
eco1-route: top-final eco1-src
	$(STAGE) --stamp $(ECO1_STAMPS)/route --after $(TOP_STAMPS)/final \
	  --result $(ECO1_RESULTS)/5_eco1_route.odb --inputs eco/window_read.tcl eco/rtl.patch \
	  --config $(TOP_CONFIG) --sections ECO \
	  --run "rm -f $(ECO1_RESULTS)/5_eco1_route.odb && $(ECO1_ORFS) run RUN_SCRIPT=$(PROJECT)/eco/window_read.tcl \
	    RUN_LOG_NAME_STEM=5_eco1 ECO_START_DB=$(TOP_RESULTS)/6_final.odb ECO_START_SPEF=$(TOP_RESULTS)/6_final.spef \
	    && grep -q '^ECO ROUTE DONE' $(ECO1_LOGS)/5_eco1.log"

eco1-fill: eco1-route
	$(STAGE) --stamp $(ECO1_STAMPS)/fill --after $(ECO1_STAMPS)/route \
	  --result $(ECO1_RESULTS)/5_4_eco.odb --inputs eco/window_fill.tcl \
	  --run "rm -f $(ECO1_RESULTS)/5_4_eco.odb && $(ECO1_ORFS) run RUN_SCRIPT=$(PROJECT)/eco/window_fill.tcl \
	    RUN_LOG_NAME_STEM=5_eco1_fill ECO_START_SDC=$(TOP_RESULTS)/5_route.sdc \
	    && grep -q '^ECO DONE' $(ECO1_LOGS)/5_eco1_fill.log"

# Hold misses that the route leaves take a slower Vt (eco/window_hold.tcl)
eco1-hold: eco1-fill
	$(STAGE) --stamp $(ECO1_STAMPS)/hold --after $(ECO1_STAMPS)/fill \
	  --result $(ECO1_RESULTS)/5_route.odb --inputs eco/window_hold.tcl \
	  --config $(TOP_CONFIG) --sections ECO \
	  --run "rm -f $(ECO1_RESULTS)/5_route.odb && $(ECO1_ORFS) run RUN_SCRIPT=$(PROJECT)/eco/window_hold.tcl \
	    RUN_LOG_NAME_STEM=5_eco1_hold && grep -q '^ECO HOLD DONE' $(ECO1_LOGS)/5_eco1_hold.log"

eco1-final: eco1-hold eco1-synth
	$(STAGE) --stamp $(ECO1_STAMPS)/final --after $(ECO1_STAMPS)/hold \
	  --inputs $(TOP_TILE_GDS) --config $(TOP_CONFIG) --sections FINAL \
	  --result $(ECO1_RESULTS)/6_final.gds \
	  --run "$(ECO1_ORFS) do-finish do-gds"

eco1-report:
	$(ECO1_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/common/report.tcl \
	  RUN_LOG_NAME_STEM=report_$(STAGE_DB) ACQ_STAGE_DB=$(STAGE_DB)

# HAND-OFF OF RELEASE 1.1
# The 1.0 hand-off target, pointed at the ECO's final database and at the
# synthesis of the patched RTL. The tile's views are those of 1.0.
ECO1_HANDOFF_RUN  ?= make-signoff
ECO1_HANDOFF_TILE ?= make-signoff
handoff-eco1:
	$(MAKE) --no-print-directory handoff HANDOFF_RUN=$(ECO1_HANDOFF_RUN) HANDOFF_TILE_RUN=$(ECO1_HANDOFF_TILE) \
	  HANDOFF_TOP=$(ECO1_RESULTS) HANDOFF_TOP_SYNTH=$(ECO1_SYNTH)/results/asap7/torino_acq/base/1_2_yosys.v \
	  HANDOFF_OUT=$(BUILD)/handoff_eco1 HANDOFF_WORK=$(BUILD)/handoff_eco1_work

# Picture of the ECO's window, e.g. make eco1-image ECO1_IMAGE=runs/torino_acq_eco1/torino_acq_eco1_01.png
ECO1_IMAGE ?= runs/torino_acq_eco1/eco1.png
eco1-image:
	ECO_IMAGE_DB=$(ECO1_RESULTS)/6_final.odb ECO_IMAGE_BOXES=$(ECO1_BUILD)/eco1_gates.txt \
	  $(OPENROAD) -no_splash -exit eco/image.tcl
	$(KLAYOUT) -zz -r eco/image.py -rd gds=$(ECO1_RESULTS)/6_final.gds -rd boxes=$(ECO1_BUILD)/eco1_gates.txt \
	  -rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd png=$(ECO1_IMAGE)

# PROJECT CHECKS ON THE ECO
# The 1.0 top's checks, pointed at the ECO's final database and at the
# patched RTL
.PHONY: eco1-scan eco1-slvt eco1-clock-match eco1-flat-timing eco1-four-state eco1-bank-checks
eco1-scan:
	$(MAKE) --no-print-directory top-scan STAGE_DB=6_final TOP_RESULTS=$(ECO1_RESULTS)

eco1-slvt:
	$(MAKE) --no-print-directory top-slvt TOP_RESULTS=$(ECO1_RESULTS)

eco1-clock-match:
	$(MAKE) --no-print-directory top-clock-match CLOCK_DB=6_final TOP_BUILD=$(ECO1_BUILD)

eco1-flat-timing:
	$(MAKE) --no-print-directory top-flat-timing FLAT_TOP=$(BUILD)/signoff/torino_acq_eco1 \
	  FLAT_DIR=$(BUILD)/flat_eco1 FLAT_TOP_DB=$(ECO1_RESULTS)/6_final.odb

eco1-four-state: eco1-src
	scripts/four_state_sim.sh $(ECO1_SRC)/rtl

eco1-bank-checks: eco1-src
	$(MAKE) --no-print-directory top-bank-checks BANK_CHECKS_RTL=$(ECO1_SRC)/rtl BANK_CHECKS_OUT=$(BUILD)/bank_checks_eco1

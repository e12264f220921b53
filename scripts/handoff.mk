.PHONY: handoff handoff-manifest

# HAND-OFF
# make handoff HANDOFF_RUN=torino_acq_08 HANDOFF_TILE_RUN=acq_tile_14 writes the
# views of one run of each level. The folders and netlists default to the
# flow's results and may point at any other copy of a run.
HANDOFF_RUN         ?=
HANDOFF_TILE_RUN    ?=
HANDOFF_COMMIT      ?= $(shell git -C $(PROJECT) rev-parse --short=12 HEAD)$(shell \
                         GIT_OPTIONAL_LOCKS=0 git -C $(PROJECT) status --porcelain --untracked-files=no | grep -q . && echo -modified)
HANDOFF_TOP_COMMIT  ?= $(HANDOFF_COMMIT)
HANDOFF_TILE_COMMIT ?= $(HANDOFF_COMMIT)
HANDOFF_TOP         ?= $(TOP_RESULTS)
HANDOFF_TILE        ?= $(TILE_RESULTS)
HANDOFF_TOP_SYNTH   ?= $(HANDOFF_TOP)/1_2_yosys.v
HANDOFF_TILE_SYNTH  ?= $(HANDOFF_TILE)/1_2_yosys.v
HANDOFF_OUT         ?= $(BUILD)/handoff
HANDOFF_WORK        ?= $(BUILD)/handoff_work
HANDOFF_THREADS     ?= 2

HANDOFF_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(HANDOFF_THREADS) \
               PROJECT_DIR=$(PROJECT) DONT_USE_CELLS='$(DONT_USE)'
HANDOFF_TILE_DIR := $(HANDOFF_WORK)/tile/results/asap7/acq_tile/base
HANDOFF_TOP_DIR  := $(HANDOFF_WORK)/top/results/asap7/torino_acq/base
HANDOFF_TOP_LOGS := $(HANDOFF_WORK)/top/logs/asap7/torino_acq/base
HANDOFF_TILE_LOGS := $(HANDOFF_WORK)/tile/logs/asap7/acq_tile/base
HANDOFF_MANIFEST = $(PYTHON) scripts/handoff_manifest.py --out $(HANDOFF_OUT) \
                   --top-run $(HANDOFF_RUN) --top-commit $(HANDOFF_TOP_COMMIT) \
                   --tile-run $(HANDOFF_TILE_RUN) --tile-commit $(HANDOFF_TILE_COMMIT) \
                   --commit $(HANDOFF_COMMIT) --top-logs $(HANDOFF_TOP_LOGS) --tile-views $(HANDOFF_TILE)

handoff:
	@test -n "$(HANDOFF_RUN)" -a -n "$(HANDOFF_TILE_RUN)" \
	  || { echo "handoff: give the runs, e.g. HANDOFF_RUN=torino_acq_08 HANDOFF_TILE_RUN=acq_tile_14"; exit 1; }
	rm -rf $(HANDOFF_OUT) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_OUT) $(HANDOFF_TILE_DIR) $(HANDOFF_TOP_DIR)

# LAYOUT, NETLISTS AND CONSTRAINTS
	cp $(HANDOFF_TOP)/6_final.gds $(HANDOFF_OUT)/torino_acq.gds
	cp $(HANDOFF_TOP_SYNTH) $(HANDOFF_OUT)/torino_acq_synth.v
	cp $(HANDOFF_TOP)/6_final.v $(HANDOFF_OUT)/torino_acq_final.v
	cp $(HANDOFF_TOP)/6_final.sdc $(HANDOFF_OUT)/torino_acq_final.sdc
	cp $(HANDOFF_TILE_SYNTH) $(HANDOFF_OUT)/acq_tile_synth.v
	cp $(HANDOFF_TILE)/6_final.v $(HANDOFF_OUT)/acq_tile_final.v
	cp $(HANDOFF_TILE)/6_final.sdc $(HANDOFF_OUT)/acq_tile_final.sdc
	for level in torino_acq acq_tile; do for mode in func shift; do \
	  cp constraints/$$level/$$mode.sdc $(HANDOFF_OUT)/$${level}_$$mode.sdc || exit 1; \
	done; done

# PARASITICS
	for level in torino_acq acq_tile; do \
	  if [ $$level = torino_acq ]; then db=$(HANDOFF_TOP)/6_final.odb; else db=$(HANDOFF_TILE)/6_final.odb; fi; \
	  ACQ_HANDOFF_DB=$$db ACQ_HANDOFF_SPEF=$(HANDOFF_OUT)/$${level}_slow.spef FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) -no_splash -exit -threads $(HANDOFF_THREADS) scripts/handoff_spef.tcl \
	    > $(HANDOFF_WORK)/spef_$$level.log 2>&1 || exit 1; \
	  grep -q "^SPEF DONE $$level" $(HANDOFF_WORK)/spef_$$level.log || { echo "handoff: extraction of $$level failed"; exit 1; }; \
	  cp $(HANDOFF_OUT)/$${level}_slow.spef $(HANDOFF_OUT)/$${level}_typical.spef; \
	  cp $(HANDOFF_OUT)/$${level}_slow.spef $(HANDOFF_OUT)/$${level}_fast.spef; \
	done

# TIMING VIEWS
# Both levels' view scripts read 6_final.odb and 6_final.spef from their
# results folder, so each gets a folder of its own with links to the run.
	ln -s $(abspath $(HANDOFF_TILE))/6_final.odb $(HANDOFF_TILE_DIR)/6_final.odb
	ln -s $(abspath $(HANDOFF_OUT))/acq_tile_slow.spef $(HANDOFF_TILE_DIR)/6_final.spef
	ln -s $(abspath $(HANDOFF_TOP))/6_final.odb $(HANDOFF_TOP_DIR)/6_final.odb
	ln -s $(abspath $(HANDOFF_OUT))/torino_acq_slow.spef $(HANDOFF_TOP_DIR)/6_final.spef
	for corner in slow typical fast; do \
	  $(HANDOFF_ORFS) DESIGN_CONFIG=$(PROJECT)/$(TILE_CONFIG) WORK_HOME=$(HANDOFF_WORK)/tile \
	    run RUN_SCRIPT=$(PROJECT)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_$$corner ACQ_VIEW_CORNER=$$corner || exit 1; \
	  ! grep -q "^Error" $(HANDOFF_TILE_LOGS)/views_$$corner.log || exit 1; \
	  test -s $(HANDOFF_TILE_DIR)/acq_tile_$$corner.lib || exit 1; \
	  cp $(HANDOFF_TILE_DIR)/acq_tile_$$corner.lib $(HANDOFF_OUT)/; \
	done
	for corner in slow typical fast; do \
	  $(HANDOFF_ORFS) DESIGN_CONFIG=$(PROJECT)/$(TOP_CONFIG) WORK_HOME=$(HANDOFF_WORK)/top ACQ_TILE_VIEWS=$(HANDOFF_TILE_DIR) \
	    run RUN_SCRIPT=$(PROJECT)/flow/torino_acq/views.tcl RUN_LOG_NAME_STEM=views_$$corner ACQ_VIEW_CORNER=$$corner || exit 1; \
	  grep -q "^VIEW DONE torino_acq $$corner" $(HANDOFF_TOP_LOGS)/views_$$corner.log || exit 1; \
	  cp $(HANDOFF_TOP_DIR)/torino_acq_$$corner.lib $(HANDOFF_OUT)/; \
	done
	cp $(HANDOFF_TOP_DIR)/torino_acq.lef $(HANDOFF_OUT)/

# REGISTER FILE
# The report's own verdict goes into the manifest. Only a report without
# one stops the hand-off.
	FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -no_splash -exit -threads $(HANDOFF_THREADS) \
	  -db $(HANDOFF_TILE)/6_final.odb scripts/regfile_report.tcl > $(HANDOFF_OUT)/acq_tile_regfile.txt 2>&1 || true
	grep -Eq "^(PASS|FAIL) regfile_report: area " $(HANDOFF_OUT)/acq_tile_regfile.txt \
	  || { echo "handoff: the register-file report ended without a result"; exit 1; }

# MANIFEST
	$(HANDOFF_MANIFEST)

handoff-manifest:
	$(HANDOFF_MANIFEST)

.PHONY: check-model check-four-state tile-scan top-scan tile-regfile tile-slvt top-slvt top-tile-power

# PROJECT CHECKS
check-model:
	$(PYTHON) -m unittest discover -s model

check-four-state:
	scripts/four_state_sim.sh

tile-scan:
	$(PYTHON) scripts/scan_shift_sim.py $(TILE_RESULTS)/$(STAGE_DB).odb tile

top-scan:
	$(PYTHON) scripts/scan_shift_sim.py $(TOP_RESULTS)/$(STAGE_DB).odb top --block $(TILE_RESULTS)/6_final.odb

tile-regfile:
	$(OPENROAD) -no_splash -exit -threads 4 -db $(TILE_RESULTS)/$(STAGE_DB).odb scripts/regfile_report.tcl

tile-slvt:
	$(PYTHON) scripts/slvt_share.py $(TILE_RESULTS)/6_final.v

top-slvt:
	$(PYTHON) scripts/slvt_share.py $(TOP_RESULTS)/6_final.v

top-tile-power:
	$(PYTHON) scripts/tile_power_check.py build/signoff/acq_tile/report.json

# FLAT TIMING
# The top's parasitics are estimated from placement until the top has its
# own sign-off run, and the script says so in its result line.
STA         ?= sta
FLAT_DIR    := $(BUILD)/flat
FLAT_TILE   := $(BUILD)/signoff/acq_tile
FLAT_TOP    := $(BUILD)/signoff/torino_acq
FLAT_TOP_DB ?= $(TOP_RESULTS)/4_cts.odb

# $(call flat_setup,SPEF) exports the library lists and estimates the top's
# parasitics where its sign-off run has left no SPEF of that corner.
flat_setup = \
	mkdir -p $(FLAT_DIR); \
	export PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 ACQ_FLAT_DIR=$(FLAT_DIR) \
	  SLOW_LIB_FILES="$$($(TOP_ORFS) print-SLOW_LIB_FILES | sed 's/^[A-Z_]*: //')" \
	  FAST_LIB_FILES="$$($(TOP_ORFS) print-FAST_LIB_FILES | sed 's/^[A-Z_]*: //')" \
	  TYPICAL_LIB_FILES="$$($(TOP_ORFS) print-TYPICAL_LIB_FILES | sed 's/^[A-Z_]*: //')"; \
	if [ ! -f $(FLAT_TOP)/parasitics/$(1).spef ]; then \
	  ACQ_TOP_DB=$(FLAT_TOP_DB) $(OPENROAD) -no_splash -exit -threads 4 scripts/flat_timing.tcl \
	    > $(FLAT_DIR)/top_parasitics.log 2>&1 || exit 1; \
	fi

.PHONY: top-flat-timing top-chain-hops
top-flat-timing:
	$(call flat_setup,SS); \
	status=0; \
	for mode in func shift; do for run in slow_setup slow_hold typical_hold fast_hold; do \
	  corner=$${run%_*}; check=$${run#*_}; \
	  spef=$$(case $$corner in slow) echo SS;; typical) echo TT;; fast) echo FF;; esac); top=""; \
	  if [ -f $(FLAT_TOP)/parasitics/$$spef.spef ]; then \
	    top="ACQ_TOP_NETLIST=$(FLAT_TOP)/layout/final.v ACQ_TOP_SPEF=$(FLAT_TOP)/parasitics/$$spef.spef"; fi; \
	  env $$top ACQ_FLAT_MODE=$$mode ACQ_FLAT_CORNER=$$corner ACQ_FLAT_CHECK=$$check \
	    ACQ_TILE_NETLIST=$(FLAT_TILE)/layout/final.v ACQ_TILE_SPEF=$(FLAT_TILE)/parasitics/$$spef.spef \
	    $(STA) -no_splash -exit -threads 4 scripts/flat_timing.tcl > $(FLAT_DIR)/$${mode}_$$run.log 2>&1 || status=1; \
	  grep "^FLAT TIMING" $(FLAT_DIR)/$${mode}_$$run.log || status=1; \
	done; done; exit $$status

# Hold on every hop of the sum and replica chains at FF, once with the tiles
# as their Liberty views, as the top's sign-off reads them, and once flat.
top-chain-hops:
	$(call flat_setup,FF); \
	rm -f $(FLAT_DIR)/hops_*.txt $(FLAT_DIR)/chain_hops.txt; \
	status=0; top=""; \
	if [ -f $(FLAT_TOP)/parasitics/FF.spef ]; then \
	  top="ACQ_TOP_NETLIST=$(FLAT_TOP)/layout/final.v ACQ_TOP_SPEF=$(FLAT_TOP)/parasitics/FF.spef"; fi; \
	for mode in func shift; do for view in liberty netlist; do \
	  env $$top ACQ_FLAT_MODE=$$mode ACQ_FLAT_CORNER=fast ACQ_FLAT_TILE_VIEW=$$view \
	    ACQ_FLAT_HOPS=$(FLAT_DIR)/hops_$${mode}_$$view.txt \
	    ACQ_TILE_NETLIST=$(FLAT_TILE)/layout/final.v ACQ_TILE_SPEF=$(FLAT_TILE)/parasitics/FF.spef \
	    $(STA) -no_splash -exit -threads 4 scripts/flat_timing.tcl > $(FLAT_DIR)/hops_$${mode}_$$view.log 2>&1 || status=1; \
	  grep "^FLAT TIMING" $(FLAT_DIR)/hops_$${mode}_$$view.log; \
	done; done; \
	tclsh scripts/chain_hops.tcl $(FLAT_DIR) > $(FLAT_DIR)/chain_hops.txt || status=1; \
	cat $(FLAT_DIR)/chain_hops.txt; exit $$status

# SIGN-OFF OF EVERY LEVEL
# Both levels are built side by side (scripts/signoff_all.sh), each at the
# thread count of its signed-off run. Every check runs even after a failure,
# and the target fails if any did.
.PHONY: signoff
signoff:
	scripts/signoff_all.sh

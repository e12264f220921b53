# BAD INPUTS FOR THE PROJECT CHECKS
# Every check runs on an input that breaks the rule it holds. It counts as
# caught only when it exits non-zero and its log holds the verdict line of
# that fault, so a crash or a missing file is never taken for a catch.
SELFTEST_CHECKS := slvt_share tile_power_check check_floorplan check_top_floorplan scan_shift_sim \
                   regfile_report check_clock_match check_clock_slew flat_timing chain_hops four_state_sim

.PHONY: check-bad-inputs $(addprefix bad-input-,$(SELFTEST_CHECKS))

SELFTEST       = $(BUILD)/selftest
SELFTEST_CASES = $(PROJECT)/tests/cases/checks
SELFTEST_TILE_DB ?= $(TILE_RESULTS)/3_place.odb
SELFTEST_TOP_DB  ?= $(TOP_RESULTS)/3_place.odb
SELFTEST_CTS_DB  ?= $(TOP_RESULTS)/4_cts.odb
SELFTEST_UNMATCHED_DB ?= $(TOP_RESULTS)/4_1_cts_unmatched.odb
BAD_DATABASE   = $(OPENROAD) -no_splash -exit -threads 3 $(SELFTEST_CASES)/bad_database.tcl

# ORFS settings of the top, on three threads and with logs under the
# self-test folder rather than the top's own build.
SELFTEST_ORFS  = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                 DESIGN_CONFIG=$(PROJECT)/$(TOP_CONFIG) WORK_HOME=$(SELFTEST)/clock_match \
                 PROJECT_DIR=$(PROJECT) NUM_CORES=3 DONT_USE_CELLS='$(DONT_USE)' \
                 ACQ_TILE_VIEWS=$(TOP_TILE_VIEWS)

# $(call selftest_missing,CHECK,FILE)
selftest_missing = \
  if [ ! -f $(2) ]; then echo "BAD INPUT $(1): NOT BUILT, no $(2)"; exit 1; fi

# $(call selftest_database,CHECK,FAULT,FROM,TO[,NETLIST])
selftest_database = \
  $(call selftest_missing,$(1),$(3)); \
  mkdir -p $(dir $(4)); \
  ACQ_BAD_FAULT=$(2) ACQ_BAD_IN=$(3) ACQ_BAD_OUT=$(4) $(if $(5),ACQ_BAD_NETLIST=$(5)) \
    $(BAD_DATABASE) > $(basename $(4)).log 2>&1; \
  if ! grep -q "^BAD DATABASE BUILT" $(basename $(4)).log; then \
    echo "BAD INPUT $(1): NOT BUILT, $$(grep -m1 -E '^BAD DATABASE NOT BUILT|Error' $(basename $(4)).log \
      || echo 'openroad stopped, see $(basename $(4)).log')"; \
    exit 1; \
  fi

# $(call selftest_verdict,CHECK,PATTERN[,PATTERN]) takes the exit status
# from the shell variable status, and every pattern must match the log.
selftest_verdict = \
  if [ $$status -ne 0 ] && grep -Eq '$(2)' $(SELFTEST)/$(1).log \
      $(if $(3),&& grep -Eq '$(3)' $(SELFTEST)/$(1).log); then \
    echo "BAD INPUT $(1): caught"; \
  else \
    echo "BAD INPUT $(1): NOT CAUGHT"; \
    echo "  exit $$status, last verdict: $$(grep -E '^(FAIL|PASS|CLOCK MATCH|CLOCK SLEW|FLAT TIMING|FLOORPLAN CHECK|TOP FLOORPLAN)' \
      $(SELFTEST)/$(1).log | tail -1)"; \
    exit 1; \
  fi

$(SELFTEST):
	@mkdir -p $@

check-bad-inputs:
	@rm -rf $(SELFTEST); \
	start=$$(date +%s); failed=0; \
	for check in $(SELFTEST_CHECKS); do \
	  $(MAKE) --no-print-directory -s -f $(firstword $(MAKEFILE_LIST)) bad-input-$$check || failed=$$((failed + 1)); \
	done; \
	echo "check-bad-inputs: $$failed of $(words $(SELFTEST_CHECKS)) checks not caught or not built, $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0

# SLVT SHARE
# The SLVT cells sit in a submodule placed twice, so the share is over the
# limit only when the hierarchy is counted.
bad-input-slvt_share: | $(SELFTEST)
	@$(PYTHON) scripts/slvt_share.py $(SELFTEST_CASES)/slvt_heavy.v > $(SELFTEST)/slvt_share.log 2>&1; status=$$?; \
	$(call selftest_verdict,slvt_share,^FAIL slvt_share: [0-9.]+% SLVT of)

# TILE POWER
bad-input-tile_power_check: | $(SELFTEST)
	@$(call selftest_missing,tile_power_check,$(BUILD)/signoff/acq_tile/report.json); \
	$(PYTHON) $(SELFTEST_CASES)/zero_tile_power.py $(BUILD)/signoff/acq_tile/report.json \
	  $(SELFTEST)/tile_report.json || { echo "BAD INPUT tile_power_check: NOT BUILT, no power_mw to zero"; exit 1; }; \
	$(PYTHON) scripts/tile_power_check.py $(SELFTEST)/tile_report.json > $(SELFTEST)/tile_power_check.log 2>&1; status=$$?; \
	$(call selftest_verdict,tile_power_check,^FAIL tile_power: power_mw is 0$$)

# TILE FLOORPLAN
# The tile's placed database with a configuration that routes up to M7.
bad-input-check_floorplan: | $(SELFTEST)
	@$(call selftest_missing,check_floorplan,$(SELFTEST_TILE_DB)); \
	$(OPENROAD) -python -no_splash -exit -threads 3 scripts/check_floorplan.py \
	  $(SELFTEST_TILE_DB) tests/cases/tile_config_m7.mk --level tile > $(SELFTEST)/check_floorplan.log 2>&1; status=$$?; \
	$(call selftest_verdict,check_floorplan,^FAIL MAX_ROUTING_LAYER is M7 in,^FLOORPLAN CHECK FAILED)

# TOP FLOORPLAN
bad-input-check_top_floorplan: | $(SELFTEST)
	@$(call selftest_database,check_top_floorplan,keep_out,$(SELFTEST_TOP_DB),$(SELFTEST)/top_keep_out/3_place.odb); \
	$(OPENROAD) -python -no_splash -exit -threads 3 scripts/check_top_floorplan.py \
	  $(SELFTEST)/top_keep_out/3_place.odb $(TOP_CONFIG) > $(SELFTEST)/check_top_floorplan.log 2>&1; status=$$?; \
	$(call selftest_verdict,check_top_floorplan,^FAIL 1 instances lie in the keep-out,^TOP FLOORPLAN FAIL)

# SCAN SHIFT
# The netlist is written with the database, so that the check does not start
# openroad on its own thread count.
bad-input-scan_shift_sim: | $(SELFTEST)
	@$(call selftest_database,scan_shift_sim,scan_break,$(SELFTEST_TILE_DB),$(SELFTEST)/scan_tile/3_place.odb,$(SELFTEST)/scan_tile/acq_tile.v); \
	$(PYTHON) scripts/scan_shift_sim.py $(SELFTEST)/scan_tile/acq_tile.v tile --work $(SELFTEST)/scan_tile \
	  > $(SELFTEST)/scan_shift_sim.log 2>&1; status=$$?; \
	$(call selftest_verdict,scan_shift_sim,^FAIL scan_shift: [0-9]+ problem,is broken: 0 scan loads after)

# REGISTER FILE
bad-input-regfile_report: | $(SELFTEST)
	@$(call selftest_database,regfile_report,read_delay,$(SELFTEST_TILE_DB),$(SELFTEST)/regfile/3_place.odb); \
	$(OPENROAD) -no_splash -exit -threads 3 -db $(SELFTEST)/regfile/3_place.odb scripts/regfile_report.tcl \
	  > $(SELFTEST)/regfile_report.log 2>&1; status=$$?; \
	$(call selftest_verdict,regfile_report,^FAIL regfile_report: area .* raddr read path setup -[0-9.]+ ps)

# CLOCK MATCH
# The top's database as it stood before the AXI tree was matched, or the
# tree database with its match buffers bypassed where that copy is missing.
bad-input-check_clock_match: | $(SELFTEST)
	@if [ -f $(SELFTEST_UNMATCHED_DB) ]; then \
	  unmatched=$(SELFTEST_UNMATCHED_DB); \
	else \
	  $(call selftest_database,check_clock_match,match_removed,$(SELFTEST_CTS_DB),$(SELFTEST)/clock_match/4_1_cts_unmatched.odb); \
	  unmatched=$(SELFTEST)/clock_match/4_1_cts_unmatched.odb; \
	fi; \
	$(SELFTEST_ORFS) run RUN_SCRIPT=$(PROJECT)/scripts/check_clock_match.tcl RUN_LOG_NAME_STEM=clock_match_slow \
	  ACQ_STAGE_DB=$$unmatched ACQ_CHECK_CORNER=slow > $(SELFTEST)/check_clock_match.log 2>&1; status=$$?; \
	$(call selftest_verdict,check_clock_match,^CLOCK MATCH FAIL: slow: core_clk leads axi_clk by [0-9.]+ ps)

# CLOCK SLEW
# One flop of a buffered clock leaf is moved 150 um from its buffer after
# the tree, so the leaf's pins are read far over the limit from placement.
bad-input-check_clock_slew: | $(SELFTEST)
	@$(call selftest_database,check_clock_slew,clock_leaf,$(SELFTEST_CTS_DB),$(SELFTEST)/clock_slew/4_cts_far_leaf.odb); \
	$(SELFTEST_ORFS) run RUN_SCRIPT=$(PROJECT)/scripts/check_clock_slew.tcl RUN_LOG_NAME_STEM=clock_slew_far_leaf \
	  ACQ_STAGE_DB=$(SELFTEST)/clock_slew/4_cts_far_leaf.odb > $(SELFTEST)/check_clock_slew.log 2>&1; status=$$?; \
	$(call selftest_verdict,check_clock_slew,^CLOCK SLEW FAIL: [0-9]+ flop clock pins over 48 ps)

# FLAT TIMING
# Tile 1 takes its clock from the root net instead of the early tap that the
# top tree aims at its pin. Its chain outputs then launch early, and hold on
# the hop into tile 2 fails at FF.
bad-input-flat_timing: | $(SELFTEST)
	@$(call selftest_missing,flat_timing,$(FLAT_TILE)/layout/final.v); \
	$(call selftest_missing,flat_timing,$(FLAT_TILE)/parasitics/FF.spef); \
	$(call selftest_database,flat_timing,tile_clock,$(SELFTEST_CTS_DB),$(SELFTEST)/flat/4_cts.odb); \
	export PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 ACQ_FLAT_DIR=$(SELFTEST)/flat \
	  SLOW_LIB_FILES="$$($(SELFTEST_ORFS) print-SLOW_LIB_FILES | sed 's/^[A-Z_]*: //')" \
	  FAST_LIB_FILES="$$($(SELFTEST_ORFS) print-FAST_LIB_FILES | sed 's/^[A-Z_]*: //')"; \
	ACQ_TOP_DB=$(SELFTEST)/flat/4_cts.odb $(OPENROAD) -no_splash -exit -threads 3 scripts/flat_timing.tcl \
	  > $(SELFTEST)/flat/top_parasitics.log 2>&1 \
	  || { echo "BAD INPUT flat_timing: NOT BUILT, no top netlist and SPEF, see $(SELFTEST)/flat/top_parasitics.log"; exit 1; }; \
	ACQ_FLAT_MODE=func ACQ_FLAT_CORNER=fast ACQ_TILE_NETLIST=$(FLAT_TILE)/layout/final.v \
	  ACQ_TILE_SPEF=$(FLAT_TILE)/parasitics/FF.spef \
	  $(STA) -no_splash -exit -threads 3 scripts/flat_timing.tcl > $(SELFTEST)/flat_timing.log 2>&1; status=$$?; \
	$(call selftest_verdict,flat_timing,^FLAT TIMING FAIL: func fast hold slack -[0-9.]+ ps,^chain hop 1 to 2 +-[0-9.]+)

# CHAIN HOPS
# Every hop holds except one that has no timed path, which must not pass.
bad-input-chain_hops: | $(SELFTEST)
	@tclsh $(SELFTEST_CASES)/untimed_hops.tcl $(SELFTEST)/chain_hops \
	  || { echo "BAD INPUT chain_hops: NOT BUILT, no hop tables"; exit 1; }; \
	tclsh scripts/chain_hops.tcl $(SELFTEST)/chain_hops > $(SELFTEST)/chain_hops.log 2>&1; status=$$?; \
	$(call selftest_verdict,chain_hops,^CHAIN HOPS FAIL: the shift replica hop from tile 3 to tile 2 has no timed path)

# FOUR-STATE SIMULATION
# The copy runs in a folder of its own, where the script finds the testbench
# through a link and writes its logs.
bad-input-four_state_sim: | $(SELFTEST)
	@rm -rf $(SELFTEST)/four_state; mkdir -p $(SELFTEST)/four_state; \
	cp -r rtl $(SELFTEST)/four_state/rtl; ln -sfn $(PROJECT)/tb $(SELFTEST)/four_state/tb; \
	sed -i '/if (!port_rst_n) begin/,/end else/{/res_tvalid *<= *1.b0;/d}' $(SELFTEST)/four_state/rtl/acq_result_stream.sv; \
	if cmp -s rtl/acq_result_stream.sv $(SELFTEST)/four_state/rtl/acq_result_stream.sv; then \
	  echo "BAD INPUT four_state_sim: NOT BUILT, no reset of res_tvalid in rtl/acq_result_stream.sv"; exit 1; \
	fi; \
	(cd $(SELFTEST)/four_state && $(PROJECT)/scripts/four_state_sim.sh rtl) > $(SELFTEST)/four_state_sim.log 2>&1; status=$$?; \
	$(call selftest_verdict,four_state_sim,^FAIL four_state: [1-9][0-9]* unknown of [0-9]+ control samples,XCHECK unknown res_tvalid)

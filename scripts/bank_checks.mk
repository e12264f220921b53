.PHONY: top-bank-checks

# PEAK ENABLE AGAINST ABORT
# The top bench with tb/acq_bank_checks.sv bound into acq_bank. Sign-off's
# design check refuses a bench that reaches inside the design, so this build
# stays out of the sign-off bench. The runs are those in which the bank's
# abort input rises. A run passes when it ends with BENCH PASS, has no
# failure, and the checker's own line shows that it saw an abort.
BANK_CHECKS_RUNS := workload axi_reset review reset_edges reset_packets collisions abort_sums
BANK_CHECKS_RTL  ?= rtl
BANK_CHECKS_OUT  ?= $(BUILD)/bank_checks
BANK_CHECKS_JOBS ?= 4

# Verilator options of the sign-off bench build, with the local clock-gate model
BANK_CHECKS_FILES = $(BANK_CHECKS_RTL)/acq_pkg.sv \
  $(filter-out %/acq_pkg.sv,$(sort $(wildcard $(BANK_CHECKS_RTL)/*.sv))) \
  $(sort $(wildcard tb/models/*.sv)) $(sort $(wildcard tb/acq_tb_*.sv)) tb/torino_acq_tb.sv \
  tb/acq_bank_checks.sv
BANK_CHECKS_VERILATOR = verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  --cc --main --exe --prefix Vbench --top-module torino_acq_tb -o bench \
  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
  -I$(PROJECT)/tb/models -I$(PROJECT)/tb -I$(abspath $(BANK_CHECKS_RTL)) -I$(PROJECT)

top-bank-checks:
	@rm -rf $(BANK_CHECKS_OUT) && mkdir -p $(BANK_CHECKS_OUT); \
	out=$(BANK_CHECKS_OUT); \
	if [ ! -f $(BANK_CHECKS_RTL)/acq_bank.sv ]; then \
	  echo "BANK CHECKS FAIL: no $(BANK_CHECKS_RTL)/acq_bank.sv"; \
	  exit 1; \
	fi; \
	if ! $(BANK_CHECKS_VERILATOR) --Mdir $$out/obj $(BANK_CHECKS_FILES) > $$out/build.log 2>&1 \
	  || ! $(MAKE) -s -C $$out/obj -f Vbench.mk -j $(BANK_CHECKS_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	    > $$out/compile.log 2>&1; then \
	  echo "BANK CHECKS FAIL: the bench did not build, see $$out/build.log and $$out/compile.log"; \
	  exit 1; \
	fi; \
	failed=0; fired=0; \
	for run in $(BANK_CHECKS_RUNS); do \
	  log=$$out/$$run.log; \
	  timeout 300 $$out/obj/bench +verilator+seed+1 +test=$$run +period_ns=0.889 > $$log 2>&1; \
	  status=$$?; \
	  count=$$(grep -c '^BENCH FAIL .*peak enable of pair' $$log); \
	  aborts=$$(sed -n 's/^BANK CHECKS \([0-9]*\) abort cycles, .*/\1/p' $$log); \
	  enabled=$$(sed -n 's/^BANK CHECKS [0-9]* abort cycles, \([0-9]*\) with .*/\1/p' $$log); \
	  fired=$$((fired + count)); \
	  if [ $$status -eq 0 ] && [ -n "$$aborts" ] && [ "$$aborts" -gt 0 ] \
	      && grep -q '^BENCH PASS$$' $$log && ! grep -Eq '^BENCH FAIL|%Error' $$log; then \
	    verdict=PASS; \
	  else \
	    verdict=FAIL; \
	    failed=$$((failed + 1)); \
	  fi; \
	  echo "bank checks $$run: $$verdict, exit $$status, $$count assertion failures," \
	    "abort seen in $${aborts:-no} cycles, $${enabled:-none} of them with the enable register set"; \
	done; \
	runs=$(words $(BANK_CHECKS_RUNS)); \
	if [ $$failed -eq 0 ]; then \
	  echo "BANK CHECKS PASS: $$runs of $$runs runs passed, 0 assertion failures"; \
	else \
	  echo "BANK CHECKS FAIL: $$failed of $$runs runs failed, $$fired assertion failures, logs in $$out"; \
	  exit 1; \
	fi

.PHONY: top-known-misses

# KNOWN MISSES
# The bench run known_misses holds rules of the specification that the RTL
# does not follow yet, so it stays out of the sign-off bench list. Its
# verdicts are the FINDING lines of the run, and a run that does not reach
# its last line fails every finding.
KNOWN_MISSES     := ks_clear_running arm_at_begin
KNOWN_MISSES_RTL ?= rtl
KNOWN_MISSES_OUT ?= $(BUILD)/known_misses

# Verilator options of the sign-off bench build, with the local clock-gate model
KNOWN_MISSES_FILES = $(KNOWN_MISSES_RTL)/acq_pkg.sv \
  $(filter-out %/acq_pkg.sv,$(sort $(wildcard $(KNOWN_MISSES_RTL)/*.sv))) \
  $(sort $(wildcard tb/models/*.sv)) $(sort $(wildcard tb/acq_tb_*.sv)) tb/torino_acq_tb.sv
KNOWN_MISSES_VERILATOR = verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  --cc --main --exe --prefix Vbench --top-module torino_acq_tb -o bench \
  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
  -I$(PROJECT)/tb/models -I$(PROJECT)/tb -I$(abspath $(KNOWN_MISSES_RTL)) -I$(PROJECT)

top-known-misses:
	@rm -rf $(KNOWN_MISSES_OUT) && mkdir -p $(KNOWN_MISSES_OUT); \
	out=$(KNOWN_MISSES_OUT); \
	if ! $(KNOWN_MISSES_VERILATOR) --Mdir $$out/obj $(KNOWN_MISSES_FILES) > $$out/build.log 2>&1 \
	  || ! $(MAKE) -s -C $$out/obj -f Vbench.mk -j 2 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	    > $$out/compile.log 2>&1; then \
	  echo "known misses: the bench did not build, see $$out/build.log and $$out/compile.log"; \
	  for name in $(KNOWN_MISSES); do echo "KNOWN MISS $$name: FAIL"; done; \
	  exit 1; \
	fi; \
	prlimit --fsize=50000000 --core=0 --stack=1000000000 \
	  $$out/obj/bench +verilator+seed+1 +test=known_misses +period_ns=0.889 > $$out/run.log 2>&1; \
	status=0; \
	summary=$$(grep -m1 '^run known_misses ended at cycle' $$out/run.log); \
	if [ -z "$$summary" ]; then \
	  echo "known misses: the run did not finish, see $$out/run.log"; \
	  status=1; \
	fi; \
	counted=0; \
	for name in $(KNOWN_MISSES); do \
	  count=$$(sed -n "s/^FINDING $$name \([0-9][0-9]*\)$$/\1/p" $$out/run.log | head -1); \
	  if [ -n "$$summary" ] && [ "$$count" = 0 ]; then \
	    echo "KNOWN MISS $$name: PASS"; \
	  else \
	    echo "KNOWN MISS $$name: FAIL"; \
	    status=1; \
	  fi; \
	  counted=$$((counted + $${count:-0})); \
	done; \
	total=$$(echo "$$summary" | sed -n 's/.* with \([0-9][0-9]*\) errors$$/\1/p'); \
	if [ -n "$$summary" ] && [ "$$total" != "$$counted" ]; then \
	  echo "known misses: $$total failures in the run, $$counted of them inside the findings"; \
	  status=1; \
	fi; \
	grep '^BENCH FAIL' $$out/run.log | sed 's/^/  /'; \
	exit $$status

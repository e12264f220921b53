.PHONY: ci ci-function ci-flow

CI_OUT := $(BUILD)/ci

# CONTINUOUS INTEGRATION
# Function checks and the placement flow run side by side, so that the whole
# target stays near 25 minutes. They run as two shell jobs, not as make -j2,
# because a job server would reach ORFS and run its synthesis steps at once.
ci:
	signoff lock
	mkdir -p $(CI_OUT)
	$(MAKE) --no-print-directory ci-function > $(CI_OUT)/function.log 2>&1 & function_job=$$!; \
	$(MAKE) --no-print-directory ci-flow; flow=$$?; \
	wait $$function_job; function=$$?; \
	cat $(CI_OUT)/function.log; \
	echo "ci: function exit $$function, flow exit $$flow"; \
	test $$function -eq 0 && test $$flow -eq 0

ci-function: check-model
	signoff run signoff/acq_tile.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/tile_function
	signoff run signoff/torino_acq.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/top_function
	scripts/four_state_sim.sh
	$(MAKE) --no-print-directory top-bank-checks
	$(MAKE) --no-print-directory top-mutant-proofs

ci-flow:
	$(MAKE) --no-print-directory tile-place
	$(MAKE) --no-print-directory tile-check
	signoff run signoff/acq_tile.toml --early $(TILE_RESULTS)/3_place.odb --out $(CI_OUT)/tile_early
	$(MAKE) --no-print-directory top-place
	$(MAKE) --no-print-directory top-check
	signoff run signoff/torino_acq.toml --early $(TOP_RESULTS)/3_place.odb -D tile=$(TOP_TILE_VIEWS) --out $(CI_OUT)/top_early

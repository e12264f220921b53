.PHONY: ci ci-function ci-flow

CI_OUT := $(BUILD)/ci

# CONTINUOUS INTEGRATION
# Function checks and the placement flow run side by side, four and eight
# threads, so that the whole target stays near 25 minutes.
ci:
	signoff lock
	$(MAKE) --no-print-directory -j2 ci-function ci-flow

ci-function: check-model
	signoff run signoff/acq_tile.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/tile_function
	signoff run signoff/torino_acq.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/top_function
	scripts/four_state_sim.sh

ci-flow:
	$(MAKE) --no-print-directory tile-place
	$(MAKE) --no-print-directory tile-check
	signoff run signoff/acq_tile.toml --early $(TILE_RESULTS)/3_place.odb --out $(CI_OUT)/tile_early
	$(MAKE) --no-print-directory top-place
	$(MAKE) --no-print-directory top-check
	signoff run signoff/torino_acq.toml --early $(TOP_RESULTS)/3_place.odb -D tile=$(TOP_TILE_VIEWS) --out $(CI_OUT)/top_early

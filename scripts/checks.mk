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

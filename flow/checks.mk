# SCAN SHIFT SIMULATION
# Every chain of the level's furthest database is flushed, at the top through the tile's own netlist
scan-sim: $(BUILD)/3_place.odb $(BLOCKS_$(LEVEL))
	tests/scan/run.sh $(LEVEL)

scan-sim-selftest: $(BUILD)/3_place.odb $(BLOCKS_$(LEVEL))
	tests/scan/run.sh --self-test $(LEVEL)

# FOUR-STATE RESET CHECK
xcheck:
	tests/xcheck/run.sh
	tests/xcheck/run.sh --self-test

# MODEL
model-test:
	python3 -m pytest -q tests/test_model.py

.PHONY: scan-sim scan-sim-selftest xcheck model-test

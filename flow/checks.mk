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

# BENCHES AT LANES = 2
# Both benches on the RTL built at the LANES value that the package does not set, with a self-test
# on a tile whose lane sequence ends at the wrong phase
lanes:
	tests/lanes/run.sh

lanes-selftest:
	tests/lanes/run.sh --self-test

.PHONY: scan-sim scan-sim-selftest xcheck model-test lanes lanes-selftest

# CI
# Function of both levels with mutants and coverage, both benches at LANES = 2, the tile through global placement with its floorplan and scan
# checks, and the early sign-off of every level: the tile on its placed database, the top on its netlist
SIGNOFF_CORES ?= 8
CI_OUT := build/ci

ci: model-test xcheck lanes lanes-selftest
	signoff run signoff/dgr_tile.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/dgr_tile.function -j $(SIGNOFF_CORES)
	signoff run signoff/dgr_top.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/dgr_top.function -j $(SIGNOFF_CORES)
	$(MAKE) ci-tile
	$(MAKE) LEVEL=dgr_tile scan-sim
	signoff run signoff/dgr_tile.toml --early build/dgr_tile/3_place.odb --out $(CI_OUT)/dgr_tile.early -j $(SIGNOFF_CORES)
	$(MAKE) top-synth
	signoff run signoff/dgr_top.toml --early build/dgr_top/1_synth.v --out $(CI_OUT)/dgr_top.early -j $(SIGNOFF_CORES)

.PHONY: ci

# LAYOUT PICTURES
# runs/LEVEL_STAGE.png from build/LEVEL/STAGE.odb, drawn by KLayout from a DEF of the database
STAGE ?= 3_place
PICTURE_WIDTH ?= 700
PICTURE_LEFS = $(subst $(space),$(comma),$(strip $(KIT_LEF_FILES) $(abspath $(wildcard build/dgr_tile/dgr_tile.lef))))
space := $(subst ,, )
comma := ,
KIT_LEF_FILES = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef

picture:
	PICTURE_DB=$(BUILD)/$(STAGE).odb PICTURE_DEF=$(BUILD)/$(STAGE).picture.def openroad -exit -no_init flow/lib/picture_def.tcl > $(LOGS)/picture.log 2>&1
	klayout -zz -r flow/lib/picture.py -rd def_file=$(BUILD)/$(STAGE).picture.def -rd lefs=$(PICTURE_LEFS) \
	  -rd png=runs/$(LEVEL)_$(STAGE).png -rd width=$(PICTURE_WIDTH) -rd height=$(PICTURE_WIDTH) >> $(LOGS)/picture.log 2>&1

.PHONY: picture

# PIN FIT
# The in-place hold buffer swap's wiring check on the level's routed hand-off, with cases that it must refuse
pin-fit-selftest: $(BUILD)/$(HANDOFF).odb
	PIN_FIT_DB=$(BUILD)/$(HANDOFF).odb openroad -exit -no_init -threads 1 tests/pin_fit/selftest.tcl

.PHONY: pin-fit-selftest

LEVEL ?= dgr_tile
THREADS ?= 8
# Detailed routing is the longest stage and has its own pinned thread count for each level. At 12
# threads the top's first iteration grew past 40 GB and was stopped by the kernel (run 32).
ROUTE_THREADS_dgr_tile := 12
ROUTE_THREADS_dgr_top := 8
ROUTE_THREADS ?= $(ROUTE_THREADS_$(LEVEL))
YOSYS_THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
ABSTRACT_SOURCE ?= final
export LEVEL THREADS YOSYS_THREADS FLOW_HOME ABSTRACT_SOURCE

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD := build/$(LEVEL)
STAMP := $(BUILD)/.stamp
LOGS := $(BUILD)/logs
KIT := build/kit/lib
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

OPENROAD := openroad -exit -no_init -threads $(THREADS)
YOSYS := TMPDIR=/tmp yosys -q

# KIT COPIES
# Yosys and ABC read plain Liberty, so the gzipped kit files are unpacked once
KIT_ZIPPED := $(filter-out %250407.lib.gz,$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_*_nldm_*.lib.gz))
KIT_COPIES := $(patsubst $(KIT_LIB_DIR)/%.lib.gz,$(KIT)/%.lib,$(KIT_ZIPPED))

$(KIT)/%.lib: $(KIT_LIB_DIR)/%.lib.gz
	@mkdir -p $(KIT)
	gunzip -c $< > $@

kit: $(KIT_COPIES)

# STAGE INPUTS
# A stage is redone when the content of its inputs changes. Each stamp is rewritten only when the
# hash of its files and settings changes, so a fresh checkout with new dates rebuilds nothing.
LIBRARY := $(sort $(wildcard flow/lib/*.tcl flow/lib/*.py))
SETUP := flow/$(LEVEL)/setup.tcl
# The stages read the functional mode only, with scan_en free; sign-off reads every mode
MODES := constraints/$(LEVEL)_func.sdc
SCAN := $(sort $(wildcard flow/scan/*.tcl))

INPUTS_synth := $(shell python3 flow/lib/sources.py $(LEVEL)) $(sort $(wildcard flow/synth/*)) flow/lib/kit.tcl flow/lib/sources.py $(SETUP)
INPUTS_floorplan := flow/stages/2_floorplan.tcl $(LIBRARY) $(SETUP) flow/$(LEVEL)/floorplan.tcl $(MODES) $(SCAN)
INPUTS_place := flow/stages/3_place.tcl $(LIBRARY) $(SETUP) $(MODES) $(SCAN) $(sort $(wildcard flow/$(LEVEL)/place*.tcl))
INPUTS_cts := flow/stages/4_cts.tcl $(LIBRARY) $(SETUP) flow/$(LEVEL)/clock.tcl $(MODES)
INPUTS_route := flow/stages/5_route.tcl $(LIBRARY) $(SETUP) $(MODES) $(wildcard flow/$(LEVEL)/route.tcl)
INPUTS_final := flow/stages/6_final.tcl flow/stages/6_stream.py $(LIBRARY) $(SETUP) $(MODES)
INPUTS_abstract := flow/stages/7_abstract.tcl flow/stages/7_check_tables.tcl flow/stages/7_check_tables.py $(LIBRARY) $(SETUP) $(MODES)
INPUTS_eco := flow/stages/8_eco.tcl $(LIBRARY) $(SETUP) flow/$(LEVEL)/eco.tcl $(MODES)
INPUTS_eco_round := flow/stages/8_2_eco.tcl flow/stages/8_2_eco_drc.tcl flow/stages/8_2_eco_extract.tcl flow/stages/6_stream.py $(LIBRARY) $(SETUP) flow/$(LEVEL)/eco_round.tcl $(MODES)
INPUTS_swap := flow/stages/8_4_swap.tcl flow/stages/pin_fit.tcl flow/stages/6_stream.py $(LIBRARY) $(SETUP) flow/$(LEVEL)/swap.tcl $(MODES)
INPUTS_slew := flow/stages/8_3_slew.tcl flow/stages/8_3_slew_extract.tcl flow/stages/6_stream.py $(LIBRARY) $(SETUP) $(MODES)

SETTINGS := LEVEL=$(LEVEL) THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME)
SETTINGS_abstract := ABSTRACT_SOURCE=$(ABSTRACT_SOURCE)
SETTINGS_route := ROUTE_THREADS=$(ROUTE_THREADS)
SETTINGS_eco := ROUTE_THREADS=$(ROUTE_THREADS)
SETTINGS_eco_round := ROUTE_THREADS=$(ROUTE_THREADS)
SETTINGS_slew := ROUTE_THREADS=$(ROUTE_THREADS)

$(STAMP)/%.sha: FORCE
	@mkdir -p $(STAMP)
	@python3 flow/lib/stamp.py $@ $(INPUTS_$*) -- $(SETTINGS) $(SETTINGS_$*)

FORCE:

# HARDENED BLOCKS
# The top reads the tile's abstract, so its floorplan follows the tile's views
TILE_VIEWS := build/dgr_tile/dgr_tile.lef build/dgr_tile/dgr_tile_slow.lib build/dgr_tile/dgr_tile_fast.lib build/dgr_tile/dgr_tile_typical.lib
BLOCKS_dgr_tile :=
BLOCKS_dgr_top := $(TILE_VIEWS)

ifneq ($(LEVEL),dgr_tile)
$(TILE_VIEWS) &:
	$(MAKE) LEVEL=dgr_tile abstract
endif

# STAGES
define run_openroad
	@mkdir -p $(LOGS) $(BUILD)/reports
	@echo "$(LEVEL) $(1)"
	$(if $(2),openroad -exit -no_init -threads $(2),$(OPENROAD)) flow/stages/$(1).tcl > $(LOGS)/$(1).log 2>&1 || { tail -n 40 $(LOGS)/$(1).log; exit 1; }
endef

# A netlist equal to the previous one keeps its date, so that a change which synthesis does not see (a
# comment, an assertion) redoes no later stage; the stamp then takes the netlist's date, else the next make
# would run synthesis again
$(BUILD)/1_synth.v: $(STAMP)/synth.sha $(KIT_COPIES)
	@mkdir -p $(LOGS) $(BUILD)/reports
	@echo "$(LEVEL) 1_synth"
	@if [ -f $@ ]; then cp -p $@ $@.previous; fi
	$(YOSYS) -l $(LOGS)/1_synth.log -c flow/synth/synth.tcl > /dev/null || { rm -f $@.previous; tail -n 40 $(LOGS)/1_synth.log; exit 1; }
	@if [ -f $@.previous ] && cmp -s $@ $@.previous; then mv $@.previous $@; touch -r $@ $(STAMP)/synth.sha; echo "$(LEVEL) 1_synth: netlist unchanged"; else rm -f $@.previous; fi

$(BUILD)/2_floorplan.odb: $(STAMP)/floorplan.sha $(BUILD)/1_synth.v $(BLOCKS_$(LEVEL))
	$(call run_openroad,2_floorplan)

$(BUILD)/3_place.odb: $(STAMP)/place.sha $(BUILD)/2_floorplan.odb
	$(call run_openroad,3_place)

$(BUILD)/4_cts.odb: $(STAMP)/cts.sha $(BUILD)/3_place.odb
	$(call run_openroad,4_cts)

$(BUILD)/5_route.odb: $(STAMP)/route.sha $(BUILD)/4_cts.odb
	$(call run_openroad,5_route,$(ROUTE_THREADS))

$(BUILD)/6_final.odb $(BUILD)/6_final.gds &: $(STAMP)/final.sha $(BUILD)/5_route.odb
	$(call run_openroad,6_final)

# The abstract is written from the database that ABSTRACT_SOURCE names, and each timing view in a
# session of its own with one corner loaded
ABSTRACT_VIEWS := lef slow fast typical
ABSTRACT_DB_place := 3_place
ABSTRACT_DB_cts := 4_cts
ABSTRACT_DB_final := 6_final

$(BUILD)/$(LEVEL).lef $(BUILD)/$(LEVEL)_slow.lib $(BUILD)/$(LEVEL)_fast.lib $(BUILD)/$(LEVEL)_typical.lib &: $(STAMP)/abstract.sha $(BUILD)/$(ABSTRACT_DB_$(ABSTRACT_SOURCE)).odb
	@mkdir -p $(LOGS) $(BUILD)/reports
	@for view in $(ABSTRACT_VIEWS); do \
	  echo "$(LEVEL) 7_abstract $$view from $(ABSTRACT_SOURCE)"; \
	  ABSTRACT_VIEW=$$view $(OPENROAD) flow/stages/7_abstract.tcl > $(LOGS)/7_abstract_$$view.log 2>&1 || { tail -n 40 $(LOGS)/7_abstract_$$view.log; exit 1; }; \
	done

# The ECO starts from the routed database and routes again, so it runs at the routing's thread count
$(BUILD)/8_eco.odb $(BUILD)/8_eco.gds &: $(STAMP)/eco.sha $(BUILD)/5_route.odb
	$(call run_openroad,8_eco,$(ROUTE_THREADS))

# A second round on the ECO's routed database, timed on the ECO's own extraction, in which the nets
# that the ECO added or split have their wires. Violations that its router leaves are routed again at
# their markers.
$(BUILD)/8_2_eco.odb $(BUILD)/8_2_eco.gds $(BUILD)/8_2_eco.spef &: $(STAMP)/eco_round.sha $(BUILD)/8_eco.odb
	$(call run_openroad,8_2_eco,$(ROUTE_THREADS))
	$(call run_openroad,8_2_eco_drc,$(ROUTE_THREADS))
	$(call run_openroad,8_2_eco_extract)

# Slew and load repaired again on the round's extraction, since its violations were routed again after
# its last repair
$(BUILD)/8_3_slew.odb $(BUILD)/8_3_slew.gds $(BUILD)/8_3_slew.spef &: $(STAMP)/slew.sha $(BUILD)/8_2_eco.odb
	$(call run_openroad,8_3_slew,$(ROUTE_THREADS))
	$(call run_openroad,8_3_slew_extract)

# Swaps in place, which keep every wire: faster flavours on the paths below the setup target; for hold,
# slower flavours, routed buffers made hold buffers of the same outline, and clock cells of the two
# registers' own branches; port register clocks
$(BUILD)/8_4_swap.odb $(BUILD)/8_4_swap.gds $(BUILD)/8_4_swap.spef &: $(STAMP)/swap.sha $(BUILD)/8_3_slew.odb
	$(call run_openroad,8_4_swap)

# HAND-OFF STAGE
# The database that is handed off and signed off, which each level's final target builds. The top's
# closing ECO and its second round take the place of the final stage there: they fill with every
# flavour that repair used, where the final stage's base-flavour fill stops at the top (DPL-0050).
HANDOFF_dgr_tile := 6_final
HANDOFF_dgr_top := 8_4_swap
HANDOFF := $(HANDOFF_$(LEVEL))

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
final: $(BUILD)/$(HANDOFF).odb
abstract: $(BUILD)/$(LEVEL).lef
eco: $(BUILD)/8_eco.odb
eco-round: $(BUILD)/8_2_eco.odb
slew: $(BUILD)/8_3_slew.odb
swap: $(BUILD)/8_4_swap.odb
handoff-db: $(BUILD)/$(HANDOFF).odb

# NAMED TARGETS
tile-%:
	$(MAKE) LEVEL=dgr_tile $*

top-%:
	$(MAKE) LEVEL=dgr_top $*

# CHECKS
# The floorplan and scan check holds a placed database to the targets, and its self-test needs it
# to fail on a known bad case
CHECK := openroad -exit -no_init -threads 1 flow/check/floorplan_check.tcl 2>&1 | tee $(BUILD)/reports/floorplan_check.txt
SELFTEST := python3 flow/check/selftest.py $(LEVEL)

check: $(BUILD)/3_place.odb
	$(CHECK)

check-selftest: $(BUILD)/3_place.odb
	$(SELFTEST)

# CI
# Synthesis, floorplan and placement of the tile. The stage scripts stop on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro and an unconnected supply pin.
ci-tile:
	$(MAKE) LEVEL=dgr_tile ci-place

ci-place: $(BUILD)/3_place.odb
	$(CHECK)
	$(SELFTEST)

clean-level:
	rm -rf $(BUILD)

.PHONY: kit synth floorplan place cts route final abstract eco eco-round slew swap handoff-db check check-selftest ci-tile ci-place clean-level FORCE

include flow/checks.mk
include flow/targets.mk
include flow/flat.mk

# SIGN-OFF
# Every level is rebuilt to GDS with its leakage-recovery ECO, the sign-off command judges each, tile first,
# and the project's own scripts run with their self-tests. Every step runs even after one fails, and the
# target fails if any did.
SIGNOFF_CORES ?= 8
SIGNOFF_OUT := build/signoff
SIGNOFF_RECORD ?= --record
OWN_CHECKS := xcheck lanes lanes-selftest tile-latency tile-latency-selftest \
  tile-scan-sim tile-scan-sim-selftest top-scan-sim top-scan-sim-selftest \
  tile-final-targets tile-final-targets-selftest top-final-targets top-final-targets-selftest \
  top-flat-timing top-flat-timing-selftest level-clock \
  tile-handoff-check tile-handoff-check-selftest top-handoff-check top-handoff-check-selftest \
  tile-vt-mix tile-vt-mix-selftest top-vt-mix top-vt-mix-selftest top-pin-fit-selftest

signoff-tile:
	$(MAKE) LEVEL=dgr_tile handoff-db abstract
	signoff run signoff/dgr_tile.toml --out $(SIGNOFF_OUT)/dgr_tile -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD)

signoff-top:
	$(MAKE) LEVEL=dgr_top handoff-db
	signoff run signoff/dgr_top.toml --out $(SIGNOFF_OUT)/dgr_top -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD)

signoff:
	@failed=""; \
	for step in signoff-tile signoff-tile-leakage signoff-top signoff-top-leakage $(OWN_CHECKS); do \
	  $(MAKE) $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

.PHONY: signoff signoff-tile signoff-top
include flow/pictures.mk
include flow/handoff.mk
include flow/leakage.mk

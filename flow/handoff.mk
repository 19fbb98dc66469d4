# HAND-OFF VIEWS
# The views of a level go to build/handoff/LEVEL, written from the database that VIEWS_SOURCE names:
# the top's leakage-recovery ECO, and the tile's hand-off stage (the top's layout streams the tile's
# final GDS, so the tile's views come from that database). VIEWS_DB and VIEWS_DIR name another
# database and folder for a trial on a copy; its SPEF, netlist and GDS lie beside it under the same
# name. None of the views is committed.
VIEWS_SOURCE_dgr_top := 9_leakage
VIEWS_SOURCE ?= $(or $(VIEWS_SOURCE_$(LEVEL)),$(HANDOFF))
VIEWS_DB ?= $(BUILD)/$(VIEWS_SOURCE)
VIEWS_DIR ?= build/handoff/$(LEVEL)
VIEWS_REPORTS ?= $(BUILD)/reports/liberty_check
VIEWS_THREADS ?= 4
VIEWS_CORNERS := slow typical fast
VIEWS_MODES := func shift

VIEWS_LIBERTY := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(LEVEL)_$(corner).lib)
VIEWS_SDC := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(LEVEL)_$(mode).sdc)
VIEWS := $(VIEWS_DIR)/$(LEVEL).gds $(VIEWS_DIR)/$(LEVEL).lef $(VIEWS_DIR)/$(LEVEL).v $(VIEWS_DIR)/$(LEVEL).spef \
  $(VIEWS_LIBERTY) $(VIEWS_SDC)

VIEWS_SCRIPT := HANDOFF_DB=$(VIEWS_DB) HANDOFF_DIR=$(VIEWS_DIR) openroad -exit -no_init -threads $(VIEWS_THREADS)

define run_view
	@mkdir -p $(VIEWS_DIR) $(LOGS)
	@echo "$(LEVEL) $(2) from $(VIEWS_DB)"
	$(1) > $(LOGS)/$(2).log 2>&1 || { tail -n 40 $(LOGS)/$(2).log; exit 1; }
endef

# BLOCKS INSIDE
# The top's layout holds the routed tile (the stages stream its final GDS), so the top's netlist
# carries the tile's module after its own, and the tile's SPEF goes beside the top's, to be read for
# each tile instance
VIEWS_BLOCK_dgr_top := dgr_tile
VIEWS_BLOCK := $(VIEWS_BLOCK_$(LEVEL))
VIEWS_BLOCK_DB := build/$(VIEWS_BLOCK)/6_final

ifneq ($(VIEWS_BLOCK),)
VIEWS += $(VIEWS_DIR)/$(VIEWS_BLOCK).spef

views-block:
	$(MAKE) LEVEL=$(VIEWS_BLOCK) final

$(VIEWS_DIR)/$(VIEWS_BLOCK).spef: views-block
	@mkdir -p $(VIEWS_DIR)
	cp -p $(VIEWS_BLOCK_DB).spef $@

.PHONY: views-block
endif

# GDS, NETLIST AND PARASITICS
# As the database's own stage wrote them
$(VIEWS_DIR)/$(LEVEL).gds: $(VIEWS_DB).odb
	@mkdir -p $(VIEWS_DIR)
	cp -p $(VIEWS_DB).gds $@

$(VIEWS_DIR)/$(LEVEL).v: $(VIEWS_DB).odb $(if $(VIEWS_BLOCK),views-block)
	@mkdir -p $(VIEWS_DIR)
	cat $(VIEWS_DB).v $(if $(VIEWS_BLOCK),$(VIEWS_BLOCK_DB).v) > $@

$(VIEWS_DIR)/$(LEVEL).spef: $(VIEWS_DB).odb
	@mkdir -p $(VIEWS_DIR)
	cp -p $(VIEWS_DB).spef $@

# LEF AND LIBERTY
# One session for each view, each Liberty view with one corner loaded, from the functional
# constraints without input drivers
ifeq ($(LEVEL):$(VIEWS_DB),dgr_tile:build/dgr_tile/6_final)
# The tile's abstract is written in just this way from the routed tile and its SPEF, so it is copied
$(VIEWS_DIR)/$(LEVEL).lef $(VIEWS_LIBERTY) &: FORCE
	$(MAKE) LEVEL=dgr_tile ABSTRACT_SOURCE=final abstract
	@mkdir -p $(VIEWS_DIR)
	cp -p $(BUILD)/$(LEVEL).lef $(foreach corner,$(VIEWS_CORNERS),$(BUILD)/$(LEVEL)_$(corner).lib) $(VIEWS_DIR)/
else
$(VIEWS_DIR)/$(LEVEL).lef: $(VIEWS_DB).odb flow/handoff/lef.tcl
	$(call run_view,$(VIEWS_SCRIPT) flow/handoff/lef.tcl,handoff_lef)

$(VIEWS_DIR)/$(LEVEL)_%.lib: $(VIEWS_DB).odb flow/handoff/liberty.tcl flow/handoff/corner.tcl flow/stages/7_check_tables.tcl flow/stages/7_check_tables.py $(MODES) $(BLOCKS_$(LEVEL))
	$(call run_view,HANDOFF_CORNER=$* $(VIEWS_SCRIPT) flow/handoff/liberty.tcl,handoff_$*)
endif

# SDC
# Each mode as sign-off reads it, resolved on the extracted layout so that it stands alone
$(VIEWS_DIR)/$(LEVEL)_%.sdc: $(VIEWS_DB).odb constraints/$(LEVEL)_%.sdc flow/handoff/sdc.tcl flow/handoff/corner.tcl $(BLOCKS_$(LEVEL))
	$(call run_view,HANDOFF_MODE=$* $(VIEWS_SCRIPT) flow/handoff/sdc.tcl,handoff_$*)

handoff-views: $(VIEWS)
	@ls -l $(VIEWS)

handoff:
	$(MAKE) LEVEL=dgr_tile handoff-views
	$(MAKE) LEVEL=dgr_top handoff-views

# LIBERTY AGAINST THE ROUTED BLOCK
# Each Liberty view is compared at its ports with the database it was written from, timed with its
# SPEF at the same corner, one corner at a time
LIBERTY_CHECK := python3 flow/handoff/liberty_check.py --level $(LEVEL) --views $(VIEWS_DIR) --db $(VIEWS_DB) \
  --out $(VIEWS_REPORTS) --threads $(VIEWS_THREADS)

handoff-check: $(VIEWS_LIBERTY)
	@mkdir -p $(VIEWS_REPORTS)
	$(LIBERTY_CHECK) 2>&1 | tee $(VIEWS_REPORTS)/summary.txt

handoff-check-selftest: $(VIEWS_LIBERTY)
	@mkdir -p $(VIEWS_REPORTS)
	$(LIBERTY_CHECK) --self-test 2>&1 | tee $(VIEWS_REPORTS)/selftest.txt

.PHONY: handoff handoff-views handoff-check handoff-check-selftest

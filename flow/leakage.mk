# LEAKAGE-RECOVERY ECO
# Runs on the level's closed database: the tile's final stage, the top's closing ECO's second round. Its thread
# count is its own, so that the closed stages' stamps, which hold THREADS, stay as they are.
LEAKAGE_START_dgr_tile := 6_final
LEAKAGE_START_dgr_top := 8_4_swap
LEAKAGE_START := $(LEAKAGE_START_$(LEVEL))
LEAKAGE_THREADS ?= 4

INPUTS_leakage := flow/stages/9_leakage.tcl flow/stages/6_stream.py $(LIBRARY) $(SETUP) flow/$(LEVEL)/leakage.tcl $(MODES)
SETTINGS_leakage := LEAKAGE_THREADS=$(LEAKAGE_THREADS)

$(BUILD)/9_leakage.odb $(BUILD)/9_leakage.gds $(BUILD)/9_leakage.spef &: $(STAMP)/leakage.sha $(BUILD)/$(LEAKAGE_START).odb
	$(call run_openroad,9_leakage,$(LEAKAGE_THREADS))

leakage: $(BUILD)/9_leakage.odb

# VT MIX
# Count and area of each flavour on a database, against the floor and ceiling by count
VT_MIX_DB ?= $(BUILD)/9_leakage.odb

vt-mix: $(VT_MIX_DB)
	@mkdir -p $(BUILD)/reports
	LEVEL=$(LEVEL) VT_MIX_DB=$(VT_MIX_DB) openroad -exit -no_init -threads 1 flow/check/vt_mix.tcl 2>&1 | tee $(BUILD)/reports/vt_mix.txt

vt-mix-selftest: $(VT_MIX_DB)
	VT_MIX_DB=$(VT_MIX_DB) python3 flow/check/vt_mix_selftest.py $(LEVEL)

# BEFORE AND AFTER
# The Vt mix and the timing of each mode at SS and FF on both databases, one corner a session, and
# leakage at TT and SS from sign-off's power check on each database alone
LEAKAGE_REPORTS := $(BUILD)/reports/leakage
LEAKAGE_STAGES := $(LEAKAGE_START) 9_leakage
LEAKAGE_POWER_OUT := $(SIGNOFF_OUT)/$(LEVEL)_leakage_power
LEAKAGE_POWER_CORNERS := TT SS

leakage-power: $(BUILD)/9_leakage.odb
	@for stage in $(LEAKAGE_STAGES); do \
	  for corner in $(LEAKAGE_POWER_CORNERS); do \
	    echo "$(LEVEL) power of $$stage at $$corner"; \
	    signoff run signoff/$(LEVEL)_leakage.toml --only power -D stage=$$stage -D power_corner=$$corner \
	      --out $(LEAKAGE_POWER_OUT)/$${stage}_$$corner -j $(SIGNOFF_CORES) > $(LOGS)/leakage_power_$${stage}_$$corner.log 2>&1 \
	      || { tail -n 20 $(LOGS)/leakage_power_$${stage}_$$corner.log; exit 1; }; \
	  done; \
	done

leakage-report: $(BUILD)/9_leakage.odb
	@mkdir -p $(LEAKAGE_REPORTS)
	@for stage in $(LEAKAGE_STAGES); do \
	  LEVEL=$(LEVEL) VT_MIX_DB=$(BUILD)/$$stage.odb openroad -exit -no_init -threads 1 flow/check/vt_mix.tcl \
	    > $(LEAKAGE_REPORTS)/vt_mix_$$stage.txt 2>&1 || true; \
	  for mode in func shift; do \
	    rm -f $(LEAKAGE_REPORTS)/timing_$${stage}_$$mode.txt; \
	    for corner in slow fast; do \
	      LEVEL=$(LEVEL) MODE_TIMING_DB=$(BUILD)/$$stage.odb MODE_TIMING_MODE=$$mode MODE_TIMING_CORNER=$$corner \
	        openroad -exit -no_init -threads $(LEAKAGE_THREADS) flow/check/mode_timing.tcl >> $(LEAKAGE_REPORTS)/timing_$${stage}_$$mode.txt 2>&1; \
	    done; \
	  done; \
	done
	python3 flow/check/leakage_report.py $(LEVEL) $(LEAKAGE_START)

# SIGN-OFF OF THE ECO
signoff-tile-leakage:
	$(MAKE) LEVEL=dgr_tile leakage
	signoff run signoff/dgr_tile_leakage.toml --out $(SIGNOFF_OUT)/dgr_tile_leakage -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD)

signoff-top-leakage:
	$(MAKE) LEVEL=dgr_top leakage
	signoff run signoff/dgr_top_leakage.toml --out $(SIGNOFF_OUT)/dgr_top_leakage -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD)

.PHONY: leakage vt-mix vt-mix-selftest leakage-power leakage-report signoff-tile-leakage signoff-top-leakage

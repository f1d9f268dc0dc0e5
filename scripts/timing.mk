# Flat timing and the specification's other targets

.PHONY: flat-timing flat-estimate check-targets

# Flat timing of the whole core, one session for each corner and mode. The
# timer is OpenSTA, because OpenROAD's hierarchical link leaves the nets
# that cross a partition pin without parasitics. OpenROAD estimates the
# placed levels' wires (PARASITICS=placement) until sign-off has extracted them.
FLAT_BUILD ?= $(BUILD)/flat
FLAT_CORNERS ?= ss ff tt
FLAT_MODES ?= func shift
PARASITICS ?= spef
STA ?= sta
OPENROAD ?= openroad
SIGNOFF_OUT_TOP ?= $(BUILD)/signoff/psc_top
SIGNOFF_OUT_SLICE ?= $(BUILD)/signoff/psc_slice
SIGNOFF_OUT_SWITCH ?= $(BUILD)/signoff/psc_switch
PLACED_TOP ?= $(BUILD)/psc_top
PLACED_SLICE ?= $(BUILD)/psc_slice
PLACED_SWITCH ?= $(BUILD)/psc_switch
flat_environment = FLAT_BUILD=$(FLAT_BUILD) PARASITICS=$(PARASITICS) \
	SIGNOFF_OUT_TOP=$(SIGNOFF_OUT_TOP) SIGNOFF_OUT_SLICE=$(SIGNOFF_OUT_SLICE) SIGNOFF_OUT_SWITCH=$(SIGNOFF_OUT_SWITCH) \
	PLACED_TOP=$(PLACED_TOP) PLACED_SLICE=$(PLACED_SLICE) PLACED_SWITCH=$(PLACED_SWITCH)
flat_estimates = $(if $(filter placement,$(PARASITICS)),$(foreach level,$(LEVELS),$(FLAT_BUILD)/estimate/$(level).spef))

flat-timing: $(flat_estimates)
	mkdir -p $(FLAT_BUILD)
	failed=0; \
	for corner in $(FLAT_CORNERS); do \
		for mode in $(FLAT_MODES); do \
			CORNER=$$corner MODE=$$mode $(flat_environment) $(STA) -no_init -exit -threads $(THREADS) \
				scripts/flat_timing.tcl 2>&1 | tee $(FLAT_BUILD)/$${corner}_$$mode.log | awk '/^flat_timing: /' \
				|| failed=1; \
		done; \
	done; \
	exit $$failed

# Wires of each placed level, from the placement as it stands. The script
# names any input that is missing.
flat-estimate: $(foreach level,$(LEVELS),$(FLAT_BUILD)/estimate/$(level).spef)

$(FLAT_BUILD)/estimate/%.spef: scripts/flat_timing.tcl
	mkdir -p $(@D)
	ESTIMATE=$* $(flat_environment) PARASITICS=placement $(OPENROAD) -no_init -exit -threads $(THREADS) \
		scripts/flat_timing.tcl 2>&1 | tee $(@D)/$*.log | awk '/^flat_timing: /'

# The top's placement is read with the partitions' abstracts
$(FLAT_BUILD)/estimate/psc_top.spef: $(wildcard $(PLACED_TOP)/3_place.def $(PLACED_SLICE)/views/psc_slice.lef \
	$(PLACED_SWITCH)/views/psc_switch.lef)
$(FLAT_BUILD)/estimate/psc_slice.spef: $(wildcard $(PLACED_SLICE)/3_place.def)
$(FLAT_BUILD)/estimate/psc_switch.spef: $(wildcard $(PLACED_SWITCH)/3_place.def)

# SLVT share on the final layouts and the uncontended latency of the bench
TARGET_STAGE ?= 6_final
LATENCY_LOG ?= $(BUILD)/bench/run/logs/test=latency.log

check-targets:
	python3 scripts/check_targets.py --top $(BUILD)/psc_top/$(TARGET_STAGE).def \
		$(foreach level,$(PARTITIONS),--partition $(BUILD)/$(level)/$(TARGET_STAGE).def) \
		--latency-log $(LATENCY_LOG)

# Itapua-PSC build

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

BUILD := build
PARTITIONS := psc_slice psc_switch
LEVELS := $(PARTITIONS) psc_top
export THREADS

# Sources, as each level's design description lists them
design_files = $(shell python3 -c 'import json, glob; d = json.load(open("designs/$(1).json")); print(" ".join(f for p in d["files"] for f in sorted(glob.glob(p))))')
RTL := $(call design_files,psc_top)

# Each layout step reads the level and its build folder from the environment
layout_environment = LEVEL=$(1) BUILD=$(BUILD)/$(1)

.PHONY: all synth equivalence floorplan place cts route final views handoff bench lockstep \
	signoff-early check-floorplan ci signoff clean
all: handoff

# Synthesis, each partition alone and the top with the partitions as black boxes
synth: $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth.v)

$(BUILD)/%/synth.v: designs/%.json constraints/%.func.sdc tools/synth.tcl $(RTL)
	mkdir -p $(@D)
	@echo "synthesis of $*"
	$(call SYNTHESIZE,$*,$(@D),$(call design_files,$*))
	cat $(@D)/synth_counts.txt

# Equivalence of each synthesized partition with its RTL
equivalence: $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/synth.equivalent)

$(BUILD)/%/synth.equivalent: $(BUILD)/%/synth.v
	$(call EQUIVALENCE,$*,$(BUILD)/$*,$(BUILD)/$*/synth.v,$(call design_files,$*))
	touch $@

# Equivalence of the placed netlist, scan held off
$(BUILD)/%/place.equivalent: $(BUILD)/%/3_place.odb
	$(call EQUIVALENCE,$*,$(BUILD)/$*,$(BUILD)/$*/3_place.v,$(call design_files,$*))
	touch $@

# Layout, one step a target, run by the router on the scripts in flow/
floorplan: $(foreach level,$(LEVELS),$(BUILD)/$(level)/2_floorplan.odb)
place: $(foreach level,$(LEVELS),$(BUILD)/$(level)/3_place.odb)
cts: $(foreach level,$(LEVELS),$(BUILD)/$(level)/4_cts.odb)
route: $(foreach level,$(LEVELS),$(BUILD)/$(level)/5_route.odb)
final: $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_final.odb)

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/synth.v flow/floorplan.tcl constraints/%.func.sdc
	$(call layout_environment,$*) $(call LAYOUT,flow/floorplan.tcl,$(@D)/2_floorplan.log)

$(BUILD)/%/3_place.odb: $(BUILD)/%/2_floorplan.odb flow/place.tcl
	$(call layout_environment,$*) $(call LAYOUT,flow/place.tcl,$(@D)/3_place.log)

$(BUILD)/%/4_cts.odb: $(BUILD)/%/3_place.odb flow/cts.tcl
	$(call layout_environment,$*) $(call LAYOUT,flow/cts.tcl,$(@D)/4_cts.log)

$(BUILD)/%/5_route.odb: $(BUILD)/%/4_cts.odb flow/route.tcl
	$(call layout_environment,$*) $(call LAYOUT,flow/route.tcl,$(@D)/5_route.log)

$(BUILD)/%/6_final.odb: $(BUILD)/%/5_route.odb flow/final.tcl
	$(call layout_environment,$*) $(call LAYOUT,flow/final.tcl,$(@D)/6_final.log)

# The top is floorplanned around the partitions' abstracts and timing views
$(BUILD)/psc_top/2_floorplan.odb: $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/views/done)

# Abstract and timing views of a routed partition, one session for each corner
views: $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/views/done)

$(BUILD)/%/views/done: $(BUILD)/%/6_final.odb flow/views.tcl
	for corner in ss tt ff; do \
		CORNERS=$$corner VIEW_STAGE=6_final $(call layout_environment,$*) $(call LAYOUT,flow/views.tcl,$(BUILD)/$*/views_$$corner.log); \
	done
	touch $@

# Hand-off views of every level: GDS, LEF, Liberty, netlist, SPEF, SDC
handoff: $(foreach level,$(LEVELS),$(BUILD)/$(level)/handoff/done)

$(BUILD)/%/handoff/done: $(BUILD)/%/6_final.odb flow/handoff.tcl
	$(call layout_environment,$*) $(call LAYOUT,flow/handoff.tcl,$(@D).log)
	touch $@

# Checks of the placed design that the continuous integration holds it to
$(BUILD)/%/place.checked: $(BUILD)/%/3_place.odb scripts/check_placed.tcl
	$(call layout_environment,$*) $(call LAYOUT,scripts/check_placed.tcl,$(@D)/place_checks.log)
	@if grep -E "STA-0(36[0-9]|35[0-9]).* not found" $(@D)/place_checks.log; then echo "constraints name objects that do not exist"; exit 1; fi
	touch $@

# Floorplan and scan targets of every placed level
check-floorplan: $(foreach level,$(LEVELS),$(BUILD)/$(level)/floorplan.checked)

$(BUILD)/%/floorplan.checked: $(BUILD)/%/3_place.odb scripts/check_floorplan.tcl
	$(call layout_environment,$*) $(call LAYOUT,scripts/check_floorplan.tcl,$(@D)/floorplan_checks.log)
	touch $@

# Testbench on the RTL, in the two-state simulator that sign-off also uses
bench:
	VERILATE="$(VERILATOR_COMMAND)" JOBS=$(THREADS) scripts/run_bench.sh

# Every egress in every cycle against the first accepted RTL, on the sustained workload
lockstep:
	VERILATE="$(VERILATOR_COMMAND)" JOBS=$(THREADS) scripts/lockstep.sh

# Sign-off checks that need no routing, on the placed database where there is one
signoff-early:
	for level in $(LEVELS); do \
		database=$(BUILD)/$$level/3_place.def; \
		[ -f $$database ] || database=$(BUILD)/$$level/synth.v; \
		signoff run signoff/$$level.toml --early $$database -j $(THREADS) --out $(BUILD)/signoff-early-$$level; \
	done

# Continuous integration, as the CI job runs it
ci:
	.ci/run

# Full sign-off of every level, partitions first
signoff: final views handoff
	for level in $(LEVELS); do signoff run signoff/$$level.toml -j $(THREADS); done

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level))

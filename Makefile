# Itapua-PSC build

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:
.SECONDARY:

BUILD := build
PARTITIONS := psc_slice psc_switch
export FLOW_HOME ?= /opt/orfs/flow
LEVELS := $(PARTITIONS) psc_top
export THREADS

# Sources, as each level's design description lists them
design_files = $(shell python3 -c 'import json, glob; d = json.load(open("designs/$(1).json")); print(" ".join(f for p in d["files"] for f in sorted(glob.glob(p))))')
RTL := $(call design_files,psc_top)

# Each layout step reads the level and its build folder from the environment
layout_environment = LEVEL=$(1) BUILD=$(BUILD)/$(1)

.PHONY: all synth equivalence floorplan place cts route final views handoff pictures bench lockstep \
	signoff-early check-floorplan ci signoff clean
all: handoff

# Synthesis, each partition alone and the top with the partitions as black boxes
synth: $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth.v)

$(BUILD)/%/synth.inputs: designs/%.json constraints/%.func.sdc tools/synth.tcl tools/tools.mk $$(call design_files,$$*) FORCE
	$(content_record)

$(BUILD)/%/synth.v: $(BUILD)/%/synth.inputs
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

# Record the content of a stage's inputs. The record is rewritten only when the
# content changes, so a stage reruns for new content and never for a new date
# (a fresh checkout or a touched file). Each make writes its own temporary
# record, since CI runs several makes over one build folder at once.
.PHONY: FORCE
FORCE:

define content_record
	@mkdir -p $(@D)
	@record=$@.new.$$$$; sha256sum $(sort $(filter-out FORCE,$^)) > $$record; \
	if cmp -s $$record $@; then rm -f $$record; else mv -f $$record $@; echo "inputs of $@ changed"; fi
endef

FLOW_COMMON := flow/common.tcl flow/memory_balance.tcl flow/arrangement.tcl flow/facing_pins.tcl flow/scan_swap.tcl flow/scan_stitch.tcl

# Scripts and settings of a level up to placement, of its clock tree, and
# of routing and after
early_scripts = $(filter-out flow/$(1)/cts_settings.tcl flow/$(1)/route_settings.tcl,$(wildcard flow/$(1)/*.tcl))
tree_scripts = $(call early_scripts,$(1)) flow/$(1)/cts_settings.tcl
late_scripts = $(call tree_scripts,$(1)) flow/$(1)/route_settings.tcl

# Layout, one step a target, run by the router on the scripts in flow/
floorplan: $(foreach level,$(LEVELS),$(BUILD)/$(level)/2_floorplan.odb)
place: $(foreach level,$(LEVELS),$(BUILD)/$(level)/3_place.odb)
cts: $(foreach level,$(LEVELS),$(BUILD)/$(level)/4_cts.odb)
route: $(foreach level,$(LEVELS),$(BUILD)/$(level)/5_eco.odb)
final: $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_final.gds)

$(BUILD)/%/2_floorplan.inputs: $(BUILD)/%/synth.v flow/floorplan.tcl $(FLOW_COMMON) $$(call early_scripts,$$*) constraints/%.func.sdc FORCE
	$(content_record)

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/2_floorplan.inputs
	$(call layout_environment,$*) $(call LAYOUT,flow/floorplan.tcl,$(@D)/2_floorplan.log)

$(BUILD)/%/3_place.inputs: $(BUILD)/%/2_floorplan.odb flow/place.tcl $(FLOW_COMMON) $$(call early_scripts,$$*) constraints/%.func.sdc FORCE
	$(content_record)

$(BUILD)/%/3_place.odb: $(BUILD)/%/3_place.inputs
	$(call layout_environment,$*) $(call LAYOUT,flow/place.tcl,$(@D)/3_place.log)

$(BUILD)/%/4_cts.inputs: $(BUILD)/%/3_place.odb flow/cts.tcl $(FLOW_COMMON) $$(call tree_scripts,$$*) constraints/%.func.sdc FORCE
	$(content_record)

$(BUILD)/%/4_cts.odb: $(BUILD)/%/4_cts.inputs
	$(call layout_environment,$*) $(call LAYOUT,flow/cts.tcl,$(@D)/4_cts.log)

$(BUILD)/%/5_route.inputs: $(BUILD)/%/4_cts.odb flow/route.tcl $(FLOW_COMMON) $$(call late_scripts,$$*) constraints/%.func.sdc tools/layout_hooks.tcl FORCE
	$(content_record)

$(BUILD)/%/5_route.odb: $(BUILD)/%/5_route.inputs
	$(call layout_environment,$*) $(call LAYOUT,flow/route.tcl,$(@D)/5_route.log)

$(BUILD)/%/5_eco.inputs: $(BUILD)/%/5_route.odb flow/eco.tcl $(FLOW_COMMON) $$(call late_scripts,$$*) constraints/%.func.sdc tools/layout_hooks.tcl FORCE
	$(content_record)

$(BUILD)/%/5_eco.odb: $(BUILD)/%/5_eco.inputs
	$(call layout_environment,$*) $(call LAYOUT,flow/eco.tcl,$(@D)/5_eco.log)

$(BUILD)/%/6_final.inputs: $(BUILD)/%/5_eco.odb flow/final.tcl flow/reroute.tcl tools/layout_hooks.tcl $(FLOW_COMMON) $$(call late_scripts,$$*) FORCE
	$(content_record)

$(BUILD)/%/6_final.odb: $(BUILD)/%/6_final.inputs
	$(call layout_environment,$*) $(call LAYOUT,flow/final.tcl,$(@D)/6_final.log)

$(BUILD)/%/6_final.def: $(BUILD)/%/6_final.odb
	test -f $@

# GDS of each level, with the cells' layouts merged in and the partitions'
# own GDS at the top. The memories have no layout and stay black boxes.
PLATFORM := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
gds_lefs = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach flavour,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(foreach memory,fakeram_256x128 fakeregfile_64x64 fakeregfile_32x46,$(PLATFORM)/lef/$(memory).lef)
gds_cells = $(foreach flavour,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
partition_layouts = $(if $(filter psc_top,$(1)),$(foreach level,$(PARTITIONS),$(BUILD)/$(level)/6_final.gds))
partition_abstracts = $(if $(filter psc_top,$(1)),$(foreach level,$(PARTITIONS),$(BUILD)/$(level)/views/$(level).lef))

$(BUILD)/%/6_final.gds: $(BUILD)/%/6_final.def flow/stream_gds.py $$(call partition_layouts,$$*)
	$(PYTHON_EXE) flow/stream_gds.py --def $< --top $* --tech $(PLATFORM)/KLayout/asap7.lyt \
		$(foreach lef,$(gds_lefs) $(call partition_abstracts,$*),--lef $(lef)) \
		$(foreach gds,$(gds_cells) $(call partition_layouts,$*),--gds $(gds)) \
		--empty fakeram --empty fakeregfile --out $@

# The slice and the top put their macros' pins on tracks
$(BUILD)/psc_slice/2_floorplan.inputs $(BUILD)/psc_top/2_floorplan.inputs: flow/tracks.tcl

# The switch core places its facing pins by its pin plan, and the top is floorplanned around
# the partitions' abstracts and timing views. Every later stage of the top times through the
# partitions' views too, so each is redone when they change.
$(foreach stage,2_floorplan 3_place 4_cts 5_route 5_eco 6_final,$(BUILD)/psc_top/$(stage).inputs): \
	$(foreach level,$(PARTITIONS),$(BUILD)/$(level)/views/done)

# Abstract and timing views of a partition, one session for each corner, from
# the routed database. The continuous integration, which routes nothing, takes
# them from the placed one (VIEW_STAGE=3_place).
VIEW_STAGE ?= 6_final
VIEW_CORNERS ?= ss tt ff
views: $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/views/done)

$(BUILD)/%/views/done: $(BUILD)/%/$(VIEW_STAGE).odb flow/views.tcl
	for corner in $(VIEW_CORNERS); do \
		CORNERS=$$corner VIEW_STAGE=$(VIEW_STAGE) $(call layout_environment,$*) $(call LAYOUT,flow/views.tcl,$(BUILD)/$*/views_$$corner.log); \
	done
	sha256sum $(@D)/*.lef $(@D)/*.lib > $@

# Abstract and timing views of the top, from its final layout and extraction
# with the partitions' views below it, one session for each corner
$(BUILD)/psc_top/views/done: $(BUILD)/psc_top/6_final.odb $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/views/done) flow/handoff.tcl
	rm -rf $(@D)
	mkdir -p $(@D)
	for corner in $(VIEW_CORNERS); do \
		CORNERS=$$corner VIEWS=$(@D) $(call layout_environment,psc_top) $(call LAYOUT,flow/handoff.tcl,$(BUILD)/psc_top/views_$$corner.log); \
	done
	sha256sum $(@D)/*.lef $(@D)/*.lib > $@

# Hand-off views of both revisions, one folder for each level under
# build/handoff/<revision>/<level>
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := ss tt ff
MODES := func shift

# Files of a level as pairs of source and name: level, GDS, views folder, and
# the build folder of its netlist and extraction. The kit has one extraction
# rules file, so the SPEF of every corner is the same extraction.
handoff_files = $(2)=$(1).gds $(3)/$(1).lef=$(1).lef $(4)/6_final.v=$(1).v \
	$(foreach corner,$(HANDOFF_CORNERS),$(3)/$(1).$(corner).lib=$(1).$(corner).lib $(4)/6_final.spef=$(1).$(corner).spef) \
	$(foreach mode,$(MODES),constraints/$(1).$(mode).sdc=$(1).$(mode).sdc)

# Copy a level's files into the target's folder. A file that is missing or
# empty stops the copy and leaves no folder.
define copy_handoff
	rm -rf $(@D)
	mkdir -p $(@D)
	@missing=0; \
	for pair in $(1); do \
		source=$${pair%%=*}; \
		if [ -s $$source ]; then \
			cp $$source $(@D)/$${pair##*=}; \
		else \
			echo "handoff: $$source is missing or empty"; \
			missing=$$((missing + 1)); \
		fi; \
	done; \
	if [ $$missing -gt 0 ]; then echo "handoff: $(@D) lacks $$missing of $(words $(1)) files"; rm -rf $(@D); exit 1; fi
	cd $(@D) && sha256sum $(foreach pair,$(1),$(lastword $(subst =, ,$(pair)))) > $(@F).new
	mv $@.new $@
	@echo "handoff: $(@D), $(words $(1)) files"
endef

$(HANDOFF)/base/%/SHA256SUMS: $(BUILD)/%/6_final.gds $(BUILD)/%/views/done $(BUILD)/%/6_final.odb $(foreach mode,$(MODES),constraints/%.$(mode).sdc)
	$(call copy_handoff,$(call handoff_files,$*,$(BUILD)/$*/6_final.gds,$(BUILD)/$*/views,$(BUILD)/$*))

handoff: $(foreach level,$(LEVELS),$(HANDOFF)/base/$(level)/SHA256SUMS)

# Layout picture of each level from its GDS
PICTURES := $(foreach level,$(LEVELS),$(BUILD)/$(level)/$(level).png)
pictures: $(PICTURES)

$(PICTURES): $(BUILD)/%.png: $(BUILD)/$$(*D)/6_final.gds scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $< $(*D) $@ --threads $(THREADS)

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

# Testbench on the RTL, in the two-state simulator that sign-off also uses, then the
# control unit's own testbench. Both always run, and either failing fails the target.
bench:
	status=0; \
	VERILATE="$(VERILATOR_COMMAND)" JOBS=$(THREADS) scripts/run_bench.sh || status=1; \
	VERILATE="$(VERILATOR_COMMAND)" JOBS=$(THREADS) scripts/run_unit.sh control_tb || status=1; \
	exit $$status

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

# Full sign-off of every level, partitions first, then of the ECO revision
signoff: final views eco
	for level in $(LEVELS) $(ECO_LEVELS); do signoff run signoff/$$level.toml -j $(THREADS); done

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)) $(HANDOFF)

# The project's own scan shift and reset checks
include scripts/checks.mk

# Flat timing across the hierarchy and the targets that sign-off does not measure
include scripts/timing.mk

# The functional ECO revision
include eco/eco.mk

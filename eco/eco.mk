# Functional ECO revision

# The ECO revision's RTL and testbench are the frozen sources with the patches
# in eco/ applied. The design descriptions of the revision name this copy, so
# it stays under build/ whatever BUILD is.
ECO_SOURCES := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_LEVELS := psc_slice_eco psc_top_eco
ECO_BASE ?= $(BUILD)/psc_slice/6_final.odb
ECO_SLICE := $(BUILD)/psc_slice_eco
ECO_TOP := $(BUILD)/psc_top_eco

.PHONY: eco eco-sources bench-eco eco-synth eco-equivalence eco-changes eco-handoff
eco: eco-handoff eco-equivalence eco-changes

# Copy the sources and apply the patches
eco-sources: $(ECO_SOURCES)/applied

$(ECO_SOURCES)/applied: $(ECO_PATCHES) $(shell find rtl tb -type f)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl tb $(@D)
	for patch in $(ECO_PATCHES); do echo "eco: applying $$patch"; patch -p1 -s -d $(@D) < $$patch; done
	touch $@

# Testbench on the patched RTL
bench-eco: $(ECO_SOURCES)/applied
	VERILATE="$(VERILATOR_COMMAND)" JOBS=$(THREADS) BENCH_DESIGN=designs/psc_top_eco.json \
		BENCH_BUILD=$(BUILD)/bench-eco/run scripts/run_bench.sh

# Synthesis of the patched slice. Layout never reads it, because the ECO is
# made on the routed base. It is the reference of the equivalence proof and of
# sign-off.
eco-synth: $(ECO_SLICE)/synth.v

$(ECO_SLICE)/synth.v: $(ECO_SOURCES)/applied designs/psc_slice_eco.json constraints/psc_slice.func.sdc tools/synth.tcl tools/tools.mk
	mkdir -p $(@D)
	@echo "synthesis of psc_slice, ECO revision"
	$(call SYNTHESIZE,psc_slice,$(@D),$(call design_files,psc_slice_eco))
	cat $(@D)/synth_counts.txt

# Swap the ties of the rank tables in the routed base and route their nets
$(ECO_SLICE)/6_final.odb: $(ECO_BASE) flow/eco_functional.tcl flow/reroute.tcl tools/layout_hooks.tcl $(FLOW_COMMON) $(call late_scripts,psc_slice) constraints/psc_slice.func.sdc
	mkdir -p $(@D)
	BASE=$(ECO_BASE) LEVEL=psc_slice BUILD=$(@D) $(call LAYOUT,flow/eco_functional.tcl,$(@D)/6_final.log)

# Cells added and moved against the base
eco-changes: $(ECO_SLICE)/eco_changes.txt

$(ECO_SLICE)/eco_changes.txt: $(ECO_BASE:.odb=.def) $(ECO_SLICE)/6_final.def scripts/eco_changes.py
	scripts/eco_changes.py $(ECO_BASE:.odb=.def) $(ECO_SLICE)/6_final.def > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

# Equivalence of the ECO layout's netlist with the patched RTL
eco-equivalence: $(ECO_SLICE)/6_final.equivalent

$(ECO_SLICE)/6_final.equivalent: $(ECO_SLICE)/6_final.odb $(ECO_SLICE)/synth.v
	$(call EQUIVALENCE,psc_slice,$(ECO_SLICE),$(ECO_SLICE)/6_final.v,$(call design_files,psc_slice_eco))
	touch $@

# GDS and views of the ECO slice, under the slice's own cell name
$(ECO_SLICE)/6_final.gds: $(ECO_SLICE)/6_final.def flow/stream_gds.py
	$(PYTHON_EXE) flow/stream_gds.py --def $< --top psc_slice --tech $(PLATFORM)/KLayout/asap7.lyt \
		$(foreach lef,$(gds_lefs),--lef $(lef)) $(foreach gds,$(gds_cells),--gds $(gds)) \
		--empty fakeram --empty fakeregfile --out $@

$(ECO_SLICE)/views/done: $(ECO_SLICE)/6_final.odb flow/views.tcl
	for corner in $(VIEW_CORNERS); do \
		CORNERS=$$corner VIEW_STAGE=6_final LEVEL=psc_slice BUILD=$(ECO_SLICE) \
			$(call LAYOUT,flow/views.tcl,$(ECO_SLICE)/views_$$corner.log); \
	done
	sha256sum $(@D)/*.lef $(@D)/*.lib > $@

# The top is frozen. Its ECO revision is the base layout with the ECO slices
# merged into its GDS.
eco_partition_layouts := $(ECO_SLICE)/6_final.gds $(BUILD)/psc_switch/6_final.gds
eco_partition_abstracts := $(ECO_SLICE)/views/psc_slice.lef $(BUILD)/psc_switch/views/psc_switch.lef

# The ECO top's database is a copy of the base top's, so that its sign-off
# can compare it with the base layout it must keep
$(ECO_TOP)/6_final.def: $(BUILD)/psc_top/6_final.def
	mkdir -p $(@D)
	cp $< $@

$(ECO_TOP)/6_final.odb: $(BUILD)/psc_top/6_final.odb
	mkdir -p $(@D)
	cp $< $@

$(ECO_TOP)/6_final.gds: $(ECO_TOP)/6_final.def $(ECO_TOP)/6_final.odb flow/stream_gds.py $(eco_partition_layouts) $(ECO_SLICE)/views/done \
	$(BUILD)/psc_switch/views/done
	mkdir -p $(@D)
	$(PYTHON_EXE) flow/stream_gds.py --def $< --top psc_top --tech $(PLATFORM)/KLayout/asap7.lyt \
		$(foreach lef,$(gds_lefs) $(eco_partition_abstracts),--lef $(lef)) \
		$(foreach gds,$(gds_cells) $(eco_partition_layouts),--gds $(gds)) \
		--empty fakeram --empty fakeregfile --out $@

# Abstract and timing views of the ECO top. Its layout, netlist and extraction
# are the base top's, and only the slices below it take their ECO views.
$(ECO_TOP)/views/done: $(BUILD)/psc_top/6_final.odb $(ECO_SLICE)/views/done $(BUILD)/psc_switch/views/done flow/handoff.tcl
	rm -rf $(@D)
	mkdir -p $(@D)
	for corner in $(VIEW_CORNERS); do \
		CORNERS=$$corner VIEWS=$(@D) PARTITION_VIEWS="$(ECO_SLICE)/views $(BUILD)/psc_switch/views" $(call layout_environment,psc_top) \
			$(call LAYOUT,flow/handoff.tcl,$(ECO_TOP)/views_$$corner.log); \
	done
	sha256sum $(@D)/*.lef $(@D)/*.lib > $@

# Views of the ECO revision for sign-off
eco-handoff: $(ECO_SOURCES)/applied $(ECO_SLICE)/synth.v $(ECO_SLICE)/6_final.gds $(ECO_SLICE)/views/done $(ECO_TOP)/6_final.gds

# Hand-off files of the ECO revision. The switch core is the same in both
# revisions and is handed off with the base.
$(HANDOFF)/eco/psc_slice/SHA256SUMS: $(ECO_SLICE)/6_final.gds $(ECO_SLICE)/views/done $(ECO_SLICE)/6_final.odb \
	$(foreach mode,$(MODES),constraints/psc_slice.$(mode).sdc)
	$(call copy_handoff,$(call handoff_files,psc_slice,$(ECO_SLICE)/6_final.gds,$(ECO_SLICE)/views,$(ECO_SLICE)))

$(HANDOFF)/eco/psc_top/SHA256SUMS: $(ECO_TOP)/6_final.gds $(ECO_TOP)/views/done $(BUILD)/psc_top/6_final.odb \
	$(foreach mode,$(MODES),constraints/psc_top.$(mode).sdc)
	$(call copy_handoff,$(call handoff_files,psc_top,$(ECO_TOP)/6_final.gds,$(ECO_TOP)/views,$(BUILD)/psc_top))

handoff: $(HANDOFF)/eco/psc_slice/SHA256SUMS $(HANDOFF)/eco/psc_top/SHA256SUMS

.PHONY: clean-eco
clean: clean-eco
clean-eco:
	rm -rf $(ECO_SOURCES) $(ECO_SLICE) $(ECO_TOP)

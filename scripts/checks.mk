# Scan shift and reset checks

# Netlists of the scan shift, by stage. SCAN_FALLBACK names a stage to take
# for a level that has no SCAN_STAGE netlist yet, and SCAN_NETLISTS names
# netlists of its own (LEVEL=PATH, also for the partitions under the top).
SCAN_STAGE ?= 6_final
SCAN_FALLBACK ?=
SCAN_NETLISTS ?=
SCAN_LEVELS ?= psc_slice psc_switch psc_top

# Design description of the RTL for the reset check, such as a patched copy
RESET_X_DESIGN ?= designs/psc_top.json

.PHONY: scan-shift reset-x

# Shift through every chain of every level, in four states
scan-shift:
	FOUR_STATE_SIM="$(FOUR_STATE_SIMULATOR)" scripts/scan_shift.sh --stage $(SCAN_STAGE) --build $(BUILD)/scan-shift --layout $(BUILD) \
		$(if $(SCAN_FALLBACK),--fallback $(SCAN_FALLBACK)) \
		$(foreach netlist,$(SCAN_NETLISTS),--netlist $(netlist)) $(SCAN_LEVELS)

# No control output unknown after reset, on the RTL in four states
reset-x:
	FOUR_STATE_SIM="$(FOUR_STATE_SIMULATOR)" scripts/reset_x.sh --design $(RESET_X_DESIGN) --build $(BUILD)/reset-x

# Static drop of the top with each partition's current spread along its
# supply straps, on the sign-off run's power of each instance and each
# partition's power from its own run. DROP_SEGMENT=0
# reads the partitions' abstracts as they are, the model that sign-off judges.
# The limit is the top's, from its locked limits.
DROP_SEGMENT ?= 5.4
DROP_POWER ?= $(BUILD)/signoff/psc_top/power/instances.tsv
DROP_TOP ?= $(BUILD)/psc_top
DROP_PARTITIONS ?= $(BUILD)/psc_slice $(BUILD)/psc_switch
DROP_LIMIT := $(shell python3 -c "import tomllib; print(tomllib.load(open('signoff/psc_top.limits.toml', 'rb'))['limits']['ir_drop_pct'])")

.PHONY: distributed-drop
distributed-drop:
	$(PYTHON_EXE) scripts/distributed_drop.py --def $(DROP_TOP)/6_final.def \
		$(foreach lef,$(filter-out $(PLATFORM)/lef/fakeram% $(PLATFORM)/lef/fakeregfile%,$(gds_lefs)),--lef $(lef)) \
		$(foreach level,$(DROP_PARTITIONS),--block-lef $(level)/views/$(notdir $(level)).lef) \
		--instances $(DROP_POWER) \
		$(foreach level,$(DROP_PARTITIONS),--block-power $(notdir $(level))=$(BUILD)/signoff/$(notdir $(level))/report.json) --rc $(PLATFORM)/setRC.tcl --limit $(DROP_LIMIT) --segment $(DROP_SEGMENT) \
		--work $(BUILD)/distributed-drop-$(DROP_SEGMENT)

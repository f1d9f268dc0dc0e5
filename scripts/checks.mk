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

# Tool commands

THREADS ?= 4
VTS ?= R L

# Synthesis: level, output folder, sources
SYNTHESIZE = gatesyn --run-record $(2)/synth_record.json tools/synth.tcl $(1) $(2) $(THREADS) "$(VTS)" $(3) > $(2)/synth.log 2>&1

# Layout: script, log file, with only the script's progress lines and errors on the console
LAYOUT = laypnr -exit -no_init -no_splash -threads $(THREADS) -log $(2) $(1) | awk '/^[a-z_]+: |ERROR|Error/'

# Two-state simulation, taking Verilator's options
VERILATOR_COMMAND = poppy verilate

# Equivalence of a netlist with its RTL: level, build folder, netlist, sources
EQUIVALENCE = tools/equivalence.sh $(1) $(2) $(3) $(THREADS) "$(VTS)" $(4)

# Four-state simulation, for the scan shift and reset checks
FOUR_STATE_SIMULATOR = poppy sim -nospecify --threads $(THREADS) --build-threads $(THREADS)

# Tool programs and the rules that run them, included by the top Makefile

SYNTH = gatesyn
PNR = laypnr
PNR_RUN = $(PNR) -no_init -no_splash -exit
SIM = poppy
EQUIV = eqcheck

# Slow-corner libraries
# The SEQ group comes first because the first file sets the units (ps, fF).
# The macros come last, as their files are in ns and pF.
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_CELL_LIBS = $(foreach group,SEQ INVBUF SIMPLE AO OA,\
  $(foreach flavour,LVT SLVT,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*)))
MACRO_LIBS = $(foreach macro,$(MACRO_MASTERS),$(ASAP7_LIB_DIR)/$(macro).lib)
SLOW_LIBERTY = $(SLOW_CELL_LIBS) $(MACRO_LIBS)
export SLOW_LIBERTY

# Fast-corner libraries, for hold from the clock tree on
FAST_CELL_LIBS = $(foreach group,SEQ INVBUF SIMPLE AO OA,\
  $(foreach flavour,LVT SLVT,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)_FF_nldm_*.lib*)))
FAST_LIBERTY = $(FAST_CELL_LIBS) $(MACRO_LIBS)
export FAST_LIBERTY

# Synthesis
# The Makefile gives the part's top, sources and build folder.
SYNTH_DIR = $(BUILD_ROOT)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
SYNTH_DESIGN = SYNTH_TOP=$(TOP) SYNTH_SOURCES="$(RTL_FILES)"
SYNTH_SDC = $(SYNTH_DIR)/constraints/func.sdc

$(SYNTH_NETLIST): tools/synth.tcl $(RTL_FILES) $(wildcard constraints/*.sdc)
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	cp -r constraints $(SYNTH_DIR)/constraints
	$(SYNTH_DESIGN) $(SYNTH) tools/synth.tcl $(SYNTH_DIR) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E 'FLOW-04[0-2]|PROOF-001' $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/summary.txt

$(SYNTH_SDC): $(SYNTH_NETLIST)

.PHONY: synth synth-timing equivalence units
synth: $(SYNTH_NETLIST)

# Cells by unit
# The same synthesis with every module kept, optimised across the borders,
# counted by scripts/unit_cells.py.
UNITS_DIR = $(BUILD_ROOT)/units

$(UNITS_DIR)/units.rst: tools/synth.tcl scripts/unit_cells.py $(RTL_FILES) $(wildcard constraints/*.sdc)
	rm -rf $(UNITS_DIR)
	mkdir -p $(UNITS_DIR)
	$(SYNTH_DESIGN) $(SYNTH) tools/synth.tcl $(UNITS_DIR) units > $(UNITS_DIR)/synth.log 2>&1 || (tail -20 $(UNITS_DIR)/synth.log; exit 1)
	python3 scripts/unit_cells.py $(UNITS_DIR)/$(TOP).v $(TOP) $(SLOW_LIBERTY) > $@.new
	mv $@.new $@
	cat $@

units: $(UNITS_DIR)/units.rst

# Timing after synthesis
# Ideal clocks and no wires, so the figures are only a first look.
synth-timing: $(SYNTH_NETLIST)
	for mode in func mbist shift; do \
	  MODE=$$mode NETLIST=$(SYNTH_NETLIST) SYNTH_TOP=$(TOP) REPORT=$(SYNTH_DIR)/timing_$$mode.txt \
	    $(PNR_RUN) -log $(SYNTH_DIR)/timing_$$mode.log tools/synth_timing.tcl > /dev/null || exit 1; \
	  if grep -E 'STA-0363|not found' $(SYNTH_DIR)/timing_$$mode.log; then exit 1; fi; \
	  if [ -s $(SYNTH_DIR)/timing_$$mode.txt.setup ]; then cat $(SYNTH_DIR)/timing_$$mode.txt.setup; exit 1; fi; \
	  head -24 $(SYNTH_DIR)/timing_$$mode.txt; \
	done

# Equivalence with the RTL
# make equivalence NETLIST=FILE proves another netlist of the flow, such as the
# one after scan stitching.
equivalence: NETLIST ?= $(SYNTH_NETLIST)
equivalence: $(SYNTH_NETLIST)
	SYNTH=$(SYNTH) EQUIV=$(EQUIV) tools/eqcheck.sh $(TOP) $(NETLIST) $(SYNTH_DIR)/stages $(SYNTH_DIR)/eqcheck/$(notdir $(patsubst %/,%,$(dir $(NETLIST)))) $(RTL_FILES)

# Layout hooks
# Options that only laypnr has, kept out of the layout scripts
export PNR_CTS_HOOK = tools/pnr_cts.tcl
export PNR_FIX_HOOK = tools/pnr_hold.tcl
export PNR_REPAIR_HOOK = tools/pnr_repair.tcl
export PNR_VIEWS_HOOK = tools/pnr_views.tcl

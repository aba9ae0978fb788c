# ECO 2: the revision register as a metal-only change of Release 1.4's
# routed database, included by the top Makefile

# A make in the ECO's folder (ECO2_MAKE below) leaves these rules out, as
# they would take that folder for Release 1.4's.
ifndef ECO_NESTED

ECO2_DIR = build/eco2
ECO2_SOURCE = $(ECO2_DIR)/src
ECO2_FLOW_DIR = $(ECO2_DIR)/flow
ECO2_PATCH = eco/eco2.patch
ECO2_CONFIG = signoff/troyes_mje_eco2.toml
ECO2_RTL_FILES = $(addprefix $(ECO2_SOURCE)/,$(RTL_FILES))
ECO2_SYNTH_DIR = $(ECO2_DIR)/synth
ECO2_SYNTH_NETLIST = $(ECO2_SYNTH_DIR)/troyes_mje.v

.PHONY: eco2-source eco2-synth eco2-table eco2-table-check eco2-layout eco2-model-test eco2-function eco2-signoff

# Patched copy of the sources
# The copy holds everything that the patch may touch, and the constraints
# that synthesis reads beside the RTL.
ECO2_SOURCE_STAMP = $(ECO2_SOURCE)/.patched
$(ECO2_SOURCE_STAMP): $(ECO2_PATCH) $(RTL_FILES) $(wildcard model/*.py tb/*.sv constraints/*.sdc)
	rm -rf $(ECO2_SOURCE)
	mkdir -p $(ECO2_SOURCE)
	cp -r rtl model tb constraints $(ECO2_SOURCE)/
	rm -rf $(ECO2_SOURCE)/model/__pycache__ $(ECO2_SOURCE)/model/.pytest_cache
	patch -p1 -s -d $(ECO2_SOURCE) --no-backup-if-mismatch < $(ECO2_PATCH)
	touch $@

eco2-source: $(ECO2_SOURCE_STAMP)

# Gate-level change
# The plan's tables give each spare gate's pins and the nets that they join.
# The script checks them against Release 1.4's final netlist and writes the
# odb edit, the edited netlist, the nets whose pins change and the distances.
ECO2_GATES = eco/eco2_gates.tsv eco/eco2_splits.tsv
ECO2_TABLE = $(ECO2_FLOW_DIR)/table
ECO2_EDIT = python3 scripts/eco2_edit.py --liberty $(SLOW_CELL_LIBS)
$(ECO2_TABLE)/edit.tcl: scripts/eco2_edit.py $(ECO2_GATES) $(FLOW_DIR)/final.stamp
	@mkdir -p $(ECO2_TABLE)
	$(ECO2_EDIT) --gates eco/eco2_gates.tsv --splits eco/eco2_splits.tsv \
	  --netlist $(FLOW_DIR)/final.v --def $(FLOW_DIR)/final.def --tcl $@.new --verilog $(ECO2_TABLE)/edited.v \
	  --nets $(ECO2_TABLE)/nets.txt --spares $(ECO2_TABLE)/spares.tsv --report $(ECO2_TABLE)/distances.tsv
	mv $@.new $@

eco2-table: $(ECO2_TABLE)/edit.tcl

# Function checks of the patched design
eco2-model-test: $(ECO2_SOURCE_STAMP)
	python3 -m pytest -q -p no:cacheprovider $(ECO2_SOURCE)/model

eco2-function: $(ECO2_SOURCE_STAMP)
	$(SIGNOFF) run $(ECO2_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/eco2_function

# Synthesis and equivalence of the patched copy
include tools/eco2.mk

endif

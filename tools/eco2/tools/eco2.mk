# Synthesis and equivalence rules of ECO 2, included by eco/eco2.mk

# The release script runs in the patched copy, whose rtl/ and constraints/
# it reads.
$(ECO2_SYNTH_NETLIST): tools/synth.tcl $(ECO2_SOURCE_STAMP)
	rm -rf $(ECO2_SYNTH_DIR)
	mkdir -p $(ECO2_SYNTH_DIR)
	cd $(ECO2_SOURCE) && $(SYNTH) $(CURDIR)/tools/synth.tcl $(CURDIR)/$(ECO2_SYNTH_DIR) > $(CURDIR)/$(ECO2_SYNTH_DIR)/synth.log 2>&1 \
	  || (tail -20 $(CURDIR)/$(ECO2_SYNTH_DIR)/synth.log; exit 1)
	grep -E 'FLOW-04[0-2]|PROOF-001' $(ECO2_SYNTH_DIR)/synth.log
	cat $(ECO2_SYNTH_DIR)/summary.txt

eco2-synth: $(ECO2_SYNTH_NETLIST)

# The table's edited netlist against the patched RTL, ahead of any layout
# step, and the ECO's final netlist after them
.PHONY: eco2-equivalence
eco2-table-check: $(ECO2_TABLE)/edit.tcl $(ECO2_SYNTH_NETLIST)
	SYNTH=$(SYNTH) EQUIV=$(EQUIV) tools/eqcheck.sh $(ECO2_TABLE)/edited.v $(ECO2_SYNTH_DIR)/stages \
	  $(ECO2_SYNTH_DIR)/eqcheck/table $(ECO2_RTL_FILES)

eco2-equivalence: $(ECO2_SYNTH_NETLIST)
	SYNTH=$(SYNTH) EQUIV=$(EQUIV) tools/eqcheck.sh $(ECO2_FLOW_DIR)/final.v $(ECO2_SYNTH_DIR)/stages \
	  $(ECO2_SYNTH_DIR)/eqcheck/final $(ECO2_RTL_FILES)

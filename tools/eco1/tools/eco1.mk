# Synthesis and equivalence rules of ECO 1, included by eco/eco1.mk

# The release script runs in the patched copy, whose rtl/ and constraints/
# it reads.
$(ECO_SYNTH_NETLIST): tools/synth.tcl $(ECO_SOURCE_STAMP)
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR)
	cd $(ECO_SOURCE) && $(SYNTH) $(CURDIR)/tools/synth.tcl $(CURDIR)/$(ECO_SYNTH_DIR) > $(CURDIR)/$(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || (tail -20 $(CURDIR)/$(ECO_SYNTH_DIR)/synth.log; exit 1)
	grep -E 'FLOW-04[0-2]|PROOF-001' $(ECO_SYNTH_DIR)/synth.log
	cat $(ECO_SYNTH_DIR)/summary.txt

eco1-synth: $(ECO_SYNTH_NETLIST)

.PHONY: eco1-equivalence
eco1-equivalence: $(ECO_SYNTH_NETLIST)
	SYNTH=$(SYNTH) EQUIV=$(EQUIV) tools/eqcheck.sh $(ECO_FLOW_DIR)/final.v $(ECO_SYNTH_DIR)/stages \
	  $(ECO_SYNTH_DIR)/eqcheck/final $(ECO_RTL_FILES)

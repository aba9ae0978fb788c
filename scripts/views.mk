# Timing model against flat timing, and the integration test on the views,
# included by the top Makefile after the hand-off views

.PHONY: model-check model-zero model-check-cases integration

MODEL_CHECK_DIR = $(FLOW_DIR)/model_check
INTEGRATION_DIR = $(FLOW_DIR)/integration
MODEL_CHECK_CORNERS = ss tt ff
INTEGRATION_CORNERS = ss ff
BLOCK_MODES = func shift

# Both parts share the views, and the flat side takes each part's clock from
# PORTS_GRADE. The parts run side by side, each in a shell of its own, and
# each part's failures are collected in a file of its own.
VIEWS_GRADES = 1000 800

# Comparison point (ps and fF): the slew at every input, clk too, and the load
# on every output. The model check allows each model's own interpolation bound
# plus the allowance (ps) for what the model differs by where interpolation
# adds nothing, and the integration test a fixed tolerance (ps). Both are
# derived in doc/integration.rst.
MODEL_CHECK_SLEW = 20
MODEL_CHECK_LOAD = 5
MODEL_ZERO_ALLOWANCE = 2.5
INTEGRATION_TOLERANCE = 6

# The wrapper's registers, the wire on each of its port nets (fF) and the
# slew of its clocks (ps)
INTEGRATION_REGISTER = DFFHQNx1_ASAP7_75t_L
INTEGRATION_WIRE = 4.4
INTEGRATION_CLOCK_SLEW = 20

VIEWS_TIMING_SCRIPTS = scripts/flat_ports.tcl scripts/block_timing.tcl scripts/block_wrapper.py
MODEL_CHECK_VIEWS = $(FLOW_DIR)/views_ff.stamp
# Flat timing runs in sign-off's timer, because the router's timer reads the
# budgets' reference pins differently. A session takes about two minutes, so
# one that runs ten minutes has hung.
BLOCK_SESSION = timeout 600 $(FLOW_PIN) $(OPENROAD) -no_init -no_splash -exit
FLAT_PORTS = $(BLOCK_SESSION) scripts/flat_ports.tcl

# $(call flat_clock,CORNER,MODE,BOUNDARY,SLEW,PREFIX): the block's clock
# facts at a corner and mode, which the session of the model takes over
flat_clock = { PORTS_CORNER=$(1) PORTS_MODE=$(2) PORTS_BOUNDARY=$(3) PORTS_CLOCK_SLEW=$(4) PORTS_CLOCK=$(5).clock \
  $(FLAT_PORTS) > $(5).clock.log 2>&1 || { grep -v '^ ' $(5).clock.log | tail -5; false; }; }

# $(call model_session,SCRIPT,PREFIX,SETTINGS)
model_session = { $(3) PORTS_CLOCK=$(2).clock PORTS_OTHER=$(2).pins \
  $(BLOCK_SESSION) $(1) > $(2).model.log 2>&1 || { grep -v '^ ' $(2).model.log | tail -5; false; }; }

# $(call flat_compare,CORNER,MODE,BOUNDARY,CHECK,SIDE,PREFIX,TOLERANCE): flat
# timing of the same ports, compared pin by pin, and the summary line
flat_compare = { PORTS_CORNER=$(1) PORTS_MODE=$(2) PORTS_BOUNDARY=$(3) PORTS_CHECK=$(4) PORTS_SIDE=$(5) \
  PORTS_OTHER=$(6).pins PORTS_REPORT=$(6).txt PORTS_TOLERANCE=$(7) $(FLAT_PORTS) > $(6).log 2>&1; \
  status=$$?; grep -E '^$(4)(:| )' $(6).log; \
  [ $$status -eq 0 ] || grep -q '^$(4) ' $(6).log || grep -v '^ ' $(6).log | tail -5; \
  [ $$status -eq 0 ]; }

# $(call model_check,CORNER,MODE,MODEL,PREFIX)
model_check = rm -f $(4).*; \
  $(call flat_clock,$(1),$(2),clock,$(MODEL_CHECK_SLEW),$(4)) && \
  $(call model_session,scripts/model_check.tcl,$(4),PORTS_MODE=$(2) MODEL_LIB=$(3) PORTS_SLEW=$(MODEL_CHECK_SLEW) \
    PORTS_LOAD=$(MODEL_CHECK_LOAD) PORTS_NETLIST=$(MODEL_CHECK_DIR)/$(TOP)_ports.v) && \
  $(call flat_compare,$(1),$(2),clock,model-check,model,$(4),$(MODEL_ZERO_ALLOWANCE))

# $(call integration,CORNER,MODE,PREFIX)
integration = rm -f $(3).*; \
  $(call flat_clock,$(1),$(2),budget,$(INTEGRATION_CLOCK_SLEW),$(3)) && \
  $(call model_session,scripts/integration.tcl,$(3),PORTS_CORNER=$(1) PORTS_MODE=$(2) \
    MODEL_LIB=$(VIEWS_DIR)/$(TOP)_$(1).lib PORTS_NETLIST=$(INTEGRATION_DIR)/$(TOP)_wrapper.v \
    WRAPPER_REGISTER=$(INTEGRATION_REGISTER) WRAPPER_WIRE=$(INTEGRATION_WIRE) \
    WRAPPER_CLOCK_SLEW=$(INTEGRATION_CLOCK_SLEW)) && \
  $(call flat_compare,$(1),$(2),budget,integration,wrapper,$(3),$(INTEGRATION_TOLERANCE))

$(MODEL_CHECK_DIR)/$(TOP)_ports.v: $(FLOW_DIR)/views_layout.stamp scripts/block_wrapper.py
	@mkdir -p $(MODEL_CHECK_DIR)
	python3 scripts/block_wrapper.py --lef $(VIEWS_DIR)/$(TOP).lef --macro $(TOP) --top $(TOP)_ports --clock clk --out $@

# Model check
# Every port's setup and hold, or clock-to-output, in the model against flat
# timing of the routed block with the views' parasitics, at each corner and
# mode. Each pair runs even where an earlier one failed.
model-check: $(MODEL_CHECK_VIEWS) $(MODEL_CHECK_DIR)/$(TOP)_ports.v scripts/model_check.tcl $(VIEWS_TIMING_SCRIPTS)
	@rm -f $(MODEL_CHECK_DIR)/failed_*; \
	for grade in $(VIEWS_GRADES); do \
	  ( export PORTS_GRADE=$$grade; \
	    for corner in $(MODEL_CHECK_CORNERS); do \
	      for mode in $(BLOCK_MODES); do \
	        { $(call model_check,$$corner,$$mode,$(VIEWS_DIR)/$(TOP)_$$corner.lib,$(MODEL_CHECK_DIR)/$${grade}_$${corner}_$$mode); } \
	          || echo "$$grade/$$corner/$$mode" >> $(MODEL_CHECK_DIR)/failed_$$grade; \
	      done; \
	    done ) & \
	done; \
	wait; \
	failed=$$(cat $(MODEL_CHECK_DIR)/failed_* 2> /dev/null | tr '\n' ' '); \
	if [ -n "$$failed" ]; then echo "model-check failed: $$failed"; exit 1; fi

# Zero-load difference
# At 0 ps of slew and 0.04 fF of load the model's tables are read at their
# first points, where interpolation adds nothing, so what is left is the
# model's own difference from flat timing. It must stay within
# MODEL_ZERO_ALLOWANCE, which the model check adds to its bound.
MODEL_ZERO_DIR = $(FLOW_DIR)/model_zero
model-zero: MODEL_CHECK_SLEW = 0
model-zero: MODEL_CHECK_LOAD = 0.04
model-zero: $(MODEL_CHECK_VIEWS) $(MODEL_CHECK_DIR)/$(TOP)_ports.v scripts/model_check.tcl $(VIEWS_TIMING_SCRIPTS)
	@mkdir -p $(MODEL_ZERO_DIR)
	@rm -f $(MODEL_ZERO_DIR)/failed_*; \
	for grade in $(VIEWS_GRADES); do \
	  ( export PORTS_GRADE=$$grade; \
	    for corner in $(MODEL_CHECK_CORNERS); do \
	      { $(call model_check,$$corner,func,$(VIEWS_DIR)/$(TOP)_$$corner.lib,$(MODEL_ZERO_DIR)/$${grade}_$$corner); } \
	        || echo "$$grade/$$corner" >> $(MODEL_ZERO_DIR)/failed_$$grade; \
	    done ) & \
	done; \
	wait; \
	failed=$$(cat $(MODEL_ZERO_DIR)/failed_* 2> /dev/null | tr '\n' ' '); \
	if [ -n "$$failed" ]; then echo "model-zero failed: $$failed"; exit 1; fi

# Each case edits a copy of the slow model, and the check must fail on it in
# the functional mode with the messages that the case names.
MODEL_CASES = $(wildcard tests/cases/model_*.sh)
model-check-cases: $(MODEL_CHECK_VIEWS) $(MODEL_CHECK_DIR)/$(TOP)_ports.v scripts/model_check.tcl $(VIEWS_TIMING_SCRIPTS) $(MODEL_CASES)
	@[ -n "$(MODEL_CASES)" ] || { echo "model-check-cases: no cases"; exit 1; }
	@for case in $(MODEL_CASES); do \
	  name=$$(basename $$case .sh); \
	  prefix=$(MODEL_CHECK_DIR)/$$name; \
	  sh $$case $(VIEWS_DIR)/$(TOP)_ss.lib $$prefix-model.lib || { echo "$$name: the case could not be applied"; exit 1; }; \
	  if cmp -s $(VIEWS_DIR)/$(TOP)_ss.lib $$prefix-model.lib; then echo "$$name: the case changed nothing"; exit 1; fi; \
	  if { $(call model_check,ss,func,$$prefix-model.lib,$$prefix); } > $$prefix-check.txt 2>&1; then \
	    echo "$$name: the check passed an edited model"; exit 1; \
	  fi; \
	  sed -n 's/^# expect: //p' $$case | { \
	    count=0; \
	    while read -r expected; do \
	      count=$$((count + 1)); \
	      grep -qF -- "$$expected" $$prefix.log || { echo "$$name: no '$$expected' in $$prefix.log"; exit 1; }; \
	    done; \
	    [ $$count -gt 0 ] || { echo "$$name: the case expects nothing"; exit 1; }; \
	  } || exit 1; \
	  echo "$$name: failed as expected: $$(grep -m1 ': FAIL' $$prefix.log)"; \
	done

# Integration test
# A register on every port of the block, read as its abstract and model, at
# SS and FF in both modes. Each port's slack must equal the block's own flat
# slack plus the part of its budget that the register and wire leave unused.
$(INTEGRATION_DIR)/$(TOP)_wrapper.v: $(FLOW_DIR)/views_layout.stamp scripts/block_wrapper.py
	@mkdir -p $(INTEGRATION_DIR)
	python3 scripts/block_wrapper.py --lef $(VIEWS_DIR)/$(TOP).lef --macro $(TOP) --top $(TOP)_wrapper --clock clk \
	  --register $(INTEGRATION_REGISTER) --out $@

integration: $(MODEL_CHECK_VIEWS) $(INTEGRATION_DIR)/$(TOP)_wrapper.v scripts/integration.tcl $(VIEWS_TIMING_SCRIPTS)
	@rm -f $(INTEGRATION_DIR)/failed_*; \
	for grade in $(VIEWS_GRADES); do \
	  ( export PORTS_GRADE=$$grade; \
	    for corner in $(INTEGRATION_CORNERS); do \
	      for mode in $(BLOCK_MODES); do \
	        { $(call integration,$$corner,$$mode,$(INTEGRATION_DIR)/$${grade}_$${corner}_$$mode); } \
	          || echo "$$grade/$$corner/$$mode" >> $(INTEGRATION_DIR)/failed_$$grade; \
	      done; \
	    done ) & \
	done; \
	wait; \
	failed=$$(cat $(INTEGRATION_DIR)/failed_* 2> /dev/null | tr '\n' ' '); \
	if [ -n "$$failed" ]; then echo "integration failed: $$failed"; exit 1; fi

# Project checks beside the sign-off command, included by the top Makefile
# after tools/sim.mk

CHECK_DIR = $(BUILD_ROOT)/checks
CHECK_NETLIST ?= $(FLOW_DIR)/placed.v
CHECK_DEF ?= $(FLOW_DIR)/placed.def
CHECK_CHAINS ?= $(FLOW_DIR)/scan_chains.map

# Design facts
CHECK_TOP = $(TOP)
CHECK_CLOCK = clk
CHECK_RESET = rst_n
CHECK_SCAN_ENABLE = scan_en
CHECK_CONTROLS = bdict_ready,pdict_ready,probe_ready,result_valid
CHECK_IDLE_HIGH = result_ready
RESET_CYCLES = 1
FUNCTION_PERIOD_NS = 1.0
SHIFT_PERIOD_NS = 10

# Limits
# The outline is fixed, so the logic is held to its 56% target everywhere,
# CI included.
SLVT_LIMIT = 28
UTILIZATION_TARGET = 56
UTILIZATION_LIMIT = 56

# Models
# The kit models its RVT cells only. scripts/cell_models.py wraps them under
# the LVT and SLVT names that a netlist uses, clock gate included.
CELL_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS = $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v)) $(CELL_MODEL_DIR)/empty.v
MACRO_MODELS = $(MACRO_MASTERS:%=tb/macros/%.sv)
CLOCK_GATE_MODEL = tb/macros/icg_cell.sv
CHECK_LEFS = $(filter %.lef,$(FLOW_PLATFORM))

.PHONY: checks scan-sim reset-xcheck reset-xcheck-rtl reset-xcheck-netlist vt-check utilization-check checks-cases
.PHONY: spare-check pin-check pins-reference
checks: scan-sim reset-xcheck vt-check utilization-check spare-check pin-check

# $(call check_passed,NAME,LOG) follows the command that wrote LOG. A check
# passes only when that command exited 0 and LOG holds its PASS line, so a
# run that stops early fails.
check_passed = status=$$?; \
  if [ $$status -eq 0 ] && grep -q '^$(1): PASS' $(2); then \
    grep '^$(1): ' $(2) | grep -v '^$(1): cycle '; \
  else \
    grep -v -i warning $(2) | tail -25; \
    echo "$(1): FAIL (exit $$status, see $(2))"; \
    exit 1; \
  fi

# Scan shift
# $(call scan_sim,NETLIST,CHAIN_MAP,FOLDER)
scan_sim = rm -rf $(3) && mkdir -p $(3) && \
  { python3 scripts/cell_models.py --netlist $(1) --out $(3)/cells.v $(CELL_MODELS) && \
    python3 scripts/scan_bench.py --netlist $(1) --map $(2) --top $(CHECK_TOP) \
      --clock $(CHECK_CLOCK) --scan-enable $(CHECK_SCAN_ENABLE) --period $(SHIFT_PERIOD_NS) \
      --out $(3)/scan_tb.sv && \
    printf '%s\n' $(CELL_MODELS) $(3)/cells.v $(MACRO_MODELS) $(1) $(3)/scan_tb.sv > $(3)/files.f && \
    $(call sim_netlist,$(3)/files.f,scan_shift_tb); } > $(3)/check.log 2>&1

scan-sim: $(CHECK_NETLIST) $(CHECK_CHAINS)
	@$(call scan_sim,$(CHECK_NETLIST),$(CHECK_CHAINS),$(CHECK_DIR)/scan); \
	$(call check_passed,scan-sim,$(CHECK_DIR)/scan/check.log)

# Reset from an unknown state
# $(call reset_bench,SOURCES,FOLDER)
reset_bench = python3 scripts/reset_bench.py $(addprefix --source ,$(1)) --top $(CHECK_TOP) \
  --clock $(CHECK_CLOCK) --reset $(CHECK_RESET) --controls $(CHECK_CONTROLS) \
  --high $(CHECK_IDLE_HIGH) --reset-cycles $(RESET_CYCLES) --period $(FUNCTION_PERIOD_NS) \
  --out $(2)/reset_tb.sv

# $(call reset_rtl,RTL_FILES,FOLDER)
reset_rtl = rm -rf $(2) && mkdir -p $(2) && \
  { $(call reset_bench,$(filter %/$(CHECK_TOP).sv,$(1)),$(2)) && \
    printf '%s\n' $(1) $(CLOCK_GATE_MODEL) $(MACRO_MODELS) $(2)/reset_tb.sv > $(2)/files.f && \
    $(call sim_rtl,$(2)/files.f,reset_xcheck_tb); } > $(2)/check.log 2>&1

# $(call reset_netlist,NETLIST,FOLDER)
reset_netlist = rm -rf $(2) && mkdir -p $(2) && \
  { python3 scripts/cell_models.py --netlist $(1) --out $(2)/cells.v $(CELL_MODELS) && \
    $(call reset_bench,$(1),$(2)) && \
    printf '%s\n' $(CELL_MODELS) $(2)/cells.v $(MACRO_MODELS) $(1) $(2)/reset_tb.sv > $(2)/files.f && \
    $(call sim_netlist,$(2)/files.f,reset_xcheck_tb); } > $(2)/check.log 2>&1

reset-xcheck: reset-xcheck-rtl reset-xcheck-netlist

reset-xcheck-rtl: $(RTL_FILES)
	@$(call reset_rtl,$(RTL_FILES),$(CHECK_DIR)/reset_rtl); \
	$(call check_passed,reset-xcheck,$(CHECK_DIR)/reset_rtl/check.log)

reset-xcheck-netlist: $(CHECK_NETLIST)
	@$(call reset_netlist,$(CHECK_NETLIST),$(CHECK_DIR)/reset_netlist); \
	$(call check_passed,reset-xcheck,$(CHECK_DIR)/reset_netlist/check.log)

# Vt share and utilization
# $(call vt_share,DEF,LOG) and $(call utilization,DEF,LOG)
vt_share = mkdir -p $(dir $(2)) && \
  python3 scripts/vt_share.py --def $(1) --limit $(SLVT_LIMIT) $(CHECK_LEFS) > $(2) 2>&1

utilization = mkdir -p $(dir $(2)) && \
  python3 scripts/utilization.py --def $(1) --target $(UTILIZATION_TARGET) \
    --limit $(UTILIZATION_LIMIT) $(CHECK_LEFS) > $(2) 2>&1

vt-check: $(CHECK_DEF)
	@$(call vt_share,$(CHECK_DEF),$(CHECK_DIR)/vt_share.log); \
	$(call check_passed,vt share,$(CHECK_DIR)/vt_share.log)

utilization-check: $(CHECK_DEF)
	@$(call utilization,$(CHECK_DEF),$(CHECK_DIR)/utilization.log); \
	$(call check_passed,utilization,$(CHECK_DIR)/utilization.log)

# Spare cells and pins
# The spare plan is read from flow/settings.tcl. The pins must stay where the
# part's committed list puts them, and each part's floorplan places its pins
# from that list. The released die's list comes from Release 1.3, the
# derivative's from its layout of commit 14f4d7a.
PINS_REFERENCE = views/$(TOP).pins
ifeq ($(PART),troyes_mje)
PINS_RELEASE = Release 1.3 (commit 324a44a)
else
PINS_RELEASE = the Troyes-MJE 8K layout of commit 14f4d7a
endif

# $(call spares,DEF,LOG,TABLE) and $(call pins,DEF,LOG). On an ECO's layout
# SPARE_USED names the spare pins that the ECO connects.
SPARE_USED ?=
spares = mkdir -p $(dir $(2)) && \
  python3 scripts/check_spares.py --def $(1) --table $(3) \
    $(if $(SPARE_USED),--used $(SPARE_USED) --beyond $(basename $(3))_beyond.tsv) \
    $(CHECK_LEFS) > $(2) 2>&1

pins = mkdir -p $(dir $(2)) && \
  python3 scripts/check_pins.py --def $(1) --reference $(PINS_REFERENCE) > $(2) 2>&1

spare-check: $(CHECK_DEF)
	@$(call spares,$(CHECK_DEF),$(CHECK_DIR)/spares.log,$(CHECK_DIR)/spares.tsv); \
	$(call check_passed,spares,$(CHECK_DIR)/spares.log)

pin-check: $(CHECK_DEF) $(PINS_REFERENCE)
	@$(call pins,$(CHECK_DEF),$(CHECK_DIR)/pins.log); \
	$(call check_passed,pins,$(CHECK_DIR)/pins.log)

# The reference is written by hand from the final DEF of a release and then
# committed, as in make pins-reference DEF=<final DEF of the release>, with
# PART=troyes_mje_8k for the derivative's list. No build runs it.
pins-reference:
	@[ -n "$(DEF)" ] || { echo "pins-reference: name the release's final DEF, as in DEF=final.def"; exit 1; }
	python3 scripts/check_pins.py --write $(PINS_REFERENCE) --def $(DEF) --release "$(PINS_RELEASE)"

# Bad inputs
# Each case in tests/cases/check_* spoils a copy of one input, and its check
# must fail with every line that the case names after "# expect:". The
# second word of the case name picks the check.
CHECK_CASES = $(basename $(notdir $(wildcard tests/cases/check_*)))
CASE_DIR = $(CHECK_DIR)/cases

# $(call check_failed,NAME,LOG,CASE,CASE_NAME) follows the command that wrote LOG.
check_failed = status=$$?; \
  if [ $$status -eq 0 ] && grep -q '^$(1): PASS' $(2); then \
    echo "$(4): the check passed a bad input"; exit 1; \
  fi; \
  sed -n 's/^\# expect: //p' $(3) | { \
    count=0; \
    while read -r expected; do \
      count=$$((count + 1)); \
      grep -qF -- "$$expected" $(2) || { echo "$(4): no '$$expected' in $(2)"; exit 1; }; \
    done; \
    [ $$count -gt 0 ] || { echo "$(4): the case expects nothing"; exit 1; }; \
  } || exit 1; \
  echo "$(4): failed as expected: $$(grep -m1 -o '$(1): FAIL.*' $(2))"

.PHONY: $(CHECK_CASES)
checks-cases: $(CHECK_CASES)

$(filter check_scan_%,$(CHECK_CASES)): check_scan_%: tests/cases/check_scan_%.py $(CHECK_NETLIST) $(CHECK_CHAINS)
	@mkdir -p $(CASE_DIR)
	@python3 $< $(CHECK_NETLIST) $(CHECK_CHAINS) > $(CASE_DIR)/$@.v \
	  || { echo "$@: the case could not be applied"; exit 1; }
	@$(call scan_sim,$(CASE_DIR)/$@.v,$(CHECK_CHAINS),$(CASE_DIR)/$@); \
	$(call check_failed,scan-sim,$(CASE_DIR)/$@/check.log,$<,$@)

$(filter check_reset_%,$(CHECK_CASES)): check_reset_%: tests/cases/check_reset_%.patch $(RTL_FILES)
	@rm -rf $(CASE_DIR)/$@.rtl && mkdir -p $(CASE_DIR)/$@.rtl/rtl
	@cp $(RTL_FILES) $(CASE_DIR)/$@.rtl/rtl/
	@patch -s -p1 -d $(CASE_DIR)/$@.rtl < $< || { echo "$@: the case could not be applied"; exit 1; }
	@$(call reset_rtl,$(addprefix $(CASE_DIR)/$@.rtl/,$(RTL_FILES)),$(CASE_DIR)/$@); \
	$(call check_failed,reset-xcheck,$(CASE_DIR)/$@/check.log,$<,$@)

$(filter check_vt_%,$(CHECK_CASES)): check_vt_%: tests/cases/check_vt_%.sed $(CHECK_DEF)
	@mkdir -p $(CASE_DIR)
	@sed -f $< $(CHECK_DEF) > $(CASE_DIR)/$@.def
	@if cmp -s $(CHECK_DEF) $(CASE_DIR)/$@.def; then echo "$@: the case changed nothing"; exit 1; fi
	@$(call vt_share,$(CASE_DIR)/$@.def,$(CASE_DIR)/$@.log); \
	$(call check_failed,vt share,$(CASE_DIR)/$@.log,$<,$@)

$(filter check_utilization_%,$(CHECK_CASES)): check_utilization_%: tests/cases/check_utilization_%.sed $(CHECK_DEF)
	@mkdir -p $(CASE_DIR)
	@sed -f $< $(CHECK_DEF) > $(CASE_DIR)/$@.def
	@if cmp -s $(CHECK_DEF) $(CASE_DIR)/$@.def; then echo "$@: the case changed nothing"; exit 1; fi
	@$(call utilization,$(CASE_DIR)/$@.def,$(CASE_DIR)/$@.log); \
	$(call check_failed,utilization,$(CASE_DIR)/$@.log,$<,$@)

$(filter check_spares_%,$(CHECK_CASES)): check_spares_%: tests/cases/check_spares_%.sed $(CHECK_DEF)
	@mkdir -p $(CASE_DIR)
	@sed -f $< $(CHECK_DEF) > $(CASE_DIR)/$@.def
	@if cmp -s $(CHECK_DEF) $(CASE_DIR)/$@.def; then echo "$@: the case changed nothing"; exit 1; fi
	@$(call spares,$(CASE_DIR)/$@.def,$(CASE_DIR)/$@.log,$(CASE_DIR)/$@.tsv); \
	$(call check_failed,spares,$(CASE_DIR)/$@.log,$<,$@)

$(filter check_pins_%,$(CHECK_CASES)): check_pins_%: tests/cases/check_pins_%.sed $(CHECK_DEF) $(PINS_REFERENCE)
	@mkdir -p $(CASE_DIR)
	@sed -f $< $(CHECK_DEF) > $(CASE_DIR)/$@.def
	@if cmp -s $(CHECK_DEF) $(CASE_DIR)/$@.def; then echo "$@: the case changed nothing"; exit 1; fi
	@$(call pins,$(CASE_DIR)/$@.def,$(CASE_DIR)/$@.log); \
	$(call check_failed,pins,$(CASE_DIR)/$@.log,$<,$@)

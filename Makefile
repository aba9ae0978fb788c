# Troyes-MJE build

# Part
# PART=troyes_mje_8k builds the derivative with 8,192 build codes into
# build/8k. Its RTL is the released RTL with the derivative's part package
# in place of the released one, plus its own top and payload bank wrapper
# from rtl/8k. The flow reads the derivative's settings on top of the
# released ones when FLOW_PART is 8k.
PART ?= troyes_mje
ifeq ($(PART),troyes_mje)
TOP = troyes_mje
BUILD_ROOT = build
RTL_FILES = rtl/mje_pkg.sv $(filter-out rtl/mje_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MACRO_MASTERS = fakeram_256x64 fakeregfile_128x64
FLOW_PART =
PART_SETTINGS =
PIN_PLACES = views/troyes_mje.pins
else ifeq ($(PART),troyes_mje_8k)
TOP = troyes_mje_8k
BUILD_ROOT = build/8k
RTL_FILES = rtl/mje_pkg.sv rtl/8k/mje_part_pkg.sv \
  $(filter-out rtl/mje_pkg.sv rtl/mje_part_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
  $(filter-out rtl/8k/mje_part_pkg.sv,$(sort $(wildcard rtl/8k/*.sv)))
MACRO_MASTERS = fakeram_256x64 fakeregfile_128x64 fakeram_256x128
FLOW_PART = 8k
PART_SETTINGS = flow/settings_8k.tcl
PIN_PLACES = views/troyes_mje_8k.pins
else
$(error PART is troyes_mje or troyes_mje_8k, not $(PART))
endif
export FLOW_PART

include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad

.PHONY: all place flow-check flow-check-cases FORCE
.DEFAULT_GOAL := all
all: place

# Layout flow
# Each stage runs one script of flow/ on the previous stage's checkpoint and
# keeps a stamp: the sha256 of every input. A stage runs again only when that
# content changes, whatever the files' dates, so a stage that writes the same
# checkpoint again leaves the later stages alone.
FLOW_DIR ?= $(BUILD_ROOT)/flow
export FLOW_BUILD_DIR = $(FLOW_DIR)
FLOW_STAGES = floorplan pdn scan_swap spares place_global scan_stitch place_detail cts route fix final
FLOW_SETTINGS = flow/settings.tcl flow/common.tcl tools/tools.mk $(PART_SETTINGS)
FLOW_PLATFORM = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACRO_MASTERS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef) \
  $(SLOW_LIBERTY)
FLOW_SDC = $(wildcard constraints/*.sdc)
FLOW_COMMON = $(FLOW_SETTINGS) $(FLOW_PLATFORM) $(FLOW_SDC)

# From the clock tree on, hold is also repaired at the fast corner.
FLOW_CORNERS = $(FLOW_COMMON) $(FAST_LIBERTY) $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# The long stages run on 8 cores of their own.
FLOW_PIN ?= taskset -c 0-7

floorplan_inputs = flow/floorplan.tcl $(FLOW_COMMON) $(SYNTH_NETLIST) $(PIN_PLACES)
pdn_inputs = flow/pdn.tcl $(FLOW_COMMON) $(FLOW_DIR)/floorplan.odb
scan_swap_inputs = flow/scan_swap.tcl $(FLOW_COMMON) $(FLOW_DIR)/pdn.odb
spares_inputs = flow/spares.tcl $(FLOW_COMMON) $(FLOW_DIR)/scan_swap.odb
place_global_inputs = flow/place_global.tcl $(FLOW_COMMON) $(FLOW_DIR)/spares.odb
scan_stitch_inputs = flow/scan_stitch.tcl $(FLOW_COMMON) $(FLOW_DIR)/place_global.odb
place_detail_inputs = flow/place_detail.tcl $(FLOW_COMMON) $(FLOW_DIR)/scan_stitch.odb
timing_func_inputs = flow/report_timing.tcl $(FLOW_COMMON) $(FLOW_DIR)/place_detail.odb
timing_mbist_inputs = $(timing_func_inputs)
congestion_inputs = flow/report_congestion.tcl $(FLOW_COMMON) $(FLOW_DIR)/place_detail.odb
power_grid_inputs = flow/report_power_grid.tcl $(FLOW_COMMON) $(FLOW_DIR)/place_detail.odb
cts_inputs = flow/cts.tcl $(FLOW_CORNERS) $(PNR_CTS_HOOK) $(PNR_REPAIR_HOOK) $(FLOW_DIR)/place_detail.odb
route_inputs = flow/route.tcl $(FLOW_CORNERS) $(PNR_REPAIR_HOOK) $(FLOW_DIR)/cts.odb
fix_inputs = flow/fix.tcl $(FLOW_CORNERS) $(PNR_FIX_HOOK) $(FLOW_DIR)/route.odb $(FLOW_DIR)/route.spef
final_inputs = flow/final.tcl $(FLOW_CORNERS) $(FLOW_DIR)/fix.odb
clock_cts_inputs = flow/report_clock.tcl $(FLOW_CORNERS) $(FLOW_DIR)/cts.odb
clock_final_inputs = flow/report_clock.tcl $(FLOW_CORNERS) $(FLOW_DIR)/final.odb

floorplan_after = $(SYNTH_NETLIST)
pdn_after = $(FLOW_DIR)/floorplan.stamp
scan_swap_after = $(FLOW_DIR)/pdn.stamp
spares_after = $(FLOW_DIR)/scan_swap.stamp
place_global_after = $(FLOW_DIR)/spares.stamp
scan_stitch_after = $(FLOW_DIR)/place_global.stamp
place_detail_after = $(FLOW_DIR)/scan_stitch.stamp
timing_func_after = $(FLOW_DIR)/place_detail.stamp
timing_mbist_after = $(FLOW_DIR)/place_detail.stamp
congestion_after = $(FLOW_DIR)/place_detail.stamp
power_grid_after = $(FLOW_DIR)/place_detail.stamp
cts_after = $(FLOW_DIR)/place_detail.stamp
route_after = $(FLOW_DIR)/cts.stamp
fix_after = $(FLOW_DIR)/route.spef
final_after = $(FLOW_DIR)/fix.stamp
clock_cts_after = $(FLOW_DIR)/cts.stamp
clock_final_after = $(FLOW_DIR)/final.stamp

floorplan_outputs = $(FLOW_DIR)/floorplan.odb
pdn_outputs = $(FLOW_DIR)/pdn.odb
scan_swap_outputs = $(FLOW_DIR)/scan_swap.odb
spares_outputs = $(FLOW_DIR)/spares.odb
place_global_outputs = $(FLOW_DIR)/place_global.odb
scan_stitch_outputs = $(FLOW_DIR)/scan_stitch.odb $(FLOW_DIR)/scan_chains.map
place_detail_outputs = $(FLOW_DIR)/place_detail.odb $(FLOW_DIR)/placed.def $(FLOW_DIR)/placed.v
timing_func_outputs = $(FLOW_DIR)/timing_func.txt
timing_mbist_outputs = $(FLOW_DIR)/timing_mbist.txt
congestion_outputs = $(FLOW_DIR)/congestion.log
power_grid_outputs = $(FLOW_DIR)/drop_VDD.csv $(FLOW_DIR)/drop_VSS.csv
cts_outputs = $(FLOW_DIR)/cts.odb $(FLOW_DIR)/scan_chains_final.map
route_outputs = $(FLOW_DIR)/route.odb
fix_outputs = $(FLOW_DIR)/fix.odb
final_outputs = $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v $(FLOW_DIR)/timing_final.txt
clock_cts_outputs = $(FLOW_DIR)/clock_cts.txt
clock_final_outputs = $(FLOW_DIR)/clock_final.txt

floorplan_script = flow/floorplan.tcl
pdn_script = flow/pdn.tcl
scan_swap_script = flow/scan_swap.tcl
spares_script = flow/spares.tcl
place_global_script = flow/place_global.tcl
scan_stitch_script = flow/scan_stitch.tcl
place_detail_script = flow/place_detail.tcl
timing_func_script = TIMING_MODE=func flow/report_timing.tcl
timing_mbist_script = TIMING_MODE=mbist flow/report_timing.tcl
congestion_script = flow/report_congestion.tcl
power_grid_script = flow/report_power_grid.tcl
cts_script = flow/cts.tcl
route_script = flow/route.tcl
fix_script = flow/fix.tcl
final_script = flow/final.tcl
clock_cts_script = CLOCK_STAGE=cts flow/report_clock.tcl
clock_final_script = CLOCK_STAGE=final flow/report_clock.tcl

# $(call stage,NAME): the stamp rule of one stage. A stage that fails leaves
# no stamp, so the next make runs it again.
define stage
$(FLOW_DIR)/$(1).stamp: $$($(1)_after) FORCE
	@mkdir -p $(FLOW_DIR)
	@sha256sum $$($(1)_inputs) > $$@.new
	@if cmp -s $$@.new $$@ && ls $$($(1)_outputs) > /dev/null 2>&1; then \
	  echo "$(1): inputs unchanged"; \
	  rm $$@.new; \
	else \
	  rm -f $$@; \
	  echo "$(1): running"; \
	  start=$$$$(date +%s); \
	  env $$($(1)_script:%.tcl=) $(FLOW_PIN) $(PNR_RUN) \
	    $$(filter %.tcl,$$($(1)_script)) > $(FLOW_DIR)/$(1).log 2>&1 \
	    || { grep -v '^ ' $(FLOW_DIR)/$(1).log | tail -20; rm -f $$@.new; exit 1; }; \
	  echo "$(1): $$$$(( $$$$(date +%s) - start )) s"; \
	  mv $$@.new $$@; \
	fi
endef
$(foreach name,$(FLOW_STAGES) timing_func timing_mbist congestion power_grid clock_cts clock_final,$(eval $(call stage,$(name))))

# The hold fix reads the routed layout's wires as sign-off extracts them.
# The router's own extraction reads about 9% more capacitance from the same
# DEF, which left short scan links 1 ps better than in sign-off.
$(FLOW_DIR)/route.spef: $(FLOW_DIR)/route.stamp flow/extract.tcl
	EXTRACT_DEF=$(FLOW_DIR)/route.def EXTRACT_SPEF=$@ $(FLOW_PIN) $(OPENROAD) -no_init -no_splash -exit flow/extract.tcl \
	  > $(FLOW_DIR)/extract.log 2>&1 || { tail -20 $(FLOW_DIR)/extract.log; rm -f $@; exit 1; }

.PHONY: $(FLOW_STAGES) timing congestion power_grid clock gds
$(foreach name,$(FLOW_STAGES),$(eval $(name): $(FLOW_DIR)/$(name).stamp))

timing: $(FLOW_DIR)/timing_func.stamp $(FLOW_DIR)/timing_mbist.stamp
	@for mode in func mbist; do head -3 $(FLOW_DIR)/timing_$$mode.txt; done

congestion: $(FLOW_DIR)/congestion.stamp
	@sed -n '/Final congestion report/,/^Total/p' $(FLOW_DIR)/congestion.log

power_grid: $(FLOW_DIR)/power_grid.stamp
	@grep -E '^(Net|Total power|Worstcase IR drop|Percentage drop)' $(FLOW_DIR)/power_grid.log

place: timing congestion power_grid $(FLOW_DIR)/placed.png

clock: $(FLOW_DIR)/clock_cts.stamp $(FLOW_DIR)/clock_final.stamp

# GDS
# The macros have no layout in the platform, so they stay empty cells, which
# sign-off takes as black boxes with the pins of their LEF.
GDS_FILES = $(foreach vt,L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY = fake.*
KLAYOUT ?= klayout

gds: $(FLOW_DIR)/final.gds $(FLOW_DIR)/routed.png $(FLOW_DIR)/floorplan.png $(FLOW_DIR)/clock_gates.png

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.stamp flow/gds.py
	GDS_DEF=$(FLOW_DIR)/final.def GDS_OUT=$@ GDS_FILES="$(GDS_FILES)" GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' \
	  GDS_LEFS="$(filter %.lef,$(FLOW_PLATFORM))" GDS_TECH=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  $(KLAYOUT) -zz -r flow/gds.py > $(FLOW_DIR)/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/gds.log; rm -f $@; exit 1; }
	@tail -3 $(FLOW_DIR)/gds.log

$(FLOW_DIR)/routed.png: $(FLOW_DIR)/final.stamp scripts/layout_picture.tcl
	LAYOUT_DEF=$(FLOW_DIR)/final.def LAYOUT_PICTURE=$@ LAYOUT_LAYERS="M2 M3 M4 M5 M6 M7" QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit scripts/layout_picture.tcl > $(FLOW_DIR)/routed_picture.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/routed_picture.log; exit 1; }

# Floorplan picture of the final layout: units in colour, no wires
$(FLOW_DIR)/floorplan.png: $(FLOW_DIR)/final.stamp scripts/floorplan_picture.py scripts/picture_layout.py
	PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_OUT=$@ QT_QPA_PLATFORM=offscreen \
	  PICTURE_LEFS="$(filter-out %tech_1x_201209.lef %.lib %.lib.gz,$(FLOW_PLATFORM))" \
	  $(KLAYOUT) -zz -r scripts/floorplan_picture.py > $(FLOW_DIR)/floorplan_picture.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/floorplan_picture.log; rm -f $@; exit 1; }

# Memory clock gates, their taps and the tree buffers that feed the taps
$(FLOW_DIR)/clock_gates.png: $(FLOW_DIR)/final.stamp scripts/clock_gate_picture.py scripts/picture_layout.py
	PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_OUT=$@ QT_QPA_PLATFORM=offscreen \
	  PICTURE_LEFS="$(filter-out %tech_1x_201209.lef %.lib %.lib.gz,$(FLOW_PLATFORM))" \
	  $(KLAYOUT) -zz -r scripts/clock_gate_picture.py > $(FLOW_DIR)/clock_gate_picture.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/clock_gate_picture.log; rm -f $@; exit 1; }

# Routing congestion map of the placed layout, outside CI (make congestion-map)
.PHONY: congestion-map
congestion-map: $(FLOW_DIR)/congestion.png
$(FLOW_DIR)/congestion.png: $(FLOW_DIR)/place_detail.stamp scripts/congestion_picture.tcl
	LAYOUT_DEF=$(FLOW_DIR)/placed.def LAYOUT_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit scripts/congestion_picture.tcl > $(FLOW_DIR)/congestion_picture.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/congestion_picture.log; rm -f $@; exit 1; }

$(FLOW_DIR)/placed.png: $(FLOW_DIR)/place_detail.stamp scripts/layout_picture.tcl
	LAYOUT_DEF=$(FLOW_DIR)/placed.def LAYOUT_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit scripts/layout_picture.tcl > $(FLOW_DIR)/picture.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/picture.log; exit 1; }

# Floorplan and scan targets
# CHECK_DEF=FILE holds another layout to them, such as scan_stitch.def.
CHECK_DEF ?= $(FLOW_DIR)/placed.def
CHECK_MAP ?= $(FLOW_DIR)/scan_chains.map
CHECK_RUN = $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl
flow-check: $(FLOW_DIR)/place_detail.stamp
	CHECK_DEF=$(CHECK_DEF) CHECK_CHAINS=$(CHECK_MAP) $(CHECK_RUN)

# Each case spoils a copy of the placed layout, and the check must fail on
# it with the messages that the case names.
FLOW_CASES = $(wildcard tests/cases/floorplan_*.tcl tests/cases/scan_*.tcl)
flow-check-cases: $(FLOW_DIR)/place_detail.stamp
	@for case in $(FLOW_CASES); do \
	  name=$$(basename $$case .tcl); \
	  CASE_SCRIPT=$$case CASE_DEF=$(FLOW_DIR)/placed.def CASE_OUT=$(FLOW_DIR)/$$name.def \
	    $(OPENROAD) -no_init -no_splash -exit scripts/spoil_layout.tcl > $(FLOW_DIR)/$$name.log 2>&1 \
	    || { echo "$$name: the case could not be applied"; tail $(FLOW_DIR)/$$name.log; exit 1; }; \
	  if CHECK_DEF=$(FLOW_DIR)/$$name.def CHECK_CHAINS=$(FLOW_DIR)/scan_chains.map $(CHECK_RUN) \
	      > $(FLOW_DIR)/$$name.check 2>&1; then \
	    echo "$$name: the check passed a spoiled layout"; exit 1; \
	  fi; \
	  sed -n 's/^# expect: //p' $$case | while read -r expected; do \
	    grep -qF -- "$$expected" $(FLOW_DIR)/$$name.check \
	      || { echo "$$name: no '$$expected' in the check's report"; exit 1; }; \
	  done || exit 1; \
	  echo "$$name: failed as expected"; \
	done

FORCE:

# Sign-off command
# Each partial run gets its own folder, since a run empties the one it writes.
# The die is signed off as the 1,000 MHz grade and as the 800 MHz part.
SIGNOFF = signoff
SIGNOFF_CONFIG = signoff/$(PART)_1000.toml
SIGNOFF_CONFIG_800 = signoff/$(PART)_800.toml
SIGNOFF_OUT = $(BUILD_ROOT)/signoff

.PHONY: function early signoff signoff-function model model-test ci power-sources
function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function
	$(SIGNOFF) run $(SIGNOFF_CONFIG_800) --only lock,design,bench --out $(SIGNOFF_OUT)/function_800

early: $(FLOW_DIR)/place_detail.stamp
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/placed.def --out $(SIGNOFF_OUT)/early

# Feed points of the drop analysis, at the bumps over the routed block's M9
# straps
ifeq ($(PART),troyes_mje)
POWER_SOURCES = signoff/power_sources.toml
else
POWER_SOURCES = signoff/power_sources_8k.toml
endif
power-sources: $(POWER_SOURCES)
$(POWER_SOURCES): $(FLOW_DIR)/final.stamp scripts/power_sources.py
	python3 scripts/power_sources.py --def $(FLOW_DIR)/final.def --out $@

# Whole sign-off of the routed block in both parts, then our own checks on it: the
# floorplan and scan targets, the macro tap offsets, equivalence of the
# final netlist, and the hand-off views written from the same layout with
# their checks and those checks' bad-input cases. Each runs even where an
# earlier one failed.
ifeq ($(PART),troyes_mje)
signoff: $(FLOW_DIR)/final.gds $(FLOW_DIR)/routed.png $(FLOW_DIR)/floorplan.png $(FLOW_DIR)/clock_final.stamp $(POWER_SOURCES)
	@failed=""; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D flow_dir=$(FLOW_DIR) $(SIGNOFF_FLAGS) || failed="$$failed sign-off"; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG_800) -D flow_dir=$(FLOW_DIR) $(SIGNOFF_FLAGS) || failed="$$failed sign-off-800"; \
	$(MAKE) --no-print-directory flow-check CHECK_DEF=$(FLOW_DIR)/final.def CHECK_MAP=$(FLOW_DIR)/scan_chains_final.map || failed="$$failed flow-check"; \
	$(MAKE) --no-print-directory equivalence NETLIST=$(FLOW_DIR)/final.v || failed="$$failed equivalence"; \
	$(MAKE) --no-print-directory checks CHECK_NETLIST=$(FLOW_DIR)/final.v CHECK_DEF=$(FLOW_DIR)/final.def \
	  CHECK_CHAINS=$(FLOW_DIR)/scan_chains_final.map || failed="$$failed own-checks"; \
	$(MAKE) --no-print-directory views || failed="$$failed views"; \
	$(MAKE) --no-print-directory lef-check-cases model-check-cases || failed="$$failed view-check-cases"; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi
else
# The derivative signs off both of its parts on its own layout, each run
# into a folder of its own, and then takes the own checks that hold for it,
# the pin check against views/troyes_mje_8k.pins among them. Its hand-off
# views are built and checked by make PART=troyes_mje_8k views, which this
# recipe does not run yet.
signoff: $(FLOW_DIR)/final.gds $(FLOW_DIR)/routed.png $(FLOW_DIR)/floorplan.png $(FLOW_DIR)/clock_final.stamp $(POWER_SOURCES)
	@failed=""; \
	for grade in 1000 800; do \
	  $(SIGNOFF) run signoff/$(PART)_$$grade.toml -D flow_dir=$(FLOW_DIR) --out $(SIGNOFF_OUT)/$(PART)_$$grade \
	    $(SIGNOFF_FLAGS) || failed="$$failed sign-off-$$grade"; \
	done; \
	$(MAKE) --no-print-directory flow-check CHECK_DEF=$(FLOW_DIR)/final.def CHECK_MAP=$(FLOW_DIR)/scan_chains_final.map || failed="$$failed flow-check"; \
	$(MAKE) --no-print-directory equivalence NETLIST=$(FLOW_DIR)/final.v || failed="$$failed equivalence"; \
	$(MAKE) --no-print-directory checks CHECK_NETLIST=$(FLOW_DIR)/final.v CHECK_DEF=$(FLOW_DIR)/final.def \
	  CHECK_CHAINS=$(FLOW_DIR)/scan_chains_final.map || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi
endif

.PHONY: signoff-8k
signoff-8k:
	$(MAKE) --no-print-directory PART=troyes_mje_8k signoff

# Setup endpoints by path class, on the layout and parasitics of a sign-off
# run and with its libraries, as in make timing-classes CLASS_RUN=FOLDER
# CLASS_BOUND=100 (ps). The class table goes to FOLDER/classes.
CLASS_RUN ?= $(SIGNOFF_OUT)/$(PART)_1000
CLASS_BOUND ?= 0
CLASS_PERIOD ?= 1000
.PHONY: timing-classes
timing-classes:
	CLASS_LIBS="$$(sed -n 's/^set ::so::libs \[list //p' $(CLASS_RUN)/timing/func/SS/sta.tcl | tr -d '"]')" \
	  CLASS_ODB=$(CLASS_RUN)/layout/final.odb CLASS_SPEF=$(CLASS_RUN)/parasitics/SS.spef CLASS_SDC=constraints/func.sdc \
	  CLASS_BOUND=$(CLASS_BOUND) CLASS_PERIOD=$(CLASS_PERIOD) CLASS_OUT=$(CLASS_RUN)/classes \
	  $(OPENROAD) -no_init -no_splash -exit scripts/timing_classes.tcl > $(CLASS_RUN)/classes.log 2>&1 \
	  || { tail -5 $(CLASS_RUN)/classes.log; exit 1; }
	@tail -1 $(CLASS_RUN)/classes.log

# Reference and cycle models
# The tests run under the first Python on the list that has pytest: the
# python3 found first in PATH need not be the system's, which apt serves.
PYTEST_CANDIDATES ?= python3 /usr/bin/python3
PYTEST_PYTHON ?= $(firstword $(foreach python,$(PYTEST_CANDIDATES),$(if $(shell $(python) -m pytest --version > /dev/null 2>&1 && echo yes),$(python))))
model-test:
	@test -n "$(PYTEST_PYTHON)" || { echo "model-test: none of $(PYTEST_CANDIDATES) has pytest"; exit 1; }
	$(PYTEST_PYTHON) -m pytest -q model

# Murphi models of the lookup ordering, outside CI
model:
	command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	$(MAKE) -C model model

# Continuous integration: function checks, the flow through detailed
# placement with its target check, equivalence of the placed netlist and
# the early sign-off run on the placed layout, for the released die and
# then for the derivative (CI_8K=no leaves the derivative out).
CI_8K ?= yes
ci: model-test function place flow-check flow-check-cases checks checks-cases
	$(MAKE) equivalence NETLIST=$(FLOW_DIR)/placed.v
	$(MAKE) early
	if [ "$(CI_8K)" = yes ]; then $(MAKE) --no-print-directory ci-8k; fi

.PHONY: ci-8k
ci-8k:
	$(SIGNOFF) run signoff/troyes_mje_8k_1000.toml --only lock,design,bench,coverage,mutants --out build/8k/signoff/function
	$(SIGNOFF) run signoff/troyes_mje_8k_800.toml --only lock,design,bench --out build/8k/signoff/function_800
	$(MAKE) --no-print-directory PART=troyes_mje_8k place flow-check
	$(MAKE) --no-print-directory PART=troyes_mje_8k equivalence NETLIST=build/8k/flow/placed.v
	$(MAKE) --no-print-directory PART=troyes_mje_8k early

# Own checks: scan shift, reset from unknown, Vt share and utilization
include tools/sim.mk
include scripts/checks.mk

# Hand-off views
# Abstract, parasitics and constraints come from one session on the final
# layout, then a Liberty model from a session of each corner, read back and
# checked against the RTL top. Each part's views carry its top's name, so
# PART=troyes_mje_8k writes troyes_mje_8k.lef and the rest into build/8k/views.
# Outside CI.
VIEWS_DIR ?= $(BUILD_ROOT)/views
export VIEWS_BUILD_DIR = $(VIEWS_DIR)
export VIEWS_RTL_TOP = $(filter %/$(TOP).sv,$(RTL_FILES))
VIEWS_CORNERS = ss tt ff
TYPICAL_LIBERTY = $(foreach group,SEQ INVBUF SIMPLE AO OA,\
  $(foreach flavour,LVT SLVT,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)_TT_nldm_*.lib*))) $(MACRO_LIBS)
export TYPICAL_LIBERTY
VIEWS_FILES = $(addprefix $(VIEWS_DIR)/$(TOP),.lef .spef .sdc _800.sdc .v .gds $(VIEWS_CORNERS:%=_%.lib))

views_layout_inputs = flow/views.tcl $(FLOW_COMMON) $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules $(FLOW_DIR)/final.odb
views_ss_inputs = flow/views_timing.tcl $(FLOW_COMMON) $(PNR_VIEWS_HOOK) $(FLOW_DIR)/final.odb $(VIEWS_DIR)/$(TOP).spef
views_tt_inputs = $(views_ss_inputs) $(TYPICAL_LIBERTY)
views_ff_inputs = $(views_ss_inputs) $(FAST_LIBERTY)

views_layout_after = $(FLOW_DIR)/final.stamp
views_ss_after = $(FLOW_DIR)/views_layout.stamp
views_tt_after = $(FLOW_DIR)/views_ss.stamp
views_ff_after = $(FLOW_DIR)/views_tt.stamp

views_layout_outputs = $(addprefix $(VIEWS_DIR)/$(TOP),.lef .spef .sdc _800.sdc)
$(foreach corner,$(VIEWS_CORNERS),$(eval views_$(corner)_outputs = $(VIEWS_DIR)/$(TOP)_$(corner).lib))

views_layout_script = flow/views.tcl
$(foreach corner,$(VIEWS_CORNERS),$(eval views_$(corner)_script = VIEWS_CORNER=$(corner) flow/views_timing.tcl))

$(foreach name,views_layout $(VIEWS_CORNERS:%=views_%),$(eval $(call stage,$(name))))

$(VIEWS_DIR)/$(TOP).v: $(FLOW_DIR)/final.stamp
	@mkdir -p $(VIEWS_DIR)
	cp $(FLOW_DIR)/final.v $@

$(VIEWS_DIR)/$(TOP).gds: $(FLOW_DIR)/final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# The abstract is held to the routed DEF, pin by pin and strap by strap.
ABSTRACT_CHECK = python3 scripts/check_abstract.py --def $(FLOW_DIR)/final.def $(filter %.lef,$(FLOW_PLATFORM))

# Every check runs even where an earlier one failed.
.PHONY: views lef-check-cases
views: $(FLOW_DIR)/views_ff.stamp $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).gds
	@for view in $(VIEWS_FILES); do \
	  [ -s $$view ] || { echo "views: $$view is missing or empty"; exit 1; }; \
	done
	@cmp -s $(FLOW_DIR)/final.v $(VIEWS_DIR)/$(TOP).v && cmp -s $(FLOW_DIR)/final.gds $(VIEWS_DIR)/$(TOP).gds \
	  || { echo "views: the netlist or GDS differs from the final layout's"; exit 1; }
	@failed=""; \
	if $(OPENROAD) -no_init -no_splash -exit flow/views_check.tcl > $(FLOW_DIR)/views_check.log 2>&1; then \
	  grep -E '^(RTL top|LEF|netlist, SPEF and SDC|(ss|tt|ff) model|views):' $(FLOW_DIR)/views_check.log; \
	else \
	  grep -v '^ ' $(FLOW_DIR)/views_check.log | tail -20; failed="$$failed views-check"; \
	fi; \
	( $(ABSTRACT_CHECK) --lef $(VIEWS_DIR)/$(TOP).lef > $(FLOW_DIR)/abstract_check.log 2>&1; \
	  $(call check_passed,abstract,$(FLOW_DIR)/abstract_check.log) ) || failed="$$failed abstract"; \
	$(MAKE) --no-print-directory model-check || failed="$$failed model-check"; \
	$(MAKE) --no-print-directory model-zero || failed="$$failed model-zero"; \
	$(MAKE) --no-print-directory integration || failed="$$failed integration"; \
	ls -l $(VIEWS_FILES); \
	if [ -n "$$failed" ]; then echo "make views failed:$$failed"; exit 1; fi

# Each case spoils a copy of the abstract, and the check must fail on it
# with the messages that the case names.
LEF_CASES = $(wildcard tests/cases/lef_*.tcl)
lef-check-cases: $(FLOW_DIR)/views_layout.stamp
	@[ -n "$(LEF_CASES)" ] || { echo "lef-check-cases: no cases"; exit 1; }
	@for case in $(LEF_CASES); do \
	  name=$$(basename $$case .tcl); \
	  CASE_LEF=$(VIEWS_DIR)/$(TOP).lef CASE_OUT=$(FLOW_DIR)/$$name.lef tclsh $$case > $(FLOW_DIR)/$$name.log 2>&1 \
	    && ! cmp -s $(VIEWS_DIR)/$(TOP).lef $(FLOW_DIR)/$$name.lef \
	    || { echo "$$name: the case could not be applied"; tail $(FLOW_DIR)/$$name.log; exit 1; }; \
	  if $(ABSTRACT_CHECK) --lef $(FLOW_DIR)/$$name.lef > $(FLOW_DIR)/$$name.check 2>&1; then \
	    echo "$$name: the check passed a spoiled abstract"; exit 1; \
	  fi; \
	  grep -q '^# expect: ' $$case || { echo "$$name: the case expects nothing"; exit 1; }; \
	  sed -n 's/^# expect: //p' $$case | while read -r expected; do \
	    grep -qF -- "$$expected" $(FLOW_DIR)/$$name.check \
	      || { echo "$$name: no '$$expected' in the check's report"; exit 1; }; \
	  done || exit 1; \
	  echo "$$name: failed as expected: $$(grep -m1 'abstract: FAIL' $(FLOW_DIR)/$$name.check)"; \
	done

# Timing model check and integration test on the views
include scripts/views.mk

# Memory clock gates: enable setup at SS and hold at FF, gate delay and
# clock arrivals, on the layout and parasitics of a sign-off run, as in
# make memory-gates GATE_RUN=FOLDER. The tables go to FOLDER/memory_gates.
GATE_RUN ?= $(SIGNOFF_OUT)/$(PART)_1000
.PHONY: memory-gates
memory-gates:
	@mkdir -p $(GATE_RUN)/memory_gates
	@for pair in SS:setup FF:hold; do \
	  corner=$${pair%%:*}; check=$${pair##*:}; \
	  GATE_LIBS="$$(sed -n 's/^set ::so::libs \[list //p' $(GATE_RUN)/timing/func/$$corner/sta.tcl | tr -d '"]')" \
	    GATE_ODB=$(GATE_RUN)/layout/final.odb GATE_SPEF=$(GATE_RUN)/parasitics/$$corner.spef GATE_SDC=constraints/func.sdc \
	    GATE_CHECK=$$check GATE_OUT=$(GATE_RUN)/memory_gates/$$check.tsv \
	    $(OPENROAD) -no_init -no_splash -exit scripts/memory_gates.tcl > $(GATE_RUN)/memory_gates/$$check.log 2>&1 \
	    || { tail -5 $(GATE_RUN)/memory_gates/$$check.log; exit 1; }; \
	  tail -1 $(GATE_RUN)/memory_gates/$$check.log; \
	done

# Power and drop during memory BIST, for each part on the final layout.
# Each part's own configuration names the mbist run and its window, and
# scripts/bist_power.py reads the report. PART=troyes_mje_8k takes the
# derivative's parts into build/8k/signoff. Outside CI and make signoff.
BIST_POWER_PARTS = $(PART)_1000 $(PART)_800
BIST_POWER_PIN ?= taskset -c 8-13
.PHONY: bist-power
bist-power:
	@failed=""; \
	for part in $(BIST_POWER_PARTS); do \
	  grade=$${part##*_}; \
	  start=$$(date +%s); \
	  rm -f $(SIGNOFF_OUT)/bist_$$grade/report.json; \
	  $(BIST_POWER_PIN) $(SIGNOFF) run signoff/$${part}_bist.toml -D flow_dir=$(FLOW_DIR) \
	    --only power,ir --out $(SIGNOFF_OUT)/bist_$$grade; \
	  echo "bist_$$grade: $$(( $$(date +%s) - start )) s"; \
	  python3 scripts/bist_power.py --run $(SIGNOFF_OUT)/bist_$$grade --config signoff/$${part}_bist.toml \
	    --limits signoff/$$part.limits.toml || failed="$$failed $$grade"; \
	done; \
	if [ -n "$$failed" ]; then echo "make bist-power failed:$$failed"; exit 1; fi

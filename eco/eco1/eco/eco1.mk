# ECO 1: the probe stall counter as a functional change of Release 1.2's
# routed database, included by the top Makefile

# A make in the ECO's folder (ECO_MAKE below) leaves these rules out, as
# they would take that folder for Release 1.2's.
ifndef ECO_NESTED

ECO_DIR = build/eco1
ECO_SOURCE = $(ECO_DIR)/src
ECO_FLOW_DIR = $(ECO_DIR)/flow
ECO_PATCH = eco/eco1.patch
ECO_CONFIG = signoff/troyes_mje_eco1.toml
ECO_RTL_FILES = $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/troyes_mje.v

.PHONY: eco1-source eco1-synth eco1-layout eco1-model-test eco1-function eco1-signoff

# Patched copy of the sources
# The copy holds everything that the patch may touch, and the constraints
# that synthesis reads beside the RTL.
ECO_SOURCE_STAMP = $(ECO_SOURCE)/.patched
$(ECO_SOURCE_STAMP): $(ECO_PATCH) $(RTL_FILES) $(wildcard model/*.py tb/*.sv constraints/*.sdc)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl model tb constraints $(ECO_SOURCE)/
	rm -rf $(ECO_SOURCE)/model/__pycache__ $(ECO_SOURCE)/model/.pytest_cache
	patch -p1 -s -d $(ECO_SOURCE) --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@

eco1-source: $(ECO_SOURCE_STAMP)

# Cones of the changed and new registers
ECO_LEFS = $(filter-out %tech_1x_201209.lef,$(filter %.lef,$(FLOW_PLATFORM)))
$(ECO_FLOW_DIR)/cone_edits.tcl: scripts/eco_cone.py eco/registers.txt $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST)
	@mkdir -p $(ECO_FLOW_DIR)
	python3 scripts/eco_cone.py --old $(SYNTH_NETLIST) --new $(ECO_SYNTH_NETLIST) --lef $(ECO_LEFS) \
	  --changed eco/registers.txt --tcl $@ --report $(ECO_FLOW_DIR)/cone.txt

# Sign-off parasitics of the start, which the repair step reads
ECO_PARASITICS = $(ECO_DIR)/start_parasitics/parasitics
$(ECO_PARASITICS)/SS.spef: $(FLOW_DIR)/final.stamp
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D flow_dir=$(FLOW_DIR) --only parasitics --out $(ECO_DIR)/start_parasitics > $(ECO_DIR)/start_parasitics.log 2>&1 \
	  || { tail $(ECO_DIR)/start_parasitics.log; exit 1; }
	test -s $(ECO_PARASITICS)/SS.spef && test -s $(ECO_PARASITICS)/FF.spef
$(ECO_PARASITICS)/FF.spef: $(ECO_PARASITICS)/SS.spef

# Steps
# Each step is a script of eco/ on the previous step's checkpoint, with a
# stamp of its inputs' content as in the layout flow. The fix step saves the
# route checkpoint, and the flow's own final step writes the final files
# with the same inputs as in the flow, so that the flow's rules for GDS,
# pictures, views and checks serve the ECO's folder too.
ECO_STAGES = cone place scan repair reroute route final
ECO_COMMON = eco/settings.tcl eco/common.tcl $(FLOW_CORNERS)

eco_cone_inputs = eco/cone.tcl $(ECO_COMMON) $(FLOW_DIR)/final.odb $(ECO_FLOW_DIR)/cone_edits.tcl
eco_place_inputs = eco/place.tcl $(ECO_COMMON) $(ECO_FLOW_DIR)/cone.odb
eco_scan_inputs = eco/scan.tcl $(ECO_COMMON) $(ECO_FLOW_DIR)/place.odb
eco_repair_inputs = eco/repair.tcl scripts/eco_spef.py $(ECO_COMMON) $(ECO_FLOW_DIR)/scan.odb $(ECO_PARASITICS)/SS.spef $(ECO_PARASITICS)/FF.spef
eco_reroute_inputs = eco/reroute.tcl $(ECO_COMMON) $(ECO_FLOW_DIR)/repair.odb
eco_route_inputs = eco/fix.tcl $(ECO_COMMON) $(ECO_FLOW_DIR)/reroute.odb
eco_final_inputs = flow/final.tcl $(FLOW_CORNERS) $(ECO_FLOW_DIR)/route.odb

eco_cone_after = $(FLOW_DIR)/final.stamp $(ECO_FLOW_DIR)/cone_edits.tcl
eco_place_after = $(ECO_FLOW_DIR)/cone.stamp
eco_scan_after = $(ECO_FLOW_DIR)/place.stamp
eco_repair_after = $(ECO_FLOW_DIR)/scan.stamp $(ECO_PARASITICS)/FF.spef
eco_reroute_after = $(ECO_FLOW_DIR)/repair.stamp
eco_route_after = $(ECO_FLOW_DIR)/reroute.stamp
eco_final_after = $(ECO_FLOW_DIR)/route.stamp

eco_cone_outputs = $(ECO_FLOW_DIR)/cone.odb $(ECO_FLOW_DIR)/cone_cells.txt $(ECO_FLOW_DIR)/start_cells.txt $(ECO_FLOW_DIR)/start_connections.txt
eco_place_outputs = $(ECO_FLOW_DIR)/place.odb
eco_scan_outputs = $(ECO_FLOW_DIR)/scan.odb $(ECO_FLOW_DIR)/scan_chains.map
eco_repair_outputs = $(ECO_FLOW_DIR)/repair.odb $(ECO_FLOW_DIR)/kept_nets.txt
eco_reroute_outputs = $(ECO_FLOW_DIR)/reroute.odb
eco_route_outputs = $(ECO_FLOW_DIR)/route.odb $(ECO_FLOW_DIR)/scan_chains_final.map
eco_final_outputs = $(ECO_FLOW_DIR)/final.odb $(ECO_FLOW_DIR)/final.def $(ECO_FLOW_DIR)/final.v $(ECO_FLOW_DIR)/timing_final.txt

eco_cone_script = eco/cone.tcl
eco_place_script = eco/place.tcl
eco_scan_script = eco/scan.tcl
eco_repair_script = ECO_PARASITICS=$(ECO_PARASITICS) eco/repair.tcl
eco_reroute_script = eco/reroute.tcl
eco_route_script = eco/fix.tcl
eco_final_script = flow/final.tcl

define eco_stage
$(ECO_FLOW_DIR)/$(1).stamp: $$(eco_$(1)_after) FORCE
	@mkdir -p $(ECO_FLOW_DIR)
	@sha256sum $$(eco_$(1)_inputs) > $$@.new
	@if cmp -s $$@.new $$@ && ls $$(eco_$(1)_outputs) > /dev/null 2>&1; then \
	  echo "eco $(1): inputs unchanged"; \
	  rm $$@.new; \
	else \
	  rm -f $$@; \
	  echo "eco $(1): running"; \
	  start=$$$$(date +%s); \
	  env FLOW_BUILD_DIR=$(ECO_FLOW_DIR) $$(eco_$(1)_script:%.tcl=) $(FLOW_PIN) $(PNR_RUN) \
	    $$(filter %.tcl,$$(eco_$(1)_script)) > $(ECO_FLOW_DIR)/$(1).log 2>&1 \
	    || { grep -v '^ ' $(ECO_FLOW_DIR)/$(1).log | tail -20; rm -f $$@.new; exit 1; }; \
	  echo "eco $(1): $$$$(( $$$$(date +%s) - start )) s"; \
	  mv $$@.new $$@; \
	fi
endef
$(foreach name,$(ECO_STAGES),$(eval $(call eco_stage,$(name))))

# Make in the ECO's folder
# The flow's rules take the ECO's final checkpoint as their own, since its
# stamp has the same inputs; final_after is emptied so that they look no
# further back. Only targets that start from the final checkpoint may be
# made there, as the others would run the flow's earlier stages in it.
ECO_MAKE = $(MAKE) --no-print-directory ECO_NESTED=1 FLOW_DIR=$(ECO_FLOW_DIR) final_after= VIEWS_DIR=$(ECO_DIR)/views \
  CHECK_DIR=$(ECO_DIR)/checks RTL_FILES="$(ECO_RTL_FILES)" POWER_SOURCES=

# Frozen table of the sign-off configuration, from the finished layout
$(ECO_FLOW_DIR)/frozen.toml: $(ECO_FLOW_DIR)/final.stamp scripts/eco_frozen.py
	python3 scripts/eco_frozen.py --start $(FLOW_DIR)/final.def --final $(ECO_FLOW_DIR)/final.def \
	  --cells $(ECO_FLOW_DIR)/cone_cells.txt --out $@

# Pictures of the ECO's cells: new gates red, new flops green, the removed
# gates' places framed in blue, on the whole die and on the band between
# the macro walls where the changed registers sit
ECO_PICTURE = PICTURE_START=$(FLOW_DIR)/final.def PICTURE_DEF=$(ECO_FLOW_DIR)/final.def QT_QPA_PLATFORM=offscreen \
  PICTURE_LEFS="$(filter-out %tech_1x_201209.lef %.lib %.lib.gz,$(FLOW_PLATFORM))"
ECO_WINDOW = 15 20 270 112

$(ECO_FLOW_DIR)/eco_layout.png: $(ECO_FLOW_DIR)/final.stamp scripts/eco_picture.py
	$(ECO_PICTURE) PICTURE_OUT=$@ $(KLAYOUT) -zz -r scripts/eco_picture.py > $(ECO_FLOW_DIR)/eco_picture.log 2>&1 \
	  || { tail -20 $(ECO_FLOW_DIR)/eco_picture.log; rm -f $@; exit 1; }

$(ECO_FLOW_DIR)/eco_area.png: $(ECO_FLOW_DIR)/final.stamp scripts/eco_picture.py
	$(ECO_PICTURE) PICTURE_OUT=$@ PICTURE_WINDOW="$(ECO_WINDOW)" $(KLAYOUT) -zz -r scripts/eco_picture.py \
	  > $(ECO_FLOW_DIR)/eco_area_picture.log 2>&1 || { tail -20 $(ECO_FLOW_DIR)/eco_area_picture.log; rm -f $@; exit 1; }

eco1-layout: $(ECO_FLOW_DIR)/final.stamp $(ECO_FLOW_DIR)/frozen.toml $(ECO_FLOW_DIR)/eco_layout.png $(ECO_FLOW_DIR)/eco_area.png
	@$(ECO_MAKE) gds $(ECO_FLOW_DIR)/clock_final.stamp

# Function checks of the patched design
eco1-model-test: $(ECO_SOURCE_STAMP)
	python3 -m pytest -q -p no:cacheprovider $(ECO_SOURCE)/model

eco1-function: $(ECO_SOURCE_STAMP)
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/eco1_function

# Whole sign-off of the ECO's layout, then our own checks on it as for
# Release 1.2. Each runs even where an earlier one failed.
eco1-signoff: eco1-layout
	@failed=""; \
	$(SIGNOFF) run $(ECO_CONFIG) -D flow_dir=$(ECO_FLOW_DIR) $(SIGNOFF_FLAGS) || failed="$$failed sign-off"; \
	CHECK_DEF=$(ECO_FLOW_DIR)/final.def CHECK_CHAINS=$(ECO_FLOW_DIR)/scan_chains_final.map $(CHECK_RUN) || failed="$$failed flow-check"; \
	$(MAKE) --no-print-directory eco1-equivalence || failed="$$failed equivalence"; \
	$(ECO_MAKE) checks CHECK_NETLIST=$(ECO_FLOW_DIR)/final.v CHECK_DEF=$(ECO_FLOW_DIR)/final.def \
	  CHECK_CHAINS=$(ECO_FLOW_DIR)/scan_chains_final.map UTILIZATION_LIMIT=56 || failed="$$failed own-checks"; \
	$(ECO_MAKE) views || failed="$$failed views"; \
	$(ECO_MAKE) lef-check-cases model-check-cases || failed="$$failed view-check-cases"; \
	if [ -n "$$failed" ]; then echo "make eco1-signoff failed:$$failed"; exit 1; fi

# Synthesis and equivalence of the patched copy
include tools/eco1.mk

endif

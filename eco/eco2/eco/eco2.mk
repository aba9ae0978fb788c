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
# The start must be Release 1.4's final layout exactly, as its closing run
# wrote it from a clean checkout, since the tables name its nets.
ECO2_START = eco/release_1_4.sha256
$(ECO2_TABLE)/edit.tcl: scripts/eco2_edit.py $(ECO2_GATES) $(ECO2_START) $(FLOW_DIR)/final.stamp
	@mkdir -p $(ECO2_TABLE)
	@sha256sum --quiet -c $(ECO2_START) || { echo "eco2: the start is not Release 1.4's final layout"; exit 1; }
	$(ECO2_EDIT) --gates eco/eco2_gates.tsv --splits eco/eco2_splits.tsv \
	  --netlist $(FLOW_DIR)/final.v --def $(FLOW_DIR)/final.def --tcl $@.new --verilog $(ECO2_TABLE)/edited.v \
	  --nets $(ECO2_TABLE)/nets.txt --spares $(ECO2_TABLE)/spares.tsv --report $(ECO2_TABLE)/distances.tsv
	mv $@.new $@

eco2-table: $(ECO2_TABLE)/edit.tcl

# Steps
# Each Tcl step runs on the previous step's checkpoint, with a stamp of its
# inputs' content as in the layout flow. The edit connects the spares on
# Release 1.4's final database, the route step routes the changed nets in a
# session where every other wire is held, their wiring is spliced into the
# edited DEF, and the load step reads that back. The flow's own final step
# then writes the final files, so that the flow's rules for GDS, pictures,
# views and checks serve the ECO's folder too.
ECO2_STAGES = edit route load final timing
ECO2_COMMON = eco/common.tcl $(FLOW_CORNERS)

eco2_edit_inputs = eco/edit.tcl $(ECO2_COMMON) $(FLOW_DIR)/final.odb $(ECO2_TABLE)/edit.tcl
eco2_route_inputs = eco/route.tcl $(ECO2_COMMON) $(ECO2_FLOW_DIR)/edit.def $(ECO2_FLOW_DIR)/edit_nets.txt
eco2_load_inputs = eco/load.tcl $(ECO2_COMMON) $(ECO2_FLOW_DIR)/spliced.def $(ECO2_FLOW_DIR)/edit_marks.txt
eco2_final_inputs = flow/final.tcl $(FLOW_CORNERS) $(ECO2_FLOW_DIR)/fix.odb
eco2_timing_inputs = eco/timing.tcl $(FLOW_CORNERS) $(ECO2_FLOW_DIR)/final.odb $(ECO2_FLOW_DIR)/final.spef \
  $(ECO2_TABLE)/spares.tsv

eco2_edit_after = $(FLOW_DIR)/final.stamp $(ECO2_TABLE)/edit.tcl
eco2_route_after = $(ECO2_FLOW_DIR)/edit.stamp
eco2_load_after = $(ECO2_FLOW_DIR)/spliced.def
eco2_final_after = $(ECO2_FLOW_DIR)/load.stamp
eco2_timing_after = $(ECO2_FLOW_DIR)/final.stamp

eco2_edit_outputs = $(addprefix $(ECO2_FLOW_DIR)/,edit.odb edit.def edit_nets.txt edit_removed.txt edit_marks.txt)
eco2_route_outputs = $(ECO2_FLOW_DIR)/held.def
eco2_load_outputs = $(ECO2_FLOW_DIR)/fix.odb $(ECO2_FLOW_DIR)/scan_chains_final.map
eco2_final_outputs = $(addprefix $(ECO2_FLOW_DIR)/,final.odb final.def final.v final.spef timing_final.txt)
eco2_timing_outputs = $(ECO2_FLOW_DIR)/eco_timing.txt

eco2_edit_script = eco/edit.tcl
eco2_route_script = eco/route.tcl
eco2_load_script = eco/load.tcl
eco2_final_script = flow/final.tcl
eco2_timing_script = eco/timing.tcl

eco2_env = FLOW_BUILD_DIR=$(ECO2_FLOW_DIR) ECO_BASE=$(FLOW_DIR)/final.odb ECO_EDIT=$(ECO2_TABLE)/edit.tcl \
  ECO_SPARES=$(ECO2_TABLE)/spares.tsv

define eco2_stage
$(ECO2_FLOW_DIR)/$(1).stamp: $$(eco2_$(1)_after) FORCE
	@mkdir -p $(ECO2_FLOW_DIR)
	@sha256sum $$(eco2_$(1)_inputs) > $$@.new
	@if cmp -s $$@.new $$@ && ls $$(eco2_$(1)_outputs) > /dev/null 2>&1; then \
	  echo "eco2 $(1): inputs unchanged"; \
	  rm $$@.new; \
	else \
	  rm -f $$@; \
	  echo "eco2 $(1): running"; \
	  start=$$$$(date +%s); \
	  env $(eco2_env) $(FLOW_PIN) $(PNR_RUN) $$(eco2_$(1)_script) > $(ECO2_FLOW_DIR)/$(1).log 2>&1 \
	    || { grep -v '^ ' $(ECO2_FLOW_DIR)/$(1).log | tail -20; rm -f $$@.new; exit 1; }; \
	  echo "eco2 $(1): $$$$(( $$$$(date +%s) - start )) s"; \
	  mv $$@.new $$@; \
	fi
endef
$(foreach name,$(ECO2_STAGES),$(eval $(call eco2_stage,$(name))))

$(addprefix $(ECO2_FLOW_DIR)/,edit.def edit_nets.txt edit_marks.txt): $(ECO2_FLOW_DIR)/edit.stamp

# The edit must change exactly the nets that the table lists.
$(ECO2_FLOW_DIR)/spliced.def: $(ECO2_FLOW_DIR)/route.stamp scripts/eco2_splice.py
	@sort $(ECO2_TABLE)/nets.txt | cmp -s - $(ECO2_FLOW_DIR)/edit_nets.txt \
	  || { echo "eco2: the edit changed other nets than the table lists"; exit 1; }
	python3 scripts/eco2_splice.py $(ECO2_FLOW_DIR)/edit.def $(ECO2_FLOW_DIR)/held.def $(ECO2_FLOW_DIR)/edit_nets.txt $@.new
	mv $@.new $@

# Only the changed nets' wiring may differ from Release 1.4's final DEF.
$(ECO2_FLOW_DIR)/wires.log: $(ECO2_FLOW_DIR)/final.stamp scripts/eco2_wires.py
	python3 scripts/eco2_wires.py $(FLOW_DIR)/final.def $(ECO2_FLOW_DIR)/final.def \
	  --route $(ECO2_FLOW_DIR)/edit_nets.txt --allow $(ECO2_FLOW_DIR)/edit_removed.txt > $@.new 2>&1 \
	  || { tail -20 $@.new; exit 1; }
	mv $@.new $@
	tail -3 $@

# Make in the ECO's folder
# The flow's rules take the ECO's final checkpoint as their own, since its
# stamp has the same inputs; final_after is emptied so that they look no
# further back. Only targets that start from the final checkpoint may be
# made there, as the others would run the flow's earlier stages in it.
ECO2_MAKE = $(MAKE) --no-print-directory ECO_NESTED=1 FLOW_DIR=$(ECO2_FLOW_DIR) final_after= VIEWS_DIR=$(ECO2_DIR)/views \
  CHECK_DIR=$(ECO2_DIR)/checks RTL_FILES="$(ECO2_RTL_FILES)" POWER_SOURCES= SPARE_USED=$(ECO2_TABLE)/spares.tsv

# Pictures: used spares red, other spares blue, the changed nets' wires in
# the colour of their layer, on the whole die and on the row of groups 7 to
# 11 that the change spans
ECO2_PICTURE = PICTURE_DEF=$(ECO2_FLOW_DIR)/final.def PICTURE_NETS=$(ECO2_FLOW_DIR)/edit_nets.txt \
  PICTURE_SPARES=$(ECO2_TABLE)/spares.tsv QT_QPA_PLATFORM=offscreen \
  PICTURE_LEFS="$(filter-out %tech_1x_201209.lef %.lib %.lib.gz,$(FLOW_PLATFORM))"
ECO2_WINDOW = 105 50 235 80

$(ECO2_FLOW_DIR)/eco_layout.png: $(ECO2_FLOW_DIR)/final.stamp scripts/eco2_picture.py
	$(ECO2_PICTURE) PICTURE_OUT=$@ $(KLAYOUT) -zz -r scripts/eco2_picture.py > $(ECO2_FLOW_DIR)/eco_picture.log 2>&1 \
	  || { tail -20 $(ECO2_FLOW_DIR)/eco_picture.log; rm -f $@; exit 1; }

$(ECO2_FLOW_DIR)/eco_area.png: $(ECO2_FLOW_DIR)/final.stamp scripts/eco2_picture.py
	$(ECO2_PICTURE) PICTURE_OUT=$@ PICTURE_WINDOW="$(ECO2_WINDOW)" $(KLAYOUT) -zz -r scripts/eco2_picture.py \
	  > $(ECO2_FLOW_DIR)/eco_area_picture.log 2>&1 || { tail -20 $(ECO2_FLOW_DIR)/eco_area_picture.log; rm -f $@; exit 1; }

eco2-layout: $(ECO2_FLOW_DIR)/timing.stamp $(ECO2_FLOW_DIR)/wires.log $(ECO2_FLOW_DIR)/eco_layout.png \
  $(ECO2_FLOW_DIR)/eco_area.png
	@$(ECO2_MAKE) gds $(ECO2_FLOW_DIR)/clock_final.stamp

# Function checks of the patched design
eco2-model-test: $(ECO2_SOURCE_STAMP)
	python3 -m pytest -q -p no:cacheprovider $(ECO2_SOURCE)/model

eco2-function: $(ECO2_SOURCE_STAMP)
	$(SIGNOFF) run $(ECO2_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/eco2_function

# Bad inputs of the spare check on the ECO's layout
# Each case spoils a copy of the final DEF, and the check, given the table
# of used pins, must fail with every line that the case names.
ECO2_SPARE_CASES = $(basename $(notdir $(wildcard tests/cases/eco2_spares_*.sed)))
ECO2_CASE_DIR = $(ECO2_DIR)/checks/cases

.PHONY: eco2-spare-cases $(ECO2_SPARE_CASES)
eco2-spare-cases: $(ECO2_SPARE_CASES)

$(ECO2_SPARE_CASES): SPARE_USED = $(ECO2_TABLE)/spares.tsv
$(ECO2_SPARE_CASES): eco2_spares_%: tests/cases/eco2_spares_%.sed $(ECO2_FLOW_DIR)/final.stamp
	@mkdir -p $(ECO2_CASE_DIR)
	@sed -f $< $(ECO2_FLOW_DIR)/final.def > $(ECO2_CASE_DIR)/$@.def
	@if cmp -s $(ECO2_FLOW_DIR)/final.def $(ECO2_CASE_DIR)/$@.def; then echo "$@: the case changed nothing"; exit 1; fi
	@$(call spares,$(ECO2_CASE_DIR)/$@.def,$(ECO2_CASE_DIR)/$@.log,$(ECO2_CASE_DIR)/$@.tsv); \
	$(call check_failed,spares,$(ECO2_CASE_DIR)/$@.log,$<,$@)

# Whole sign-off of the ECO's layout, then our own checks on it as for
# Release 1.4. Each runs even where an earlier one failed.
eco2-signoff: eco2-layout $(ECO2_SOURCE_STAMP) $(ECO2_SYNTH_NETLIST)
	@failed=""; \
	$(SIGNOFF) run $(ECO2_CONFIG) -D flow_dir=$(ECO2_FLOW_DIR) $(SIGNOFF_FLAGS) || failed="$$failed sign-off"; \
	CHECK_DEF=$(ECO2_FLOW_DIR)/final.def CHECK_CHAINS=$(ECO2_FLOW_DIR)/scan_chains_final.map $(CHECK_RUN) || failed="$$failed flow-check"; \
	$(MAKE) --no-print-directory eco2-equivalence || failed="$$failed equivalence"; \
	$(ECO2_MAKE) checks CHECK_NETLIST=$(ECO2_FLOW_DIR)/final.v CHECK_DEF=$(ECO2_FLOW_DIR)/final.def \
	  CHECK_CHAINS=$(ECO2_FLOW_DIR)/scan_chains_final.map || failed="$$failed own-checks"; \
	$(ECO2_MAKE) views || failed="$$failed views"; \
	$(ECO2_MAKE) lef-check-cases model-check-cases || failed="$$failed view-check-cases"; \
	$(MAKE) --no-print-directory eco2-spare-cases || failed="$$failed spare-cases"; \
	if [ -n "$$failed" ]; then echo "make eco2-signoff failed:$$failed"; exit 1; fi

# The sign-off command keeps every configuration's record in
# runs/signoff.csv. The ECO's rows are also kept in a file of their own,
# written from there after a run with --record.
.PHONY: eco2-record
eco2-record:
	@grep -q '^troyes_mje_eco2,' runs/signoff.csv || { echo "eco2-record: runs/signoff.csv has no troyes_mje_eco2 row"; exit 1; }
	{ head -1 runs/signoff.csv; grep '^troyes_mje_eco2,' runs/signoff.csv; } > runs/troyes_mje_eco2.csv

# Synthesis and equivalence of the patched copy
include tools/eco2.mk

endif

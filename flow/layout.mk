# Layout of isl_link
#
# The place-and-route command (PNR) and the platform's file lists come from
# the tool include, and the stage scripts read their inputs from ISL_*.

LAYOUT_BUILD ?= build/isl_link
LAYOUT_FLOW := flow/isl_link
DIE_WIDTH ?= 479.52
THREADS ?= 8
OPENROAD ?= openroad
KLAYOUT ?= klayout
STAGE_KEY ?= scripts/stage_key.sh

ISL_NETLIST ?= $(LAYOUT_BUILD)/synth/isl_link.v
ISL_SDC ?= constraints/isl_link.func.sdc
ISL_PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
ISL_LIMITS ?= signoff/isl_link.limits.toml

# SLVT logic cells
# Synthesis maps to LVT and RVT only. The repair steps of the layout may also
# size logic on critical paths into SLVT, which the plan allows on up to a
# quarter of the cells. Only the combinational SLVT libraries are read, so the
# flops, clock gates and their scan twins stay as synthesis and the scan swap
# give them.
slvt_logic_libs = $(foreach name,AO_SLVT_$(1)_nldm_211120 INVBUF_SLVT_$(1)_nldm_220122 \
  OA_SLVT_$(1)_nldm_211120 SIMPLE_SLVT_$(1)_nldm_211120,$(ISL_PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(name).lib.gz)
SLVT_LEF = $(ISL_PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
SLVT_GDS = $(ISL_PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

ISL_TECH_LEF ?= $(TECH_LEF)
ISL_LEFS ?= $(CELL_LEFS) $(MACRO_LEFS) $(SLVT_LEF)
ISL_LIBS_SLOW ?= $(LIBS_SLOW) $(call slvt_logic_libs,SS)
ISL_LIBS_FAST ?= $(LIBS_FAST) $(call slvt_logic_libs,FF)
ISL_GDS ?= $(CELL_GDS) $(SLVT_GDS)

export ISL_NETLIST ISL_SDC ISL_PLATFORM_DIR ISL_LIMITS ISL_TECH_LEF ISL_LEFS ISL_LIBS_SLOW ISL_LIBS_FAST ISL_GDS
export ISL_OUT := $(LAYOUT_BUILD)
export ISL_DIE_WIDTH := $(DIE_WIDTH)
export ISL_FLOW_DIR := $(LAYOUT_FLOW)

LAYOUT_COMMON := $(LAYOUT_FLOW)/setup.tcl $(LAYOUT_FLOW)/lib.tcl $(ISL_PNR_HOOKS)
LAYOUT_REQUIRED := PNR ISL_TECH_LEF ISL_LEFS ISL_LIBS_SLOW ISL_LIBS_FAST

.PHONY: floorplan place cts route final gds layout eco floorplan-check floorplan-check-cases \
  scan-sim scan-sim-cases clock-check clock-check-cases gray-report gray-report-cases slvt-check \
  slvt-check-cases bump-map layout-picture layout-inputs layout-script place-check cts-check \
  route-check eco-check worst-paths stage-check-cases added-cells wire-calibration FORCE

floorplan: $(LAYOUT_BUILD)/1_floorplan.odb
place: $(LAYOUT_BUILD)/2_place.odb
cts: $(LAYOUT_BUILD)/3_cts.odb
route: $(LAYOUT_BUILD)/4_route.odb
final: $(LAYOUT_BUILD)/5_final.odb
eco: $(LAYOUT_BUILD)/6_eco.odb
gds: $(LAYOUT_BUILD)/6_eco.gds
layout: eco gds

layout-inputs:
	@$(foreach name,$(LAYOUT_REQUIRED),test -n "$($(name))" || { echo "$(name) is not set" >&2; exit 1; };)

# Stage keys
# A key changes only when the content of a stage's inputs or its settings
# change, so stages are not redone for a newer date alone.
$(LAYOUT_BUILD)/1_floorplan.key: $(ISL_NETLIST) FORCE
	@mkdir -p $(@D)
	@$(STAGE_KEY) $@ DIE_WIDTH=$(DIE_WIDTH) ISL_LIBS_SLOW="$(ISL_LIBS_SLOW)" ISL_LIBS_FAST="$(ISL_LIBS_FAST)" \
	  ISL_LEFS="$(ISL_LEFS)" -- $(ISL_NETLIST) $(ISL_SDC) $(LAYOUT_COMMON) $(LAYOUT_FLOW)/floorplan.tcl \
	  $(LAYOUT_FLOW)/macros.tcl $(LAYOUT_FLOW)/pins.tcl $(LAYOUT_FLOW)/pdn.tcl $(LAYOUT_FLOW)/scan.tcl

$(LAYOUT_BUILD)/2_place.key: $(LAYOUT_BUILD)/1_floorplan.odb FORCE
	@$(STAGE_KEY) $@ DIE_WIDTH=$(DIE_WIDTH) -- $(LAYOUT_BUILD)/1_floorplan.key $(ISL_SDC) $(LAYOUT_COMMON) \
	  $(LAYOUT_FLOW)/place.tcl $(LAYOUT_FLOW)/scan.tcl

$(LAYOUT_BUILD)/3_cts.key: $(LAYOUT_BUILD)/2_place.odb FORCE
	@$(STAGE_KEY) $@ DIE_WIDTH=$(DIE_WIDTH) -- $(LAYOUT_BUILD)/2_place.key $(ISL_SDC) $(LAYOUT_COMMON) \
	  $(LAYOUT_FLOW)/cts.tcl

$(LAYOUT_BUILD)/4_route.key: $(LAYOUT_BUILD)/3_cts.odb FORCE
	@$(STAGE_KEY) $@ DIE_WIDTH=$(DIE_WIDTH) -- $(LAYOUT_BUILD)/3_cts.key $(ISL_SDC) $(LAYOUT_COMMON) \
	  $(LAYOUT_FLOW)/route_lib.tcl $(LAYOUT_FLOW)/route.tcl

$(LAYOUT_BUILD)/5_final.key: $(LAYOUT_BUILD)/4_route.odb FORCE
	@$(STAGE_KEY) $@ DIE_WIDTH=$(DIE_WIDTH) -- $(LAYOUT_BUILD)/4_route.key $(ISL_SDC) $(LAYOUT_COMMON) \
	  $(LAYOUT_FLOW)/final.tcl

$(LAYOUT_BUILD)/6_eco.key: $(LAYOUT_BUILD)/5_final.odb FORCE
	@$(STAGE_KEY) $@ DIE_WIDTH=$(DIE_WIDTH) -- $(LAYOUT_BUILD)/5_final.key $(ISL_SDC) $(LAYOUT_COMMON) \
	  $(LAYOUT_FLOW)/route_lib.tcl $(LAYOUT_FLOW)/eco.tcl $(ISL_PNR_HOOKS)

# Stages
# Each runs one script in the place-and-route tool, with its log under logs/
# and its reports under reports/<stage>/.
define run_layout_stage
	@mkdir -p $(LAYOUT_BUILD)/logs $(LAYOUT_BUILD)/reports
	@echo "layout: $(2)"
	@$(PNR) $(LAYOUT_FLOW)/$(1).tcl > $(LAYOUT_BUILD)/logs/$(2).log 2>&1 || \
	  { tail -n 40 $(LAYOUT_BUILD)/logs/$(2).log; echo "layout: $(2) failed" >&2; exit 1; }
	@grep '^figure ' $(LAYOUT_BUILD)/logs/$(2).log || true
endef

$(LAYOUT_BUILD)/1_floorplan.odb: $(LAYOUT_BUILD)/1_floorplan.key | layout-inputs
	$(call run_layout_stage,floorplan,1_floorplan)

$(LAYOUT_BUILD)/2_place.odb: $(LAYOUT_BUILD)/2_place.key | layout-inputs
	$(call run_layout_stage,place,2_place)

$(LAYOUT_BUILD)/3_cts.odb: $(LAYOUT_BUILD)/3_cts.key | layout-inputs
	$(call run_layout_stage,cts,3_cts)

$(LAYOUT_BUILD)/4_route.odb: $(LAYOUT_BUILD)/4_route.key | layout-inputs
	$(call run_layout_stage,route,4_route)

$(LAYOUT_BUILD)/5_final.odb: $(LAYOUT_BUILD)/5_final.key | layout-inputs
	$(call run_layout_stage,final,5_final)

$(LAYOUT_BUILD)/6_eco.odb: $(LAYOUT_BUILD)/6_eco.key | layout-inputs
	$(call run_layout_stage,eco,6_eco)

$(LAYOUT_BUILD)/%.def: $(LAYOUT_BUILD)/%.odb
	@test -f $@ || { echo "$@ was not written with $<" >&2; exit 1; }

$(LAYOUT_BUILD)/4_route.v: $(LAYOUT_BUILD)/4_route.odb
	@test -f $@ || { echo "$@ was not written with $<" >&2; exit 1; }

# GDS
# The cells' layouts are merged under the final DEF by the layout viewer. Its
# technology file names the LEFs relative to the DEF, so a run-time copy names
# them by absolute path, or the merged GDS would lose its vias.
LAYOUT_LEF_LIST = $(foreach lef,$(ISL_TECH_LEF) $(ISL_LEFS),<lef-files>$(abspath $(lef))</lef-files>)

$(LAYOUT_BUILD)/%.gds: $(LAYOUT_BUILD)/%.def
	@test -n "$(ISL_GDS)" || { echo "ISL_GDS is not set" >&2; exit 1; }
	sed -e 's|<lef-files>.*</lef-files>|$(LAYOUT_LEF_LIST)|' $(ISL_PLATFORM_DIR)/KLayout/asap7.lyt \
	  > $(LAYOUT_BUILD)/isl_link.lyt
	GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=isl_link -rd in_def=$< \
	  -rd in_files="$(ISL_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
	  -rd tech_file=$(LAYOUT_BUILD)/isl_link.lyt -r $(FLOW_HOME)/util/def2stream.py \
	  > $(LAYOUT_BUILD)/logs/$*_gds.log 2>&1 || { tail -n 20 $(LAYOUT_BUILD)/logs/$*_gds.log; exit 1; }

# Floorplan and scan check of the placed layout against the flow's settings,
# with the floorplan stage's figures for the outline rule
CHECK_DEF ?= $(LAYOUT_BUILD)/2_place.def
START_FIGURES ?= $(LAYOUT_BUILD)/reports/1_floorplan/summary.txt

$(LAYOUT_BUILD)/reports/1_floorplan/summary.txt: $(LAYOUT_BUILD)/1_floorplan.odb
	@test -f $@ || { echo "$@ was not written with $<" >&2; exit 1; }

floorplan-check: $(CHECK_DEF) $(START_FIGURES)
	ISL_CHECK_DEF=$(CHECK_DEF) ISL_START_FIGURES=$(START_FIGURES) ISL_PENDING=$(CHECK_PENDING) \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl \
	  > $(LAYOUT_BUILD)/logs/floorplan_check.log 2>&1; status=$$?; \
	  grep -v '^\[INFO' $(LAYOUT_BUILD)/logs/floorplan_check.log; exit $$status

# Each bad layout in tests/cases, with the floorplan figures of its .figures
# file, must fail the check with the lines that its .expect file holds.
floorplan-check-cases:
	@mkdir -p $(LAYOUT_BUILD)/logs
	@for case in tests/cases/floorplan_*.def; do \
	  log=$(LAYOUT_BUILD)/logs/$$(basename $$case .def).log; \
	  if ISL_CHECK_DEF=$$case ISL_START_FIGURES=$${case%.def}.figures \
	    $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl > $$log 2>&1; then \
	    echo "$$case: the check passed a bad layout"; exit 1; \
	  fi; \
	  while IFS= read -r line; do \
	    grep -qxF "$$line" $$log || { echo "$$case: missing '$$line'"; exit 1; }; \
	  done < $${case%.def}.expect; \
	  echo "$$case: failed as expected"; \
	done

# Netlist of a stage, for simulation and equivalence
$(LAYOUT_BUILD)/%.v: $(LAYOUT_BUILD)/%.odb | layout-inputs
	@mkdir -p $(LAYOUT_BUILD)/logs
	ISL_NETLIST_STAGE=$* $(PNR) $(LAYOUT_FLOW)/write_netlist.tcl > $(LAYOUT_BUILD)/logs/$*_netlist.log 2>&1 || \
	  { tail -n 20 $(LAYOUT_BUILD)/logs/$*_netlist.log; exit 1; }

# Cell models for netlist simulation
# The kit has models of its RVT cells only. The LVT and SLVT copies are the
# same modules under their own names. Every model file repeats the same primitives,
# so they are taken out and read once, ahead of the cells.
CELL_MODEL_DIR ?= $(ISL_PLATFORM_DIR)/verilog/stdcell
CELL_MODELS = $(LAYOUT_BUILD)/cell_models

$(CELL_MODELS)/cells.f: $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v)
	@test -n "$^" || { echo "no cell models in $(CELL_MODEL_DIR)" >&2; exit 1; }
	rm -rf $(@D)
	mkdir -p $(@D)
	sed -n '/^primitive/,/^endprimitive/p' $^ | \
	  awk '/^primitive/ { repeated = seen[$$2]++ } !repeated { print }' > $(@D)/primitives.v
	for model in $^; do \
	  name=$$(basename $$model); \
	  sed '/^primitive/,/^endprimitive/d' $$model > $(@D)/$$name; \
	  sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$model \
	    > $(@D)/$$(echo $$name | sed 's/_RVT_/_LVT_/'); \
	  sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$model \
	    > $(@D)/$$(echo $$name | sed 's/_RVT_/_SLVT_/'); \
	done
	ls $(@D)/primitives.v > $@.tmp
	ls $(@D)/asap7sc7p5t_*.v >> $@.tmp
	mv $@.tmp $@

# Scan shift simulation of the placed netlist, every chain at the length that
# placement reports
SCAN_SIM_NETLIST ?= $(LAYOUT_BUILD)/2_place.v
SCAN_SIM_CHAINS ?= $(LAYOUT_BUILD)/reports/2_place/scan_chains.txt
SCAN_SIM_OUT = $(LAYOUT_BUILD)/scan_sim
SCAN_SIM_SOURCES = $(CELL_MODELS)/cells.f tb/scan_shift/files.f
SCAN_SIM_SECONDS = 900

scan-sim: $(SCAN_SIM_NETLIST) $(CELL_MODELS)/cells.f
	@mkdir -p $(SCAN_SIM_OUT)
	@$(call run_gate_sim,$(SCAN_SIM_SOURCES) $(SCAN_SIM_NETLIST),scan_shift_tb,$(SCAN_SIM_OUT)/sim.log,$(SCAN_SIM_SECONDS),+chains=$(SCAN_SIM_CHAINS)); \
	  python3 scripts/check_scan_sim.py --log $(SCAN_SIM_OUT)/sim.log --status $$? --chains $(SCAN_SIM_CHAINS) \
	    --netlist $(SCAN_SIM_NETLIST) --pending $(CHECK_PENDING)

# Each netlist in tests/cases, with its chain list, must fail the check with
# the lines of its .expect file.
scan-sim-cases: $(CELL_MODELS)/cells.f
	@for case in tests/cases/scan_sim_*.v; do \
	  dir=$(SCAN_SIM_OUT)/$$(basename $$case .v); \
	  rm -rf $$dir; \
	  mkdir -p $$dir; \
	  : > $$dir/pending; \
	  $(call run_gate_sim,$(SCAN_SIM_SOURCES) $$case,scan_shift_tb,$$dir/sim.log,$(SCAN_SIM_SECONDS),+chains=$${case%.v}.chains); \
	  if python3 scripts/check_scan_sim.py --log $$dir/sim.log --status $$? --chains $${case%.v}.chains \
	      --netlist $$case --pending $$dir/pending > $$dir/check.log 2>&1; then \
	    echo "$$case: the check passed a bad netlist"; exit 1; \
	  fi; \
	  while IFS= read -r line; do \
	    grep -qxF "$$line" $$dir/check.log || { echo "$$case: missing '$$line'"; exit 1; }; \
	  done < $${case%.v}.expect; \
	  echo "$$case: failed as expected"; \
	done

# Checks on a stage database
# Clock insertion and skew, the Gray pointer buses and the timing they need
# run on the ECO layout's extracted wires, the threshold voltage share and
# utilization on the placement. A miss listed in the pending file is reported
# and passes.
TIMING_CHECK_DB ?= $(LAYOUT_BUILD)/6_eco.odb
PLACED_CHECK_DB ?= $(LAYOUT_BUILD)/2_place.odb
CHECK_REPORTS := $(LAYOUT_BUILD)/reports/checks

define run_check
	@mkdir -p $(LAYOUT_BUILD)/logs $(CHECK_REPORTS)
	@rm -f $(CHECK_REPORTS)/$(1).txt
	@ISL_CHECK_DB=$(2) ISL_PENDING=$(CHECK_PENDING) ISL_CHECK_REPORT=$(CHECK_REPORTS)/$(1).txt \
	  $(PNR) scripts/$(1).tcl > $(LAYOUT_BUILD)/logs/$(1).log 2>&1; status=$$?; \
	  cat $(CHECK_REPORTS)/$(1).txt 2>/dev/null; \
	  if [ $$status -ne 0 ]; then tail -n 5 $(LAYOUT_BUILD)/logs/$(1).log; fi; exit $$status
endef

clock-check: $(TIMING_CHECK_DB) | layout-inputs
	$(call run_check,check_clocks,$<)

# Gray pointer buses
# Each corner is timed in a session of its own, with that corner's libraries
# alone. The report reads arrivals and paths without naming a corner, and in a
# session with both corners loaded they would give the worse of the two. The
# judge then reads both tables, so a session that stops early leaves buses
# missing and fails the check.
# $(call gray_tables,DATABASE,SDC,TABLE,LOG) leaves TABLE_<corner>.txt and
# LOG_<corner>.log.
gray_tables = for corner in SS FF; do \
	  rm -f $(3)_$$corner.txt; \
	  ISL_CHECK_DB=$(1) ISL_SDC=$(2) ISL_CHECK_CORNER=$$corner ISL_CHECK_REPORT=$(3)_$$corner.txt \
	    ISL_LEFS="$(ISL_LEFS)" $(PNR) scripts/gray_report.tcl > $(4)_$$corner.log 2>&1 || \
	    { status=1; tail -n 5 $(4)_$$corner.log; }; \
	done

gray-report: $(TIMING_CHECK_DB) | layout-inputs
	@mkdir -p $(LAYOUT_BUILD)/logs $(CHECK_REPORTS)
	@status=0; \
	$(call gray_tables,$<,$(ISL_SDC),$(CHECK_REPORTS)/gray_report,$(LAYOUT_BUILD)/logs/gray_report); \
	python3 scripts/check_gray_buses.py --pending $(CHECK_PENDING) \
	  $(CHECK_REPORTS)/gray_report_SS.txt $(CHECK_REPORTS)/gray_report_FF.txt \
	  > $(CHECK_REPORTS)/gray_buses.txt || status=1; \
	cat $(CHECK_REPORTS)/gray_buses.txt; \
	exit $$status

slvt-check: $(PLACED_CHECK_DB) | layout-inputs
	$(call run_check,check_slvt,$<)

# Each bad input tests/cases/<prefix>_*.def, with the constraints of its own
# .sdc where it has one and an empty pending file, must fail the check with
# every line of its .expect file.

define run_check_cases
	@mkdir -p $(LAYOUT_BUILD)/logs
	@ls tests/cases/$(2)_*.def > /dev/null || { echo "no cases tests/cases/$(2)_*.def"; exit 1; }
	@for case in tests/cases/$(2)_*.def; do \
	  log=$(LAYOUT_BUILD)/logs/$$(basename $$case .def).log; \
	  sdc=$${case%.def}.sdc; test -f $$sdc || sdc=$(ISL_SDC); \
	  if ISL_CHECK_DB=$$case ISL_SDC=$$sdc ISL_PENDING=/dev/null ISL_LEFS="$(ISL_LEFS)" \
	    $(PNR) scripts/$(1).tcl > $$log 2>&1; then \
	    echo "$$case: the check passed a bad input"; exit 1; \
	  fi; \
	  while IFS= read -r line; do \
	    grep -qxF "$$line" $$log || { echo "$$case: missing '$$line'"; exit 1; }; \
	  done < $${case%.def}.expect; \
	  echo "$$case: failed as expected"; \
	done
endef

clock-check-cases: | layout-inputs
	$(call run_check_cases,check_clocks,clock)

# The Gray report's bad layouts run through both corners and the judge, and
# its bad tables tests/cases/gray_*.txt through the judge alone.
gray-report-cases: | layout-inputs
	@mkdir -p $(LAYOUT_BUILD)/logs
	@ls tests/cases/gray_*.def tests/cases/gray_*.txt > /dev/null || exit 1
	@for case in tests/cases/gray_*.def tests/cases/gray_*.txt; do \
	  name=$$(basename $${case%.*}); \
	  prefix=$(LAYOUT_BUILD)/logs/$$name; \
	  if [ $${case##*.} = def ]; then \
	    sdc=$${case%.def}.sdc; test -f $$sdc || sdc=$(ISL_SDC); \
	    $(call gray_tables,$$case,$$sdc,$${prefix},$${prefix}); \
	    tables="$${prefix}_SS.txt $${prefix}_FF.txt"; \
	  else \
	    tables=$$case; \
	  fi; \
	  if python3 scripts/check_gray_buses.py --pending /dev/null $$tables > $$prefix.log 2>&1; then \
	    echo "$$case: the check passed a bad input"; exit 1; \
	  fi; \
	  while IFS= read -r line; do \
	    grep -qxF "$$line" $$prefix.log || { echo "$$case: missing '$$line'"; exit 1; }; \
	  done < $${case%.*}.expect; \
	  echo "$$case: failed as expected"; \
	done

slvt-check-cases: | layout-inputs
	$(call run_check_cases,check_slvt,slvt)

# Bump map for sign-off, from the grid of the floorplan
bump-map: $(LAYOUT_BUILD)/1_floorplan.def
	ISL_BUMP_DEF=$< ISL_BUMP_MAP=signoff/isl_link.bumps.toml \
	  $(OPENROAD) -no_init -no_splash -exit scripts/bump_map.tcl > $(LAYOUT_BUILD)/logs/bump_map.log 2>&1 || \
	  { tail -n 20 $(LAYOUT_BUILD)/logs/bump_map.log; exit 1; }
	@grep '^bumps:' $(LAYOUT_BUILD)/logs/bump_map.log

# Picture of the layout
PICTURE_DEF ?= $(LAYOUT_BUILD)/5_final.def

layout-picture: $(PICTURE_DEF)
	@mkdir -p doc
	QT_QPA_PLATFORM=offscreen ISL_PICTURE_DEF=$< ISL_PICTURE=doc/layout.png ISL_PICTURE_WIDTH=800 \
	  $(OPENROAD) -no_init -no_splash -exit scripts/layout_picture.tcl > $(LAYOUT_BUILD)/logs/layout_picture.log 2>&1 || \
	  { tail -n 20 $(LAYOUT_BUILD)/logs/layout_picture.log; exit 1; }

FORCE:

# Any script on the stage databases, with the flow's settings (analysis runs)
layout-script: | layout-inputs
	@test -n "$(SCRIPT)" || { echo "SCRIPT is not set" >&2; exit 1; }
	$(PNR) $(SCRIPT)

# Stage gate
# Each mode's constraints on a stage's database: a query that matches nothing,
# an unconstrained endpoint, an unconnected supply pin, an unrouted net after
# routing, or negative slack that the open-item list does not name fails it.
CHECK_PENDING ?= signoff/pending
CHECK_MODES ?= func shift

define stage_check
	@mkdir -p $(LAYOUT_BUILD)/logs
	@status=0; \
	for mode in $(CHECK_MODES); do \
	  log=$(LAYOUT_BUILD)/logs/$(1)_check_$$mode.log; \
	  ISL_SDC=constraints/$(DESIGN).$$mode.sdc ISL_CHECK_STAGE=$(1) ISL_CHECK_MODE=$$mode ISL_PENDING=$(CHECK_PENDING) \
	    $(PNR) scripts/check_stage.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(FAIL|MISS|constraints:|endpoints:|supplies:|routing:|router drc:|slack:|stage check)' $$log || status=1; \
	done; \
	exit $$status
endef

place-check: $(LAYOUT_BUILD)/2_place.odb
	$(call stage_check,2_place)

cts-check: $(LAYOUT_BUILD)/3_cts.odb
	$(call stage_check,3_cts)

route-check: $(LAYOUT_BUILD)/4_route.odb
	$(call stage_check,4_route)

# Each bad case in tests/cases (constraints and an open-item list) must fail
# the gate on the placed design with the lines that its .expect file holds.
stage-check-cases: $(LAYOUT_BUILD)/2_place.odb
	@mkdir -p $(LAYOUT_BUILD)/logs
	@for case in tests/cases/stage_*.sdc; do \
	  name=$$(basename $$case .sdc); \
	  log=$(LAYOUT_BUILD)/logs/$$name.log; \
	  if ISL_SDC=$$case ISL_CHECK_STAGE=2_place ISL_CHECK_MODE=case ISL_PENDING=tests/cases/$$name.pending \
	    $(PNR) scripts/check_stage.tcl > $$log 2>&1; then \
	    echo "$$case: the gate passed a bad case"; exit 1; \
	  fi; \
	  while IFS= read -r line; do \
	    grep -qxF "$$line" $$log || { echo "$$case: missing '$$line'"; exit 1; }; \
	  done < tests/cases/$$name.expect; \
	  echo "$$case: failed as expected"; \
	done

eco-check: $(LAYOUT_BUILD)/6_eco.odb
	$(call stage_check,6_eco)

# Worst setup and hold path into each clock on the ECO layout's extracted wires
WORST_PATHS_DB ?= $(LAYOUT_BUILD)/6_eco.odb

worst-paths: $(WORST_PATHS_DB) | layout-inputs
	$(call run_check,worst_paths,$<)

# Cells that each layout stage adds, by purpose, from the stage databases in
# ADDED_CELLS_DB_DIR, with the scan links of the clock tree stage's hold
# buffers timed at FF
ADDED_CELLS_DB_DIR ?= $(LAYOUT_BUILD)
ADDED_CELLS_STAGES ?= 1_floorplan 2_place 3_cts 4_route 6_eco
ADDED_CELLS_OUT = $(LAYOUT_BUILD)/reports/added_cells

added-cells: | layout-inputs
	@mkdir -p $(ADDED_CELLS_OUT) $(LAYOUT_BUILD)/logs
	@for stage in $(ADDED_CELLS_STAGES); do \
	  links=none; test $$stage = 3_cts && links=$(ADDED_CELLS_OUT)/scan_links.tsv; \
	  ISL_CHECK_DB=$(ADDED_CELLS_DB_DIR)/$$stage.odb ISL_ORIGINS=$(ADDED_CELLS_OUT)/$$stage.tsv ISL_SCAN_LINKS=$$links \
	    $(PNR) scripts/cell_origins.tcl > $(LAYOUT_BUILD)/logs/cell_origins_$$stage.log 2>&1 || \
	    { tail -n 20 $(LAYOUT_BUILD)/logs/cell_origins_$$stage.log; exit 1; }; \
	done
	python3 scripts/added_cells.py --netlist $(ISL_NETLIST) --scan-links $(ADDED_CELLS_OUT)/scan_links.tsv \
	  $(foreach stage,$(ADDED_CELLS_STAGES),$(stage)=$(ADDED_CELLS_OUT)/$(stage).tsv)

# Estimated against extracted wires for the nets of the transmit CRC stage and
# queues on a routed database, with the endpoint slack of trial signal values
# (pairs of kohm and fF per um)
CALIBRATION_DB ?= $(LAYOUT_BUILD)/4_route.odb
CALIBRATION_UNITS ?= u_tx_path.u_tx_crc u_tx_path.u_tx_queue_*
CALIBRATION_TRIALS ?= 3.913e-2 2.653e-1 3.251e-2 2.204e-1
CALIBRATION_OUT ?= $(LAYOUT_BUILD)/reports/wire_calibration

wire-calibration: | layout-inputs
	@mkdir -p $(CALIBRATION_OUT) $(LAYOUT_BUILD)/logs
	@ISL_CHECK_DB=$(CALIBRATION_DB) ISL_CALIBRATION_DIR=$(CALIBRATION_OUT) ISL_CALIBRATION_UNITS="$(CALIBRATION_UNITS)" \
	  ISL_TRIAL_WIRE_RC="$(CALIBRATION_TRIALS)" \
	  $(PNR) scripts/wire_calibration.tcl > $(CALIBRATION_OUT)/run.log 2>&1 || \
	  { tail -n 20 $(CALIBRATION_OUT)/run.log; exit 1; }
	python3 scripts/wire_calibration.py $(CALIBRATION_OUT) --set-rc $(ISL_PLATFORM_DIR)/setRC.tcl

# Hand-off views
# Built from the layout that sign-off reads, the ECO stage's. HANDOFF_STAGE
# names another stage, such as 5_final while the ECO stage is not run.
HANDOFF_STAGE ?= 6_eco
HANDOFF_DIR ?= $(LAYOUT_BUILD)/handoff
HANDOFF_DB = $(LAYOUT_BUILD)/$(HANDOFF_STAGE).odb
HANDOFF_DEF = $(LAYOUT_BUILD)/$(HANDOFF_STAGE).def
HANDOFF_CORNERS = slow fast
HANDOFF_MODES = func shift
HANDOFF_SCRIPTS = $(LAYOUT_COMMON) $(ISL_PNR_HOOKS)
VIEWS_DIR = views

HANDOFF_LIBS = $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/isl_link_%.lib)
HANDOFF_SPEFS = $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/isl_link_%.spef)
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/isl_link.$(mode).%.sdc))
HANDOFF_INSERTIONS = $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/insertion_%.txt)

.SECONDARY: $(HANDOFF_INSERTIONS)

.PHONY: handoff handoff-gds handoff-lef handoff-lef-cases handoff-liberty handoff-spef handoff-netlist \
  handoff-sdc handoff-views

handoff: handoff-gds handoff-lef handoff-liberty handoff-spef handoff-netlist handoff-sdc

# GDS of the stage, as make gds writes it
handoff-gds: $(HANDOFF_DIR)/isl_link.gds

$(HANDOFF_DIR)/isl_link.gds: $(LAYOUT_BUILD)/$(HANDOFF_STAGE).gds
	@mkdir -p $(@D)
	ln -f $< $@

# LEF abstract, read back by OpenROAD and KLayout and held against the DEF
handoff-lef: $(HANDOFF_DIR)/isl_link.lef.checked

$(HANDOFF_DIR)/isl_link.lef: $(HANDOFF_DB) $(LAYOUT_FLOW)/handoff_lef.tcl $(HANDOFF_SCRIPTS) | layout-inputs
	@mkdir -p $(@D) $(LAYOUT_BUILD)/logs
	@ISL_HANDOFF_STAGE=$(HANDOFF_STAGE) ISL_HANDOFF_LEF=$@ ISL_HANDOFF_HEADER="Written by make handoff-lef" \
	  $(PNR) $(LAYOUT_FLOW)/handoff_lef.tcl > $(LAYOUT_BUILD)/logs/handoff_lef.log 2>&1 || \
	  { rm -f $@; tail -n 20 $(LAYOUT_BUILD)/logs/handoff_lef.log; exit 1; }
	@grep '^lef:' $(LAYOUT_BUILD)/logs/handoff_lef.log

# $(call check_lef,LEF,DEF,LOG) leaves the check's status in $$?.
define check_lef
ISL_CHECK_LEF=$(1) ISL_CHECK_DEF=$(2) ISL_LEF_PINS=$(3).pins \
  $(OPENROAD) -no_init -no_splash -exit scripts/check_lef.tcl > $(3) 2>&1 && \
  $(KLAYOUT) -zz -rd tech_lef=$(ISL_TECH_LEF) -rd lef=$(1) -rd pins=$(3).pins -r scripts/check_lef_layout.py >> $(3) 2>&1
endef

$(HANDOFF_DIR)/isl_link.lef.checked: $(HANDOFF_DIR)/isl_link.lef $(HANDOFF_DEF) scripts/check_lef.tcl scripts/check_lef_layout.py
	@rm -f $@
	@$(call check_lef,$<,$(HANDOFF_DEF),$(LAYOUT_BUILD)/logs/handoff_lef_check.log); status=$$?; \
	  grep -E '^(FAIL|lef check|lef layout check)' $(LAYOUT_BUILD)/logs/handoff_lef_check.log; \
	  if [ $$status -ne 0 ]; then tail -n 5 $(LAYOUT_BUILD)/logs/handoff_lef_check.log; exit 1; fi
	@touch $@

# Each patch in tests/cases spoils a copy of the committed LEF, and the check
# must fail on it against the stage's DEF with the lines of its .expect file.
handoff-lef-cases: $(HANDOFF_DEF)
	@ls tests/cases/lef_*.patch > /dev/null || { echo "no cases tests/cases/lef_*.patch"; exit 1; }
	@for case in tests/cases/lef_*.patch; do \
	  dir=$(HANDOFF_DIR)/cases/$$(basename $$case .patch); \
	  rm -rf $$dir; \
	  mkdir -p $$dir/$(VIEWS_DIR); \
	  cp $(VIEWS_DIR)/isl_link.lef $$dir/$(VIEWS_DIR)/; \
	  patch -s -d $$dir -p1 < $$case || { echo "$$case: the patch does not apply"; exit 1; }; \
	  if $(call check_lef,$$dir/$(VIEWS_DIR)/isl_link.lef,$(HANDOFF_DEF),$$dir/check.log); then \
	    echo "$$case: the check passed a bad LEF"; exit 1; \
	  fi; \
	  while IFS= read -r line; do \
	    grep -qxF "$$line" $$dir/check.log || { echo "$$case: missing '$$line'"; exit 1; }; \
	  done < $${case%.patch}.expect; \
	  echo "$$case: failed as expected"; \
	done

# Timing model, extracted wires and clock insertion, one session a corner
# The model's constraints are the functional ones without their driving
# cells, which the model writer would add to every arc of a clock port.
HANDOFF_MODEL_SDC = $(HANDOFF_DIR)/model.func.sdc

$(HANDOFF_MODEL_SDC): $(ISL_SDC)
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

$(HANDOFF_DIR)/isl_link_%.lib $(HANDOFF_DIR)/isl_link_%.spef $(HANDOFF_DIR)/insertion_%.txt: \
  $(HANDOFF_DB) $(HANDOFF_MODEL_SDC) $(LAYOUT_FLOW)/handoff_timing.tcl $(HANDOFF_SCRIPTS) | layout-inputs
	@mkdir -p $(LAYOUT_BUILD)/logs
	@echo "handoff: timing at $*"
	@ISL_SDC=$(HANDOFF_MODEL_SDC) ISL_HANDOFF_STAGE=$(HANDOFF_STAGE) ISL_HANDOFF_CORNER=$* ISL_HANDOFF_DIR=$(HANDOFF_DIR) \
	  ISL_HANDOFF_HEADER="Written by make handoff-liberty" \
	  $(PNR) $(LAYOUT_FLOW)/handoff_timing.tcl > $(LAYOUT_BUILD)/logs/handoff_timing_$*.log 2>&1 || \
	  { rm -f $(HANDOFF_DIR)/isl_link_$*.lib; tail -n 20 $(LAYOUT_BUILD)/logs/handoff_timing_$*.log; exit 1; }
	@grep '^insertion:' $(LAYOUT_BUILD)/logs/handoff_timing_$*.log

handoff-liberty: $(HANDOFF_LIBS)
	python3 scripts/liberty_arcs.py $^

handoff-spef: $(HANDOFF_SPEFS)

# Netlists with and without supply pins
handoff-netlist: $(HANDOFF_DIR)/isl_link.v $(HANDOFF_DIR)/isl_link.power.v

$(HANDOFF_DIR)/isl_link.v $(HANDOFF_DIR)/isl_link.power.v &: $(HANDOFF_DB) $(LAYOUT_FLOW)/handoff_netlist.tcl \
  $(HANDOFF_SCRIPTS) | layout-inputs
	@mkdir -p $(HANDOFF_DIR) $(LAYOUT_BUILD)/logs
	@ISL_HANDOFF_STAGE=$(HANDOFF_STAGE) ISL_HANDOFF_DIR=$(HANDOFF_DIR) \
	  $(PNR) $(LAYOUT_FLOW)/handoff_netlist.tcl > $(LAYOUT_BUILD)/logs/handoff_netlist.log 2>&1 || \
	  { tail -n 20 $(LAYOUT_BUILD)/logs/handoff_netlist.log; exit 1; }

# Constraints of each mode at the block's pins, with each corner's insertion
handoff-sdc: $(HANDOFF_SDCS)

$(HANDOFF_DIR)/isl_link.func.%.sdc: constraints/isl_link.func.sdc $(HANDOFF_DIR)/insertion_%.txt scripts/boundary_sdc.py
	python3 scripts/boundary_sdc.py --sdc $< --corner $* --stage $(HANDOFF_STAGE) \
	  --insertion $(HANDOFF_DIR)/insertion_$*.txt --out $@

$(HANDOFF_DIR)/isl_link.shift.%.sdc: constraints/isl_link.shift.sdc $(HANDOFF_DIR)/insertion_%.txt scripts/boundary_sdc.py
	python3 scripts/boundary_sdc.py --sdc $< --corner $* --stage $(HANDOFF_STAGE) \
	  --insertion $(HANDOFF_DIR)/insertion_$*.txt --out $@

# Committed copies of the LEF and Liberty views, which sign-off holds equal to
# the ones just built
handoff-views: handoff-lef $(HANDOFF_LIBS)
	@mkdir -p $(VIEWS_DIR)
	cp $(HANDOFF_DIR)/isl_link.lef $(HANDOFF_LIBS) $(VIEWS_DIR)/

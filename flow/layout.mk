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

gray-report: $(TIMING_CHECK_DB) | layout-inputs
	$(call run_check,gray_report,$<)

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

gray-report-cases: | layout-inputs
	$(call run_check_cases,gray_report,gray)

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

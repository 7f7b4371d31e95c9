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

ISL_TECH_LEF ?= $(TECH_LEF)
ISL_LEFS ?= $(CELL_LEFS) $(MACRO_LEFS)
ISL_LIBS_SLOW ?= $(LIBS_SLOW)
ISL_LIBS_FAST ?= $(LIBS_FAST)
ISL_GDS ?= $(CELL_GDS)

export ISL_NETLIST ISL_SDC ISL_PLATFORM_DIR ISL_TECH_LEF ISL_LEFS ISL_LIBS_SLOW ISL_LIBS_FAST ISL_GDS
export ISL_OUT := $(LAYOUT_BUILD)
export ISL_DIE_WIDTH := $(DIE_WIDTH)
export ISL_FLOW_DIR := $(LAYOUT_FLOW)

LAYOUT_COMMON := $(LAYOUT_FLOW)/setup.tcl $(LAYOUT_FLOW)/lib.tcl
LAYOUT_REQUIRED := PNR ISL_TECH_LEF ISL_LEFS ISL_LIBS_SLOW ISL_LIBS_FAST

.PHONY: floorplan place cts route final gds layout eco floorplan-check floorplan-check-cases \
  bump-map layout-picture layout-inputs layout-script FORCE

floorplan: $(LAYOUT_BUILD)/1_floorplan.odb
place: $(LAYOUT_BUILD)/2_place.odb
cts: $(LAYOUT_BUILD)/3_cts.odb
route: $(LAYOUT_BUILD)/4_route.odb
final: $(LAYOUT_BUILD)/5_final.odb
gds: $(LAYOUT_BUILD)/5_final.gds
layout: final gds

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
	  $(LAYOUT_FLOW)/route.tcl

$(LAYOUT_BUILD)/5_final.key: $(LAYOUT_BUILD)/4_route.odb FORCE
	@$(STAGE_KEY) $@ DIE_WIDTH=$(DIE_WIDTH) -- $(LAYOUT_BUILD)/4_route.key $(ISL_SDC) $(LAYOUT_COMMON) \
	  $(LAYOUT_FLOW)/final.tcl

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

$(LAYOUT_BUILD)/%.def: $(LAYOUT_BUILD)/%.odb
	@test -f $@ || { echo "$@ was not written with $<" >&2; exit 1; }

$(LAYOUT_BUILD)/4_route.v: $(LAYOUT_BUILD)/4_route.odb
	@test -f $@ || { echo "$@ was not written with $<" >&2; exit 1; }

# GDS
# The cells' layouts are merged under the final DEF by the layout viewer. Its
# technology file names the LEFs relative to the DEF, so a run-time copy names
# them by absolute path, or the merged GDS would lose its vias.
LAYOUT_LEF_LIST = $(foreach lef,$(ISL_TECH_LEF) $(ISL_LEFS),<lef-files>$(abspath $(lef))</lef-files>)

$(LAYOUT_BUILD)/5_final.gds: $(LAYOUT_BUILD)/5_final.def
	@test -n "$(ISL_GDS)" || { echo "ISL_GDS is not set" >&2; exit 1; }
	sed -e 's|<lef-files>.*</lef-files>|$(LAYOUT_LEF_LIST)|' $(ISL_PLATFORM_DIR)/KLayout/asap7.lyt \
	  > $(LAYOUT_BUILD)/isl_link.lyt
	GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=isl_link -rd in_def=$< \
	  -rd in_files="$(ISL_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
	  -rd tech_file=$(LAYOUT_BUILD)/isl_link.lyt -r $(FLOW_HOME)/util/def2stream.py \
	  > $(LAYOUT_BUILD)/logs/5_final_gds.log 2>&1 || { tail -n 20 $(LAYOUT_BUILD)/logs/5_final_gds.log; exit 1; }

# ECO on the final layout, with the edits in ISL_ECO_EDITS
eco: $(LAYOUT_BUILD)/5_final.odb | layout-inputs
	@test -n "$(ISL_ECO_EDITS)" || { echo "ISL_ECO_EDITS is not set" >&2; exit 1; }
	ISL_ECO_EDITS=$(abspath $(ISL_ECO_EDITS)) $(PNR) $(LAYOUT_FLOW)/eco.tcl > $(LAYOUT_BUILD)/logs/6_eco.log 2>&1 || \
	  { tail -n 40 $(LAYOUT_BUILD)/logs/6_eco.log; exit 1; }

# Floorplan and scan check of the placed layout against the flow's settings
CHECK_DEF ?= $(LAYOUT_BUILD)/2_place.def

floorplan-check: $(CHECK_DEF)
	ISL_CHECK_DEF=$(CHECK_DEF) $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl \
	  > $(LAYOUT_BUILD)/logs/floorplan_check.log 2>&1; status=$$?; \
	  grep -v '^\[INFO' $(LAYOUT_BUILD)/logs/floorplan_check.log; exit $$status

# Each bad layout in tests/cases must fail the check with the lines that its
# .expect file holds.
floorplan-check-cases:
	@mkdir -p $(LAYOUT_BUILD)/logs
	@for case in tests/cases/floorplan_*.def; do \
	  log=$(LAYOUT_BUILD)/logs/$$(basename $$case .def).log; \
	  if ISL_CHECK_DEF=$$case $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl > $$log 2>&1; then \
	    echo "$$case: the check passed a bad layout"; exit 1; \
	  fi; \
	  while IFS= read -r line; do \
	    grep -qxF "$$line" $$log || { echo "$$case: missing '$$line'"; exit 1; }; \
	  done < $${case%.def}.expect; \
	  echo "$$case: failed as expected"; \
	done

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

# Tool commands and ASAP7 platform files

THREADS ?= 8

SYNTH = gatesyn
PNR = laypnr -exit -no_init -no_splash -threads $(THREADS)
# Commands of the place-and-route tool that the layout scripts call by neutral names
export ISL_PNR_HOOKS := $(abspath tools/pnr_hooks.tcl)
EQUIV = eqcheck
SIM = poppy

SYNTH_VERSION = $(shell gatesyn --version)
EQUIV_VERSION = $(shell eqcheck --version) $(SYNTH_VERSION)

# Platform
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
VT_FLAVOURS ?= LVT RVT
MACRO_NAMES = fakeram7_64x256 fakeram_256x128

cell_libs = $(foreach vt,$(VT_FLAVOURS),\
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
vt_tag = $(patsubst %VT,%,$(1))

MACRO_LIBS = $(MACRO_NAMES:%=$(LIB_DIR)/%.lib)
LIBS_SLOW = $(call cell_libs,SS) $(MACRO_LIBS)
LIBS_TYPICAL = $(call cell_libs,TT) $(MACRO_LIBS)
LIBS_FAST = $(call cell_libs,FF) $(MACRO_LIBS)

TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
MACRO_LEFS = $(MACRO_NAMES:%=$(PLATFORM_DIR)/lef/%.lef)
LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
CELL_GDS = $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)

export PLATFORM_DIR VT_FLAVOURS MACRO_NAMES LIBS_SLOW LIBS_TYPICAL LIBS_FAST TECH_LEF CELL_LEFS MACRO_LEFS LEFS CELL_GDS

# Cells that synthesis must not pick
# DFFHQx4 and the other flops without a scan twin would survive the scan swap, which replaces DFFHQN by SDFH.
# Scan flops and clock gates come only from the swap and from the RTL's own instances.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDF* ICG* DHL* DLL*

# Synthesis
SYNTH_SCRIPT = tools/synth.tcl
SIGNOFF_SDC_DIR = /opt/signoff

define run_synth
mkdir -p $(dir $(2)) $(1)
ISL_TOP=$(DESIGN) ISL_RTL_LIST=$(RTL_LIST) ISL_SDC=$(SDC_FUNC) ISL_SDC_DIR=$(SIGNOFF_SDC_DIR) \
THREADS=$(THREADS) ISL_SYNTH_OUT=$(1) ISL_LIBS_SLOW="$(LIBS_SLOW)" ISL_DONT_USE="$(SYNTH_DONT_USE)" \
$(SYNTH) $(SYNTH_SCRIPT) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
grep -hE '\[FLOW-04[012]\]' $(2) | sed 's/^Note: /estimate     /' >> $(1)/report.txt
endef

# Equivalence against the RTL
EQUIV_TEMPLATE = tools/equiv.yaml.in
EQUIV_BUDGET_S ?= 3600

EQUIV_SCRIPT = tools/equiv.sh

define run_equiv
mkdir -p $(dir $(5))
ISL_TOP=$(DESIGN) ISL_RTL_LIST=$(RTL_LIST) ISL_LIBS_SLOW="$(LIBS_SLOW)" EQUIV_TEMPLATE=$(EQUIV_TEMPLATE) \
EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) THREADS=$(THREADS) \
$(EQUIV_SCRIPT) $(1) $(2) $(3) $(4) > $(5) 2>&1 || { tail -n 30 $(5); exit 1; }
endef

# $(call run_equiv_netlists,GOLDEN,NETLIST,WORK,LOG) proves a layout netlist
# equal to the synthesized one, which run_equiv proves equal to the RTL. The
# layout's own library list is read where the layout include sets one, since
# its repair steps add SLVT cells.
EQUIV_NETLISTS_TEMPLATE = tools/equiv_netlists.yaml.in

define run_equiv_netlists
mkdir -p $(dir $(4))
ISL_TOP=$(DESIGN) ISL_LIBS_SLOW="$(or $(ISL_LIBS_SLOW),$(LIBS_SLOW))" EQUIV_NETLISTS_TEMPLATE=$(EQUIV_NETLISTS_TEMPLATE) \
EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) THREADS=$(THREADS) \
tools/equiv_netlists.sh $(1) $(2) $(3) > $(4) 2>&1 || { tail -n 30 $(4); exit 1; }
endef

# Simulation
# $(call run_sim,SOURCES,TOP,LOG,SECONDS[,PLUSARGS]) compiles and runs in four
# states, on one thread and with a fixed seed so that runs repeat. A SOURCES
# item ending in .f is read as a file list. run_gate_sim does the same for a
# netlist, with the cells' timing paths and checks off, so that it runs from X
# at zero delay. Both leave the simulator's exit status in $$?.
SIM_SEED ?= 1
SIM_THREADS = 1

sim_sources = $(foreach item,$(1),$(if $(filter %.f,$(item)),-f $(item),$(item)))

run_sim = timeout $(4) $(SIM) sim $(call sim_sources,$(1)) --top $(2) --seed $(SIM_SEED) \
	--threads $(SIM_THREADS) $(5) > $(3) 2>&1
run_gate_sim = timeout $(4) $(SIM) sim -nospecify $(call sim_sources,$(1)) --top $(2) --seed $(SIM_SEED) \
	--threads $(SIM_THREADS) $(5) > $(3) 2>&1

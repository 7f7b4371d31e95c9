# isl_link, RTL to GDS

DESIGN := isl_link
BUILD := build/$(DESIGN)
THREADS ?= 8

RTL_LIST ?= rtl/files.f
RTL_FILES = $(filter-out +% -%,$(shell sed -e 's,//.*,,' -e 's,\#.*,,' $(RTL_LIST) 2>/dev/null))
SDC_FUNC = constraints/$(DESIGN).func.sdc
SDC_SHIFT = constraints/$(DESIGN).shift.sdc

SYNTH_NETLIST = $(BUILD)/synth/$(DESIGN).v
ROUTED_NETLIST ?= $(BUILD)/4_route.v
PLACED_DEF ?= $(BUILD)/2_place.def

SIGNOFF_CONFIG = signoff/$(DESIGN).toml
SIGNOFF_OUT = build/signoff
BENCH_CHECKS ?= lock,design,bench

# Project checks run after the sign-off command
SIGNOFF_CHECKS = floorplan-check

.PHONY: all synth equiv equiv-route bench early ci signoff clean FORCE
.DEFAULT_GOAL := all

include tools/tools.mk
-include flow/layout.mk
-include models/model.mk

all: final

# Synthesis
synth: $(SYNTH_NETLIST)

$(BUILD)/synth.key: FORCE
	@scripts/stage_key.sh $@ VERSIONS="$(SYNTH_VERSION)" LIBS="$(LIBS_SLOW)" DONT_USE="$(SYNTH_DONT_USE)" \
		-- $(RTL_LIST) $(RTL_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT) tools/tools.mk

$(SYNTH_NETLIST): $(BUILD)/synth.key
	rm -rf $(BUILD)/synth
	$(call run_synth,$(BUILD)/synth,$(BUILD)/logs/synth.log)
	@cat $(BUILD)/synth/report.txt

# Equivalence of a netlist with the RTL
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_HINTS ?= $(BUILD)/synth/hints
EQUIV_SCAN ?= 0
EQUIV_WORK ?= $(BUILD)/equiv

equiv: $(EQUIV_WORK)/passed

$(EQUIV_WORK).key: $(EQUIV_NETLIST) FORCE
	@scripts/stage_key.sh $@ VERSIONS="$(EQUIV_VERSION)" SCAN=$(EQUIV_SCAN) BUDGET=$(EQUIV_BUDGET_S) \
		-- $(EQUIV_NETLIST) $(RTL_LIST) $(RTL_FILES) $(EQUIV_TEMPLATE) $(EQUIV_SCRIPT) tools/tools.mk

$(EQUIV_WORK)/passed: $(EQUIV_WORK).key
	rm -f $@
	$(call run_equiv,$(EQUIV_NETLIST),$(EQUIV_HINTS),$(EQUIV_WORK),$(EQUIV_SCAN),$(BUILD)/logs/$(notdir $(EQUIV_WORK)).log)
	touch $@

equiv-route: $(ROUTED_NETLIST)
	$(MAKE) equiv EQUIV_NETLIST=$(ROUTED_NETLIST) EQUIV_SCAN=1 EQUIV_WORK=$(BUILD)/equiv_route

# Testbench on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only $(BENCH_CHECKS) --out $(SIGNOFF_OUT)/$(DESIGN).bench -j $(THREADS)

# Constraints and taps on the placed design
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/$(DESIGN).early -j $(THREADS)

# What CI runs, each step a make target with its own log
# Routing joins CI once global routing ends without overflow
CI_LAYOUT_STEPS ?= cts
CI_ALL_STEPS = bench synth place early floorplan-check floorplan-check-cases $(CI_LAYOUT_STEPS) equiv

ci:
	@mkdir -p $(BUILD)/ci; \
	passed=0; \
	failed=0; \
	for step in $(CI_ALL_STEPS); do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$step > $(BUILD)/ci/$$step.log 2>&1; then \
			result=PASS; \
			passed=$$((passed + 1)); \
		else \
			result=FAIL; \
			failed=$$((failed + 1)); \
			tail -n 25 $(BUILD)/ci/$$step.log; \
		fi; \
		echo "$$result $$step ($$(( $$(date +%s) - start )) s, $(BUILD)/ci/$$step.log)"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Whole sign-off, then the project's own checks
signoff: final gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) || status=1; \
	$(if $(strip $(SIGNOFF_CHECKS)),$(MAKE) $(SIGNOFF_CHECKS) || status=1;) \
	exit $$status

clean:
	rm -rf $(BUILD) $(SIGNOFF_OUT)/$(DESIGN) $(SIGNOFF_OUT)/$(DESIGN).bench $(SIGNOFF_OUT)/$(DESIGN).early

FORCE:

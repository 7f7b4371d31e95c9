# isl_link, RTL to GDS

DESIGN := isl_link
BUILD := build/$(DESIGN)
THREADS ?= 8

RTL_LIST ?= rtl/files.f
RTL_FILES = $(filter-out +% -%,$(shell sed -e 's,//.*,,' -e 's,\#.*,,' $(RTL_LIST) 2>/dev/null))
SDC_FUNC = constraints/$(DESIGN).func.sdc
SDC_SHIFT = constraints/$(DESIGN).shift.sdc

SYNTH_NETLIST = $(BUILD)/synth/$(DESIGN).v
# The netlist of the layout that sign-off reads: the ECO stage's
ROUTED_NETLIST ?= $(BUILD)/6_eco.v
PLACED_DEF ?= $(BUILD)/2_place.def

SIGNOFF_CONFIG = signoff/$(DESIGN).toml
SIGNOFF_OUT = build/signoff
BENCH_CHECKS ?= lock,design,bench,mutants,coverage

# Project checks run after the sign-off command, on the final layout
SIGNOFF_CHECKS = floorplan-check route-check eco-check reset-sim scan-sim clock-check gray-report slvt-check
SIGNOFF_CHECK_DBS = TIMING_CHECK_DB=$(BUILD)/6_eco.odb PLACED_CHECK_DB=$(BUILD)/6_eco.odb

.PHONY: all synth unit-cells equiv equiv-route bench reset-sim reset-sim-cases early ci signoff clean FORCE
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

# Cells, registers, clock gates and area of each RTL unit in the synthesized netlist
UNIT_CELLS_NETLIST ?= $(SYNTH_NETLIST)

unit-cells: $(UNIT_CELLS_NETLIST)
	python3 scripts/unit_cells.py --netlist $< --liberty $(LIBS_SLOW)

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

# The netlist of the routed ECO layout against the synthesized one, which
# equiv proves equal to the RTL, with scan_en held at 0
equiv-route: $(EQUIV_WORK)/passed $(ROUTED_NETLIST)
	$(call run_equiv_netlists,$(SYNTH_NETLIST),$(ROUTED_NETLIST),$(BUILD)/equiv_route,$(BUILD)/logs/equiv_route.log)

# Testbench on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only $(BENCH_CHECKS) --out $(SIGNOFF_OUT)/$(DESIGN).bench -j $(THREADS)

# Four-state reset simulation of the RTL
RESET_SIM_OUT = $(BUILD)/reset_sim
RESET_SIM_SOURCES = tb/reset_x/files.f
RESET_SIM_SECONDS = 300

reset-sim:
	@mkdir -p $(RESET_SIM_OUT)
	@$(call run_sim,$(RTL_LIST) $(RESET_SIM_SOURCES),reset_x_tb,$(RESET_SIM_OUT)/sim.log,$(RESET_SIM_SECONDS)); \
	  python3 scripts/check_reset_sim.py --log $(RESET_SIM_OUT)/sim.log --status $$? --pending $(CHECK_PENDING)

# Each patch in tests/cases takes a reset off a copy of the RTL, and the check
# must fail with the lines of its .expect file.
reset-sim-cases:
	@for case in tests/cases/reset_sim_*.patch; do \
	  dir=$(RESET_SIM_OUT)/$$(basename $$case .patch); \
	  rm -rf $$dir; \
	  mkdir -p $$dir; \
	  cp -r rtl $$dir/; \
	  patch -s -d $$dir -p1 < $$case || { echo "$$case: the patch does not apply"; exit 1; }; \
	  sed 's,^rtl/,'$$dir'/rtl/,' $(RTL_LIST) > $$dir/files.f; \
	  : > $$dir/pending; \
	  $(call run_sim,$$dir/files.f $(RESET_SIM_SOURCES),reset_x_tb,$$dir/sim.log,$(RESET_SIM_SECONDS)); \
	  if python3 scripts/check_reset_sim.py --log $$dir/sim.log --status $$? --pending $$dir/pending \
	      > $$dir/check.log 2>&1; then \
	    echo "$$case: the check passed a bad design"; exit 1; \
	  fi; \
	  while IFS= read -r line; do \
	    grep -qxF "$$line" $$dir/check.log || { echo "$$case: missing '$$line'"; exit 1; }; \
	  done < $${case%.patch}.expect; \
	  echo "$$case: failed as expected"; \
	done

# Constraints and taps on the placed design
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/$(DESIGN).early -j $(THREADS)

# What CI runs
# Each step is a make target with its own log and thread count. The bench runs
# beside the flow, and the placement's checks, the early sign-off run and the
# proof of the synthesized netlist beside the clock tree stage and routing,
# since each of them needs only the placed design.
CI_BENCH_STEPS = bench reset-sim reset-sim-cases
CI_FLOW_STEPS = synth place
CI_EARLY_STEPS = place-check stage-check-cases scan-sim scan-sim-cases slvt-check slvt-check-cases \
	clock-check-cases gray-report-cases floorplan-check floorplan-check-cases equiv early
CI_LAYOUT_STEPS ?= cts cts-check route route-check clock-check gray-report equiv-route

# CI judges the routing stage's layout, as far as the requirements ask. The
# final and ECO stages add some 20 minutes and run in `make layout` and
# `make signoff`.
CI_VARS = TIMING_CHECK_DB=$(BUILD)/4_route.odb ROUTED_NETLIST=$(BUILD)/4_route.v
CI_TREE_STEPS = $(CI_LAYOUT_STEPS)
CI_THREADS_BENCH = 3
CI_THREADS_FLOW = 8
CI_THREADS_EARLY = 4
CI_THREADS_TREE = 8

ci:
	@mkdir -p $(BUILD)/ci; \
	results=$(BUILD)/ci/results.txt; \
	rm -f $$results; \
	run_steps() { \
		threads=$$1; \
		shift; \
		for step in "$$@"; do \
			start=$$(date +%s); \
			if $(MAKE) --no-print-directory $$step THREADS=$$threads $(CI_VARS) > $(BUILD)/ci/$$step.log 2>&1; then \
				result=PASS; \
			else \
				result=FAIL; \
			fi; \
			echo "$$result $$step ($$(( $$(date +%s) - start )) s, $(BUILD)/ci/$$step.log)" | tee -a $$results; \
		done; \
	}; \
	run_steps $(CI_THREADS_BENCH) $(CI_BENCH_STEPS) & \
	run_steps $(CI_THREADS_FLOW) $(CI_FLOW_STEPS); \
	run_steps $(CI_THREADS_EARLY) $(CI_EARLY_STEPS) & \
	run_steps $(CI_THREADS_TREE) $(CI_TREE_STEPS); \
	wait; \
	for step in $$(sed -n 's/^FAIL \([^ ]*\) .*/\1/p' $$results); do \
		echo "== $$step"; \
		tail -n 25 $(BUILD)/ci/$$step.log; \
	done; \
	passed=$$(grep -c '^PASS' $$results); \
	failed=$$(grep -c '^FAIL' $$results); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -eq $(words $(CI_BENCH_STEPS) $(CI_FLOW_STEPS) $(CI_EARLY_STEPS) $(CI_TREE_STEPS))

# Whole sign-off, then the project's own checks
signoff: layout handoff
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) || status=1; \
	$(if $(strip $(SIGNOFF_CHECKS)),$(MAKE) $(SIGNOFF_CHECKS) $(SIGNOFF_CHECK_DBS) || status=1;) \
	exit $$status

clean:
	rm -rf $(BUILD) $(SIGNOFF_OUT)/$(DESIGN) $(SIGNOFF_OUT)/$(DESIGN).bench $(SIGNOFF_OUT)/$(DESIGN).early

FORCE:

# Buncrana-ARE build

THREADS ?= 4
LEVELS := are_slice are_requant are_top
PARTITIONS := are_slice are_requant
export THREADS

.DEFAULT_GOAL := synth

include tools/tools.mk

-include tools/sim.mk
-include tools/pnr.mk
-include tools/views.mk
-include tools/checks.mk
-include model/model.mk

# Synthesis
synth: $(foreach level,$(LEVELS),build/$(level)/synth/$(level).v)

$(foreach level,$(LEVELS),$(eval synth-$(level): build/$(level)/synth/$(level).v))

# Revision B sources
# Revision B is a patch on revision A's RTL and testbench, applied to a copy so
# that rtl/ and tb/ keep building revision A.
REV_B_DIR := build/rev_b
REV_B_PATCHES := $(wildcard eco/rtl_b.patch eco/tb_b.patch)

$(REV_B_DIR)/patched: $(wildcard rtl/*.sv tb/*.sv tb/macro/*.sv) $(REV_B_PATCHES)
	@echo "rev-b: copying rtl/ and tb/ and applying $(or $(REV_B_PATCHES),no patch)"
	@rm -rf $(REV_B_DIR)/rtl $(REV_B_DIR)/tb
	@mkdir -p $(REV_B_DIR)
	@cp -r rtl tb $(REV_B_DIR)/
	@for patch in $(REV_B_PATCHES); do \
	  patch -p1 -s -d $(REV_B_DIR) < $$patch || { echo "rev-b: $$patch does not apply"; exit 1; }; \
	done
	@touch $@

rev-b: $(REV_B_DIR)/patched

# Revision B's requantizer, synthesized from the patched copy with A's constraints
synth-are_requant_b: build/are_requant_b/synth/are_requant.v

# Revision comparison
# Revision B keeps A's outlines, pins, macro placement, power grid and budgets. The budgets are read
# from the hand-off constraints of both modes, which name no helper. Both pairs run to their end.
compare_designs := are_requant are_top
compare_constraints := $(foreach design,$(compare_designs),$(foreach mode,func shift,\
  $(HANDOFF)/rev_a/$(design).$(mode).sdc $(HANDOFF)/rev_b/$(design).$(mode).sdc))

compare-revisions: $(compare_constraints)
	@status=0; \
	for design in $(compare_designs); do \
	  python3 scripts/compare_revisions.py --name $$design --def build/$$design/final.def $(REV_B_BUILD)/$$design/final.def \
	    $(foreach mode,func shift,--sdc $(mode) $(HANDOFF)/rev_a/$$design.$(mode).sdc $(HANDOFF)/rev_b/$$design.$(mode).sdc) \
	    || status=1; \
	done; \
	exit $$status

# The comparison on copies of revision A's top with a moved macro, a missing strap and a changed budget
compare-revisions-test: $(HANDOFF)/rev_a/are_top.func.sdc
	@tests/compare_revisions build/are_top/final.def $<

# Early sign-off of the constraints
# A level is judged on its placed DEF where one has been written, else on its synthesized netlist.
define early_rule
early-$(1): build/$(1)/synth/$(1).v
	@echo "early: $(1) on $$(firstword $$(wildcard build/$(1)/place.def) $$<)"
	@signoff run signoff/$(1).toml --early $$(firstword $$(wildcard build/$(1)/place.def) $$<) --out build/signoff/early-$(1) \
	  > build/signoff/early-$(1).log 2>&1 || { cat build/signoff/early-$(1).log; exit 1; }
	@grep -E "^(PASS|FAIL|ERROR|OPEN|N/A) |^SIGNOFF" build/signoff/early-$(1).log
endef
$(foreach level,$(LEVELS),$(eval $(call early_rule,$(level))))

early: $(foreach level,$(LEVELS),early-$(level))

build/signoff:
	@mkdir -p $@

$(foreach level,$(LEVELS),early-$(level)): | build/signoff

# Source, bench, mutant and coverage checks of every level
bench-signoff: | build/signoff
	@for level in $(LEVELS); do \
	  echo "bench: $$level"; \
	  signoff run signoff/$$level.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-$$level \
	    > build/signoff/ci-$$level.log 2>&1 || { cat build/signoff/ci-$$level.log; exit 1; }; \
	  grep -E "^(PASS|FAIL|ERROR|OPEN|N/A) |^SIGNOFF" build/signoff/ci-$$level.log; \
	done

# Source, bench and mutant checks of revision B's levels, on the patched copy
LEVELS_B := are_requant_b are_top_b

bench-signoff-b: $(REV_B_DIR)/patched | build/signoff
	@for level in $(LEVELS_B); do \
	  echo "bench: $$level"; \
	  signoff run signoff/$$level.toml --only lock,design,bench,mutants --out build/signoff/ci-$$level \
	    > build/signoff/ci-$$level.log 2>&1 || { cat build/signoff/ci-$$level.log; exit 1; }; \
	  grep -E "^(PASS|FAIL|ERROR|OPEN|N/A) |^SIGNOFF" build/signoff/ci-$$level.log; \
	done

# Floorplan and scan check of the placed requantizer
# The layout include holds the placement, its check of unmatched constraints and the floorplan script.
ci-check:
	@$(MAKE) --no-print-directory place-requant-ci

# Power by class
# Where each level's power goes, read from its sign-off run alone. Every level
# runs, and the target fails after them if one failed.
power_breakdown_levels := are_slice are_requant are_top are_requant_b are_top_b

power-breakdown:
	@status=0; \
	for level in $(power_breakdown_levels); do \
	  python3 scripts/power_breakdown.py --level $$level --signoff build/signoff/$$level --out build/breakdown || status=1; \
	done; \
	exit $$status

# The budget shares on altered copies of revision A's flat timing reports,
# which must fail each
budget-shares-test:
	@tests/budget_shares build/checks/flat

# Release 1.3's targets on altered copies of the sign-off figures, which must
# fail each
check-recovery-test:
	@tests/check_recovery build

# The latency target on altered latency logs, which must each give the
# expected verdict
check-latency-test:
	@tests/check_latency build/checks/latency_test

# Tests that continuous integration runs, in order
test:
	@echo "test: sources and bench"
	@$(MAKE) --no-print-directory bench-signoff
	@echo "test: revision B sources and bench"
	@$(MAKE) --no-print-directory bench-signoff-b
	@echo "test: synthesis"
	@$(MAKE) --no-print-directory synth
	@echo "test: placement of are_requant"
	@$(MAKE) --no-print-directory place-requant
	@echo "test: equivalence of the placed are_requant"
	@$(MAKE) --no-print-directory equiv-place-are_requant
	@echo "test: early sign-off"
	@$(MAKE) --no-print-directory early
	@echo "test: floorplan and scan"
	@$(MAKE) --no-print-directory ci-check
	@echo "test: spare checks on altered layouts"
	@$(MAKE) --no-print-directory check-floorplan-spares-test
	@echo "test: latency target on altered logs"
	@$(MAKE) --no-print-directory check-latency-test
	@echo "test: latency, throughput, utilization and channels"
	@$(MAKE) --no-print-directory check-targets-ci
	@echo "test: passed"

# Whole sign-off, partitions before the top
define signoff_rule
signoff-$(1): build/$(1)/synth/$(1).v build/$(1)/final.def build/$(1)/final.gds | build/signoff
	@echo "signoff: $(1)"
	signoff run signoff/$(1).toml --out build/signoff/$(1) $(if $(RECORD),--record)
endef
$(foreach level,$(LEVELS),$(eval $(call signoff_rule,$(level))))

signoff-are_requant: signoff-are_slice
signoff-are_top: $(foreach partition,$(PARTITIONS),signoff-$(partition)) check-sources

# Revision B after revision A, one level at a time: the requantizer laid out
# again, then the top's ECO on A's routed top
signoff-are_requant_b: signoff-are_top | build/signoff
	@$(MAKE) --no-print-directory views-requant-b
	@echo "signoff: are_requant_b"
	signoff run signoff/are_requant_b.toml --out build/signoff/are_requant_b $(if $(RECORD),--record)

signoff-are_top_b: signoff-are_requant_b | build/signoff
	@$(MAKE) --no-print-directory top-b
	@echo "signoff: are_top_b"
	signoff run signoff/are_top_b.toml --out build/signoff/are_top_b $(if $(RECORD),--record)

# Feed points of the top for sign-off's drop analysis. The grid script writes
# them, and a committed copy is included in the top's configuration, so the
# copy must follow every move of the M9 straps.
sources: build/are_top/pdn.odb
	@{ echo "# Generated by 'make sources' from the feed points that the top's power grid"; \
	  echo "# script writes. Commit it whenever the M9 straps move."; \
	  tail -n +2 build/are_top/power_sources.toml; } > signoff/are_top.sources.toml
	@echo "wrote signoff/are_top.sources.toml"

check-sources: build/are_top/pdn.odb
	@tail -n +2 build/are_top/power_sources.toml > build/are_top/power_sources.body
	@tail -n +3 signoff/are_top.sources.toml | cmp -s - build/are_top/power_sources.body \
	  || { echo "signoff/are_top.sources.toml differs from the top's grid: run make sources and commit it"; exit 1; }

# The project's own checks run after the whole sign-off of both revisions,
# each to its end
signoff: signoff-are_top_b
	@status=0; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory latency LATENCY_LIMIT=14 || status=1; \
	for level in $(LEVELS); do $(MAKE) --no-print-directory scan-shift LEVEL=$$level || status=1; done; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	python3 scripts/budget_shares.py --flat build/checks/flat || status=1; \
	for level in $(LEVELS); do $(MAKE) --no-print-directory count-cells-$$level > /dev/null || status=1; done; \
	$(MAKE) --no-print-directory check-targets || status=1; \
	$(MAKE) --no-print-directory signoff-checks-b || status=1; \
	exit $$status

# Revision B's own checks, each to its end. They read B's routed levels, or
# its whole sign-off runs where these exist.
signoff-checks-b:
	@status=0; \
	$(MAKE) --no-print-directory xcheck-b || status=1; \
	$(MAKE) --no-print-directory latency-b || status=1; \
	for level in are_requant are_top; do $(MAKE) --no-print-directory scan-shift-b LEVEL=$$level || status=1; done; \
	$(MAKE) --no-print-directory flat-timing-b || status=1; \
	python3 scripts/budget_shares.py --flat build/checks/flat_b || status=1; \
	$(MAKE) --no-print-directory round-slack-b || status=1; \
	$(MAKE) --no-print-directory count-cells-are_requant_b count-cells-are_top_b > /dev/null || status=1; \
	$(MAKE) --no-print-directory check-targets-b || status=1; \
	exit $$status

clean:
	rm -rf build/*

.PHONY: synth $(foreach level,$(LEVELS),synth-$(level) early-$(level) signoff-$(level)) early bench-signoff \
	bench-signoff-b signoff-are_requant_b signoff-are_top_b signoff-checks-b ci-check test signoff clean sources check-sources rev-b synth-are_requant_b compare-revisions \
	compare-revisions-test power-breakdown check-recovery-test check-latency-test budget-shares-test

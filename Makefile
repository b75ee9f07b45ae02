# Buncrana-ARE build

THREADS ?= 4
LEVELS := are_slice are_requant are_top
PARTITIONS := are_slice are_requant
export THREADS

.DEFAULT_GOAL := synth

include tools/tools.mk

-include tools/sim.mk
-include tools/pnr.mk
-include tools/checks.mk
-include model/model.mk

# Synthesis
synth: $(foreach level,$(LEVELS),build/$(level)/synth/$(level).v)

$(foreach level,$(LEVELS),$(eval synth-$(level): build/$(level)/synth/$(level).v))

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

# Source, bench and mutant checks of every level
bench-signoff: | build/signoff
	@for level in $(LEVELS); do \
	  echo "bench: $$level"; \
	  signoff run signoff/$$level.toml --only lock,design,bench,mutants --out build/signoff/ci-$$level \
	    > build/signoff/ci-$$level.log 2>&1 || { cat build/signoff/ci-$$level.log; exit 1; }; \
	  grep -E "^(PASS|FAIL|ERROR|OPEN|N/A) |^SIGNOFF" build/signoff/ci-$$level.log; \
	done

# Floorplan and scan check of the placed requantizer
# The layout include holds the placement, its check of unmatched constraints and the floorplan script.
ci-check:
	@$(MAKE) --no-print-directory place-requant-ci

# Tests that continuous integration runs, in order
test:
	@echo "test: sources and bench"
	@$(MAKE) --no-print-directory bench-signoff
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
	@echo "test: latency, throughput, utilization and channels"
	@$(MAKE) --no-print-directory check-targets-ci
	@echo "test: passed"

# Whole sign-off, partitions before the top
define signoff_rule
signoff-$(1): build/$(1)/synth/$(1).v build/$(1)/final.def build/$(1)/final.gds | build/signoff
	@echo "signoff: $(1)"
	signoff run signoff/$(1).toml --out build/signoff/$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call signoff_rule,$(level))))

signoff-are_requant: signoff-are_slice
signoff-are_top: $(foreach partition,$(PARTITIONS),signoff-$(partition))

signoff: signoff-are_top
	@$(MAKE) --no-print-directory xcheck

clean:
	rm -rf build/*

.PHONY: synth $(foreach level,$(LEVELS),synth-$(level) early-$(level) signoff-$(level)) early bench-signoff \
	ci-check test signoff clean

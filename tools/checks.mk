# Flat timing and the targets that sign-off does not measure

CHECKS_BUILD ?= build/checks
CHECK_THREADS ?= $(or $(THREADS),4)
CHECK_PLATFORM ?= $(or $(PNR_PLATFORM),$(FLOW_HOME)/platforms/asap7)
CHECK_ROUTER ?= $(or $(ROUTER),laypnr)
CHECK_CONSTRAINTS ?= constraints

# Levels in the order the script links them, the top first
flat_levels := are_top are_slice are_requant
flat_modes := func shift
flat_corners := slow fast
flat_signoff_corner_slow := SS
flat_signoff_corner_fast := FF

# Each level is read in its newest form: a whole sign-off run, the routed
# level, its clock tree or its placement. FLAT_INPUT_are_top=place and the
# like pick one by hand.
flat_kind = $(or $(FLAT_INPUT_$(1)),$(if $(wildcard build/signoff/$(1)/layout/final.v),signoff,$(if \
  $(wildcard build/$(1)/final.v),routed,$(if $(wildcard build/$(1)/cts.odb),cts,place))))

flat_netlist = $(if $(filter signoff,$(2)),build/signoff/$(1)/layout/final.v,$(if \
  $(filter routed,$(2)),build/$(1)/final.v,$(CHECKS_BUILD)/estimate/$(1)/$(2).v))

# The routed stage extracts once for both corners, and the ECO stage after it
flat_spef = $(if $(filter signoff,$(2)),build/signoff/$(1)/parasitics/$(flat_signoff_corner_$(3)).spef,$(if \
  $(filter routed,$(2)),$(firstword $(wildcard build/$(1)/eco.spef) build/$(1)/route.spef),$(CHECKS_BUILD)/estimate/$(1)/$(2).spef))

flat_inputs = $(foreach level,$(flat_levels),$(level) $(call flat_kind,$(level)) \
  $(call flat_netlist,$(level),$(call flat_kind,$(level))) $(call flat_spef,$(level),$(call flat_kind,$(level)),$(1)))

flat_estimates := $(foreach level,$(flat_levels),$(if $(filter cts place,$(call flat_kind,$(level))), \
  $(CHECKS_BUILD)/estimate/$(level)/$(call flat_kind,$(level)).spef))

# Wires of a placed level, estimated. The database is named by its full path
# so that this check reads the layout as it stands and never rebuilds it.
$(CHECKS_BUILD)/estimate/%.spef: $(CURDIR)/build/%.odb scripts/flat_timing.tcl
	@mkdir -p $(@D)
	@echo "flat: estimating the wires of build/$*.odb"
	@FLAT_STEP=estimate PLATFORM_DIR=$(CHECK_PLATFORM) CORNER=slow DATABASE=$< NETLIST=$(@:.spef=.v) SPEF=$@ \
	  $(CHECK_ROUTER) -exit -no_splash -threads $(CHECK_THREADS) scripts/flat_timing.tcl > $(@:.spef=.log) 2>&1 \
	  || { tail -20 $(@:.spef=.log); exit 1; }

# One session for each mode and corner. The script's own lines are shown
# as it runs. A session records its exit status and leaves the verdict to
# the targets below, so that every session runs even after one fails.
flat_sessions := $(foreach mode,$(flat_modes),$(foreach corner,$(flat_corners),$(mode)_$(corner)))

define flat_session_rule
flat-session-$(1)-$(2): $(flat_estimates)
	@mkdir -p $(CHECKS_BUILD)/flat/$(1)_$(2)
	@rm -f $(CHECKS_BUILD)/flat/$(1)_$(2)/result.txt $(CHECKS_BUILD)/flat/$(1)_$(2)/status
	@{ FLAT_STEP=time PLATFORM_DIR=$(CHECK_PLATFORM) MODE=$(1) CORNER=$(2) SDC=$(CHECK_CONSTRAINTS)/are_top.$(1).sdc \
	  REPORTS=$(CHECKS_BUILD)/flat/$(1)_$(2) FLAT_INPUTS="$(call flat_inputs,$(2))" \
	  $(CHECK_ROUTER) -exit -no_splash -threads $(CHECK_THREADS) scripts/flat_timing.tcl 2>&1; \
	  echo $$$$? > $(CHECKS_BUILD)/flat/$(1)_$(2)/status; } \
	  | tee $(CHECKS_BUILD)/flat/$(1)_$(2)/flat.log | grep --line-buffered "^flat:" || true

flat-timing-$(1)-$(2): flat-session-$(1)-$(2)
	@$(call flat_verdict,$(1)_$(2))
endef

# A missing status counts as a failed session
flat_verdict = status=$$$$(cat $(CHECKS_BUILD)/flat/$(1)/status 2>/dev/null); [ "$$$$status" = 0 ] \
  || { grep -h "^Error" $(CHECKS_BUILD)/flat/$(1)/flat.log; echo "flat: $(1) ended with status $$$${status:-none}"; exit 1; }

$(foreach mode,$(flat_modes),$(foreach corner,$(flat_corners),$(eval $(call flat_session_rule,$(mode),$(corner)))))

# Sessions one at a time, each with its own threads
.NOTPARALLEL: flat-timing
flat-timing: $(foreach session,$(flat_sessions),flat-session-$(subst _,-,$(session)))
	@failed=0; \
	for session in $(flat_sessions); do \
	  status=$$(cat $(CHECKS_BUILD)/flat/$$session/status 2>/dev/null); \
	  [ "$$status" = 0 ] || { echo "flat: $$session ended with status $${status:-none}"; failed=1; }; \
	done; \
	exit $$failed

# Targets of the requirements, read from the builds
check-targets:
	@python3 scripts/check_targets.py --build build --flat $(CHECKS_BUILD)/flat

# The targets whose inputs continuous integration builds: the placed
# requantizer, the latency run and the testbench. The latency run is judged
# from its log, so a failed run still reaches the table.
check-targets-ci:
	@$(MAKE) --no-print-directory latency || echo "check-targets: the latency run failed"
	@python3 scripts/check_targets.py --build build --ci

.PHONY: flat-timing check-targets check-targets-ci \
  $(foreach mode,$(flat_modes),$(foreach corner,$(flat_corners),flat-session-$(mode)-$(corner) flat-timing-$(mode)-$(corner)))

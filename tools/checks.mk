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
# like pick one by hand, and FLAT_INPUT_B_are_top for revision B. Revision B
# has a requantizer and a top of its own, and revision A's slice.
flat_signoff_a = build/signoff/$(1)
flat_layout_a = build/$(1)
flat_signoff_b = build/signoff/$(1)$(if $(filter are_slice,$(1)),,_b)
flat_layout_b = $(if $(filter are_slice,$(1)),build/$(1),$(or $(REV_B_BUILD),build/rev_b)/$(1))
flat_override_a = $(FLAT_INPUT_$(1))
flat_override_b = $(FLAT_INPUT_B_$(1))

# Arguments: level, revision
flat_kind = $(or $(call flat_override_$(2),$(1)),$(if $(wildcard $(call flat_signoff_$(2),$(1))/layout/final.v),signoff,$(if \
  $(wildcard $(call flat_layout_$(2),$(1))/final.v),routed,$(if $(wildcard $(call flat_layout_$(2),$(1))/cts.odb),cts,place))))

flat_estimate = $(CHECKS_BUILD)/estimate/$(patsubst build/%,%,$(call flat_layout_$(3),$(1)))/$(2)

# Arguments: level, kind, revision
flat_netlist = $(if $(filter signoff,$(2)),$(call flat_signoff_$(3),$(1))/layout/final.v,$(if \
  $(filter routed,$(2)),$(call flat_layout_$(3),$(1))/final.v,$(call flat_estimate,$(1),$(2),$(3)).v))

# The routed stage extracts once for both corners, and the ECO stage after it
# Arguments: level, kind, corner, revision
flat_spef = $(if $(filter signoff,$(2)),$(call flat_signoff_$(4),$(1))/parasitics/$(flat_signoff_corner_$(3)).spef,$(if \
  $(filter routed,$(2)),$(firstword $(wildcard $(call flat_layout_$(4),$(1))/eco.spef) $(call flat_layout_$(4),$(1))/route.spef),$(call \
  flat_estimate,$(1),$(2),$(4)).spef))

# Arguments: levels, corner, revision
flat_inputs = $(foreach level,$(1),$(level) $(call flat_kind,$(level),$(3)) \
  $(call flat_netlist,$(level),$(call flat_kind,$(level),$(3)),$(3)) \
  $(call flat_spef,$(level),$(call flat_kind,$(level),$(3)),$(2),$(3)))

# Arguments: levels, revision
flat_estimates = $(foreach level,$(1),$(if $(filter cts place,$(call flat_kind,$(level),$(2))), \
  $(call flat_estimate,$(level),$(call flat_kind,$(level),$(2)),$(2)).spef))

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
# Revision A's targets and reports keep their names, and revision B's end
# in -b and go to flat_b.
flat_sessions := $(foreach mode,$(flat_modes),$(foreach corner,$(flat_corners),$(mode)_$(corner)))
flat_folder_a := $(CHECKS_BUILD)/flat
flat_folder_b := $(CHECKS_BUILD)/flat_b
flat_name_a :=
flat_name_b := -b

# Arguments: mode, corner, revision
define flat_session_rule
flat-session-$(1)-$(2)$(flat_name_$(3)): $(call flat_estimates,$(flat_levels),$(3))
	@mkdir -p $(flat_folder_$(3))/$(1)_$(2)
	@rm -f $(flat_folder_$(3))/$(1)_$(2)/result.txt $(flat_folder_$(3))/$(1)_$(2)/status
	@{ FLAT_STEP=time PLATFORM_DIR=$(CHECK_PLATFORM) MODE=$(1) CORNER=$(2) SDC=$(CHECK_CONSTRAINTS)/are_top.$(1).sdc \
	  TIMING_OPTIONS=$(CURDIR)/tools/timing_options.tcl \
	  REPORTS=$(flat_folder_$(3))/$(1)_$(2) FLAT_INPUTS="$(call flat_inputs,$(flat_levels),$(2),$(3))" \
	  $(CHECK_ROUTER) -exit -no_splash -threads $(CHECK_THREADS) scripts/flat_timing.tcl 2>&1; \
	  echo $$$$? > $(flat_folder_$(3))/$(1)_$(2)/status; } \
	  | tee $(flat_folder_$(3))/$(1)_$(2)/flat.log | grep --line-buffered "^flat:" || true

flat-timing-$(1)-$(2)$(flat_name_$(3)): flat-session-$(1)-$(2)$(flat_name_$(3))
	@$(call flat_verdict,$(flat_folder_$(3))/$(1)_$(2))
endef

# A missing status counts as a failed session
flat_verdict = status=$$$$(cat $(1)/status 2>/dev/null); [ "$$$$status" = 0 ] \
  || { grep -h "^Error" $(1)/flat.log; echo "flat: $(notdir $(1)) ended with status $$$${status:-none}"; exit 1; }

$(foreach revision,a b,$(foreach mode,$(flat_modes),$(foreach corner,$(flat_corners),\
  $(eval $(call flat_session_rule,$(mode),$(corner),$(revision))))))

# Sessions one at a time, each with its own threads
# Arguments: revision
define flat_timing_rule
flat-timing$(flat_name_$(1)): $(foreach session,$(flat_sessions),flat-session-$(subst _,-,$(session))$(flat_name_$(1)))
	@failed=0; \
	for session in $(flat_sessions); do \
	  status=$$$$(cat $(flat_folder_$(1))/$$$$session/status 2>/dev/null); \
	  [ "$$$$status" = 0 ] || { echo "flat: $$$$session$(flat_name_$(1)) ended with status $$$${status:-none}"; failed=1; }; \
	done; \
	exit $$$$failed
endef
.NOTPARALLEL: flat-timing flat-timing-b
$(foreach revision,a b,$(eval $(call flat_timing_rule,$(revision))))

# Worst setup slack into the rounding stage of a requantizer at the slow
# corner, read from its newest layout. Revision B's is the check, and A's
# is measured beside it.
# Arguments: revision
define round_slack_rule
round-slack-session-$(1): $(call flat_estimates,are_requant,$(1))
	@mkdir -p $(CHECKS_BUILD)/round_$(1)
	@rm -f $(CHECKS_BUILD)/round_$(1)/result.txt $(CHECKS_BUILD)/round_$(1)/status
	@{ PLATFORM_DIR=$(CHECK_PLATFORM) CORNER=slow SDC=$(CHECK_CONSTRAINTS)/are_requant.func.sdc \
	  REPORTS=$(CHECKS_BUILD)/round_$(1) ROUND_INPUT="$(wordlist 2,4,$(call flat_inputs,are_requant,slow,$(1)))" \
	  $(CHECK_ROUTER) -exit -no_splash -threads $(CHECK_THREADS) scripts/round_slack.tcl 2>&1; \
	  echo $$$$? > $(CHECKS_BUILD)/round_$(1)/status; } \
	  | tee $(CHECKS_BUILD)/round_$(1)/round.log | grep --line-buffered "^round:" || true
endef
$(foreach revision,a b,$(eval $(call round_slack_rule,$(revision))))

.NOTPARALLEL: round-slack-b
round-slack-b: round-slack-session-b round-slack-session-a
	@status=$$(cat $(CHECKS_BUILD)/round_b/status 2>/dev/null); [ "$$status" = 0 ] \
	  || { grep -h "^Error" $(CHECKS_BUILD)/round_b/round.log; echo "round: revision B ended with status $${status:-none}"; exit 1; }

# Partition views read back against the routed partitions: each abstract
# against its routed DEF, and the top's boundary timing through the timing
# views against flat timing, one session for each corner and kind.
# CHECK_VIEWS_DIR names other views and CHECK_VIEWS_OUT another folder, as
# the test does. Every part runs to its end before the verdict.
views_partitions := are_slice are_requant
views_corners := slow fast
views_kinds := views flat
views_revisions := $(or $(REVISION),a b)
views_dir = $(or $(CHECK_VIEWS_DIR),build/handoff/rev_$(1))
views_out = $(or $(CHECK_VIEWS_OUT),$(CHECKS_BUILD)/views)/rev_$(1)

# The views session reads the top alone and the partitions' views of its corner
# Arguments: kind, corner, revision
views_timing_inputs = $(if $(filter flat,$(1)),$(call flat_inputs,$(flat_levels),$(2),$(3)),$(wordlist 1,4,$(call \
  flat_inputs,are_top,$(2),$(3))))
views_timing_views = $(if $(filter views,$(1)),$(foreach partition,$(views_partitions),$(partition) \
  $(call views_dir,$(3))/$(partition)_$(2).lib))

# Arguments: partition, revision
define views_lef_rule
check-views-lef-$(1)-$(2):
	@mkdir -p $(call views_out,$(2))/lef_$(1)
	@rm -f $(call views_out,$(2))/lef_$(1)/status
	@{ python3 scripts/check_lef_view.py --name $(1) --lef $(call views_dir,$(2))/$(1).lef \
	  --def $(call flat_layout_$(2),$(1))/final.def --database $(call flat_layout_$(2),$(1))/final.odb; \
	  echo $$$$? > $(call views_out,$(2))/lef_$(1)/status; } | tee $(call views_out,$(2))/lef_$(1)/check.log
endef

# Arguments: kind, corner, revision
define views_session_rule
check-views-session-$(1)-$(2)-$(3):
	@mkdir -p $(call views_out,$(3))/$(1)_$(2)
	@rm -f $(call views_out,$(3))/$(1)_$(2)/result.txt $(call views_out,$(3))/$(1)_$(2)/status
	@{ SESSION=$(1) CORNER=$(2) PLATFORM_DIR=$(CHECK_PLATFORM) PARTITIONS="$(views_partitions)" \
	  SDC=$(CHECK_CONSTRAINTS)/are_top.func.sdc REFERENCES=$(call views_dir,$(3))/are_top.func.sdc \
	  REPORTS=$(call views_out,$(3))/$(1)_$(2) TIMING_INPUTS="$(call views_timing_inputs,$(1),$(2),$(3))" \
	  TIMING_VIEWS="$(call views_timing_views,$(1),$(2),$(3))" \
	  $(CHECK_ROUTER) -exit -no_splash -threads $(CHECK_THREADS) scripts/view_timing.tcl 2>&1; \
	  echo $$$$? > $(call views_out,$(3))/$(1)_$(2)/status; } \
	  | tee $(call views_out,$(3))/$(1)_$(2)/session.log | grep --line-buffered "^views:" || true
endef

# Arguments: revision
define views_check_rule
check-views-rev-$(1): $(foreach partition,$(views_partitions),check-views-lef-$(partition)-$(1)) \
    $(foreach corner,$(views_corners),$(foreach kind,$(views_kinds),check-views-session-$(kind)-$(corner)-$(1)))
	@status=0; \
	for partition in $(views_partitions); do \
	  lef=$$$$(cat $(call views_out,$(1))/lef_$$$$partition/status 2>/dev/null); \
	  [ "$$$$lef" = 0 ] || { echo "views: rev_$(1) $$$$partition abstract ended with status $$$${lef:-none}"; status=1; }; \
	done; \
	python3 scripts/check_view_timing.py --name rev_$(1) --partitions $(views_partitions) \
	  $(foreach corner,$(views_corners),$(foreach kind,$(views_kinds),--session $(kind) $(corner) \
	  $(call views_out,$(1))/$(kind)_$(corner))) || status=1; \
	if [ $$$$status = 0 ]; then echo "views: rev_$(1) PASS"; else echo "views: rev_$(1) FAIL"; fi; \
	exit $$$$status
endef

$(foreach revision,a b,$(foreach partition,$(views_partitions),$(eval $(call views_lef_rule,$(partition),$(revision)))))
$(foreach revision,a b,$(foreach corner,$(views_corners),$(foreach kind,$(views_kinds),\
  $(eval $(call views_session_rule,$(kind),$(corner),$(revision))))))
$(foreach revision,a b,$(eval $(call views_check_rule,$(revision))))

check-views-rev-%:
	@echo "views: REVISION takes a, b or both, not $*"
	@exit 1

# Revisions one at a time, each part one at a time with its own threads
.NOTPARALLEL: check-views check-views-rev-a check-views-rev-b
check-views: $(foreach revision,$(views_revisions),check-views-rev-$(revision))

# The check on revision A's views, on copies with one slice pin moved and one
# arc of the slice's slow view made later, and on copies that lack two files
check-views-test:
	@tests/check_views build/handoff/rev_a $(CHECKS_BUILD)/views/test

# Targets of the requirements, read from the builds
check-targets:
	@python3 scripts/check_targets.py --build build --flat $(CHECKS_BUILD)/flat

# Revision B's table, with its rounding stage slack and start utilization
check-targets-b:
	@python3 scripts/check_targets.py --build build --revision b --flat $(CHECKS_BUILD)/flat_b --checks $(CHECKS_BUILD)

# The targets whose inputs continuous integration builds: the placed
# requantizer, the latency run and the testbench. A failed latency run still
# reaches the table, and then fails the target.
check-targets-ci:
	@status=0; \
	  $(MAKE) --no-print-directory latency || { echo "check-targets: the latency run failed"; status=1; }; \
	  python3 scripts/check_targets.py --build build --ci || status=1; \
	  exit $$status

.PHONY: check-views check-views-test check-views-rev-a check-views-rev-b \
  $(foreach revision,a b,$(foreach partition,$(views_partitions),check-views-lef-$(partition)-$(revision)) \
  $(foreach corner,$(views_corners),$(foreach kind,$(views_kinds),check-views-session-$(kind)-$(corner)-$(revision))))
.PHONY: flat-timing flat-timing-b round-slack-b round-slack-session-a round-slack-session-b check-targets check-targets-b check-targets-ci \
  $(foreach revision,a b,$(foreach mode,$(flat_modes),$(foreach corner,$(flat_corners),\
  flat-session-$(mode)-$(corner)$(flat_name_$(revision)) flat-timing-$(mode)-$(corner)$(flat_name_$(revision)))))

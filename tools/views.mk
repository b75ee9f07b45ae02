# Hand-off views of every level of both revisions

HANDOFF ?= $(PNR_BUILD)/handoff
REVISION ?= a b
handoff_routed := $(abspath $(PNR_BUILD))
handoff_corners := slow typical fast
handoff_modes := func shift

# Levels of each revision, which share the slice
handoff_levels_a := are_slice are_requant are_top
handoff_levels_b := are_slice are_requant_b are_top_b
handoff_partitions_a := are_slice are_requant
handoff_partitions_b := are_slice are_requant_b

# A revision B level builds A's design, with A's settings and constraints
# unless it has its own
handoff_design = $(patsubst %_b,%,$(1))

# Revision B's levels are laid out in a build folder of their own
handoff_dir = $(if $(filter %_b,$(1)),$(abspath $(REV_B_BUILD))/$(call handoff_design,$(1)),$(handoff_routed)/$(1))
handoff_settings = $(firstword $(wildcard flow/settings/$(1).tcl) flow/settings/$(call handoff_design,$(1)).tcl)
handoff_sdc = $(firstword $(wildcard constraints/$(1).$(2).sdc) constraints/$(call handoff_design,$(1)).$(2).sdc)

# Routed results that a level's views are made from. They are named by
# their full paths, so that no layout rule runs for them and the views take
# each level as it stands.
handoff_partition_views = $(foreach p,$(handoff_partitions_$(1)),$(call handoff_dir,$(p))/abstract/$(call handoff_design,$(p)).lef \
  $(foreach c,$(handoff_corners),$(call handoff_dir,$(p))/abstract/$(call handoff_design,$(p))_$(c).lib))
handoff_inputs = $(call handoff_dir,$(2))/final.odb $(call handoff_dir,$(2))/eco.spef \
  $(if $(filter are_top%,$(2)),$(call handoff_partition_views,$(1)))

handoff_session_env = PLATFORM_DIR=$(PNR_PLATFORM) FLOW_DIR=$(CURDIR)/flow \
  BUILD_DIR=$(call handoff_dir,$(2)) SETTINGS=$(CURDIR)/$(call handoff_settings,$(2)) \
  VIEWS_DIR=$(abspath $(HANDOFF)/rev_$(1)) WORK_DIR=$(abspath $(HANDOFF)/work/rev_$(1)/$(2)) \
  $(if $(filter are_top%,$(2)),PARTITION_VIEWS="$(filter %.lef,$(call handoff_partition_views,$(1)))" \
  PARTITION_LIBS="$(filter %_slow.lib,$(call handoff_partition_views,$(1)))")

# One level of one revision: GDS, one session for each corner and one for
# each mode
define handoff_level_rules
handoff_files_$(1) += $(HANDOFF)/rev_$(1)/$(3).gds

$(HANDOFF)/rev_$(1)/$(3).gds: $(call handoff_dir,$(2))/final.gds $(call handoff_dir,$(2))/final.odb
	@mkdir -p $$(@D)
	@test ! $$< -ot $(call handoff_dir,$(2))/final.odb \
	  || { echo "views: $(call handoff_dir,$(2))/final.gds is older than its database, so write the GDS again"; exit 1; }
	@cp $$< $$@
	@echo "views: rev_$(1) $(2) gds"

$(foreach c,$(handoff_corners),$(eval $(call handoff_corner_rules,$(1),$(2),$(3),$(c))))
$(foreach m,$(handoff_modes),$(eval $(call handoff_mode_rules,$(1),$(2),$(3),$(m))))
endef

# The slow session also writes the abstract and the netlist
handoff_corner_files = $(HANDOFF)/rev_$(1)/$(2)_$(3).lib $(HANDOFF)/rev_$(1)/$(2)_$(3).spef \
  $(if $(filter slow,$(3)),$(HANDOFF)/rev_$(1)/$(2).lef $(HANDOFF)/rev_$(1)/$(2).v)

define handoff_corner_rules
handoff_files_$(1) += $(call handoff_corner_files,$(1),$(3),$(4))

$(call handoff_corner_files,$(1),$(3),$(4)) &: \
    $(call handoff_inputs,$(1),$(2)) flow/handoff.tcl $(pnr_common) $(call handoff_settings,$(2)) \
    $(call handoff_sdc,$(2),func)
	@echo "views: rev_$(1) $(2) $(4) corner"
	@mkdir -p $(HANDOFF)/work/rev_$(1)/$(2)
	@cd $(HANDOFF)/work/rev_$(1)/$(2) && env $(call handoff_session_env,$(1),$(2)) \
	  LEVEL=$(2) CORNERS=$(4) SDC=$(abspath $(call handoff_sdc,$(2),func)) \
	  $(LAYPNR) -exit -no_splash -threads $(PNR_THREADS) -log $(4).log $(CURDIR)/flow/handoff.tcl > $(4).out 2>&1 \
	  || { tail -20 $(4).out; exit 1; }
	@for file in $(call handoff_corner_files,$(1),$(3),$(4)); do \
	  test -s $$$$file || { echo "views: the $(4) session wrote no $$$$file"; exit 1; }; done
	@grep -h "^worst slack" $(HANDOFF)/work/rev_$(1)/$(2)/$(4).out
endef

define handoff_mode_rules
handoff_files_$(1) += $(HANDOFF)/rev_$(1)/$(3).$(4).sdc

$(HANDOFF)/rev_$(1)/$(3).$(4).sdc: $(call handoff_inputs,$(1),$(2)) flow/handoff_sdc.tcl $(pnr_common) \
    $(call handoff_settings,$(2)) $(call handoff_sdc,$(2),$(4))
	@echo "views: rev_$(1) $(2) $(4) constraints"
	@mkdir -p $(HANDOFF)/work/rev_$(1)/$(2)
	@cd $(HANDOFF)/work/rev_$(1)/$(2) && env $(call handoff_session_env,$(1),$(2)) \
	  LEVEL=$(2) CORNERS="slow fast" MODE=$(4) SDC=$(abspath $(call handoff_sdc,$(2),$(4))) \
	  $(LAYPNR) -exit -no_splash -threads $(PNR_THREADS) -log $(4).log $(CURDIR)/flow/handoff_sdc.tcl > $(4).out 2>&1 \
	  || { tail -20 $(4).out; exit 1; }
	@test -s $$@ || { echo "views: the $(4) session wrote no $$@"; exit 1; }
endef

$(foreach r,a b,$(foreach l,$(handoff_levels_$(r)),$(eval $(call handoff_level_rules,$(r),$(l),$(call handoff_design,$(l))))))

# A routed result that is missing stops the views with the level it belongs to
handoff_all_inputs := $(sort $(foreach r,a b,$(foreach l,$(handoff_levels_$(r)),$(call handoff_inputs,$(r),$(l)) \
  $(call handoff_dir,$(l))/final.gds)))
$(handoff_all_inputs):
	@echo "views: a level is not built: $(@:$(CURDIR)/%=%) is missing"
	@exit 1

views-rev_a: $(handoff_files_a)
views-rev_b: $(handoff_files_b)

views-rev_%:
	@echo "views: REVISION takes a, b or both, not $*"
	@exit 1

views: $(foreach r,$(REVISION),views-rev_$(r))
	@for r in $(REVISION); do echo "views: $(HANDOFF)/rev_$$r"; ls $(HANDOFF)/rev_$$r; done

.PHONY: views views-rev_a views-rev_b

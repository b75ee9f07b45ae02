# Layout flow rules for the router

LAYPNR ?= $(or $(ROUTER),laypnr)
OPENROAD ?= openroad
PNR_THREADS ?= 4
PNR_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
PNR_BUILD ?= build

pnr_levels := requant slice top
pnr_design_requant := are_requant
pnr_design_slice := are_slice
pnr_design_top := are_top

# Stages in order: checkpoint name and script
pnr_stages := floorplan macros pins pdn scan_swap global_place scan_stitch place
pnr_script_floorplan := flow/floorplan.tcl
pnr_script_macros := flow/macros.tcl
pnr_script_pins := flow/pins.tcl
pnr_script_pdn := flow/pdn.tcl
pnr_script_scan_swap := flow/scan_swap.tcl
pnr_script_global_place := flow/place.tcl
pnr_script_scan_stitch := flow/scan_stitch.tcl
pnr_script_place := flow/legalize.tcl
pnr_previous_macros := floorplan
pnr_previous_pins := macros
pnr_previous_pdn := pins
pnr_previous_scan_swap := pdn
pnr_previous_global_place := scan_swap
pnr_previous_scan_stitch := global_place
pnr_previous_place := scan_stitch

# Inputs of every level; the netlist and constraints come from synthesis
PNR_NETLIST_are_requant ?= $(PNR_BUILD)/are_requant/synth/are_requant.v
PNR_NETLIST_are_slice ?= $(PNR_BUILD)/are_slice/synth/are_slice.v
PNR_NETLIST_are_top ?= $(PNR_BUILD)/are_top/synth/are_top.v
PNR_SDC_are_requant ?= constraints/are_requant.func.sdc
PNR_SDC_are_slice ?= constraints/are_slice.func.sdc
PNR_SDC_are_top ?= constraints/are_top.func.sdc
pnr_common := flow/load.tcl flow/settings/common.tcl

# Partition views that the top reads, one corner a file
pnr_views_are_top := $(foreach d,are_slice are_requant,$(PNR_BUILD)/$(d)/abstract/$(d).lef)
pnr_libs_are_top := $(foreach d,are_slice are_requant,$(PNR_BUILD)/$(d)/abstract/$(d)_slow.lib)

# A stage reruns when the content of its inputs changes, not their dates
define pnr_stage_rules
$(PNR_BUILD)/$(1)/$(2).inputs: FORCE
	@mkdir -p $$(@D)
	@sha1sum $(pnr_script_$(2)) $(pnr_common) flow/settings/$(1).tcl \
	  $(PNR_NETLIST_$(1)) $(PNR_SDC_$(1)) $(pnr_views_$(1)) $(pnr_libs_$(1)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(PNR_BUILD)/$(1)/$(2).odb: $(PNR_BUILD)/$(1)/$(2).inputs \
    $(if $(pnr_previous_$(2)),$(PNR_BUILD)/$(1)/$(pnr_previous_$(2)).odb,$(PNR_NETLIST_$(1)) $(pnr_views_$(1)) $(pnr_libs_$(1)))
	@echo "== $(1) $(2)"
	cd $(PNR_BUILD)/$(1) && env \
	  PLATFORM_DIR=$(PNR_PLATFORM) FLOW_DIR=$(CURDIR)/flow LEVEL=$(1) \
	  BUILD_DIR=$(abspath $(PNR_BUILD)/$(1)) SETTINGS=$(CURDIR)/flow/settings/$(1).tcl \
	  NETLIST=$(abspath $(PNR_NETLIST_$(1))) SDC=$(abspath $(PNR_SDC_$(1))) \
	  PARTITION_VIEWS="$(abspath $(pnr_views_$(1)))" PARTITION_LIBS="$(abspath $(pnr_libs_$(1)))" \
	  $(LAYPNR) -exit -no_splash -threads $(PNR_THREADS) -log $(2).log \
	  $(CURDIR)/$(pnr_script_$(2)) > $(2).out 2>&1 \
	  || { tail -20 $(2).out; exit 1; }
	@grep -h "^start utilization\|^placed [0-9]\|^swapped\|^stitched\|^static drop\|^Design area\|^worst slack\|^tns\|GRT-9010\|GRT-9012\|GPL-0301" \
	  $(PNR_BUILD)/$(1)/$(2).out | cut -c1-160 || true
endef

$(foreach d,are_requant are_slice are_top,$(foreach s,$(pnr_stages),$(eval $(call pnr_stage_rules,$(d),$(s)))))

# Stage targets by short level name, such as floorplan-requant or place-top
define pnr_level_targets
$(foreach s,$(pnr_stages),$(s)-$(1)): %-$(1): $(PNR_BUILD)/$(pnr_design_$(1))/%.odb
endef
$(foreach l,$(pnr_levels),$(eval $(call pnr_level_targets,$(l))))

# Views of a placed partition for the top, one corner a session
pnr_corners := slow typical fast
define pnr_view_rules
$(PNR_BUILD)/$(1)/abstract/$(1).lef $(PNR_BUILD)/$(1)/abstract/$(1)_slow.lib: \
    $(PNR_BUILD)/$(1)/place.odb flow/abstract.tcl $(pnr_common) $(PNR_SDC_$(1))
	@mkdir -p $$(@D)
	$(foreach c,$(pnr_corners),cd $(PNR_BUILD)/$(1) && env \
	  PLATFORM_DIR=$(PNR_PLATFORM) FLOW_DIR=$(CURDIR)/flow LEVEL=$(1) CORNER=$(c) \
	  BUILD_DIR=$(abspath $(PNR_BUILD)/$(1)) SETTINGS=$(CURDIR)/flow/settings/$(1).tcl \
	  SDC=$(abspath $(PNR_SDC_$(1))) \
	  $(LAYPNR) -exit -no_splash -threads $(PNR_THREADS) -log abstract_$(c).log \
	  $(CURDIR)/flow/abstract.tcl > abstract_$(c).out 2>&1 || { tail -20 abstract_$(c).out; exit 1; }; cd $(CURDIR);)
endef
$(foreach d,are_requant are_slice,$(eval $(call pnr_view_rules,$(d))))

abstract-requant: $(PNR_BUILD)/are_requant/abstract/are_requant.lef
abstract-slice: $(PNR_BUILD)/are_slice/abstract/are_slice.lef

# Pictures of a placed level
picture-%: $(PNR_BUILD)/are_%/place.odb
	cd $(PNR_BUILD)/are_$* && env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PNR_PLATFORM) \
	  FLOW_DIR=$(CURDIR)/flow SETTINGS=$(CURDIR)/flow/settings/are_$*.tcl \
	  BUILD_DIR=$(abspath $(PNR_BUILD)/are_$*) PARTITION_VIEWS="$(abspath $(pnr_views_are_$*))" \
	  $(OPENROAD) -exit -no_splash $(CURDIR)/flow/picture.tcl > picture.out 2>&1 \
	  || { tail -20 picture.out; exit 1; }

# Floorplan and scan targets of every placed level
check-floorplan-%: $(PNR_BUILD)/are_%/place.odb
	PARTITION_VIEWS="$(abspath $(pnr_views_are_$*))" python3 scripts/check_floorplan.py --level are_$* --build $(PNR_BUILD)

# What CI runs: the requantizer through placement, held to its targets
place-requant-ci: place-requant
	@if grep -q "STA-0366\|not found" $(PNR_BUILD)/are_requant/floorplan.log; then \
	  grep "STA-0366\|not found" $(PNR_BUILD)/are_requant/floorplan.log; \
	  echo "a constraint matches nothing"; exit 1; fi
	python3 scripts/check_floorplan.py --level are_requant --build $(PNR_BUILD)

.PHONY: FORCE place-requant-ci abstract-requant abstract-slice \
  $(foreach l,$(pnr_levels),$(foreach s,$(pnr_stages),$(s)-$(l)))
FORCE:

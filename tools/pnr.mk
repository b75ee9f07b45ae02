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
pnr_stages := floorplan macros pins pdn scan_swap global_place scan_stitch spares place cts route eco
pnr_script_floorplan := flow/floorplan.tcl
pnr_script_macros := flow/macros.tcl
pnr_script_pins := flow/pins.tcl
pnr_script_pdn := flow/pdn.tcl
pnr_script_scan_swap := flow/scan_swap.tcl
pnr_script_global_place := flow/place.tcl
pnr_script_scan_stitch := flow/scan_stitch.tcl
pnr_script_spares := flow/spares.tcl
pnr_script_place := flow/legalize.tcl
pnr_script_cts := flow/cts.tcl
pnr_script_route := flow/route.tcl
pnr_script_eco := flow/eco.tcl
pnr_previous_macros := floorplan
pnr_previous_pins := macros
pnr_previous_pdn := pins
pnr_previous_scan_swap := pdn
pnr_previous_global_place := scan_swap
pnr_previous_scan_stitch := global_place
pnr_previous_spares := scan_stitch
pnr_previous_place := spares
pnr_previous_cts := place
pnr_previous_route := cts
pnr_previous_eco := route

# Repairs from the tree on see the slow and the fast corner in one session
pnr_corners_cts := slow fast
pnr_corners_route := slow fast
pnr_corners_eco := slow fast

# Inputs of every level; the netlist and constraints come from synthesis
PNR_NETLIST_are_requant ?= $(PNR_BUILD)/are_requant/synth/are_requant.v
PNR_NETLIST_are_slice ?= $(PNR_BUILD)/are_slice/synth/are_slice.v
PNR_NETLIST_are_top ?= $(PNR_BUILD)/are_top/synth/are_top.v
PNR_SDC_are_requant ?= constraints/are_requant.func.sdc
PNR_SDC_are_slice ?= constraints/are_slice.func.sdc
PNR_SDC_are_top ?= constraints/are_top.func.sdc
# Settings of every level. A level of revision B may take a file of its own.
PNR_SETTINGS_are_requant ?= flow/settings/are_requant.tcl
PNR_SETTINGS_are_slice ?= flow/settings/are_slice.tcl
PNR_SETTINGS_are_top ?= flow/settings/are_top.tcl
pnr_settings_inputs = $(sort flow/settings/$(1).tcl $(PNR_SETTINGS_$(1)))
pnr_common := flow/load.tcl flow/settings/common.tcl tools/router_options.tcl

# Options that the router adds to OpenROAD's commands, read by every layout
# session after the level's settings
export ROUTER_OPTIONS := $(CURDIR)/tools/router_options.tcl

# Partition views that the top reads, one corner a file
pnr_corners := slow typical fast
pnr_view_files = $(PNR_BUILD)/$(1)/abstract/$(1).lef $(foreach c,$(pnr_corners),$(PNR_BUILD)/$(1)/abstract/$(1)_$(c).lib $(PNR_BUILD)/$(1)/abstract/$(1)_$(c).latency)
pnr_views_are_top := $(foreach d,are_slice are_requant,$(PNR_BUILD)/$(d)/abstract/$(d).lef)
pnr_libs_are_top := $(foreach d,are_slice are_requant,$(PNR_BUILD)/$(d)/abstract/$(d)_slow.lib)
pnr_view_inputs_are_top := $(foreach d,are_slice are_requant,$(call pnr_view_files,$(d)))

# Files that each stage reads besides the checkpoint before it: the netlist
# only at the floorplan, the rest everywhere
pnr_helpers_cts := flow/balance.tcl flow/clock_offsets.tcl
pnr_helpers_spares := flow/settings/spare_cells.tcl
pnr_stage_inputs = $(pnr_script_$(2)) $(pnr_helpers_$(2)) $(pnr_common) $(call pnr_settings_inputs,$(1)) $(PNR_SDC_$(1)) \
  $(pnr_view_inputs_$(1)) $(if $(pnr_previous_$(2)),,$(PNR_NETLIST_$(1)))

# A stage reruns when the content of its inputs changes, not their dates. The
# record depends on the inputs themselves, so synthesis and the partition
# views are brought up to date before their content is taken.
define pnr_stage_rules
$(PNR_BUILD)/$(1)/$(2).inputs: FORCE $(call pnr_stage_inputs,$(1),$(2))
	@mkdir -p $$(@D)
	@sha1sum $(call pnr_stage_inputs,$(1),$(2)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(PNR_BUILD)/$(1)/$(2).odb: $(PNR_BUILD)/$(1)/$(2).inputs \
    $(if $(pnr_previous_$(2)),$(PNR_BUILD)/$(1)/$(pnr_previous_$(2)).odb)
	@echo "== $(1) $(2)"
	cd $(PNR_BUILD)/$(1) && env \
	  PLATFORM_DIR=$(PNR_PLATFORM) FLOW_DIR=$(CURDIR)/flow LEVEL=$(1) \
	  BUILD_DIR=$(abspath $(PNR_BUILD)/$(1)) SETTINGS=$(CURDIR)/$(PNR_SETTINGS_$(1)) \
	  NETLIST=$(abspath $(PNR_NETLIST_$(1))) SDC=$(abspath $(PNR_SDC_$(1))) \
	  CORNERS="$(or $(pnr_corners_$(2)),slow)" \
	  PARTITION_VIEWS="$(abspath $(pnr_views_$(1)))" PARTITION_LIBS="$(abspath $(pnr_libs_$(1)))" \
	  $(LAYPNR) -exit -no_splash -threads $(PNR_THREADS) -log $(2).log \
	  $(CURDIR)/$(pnr_script_$(2)) > $(2).out 2>&1 \
	  || { tail -20 $(2).out; exit 1; }
	@grep -h "^start utilization\|^placed [0-9]\|^swapped\|^stitched\|^spares:\|^static drop\|^Design area\|^worst slack\|^tns\|^stage \|GRT-9010\|GRT-9012\|GPL-0301" \
	  $(PNR_BUILD)/$(1)/$(2).out | cut -c1-160 || true
endef

$(foreach d,are_requant are_slice are_top,$(foreach s,$(pnr_stages),$(eval $(call pnr_stage_rules,$(d),$(s)))))

# The routing stage writes the final database, DEF and netlist after its
# checkpoint, and the ECO stage writes them again, so they follow the ECO
$(foreach d,are_requant are_slice are_top,$(eval $(PNR_BUILD)/$(d)/final.def: $(PNR_BUILD)/$(d)/eco.odb))

# GDS of a routed level; the top takes in its partitions' own GDS
pnr_gds_are_top := $(foreach d,are_slice are_requant,$(PNR_BUILD)/$(d)/final.gds)
define pnr_gds_rule
$(PNR_BUILD)/$(1)/final.gds: $(PNR_BUILD)/$(1)/final.def flow/gds.py $(pnr_gds_$(1))
	@echo "== $(1) gds"
	PLATFORM_DIR=$(PNR_PLATFORM) python3 flow/gds.py --def $$< --out $$@ \
	  $(foreach g,$(pnr_gds_$(1)),--block $(abspath $(g))) > $(PNR_BUILD)/$(1)/gds.out 2>&1 \
	  || { tail -20 $(PNR_BUILD)/$(1)/gds.out; exit 1; }
	@tail -1 $(PNR_BUILD)/$(1)/gds.out
endef
$(foreach d,are_requant are_slice are_top,$(eval $(call pnr_gds_rule,$(d))))

# Stage targets by short level name, such as floorplan-requant or cts-top
define pnr_level_targets
$(foreach s,$(pnr_stages),$(s)-$(1)): %-$(1): $(PNR_BUILD)/$(pnr_design_$(1))/%.odb

final-$(1): $(PNR_BUILD)/$(pnr_design_$(1))/final.gds

picture-$(1): $(PNR_BUILD)/$(pnr_design_$(1))/layout.png
endef
$(foreach l,$(pnr_levels),$(eval $(call pnr_level_targets,$(l))))

# The ECO target ends with a new GDS
define pnr_eco_target
eco-$(1): $(PNR_BUILD)/$(pnr_design_$(1))/eco.odb
	@$(MAKE) --no-print-directory $(PNR_BUILD)/$(pnr_design_$(1))/final.gds
endef
$(foreach l,$(pnr_levels),$(eval $(call pnr_eco_target,$(l))))

# Views of a routed partition for the top, one corner a session
define pnr_view_rules
$(call pnr_view_files,$(1)) $(PNR_BUILD)/$(1)/abstract/$(1).v &: \
    $(PNR_BUILD)/$(1)/eco.odb flow/abstract.tcl $(pnr_common) $(call pnr_settings_inputs,$(1)) $(PNR_SDC_$(1))
	@mkdir -p $$(@D)
	$(foreach c,$(pnr_corners),cd $(PNR_BUILD)/$(1) && env \
	  PLATFORM_DIR=$(PNR_PLATFORM) FLOW_DIR=$(CURDIR)/flow LEVEL=$(1) CORNERS=$(c) \
	  BUILD_DIR=$(abspath $(PNR_BUILD)/$(1)) SETTINGS=$(CURDIR)/$(PNR_SETTINGS_$(1)) \
	  SDC=$(abspath $(PNR_SDC_$(1))) \
	  $(LAYPNR) -exit -no_splash -threads $(PNR_THREADS) -log abstract_$(c).log \
	  $(CURDIR)/flow/abstract.tcl > abstract_$(c).out 2>&1 || { tail -20 abstract_$(c).out; exit 1; }; \
	  grep -h "^wrote" abstract_$(c).out; cd $(CURDIR);)
endef
$(foreach d,are_requant are_slice,$(eval $(call pnr_view_rules,$(d))))

views-requant abstract-requant: $(call pnr_view_files,are_requant)
views-slice abstract-slice: $(call pnr_view_files,are_slice)

# The top after both partitions: their views first, then every stage of the top
views-top: views-slice views-requant
top: views-slice views-requant
	@$(MAKE) --no-print-directory eco-top

# Pictures of a level: the placed one, and the routed one once it exists
$(PNR_BUILD)/are_%/layout.png: $(PNR_BUILD)/are_%/final.def flow/picture.tcl
	cd $(PNR_BUILD)/are_$* && env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PNR_PLATFORM) \
	  FLOW_DIR=$(CURDIR)/flow SETTINGS=$(CURDIR)/flow/settings/are_$*.tcl STAGE=final \
	  BUILD_DIR=$(abspath $(PNR_BUILD)/are_$*) PARTITION_VIEWS="$(abspath $(pnr_views_are_$*))" \
	  $(OPENROAD) -exit -no_splash $(CURDIR)/flow/picture.tcl > picture_final.out 2>&1 \
	  || { tail -20 picture_final.out; exit 1; }

picture-place-%: $(PNR_BUILD)/are_%/place.odb
	cd $(PNR_BUILD)/are_$* && env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PNR_PLATFORM) \
	  FLOW_DIR=$(CURDIR)/flow SETTINGS=$(CURDIR)/flow/settings/are_$*.tcl STAGE=place \
	  BUILD_DIR=$(abspath $(PNR_BUILD)/are_$*) PARTITION_VIEWS="$(abspath $(pnr_views_are_$*))" \
	  $(OPENROAD) -exit -no_splash $(CURDIR)/flow/picture.tcl > picture.out 2>&1 \
	  || { tail -20 picture.out; exit 1; }

# Small pictures of each routed level for the documents, drawn fine enough for
# single cells and scaled to a width in pixels
picture_resolution_top := 0.1
picture_resolution_slice := 0.05
picture_resolution_requant := 0.1
picture_width_top := 800
picture_width_slice := 420
picture_width_requant := 800

doc/layout_%.png: $(PNR_BUILD)/are_%/final.def flow/picture.tcl
	cd $(PNR_BUILD)/are_$* && env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PNR_PLATFORM) \
	  FLOW_DIR=$(CURDIR)/flow SETTINGS=$(CURDIR)/flow/settings/are_$*.tcl STAGE=final \
	  BUILD_DIR=$(abspath $(PNR_BUILD)/are_$*) PARTITION_VIEWS="$(abspath $(pnr_views_are_$*))" \
	  PICTURE=$(CURDIR)/$@ PICTURE_RESOLUTION=$(picture_resolution_$*) \
	  $(OPENROAD) -exit -no_splash $(CURDIR)/flow/picture.tcl > picture_readme.out 2>&1 \
	  || { tail -20 picture_readme.out; exit 1; }
	convert $@ -resize $(picture_width_$*)x -colors 64 PNG8:$@
	@ls -l $@

# Floorplan and scan targets of every placed level
check-floorplan-%: $(PNR_BUILD)/are_%/place.odb
	PARTITION_VIEWS="$(abspath $(pnr_views_are_$*))" python3 scripts/check_floorplan.py --level are_$* --build $(PNR_BUILD)

# The spare checks on altered copies of the placed requantizer, each of
# which must fail
check-floorplan-spares-test: $(PNR_BUILD)/are_requant/place.odb
	@tests/check_floorplan_spares are_requant $(PNR_BUILD)

# What CI runs: the requantizer through placement, held to its targets
place-requant-ci: place-requant
	@if grep -q "STA-0366\|not found" $(PNR_BUILD)/are_requant/floorplan.log; then \
	  grep "STA-0366\|not found" $(PNR_BUILD)/are_requant/floorplan.log; \
	  echo "a constraint matches nothing"; exit 1; fi
	python3 scripts/check_floorplan.py --level are_requant --build $(PNR_BUILD)

.PHONY: FORCE place-requant-ci check-floorplan-spares-test abstract-requant abstract-slice views-requant views-slice views-top top \
  $(foreach l,$(pnr_levels),$(foreach s,$(pnr_stages),$(s)-$(l)) final-$(l) eco-$(l) picture-$(l))
FORCE:

# Cells that the layout flow added to a routed level, by kind and, for hold
# buffers, by the class of the shortest path through each
define pnr_count_rule
count-cells-$(1): $(PNR_BUILD)/$(1)/final.def
	@cd $(PNR_BUILD)/$(1) && env \
	  PLATFORM_DIR=$(PNR_PLATFORM) FLOW_DIR=$(CURDIR)/flow LEVEL=$(1) CORNERS=fast \
	  BUILD_DIR=$(abspath $(PNR_BUILD)/$(1)) SETTINGS=$(CURDIR)/flow/settings/$(1).tcl \
	  SDC=$(abspath $(PNR_SDC_$(1))) \
	  PARTITION_VIEWS="$(abspath $(pnr_views_$(1)))" PARTITION_LIBS="$(abspath $(pnr_libs_$(1)))" \
	  $(LAYPNR) -exit -no_splash -threads 2 -log count_added_cells.log \
	  $(CURDIR)/scripts/count_added_cells.tcl > count_added_cells.out 2>&1 || { tail -20 count_added_cells.out; exit 1; }
	@cat $(PNR_BUILD)/$(1)/count_added_cells.rpt
endef
$(foreach d,are_requant are_slice are_top,$(eval $(call pnr_count_rule,$(d))))

# Revision B
# The requantizer is laid out again by revision A's scripts from the patched
# RTL's netlist, in a build folder of its own and with a settings file of its
# own. The top is an ECO on revision A's routed top, timed with the new
# requantizer's views.
REV_B_BUILD ?= build/rev_b
# A make that lays out revision B itself sees only the stage rules
ifneq ($(abspath $(PNR_BUILD)),$(abspath $(REV_B_BUILD)))
rev_b_requant_netlist := build/are_requant_b/synth/are_requant.v
rev_b_views := $(abspath $(PNR_BUILD)/are_slice/abstract/are_slice.lef $(REV_B_BUILD)/are_requant/abstract/are_requant.lef)
rev_b_libs := $(abspath $(PNR_BUILD)/are_slice/abstract/are_slice_slow.lib $(REV_B_BUILD)/are_requant/abstract/are_requant_slow.lib)

views-requant-b: $(rev_b_requant_netlist)
	@$(MAKE) --no-print-directory views-requant $(REV_B_BUILD)/are_requant/final.gds \
	  PNR_BUILD=$(REV_B_BUILD) PNR_NETLIST_are_requant=$(rev_b_requant_netlist)

rev_b_requant_views := $(foreach c,slow fast,$(REV_B_BUILD)/are_requant/abstract/are_requant_$(c).lib)

$(rev_b_requant_views) &: FORCE
	@$(MAKE) --no-print-directory views-requant-b

$(REV_B_BUILD)/are_top/eco.odb: $(PNR_BUILD)/are_top/eco.odb flow/eco.tcl flow/rebalance.tcl flow/clock_offsets.tcl $(pnr_common) flow/settings/are_top.tcl \
    $(PNR_SDC_are_top) $(call pnr_view_files,are_slice) $(call pnr_view_files,are_requant) $(rev_b_requant_views)
	@echo "== are_top revision B eco"
	@mkdir -p $(@D)
	cd $(@D) && env \
	  PLATFORM_DIR=$(PNR_PLATFORM) FLOW_DIR=$(CURDIR)/flow LEVEL=are_top ECO_START=$(abspath $<) \
	  BUILD_DIR=$(abspath $(@D)) SETTINGS=$(CURDIR)/flow/settings/are_top.tcl \
	  SDC=$(abspath $(PNR_SDC_are_top)) CORNERS="slow fast" \
	  START_PARTITION_LIBS="$(abspath $(pnr_libs_are_top))" \
	  PARTITION_VIEWS="$(rev_b_views)" PARTITION_LIBS="$(rev_b_libs)" \
	  $(LAYPNR) -exit -no_splash -threads $(PNR_THREADS) -log eco.log \
	  $(CURDIR)/flow/eco.tcl > eco.out 2>&1 || { tail -20 eco.out; exit 1; }
	@grep -h "^worst slack\|^tns\|^eco:\|^rebalance" $(@D)/eco.out | cut -c1-160 || true

$(REV_B_BUILD)/are_top/final.gds: $(REV_B_BUILD)/are_top/eco.odb flow/gds.py $(PNR_BUILD)/are_slice/final.gds \
    $(rev_b_requant_views)
	@echo "== are_top revision B gds"
	PLATFORM_DIR=$(PNR_PLATFORM) python3 flow/gds.py --def $(REV_B_BUILD)/are_top/final.def --out $@ \
	  --block $(abspath $(PNR_BUILD)/are_slice/final.gds) --block $(abspath $(REV_B_BUILD)/are_requant/final.gds) \
	  > $(REV_B_BUILD)/are_top/gds.out 2>&1 || { tail -20 $(REV_B_BUILD)/are_top/gds.out; exit 1; }
	@tail -1 $(REV_B_BUILD)/are_top/gds.out

top-b: $(REV_B_BUILD)/are_top/final.gds

# Cells that the layout added to revision B's levels, counted as A's are
rev_b_count = cd $(1) && env \
	  PLATFORM_DIR=$(PNR_PLATFORM) FLOW_DIR=$(CURDIR)/flow LEVEL=$(2) CORNERS=fast \
	  BUILD_DIR=$(abspath $(1)) SETTINGS=$(CURDIR)/flow/settings/$(2).tcl SDC=$(abspath $(PNR_SDC_$(2))) \
	  PARTITION_VIEWS="$(3)" PARTITION_LIBS="$(4)" \
	  $(LAYPNR) -exit -no_splash -threads 2 -log count_added_cells.log \
	  $(CURDIR)/scripts/count_added_cells.tcl > count_added_cells.out 2>&1 || { tail -20 count_added_cells.out; exit 1; }

count-cells-are_requant_b: $(rev_b_requant_views)
	@$(call rev_b_count,$(REV_B_BUILD)/are_requant,are_requant,,)
	@cat $(REV_B_BUILD)/are_requant/count_added_cells.rpt

count-cells-are_top_b: $(REV_B_BUILD)/are_top/final.gds
	@$(call rev_b_count,$(REV_B_BUILD)/are_top,are_top,$(rev_b_views),$(rev_b_libs))
	@cat $(REV_B_BUILD)/are_top/count_added_cells.rpt

# Picture of revision B's routed requantizer for the documents, drawn as A's
doc/layout_requant_b.png: $(REV_B_BUILD)/are_requant/final.def flow/picture.tcl
	cd $(REV_B_BUILD)/are_requant && env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PNR_PLATFORM) \
	  FLOW_DIR=$(CURDIR)/flow SETTINGS=$(CURDIR)/flow/settings/are_requant.tcl STAGE=final \
	  BUILD_DIR=$(abspath $(REV_B_BUILD)/are_requant) PARTITION_VIEWS="" \
	  PICTURE=$(CURDIR)/$@ PICTURE_RESOLUTION=$(picture_resolution_requant) \
	  $(OPENROAD) -exit -no_splash $(CURDIR)/flow/picture.tcl > picture_readme.out 2>&1 \
	  || { tail -20 picture_readme.out; exit 1; }
	convert $@ -resize $(picture_width_requant)x -colors 64 PNG8:$@
	@ls -l $@

endif

.PHONY: views-requant-b top-b count-cells-are_requant_b count-cells-are_top_b

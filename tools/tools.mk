# Tool commands, synthesis and equivalence rules

SYNTHESIS := gatesyn
ROUTER := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

RTL_SOURCES := $(wildcard rtl/*.sv)

# Find the platform where the environment does not name it
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Synthesize one level from the RTL in a folder, into build/NAME/synth
# Arguments: level, build name, RTL folder, prerequisites
define synthesis_rule
build/$(2)/synth/$(1).v: tools/synth.tcl constraints/$(1).func.sdc constraints/$(1).shift.sdc $(4)
	@echo "synthesis: $(2)"
	@rm -f $$@
	@mkdir -p build/$(2)/synth
	@$$(SYNTHESIS) tools/synth.tcl $(1) build/$(2)/synth $$(THREADS) $(3) > build/$(2)/synth/synth.log 2>&1 \
	  || { tail -20 build/$(2)/synth/synth.log; exit 1; }
	@grep -h "\[FLOW-040\]" build/$(2)/synth/synth.log
	@tail -1 build/$(2)/synth/vt_share.txt
endef
$(foreach level,$(LEVELS),$(eval $(call synthesis_rule,$(level),$(level),rtl,$$(RTL_SOURCES))))

# Synthesize revision B's requantizer from the patched copy
$(eval $(call synthesis_rule,are_requant,are_requant_b,build/rev_b/rtl,build/rev_b/patched))

# Prove a netlist equal to the RTL
define equivalence_rule
equiv-$(1): build/$(1)/synth/$(1).v
	@tools/eqcheck/run.sh $(1) $$< synth $$(THREADS)

equiv-place-$(1): build/$(1)/place.v
	@tools/eqcheck/run.sh $(1) $$< place $$(THREADS)
endef
$(foreach level,$(LEVELS),$(eval $(call equivalence_rule,$(level))))

# Prove revision B's synthesized requantizer equal to its patched RTL
equiv-are_requant_b: build/are_requant_b/synth/are_requant.v
	@RTL_DIR=build/rev_b/rtl BUILD_NAME=are_requant_b tools/eqcheck/run.sh are_requant $< synth $(THREADS)

.PHONY: $(foreach level,$(LEVELS),equiv-$(level) equiv-place-$(level)) equiv-are_requant_b

# Write the netlist of a placed database
build/%/place.v: build/%/place.odb tools/place_netlist.tcl
	@echo "netlist: $@"
	@DATABASE=$< NETLIST=$@ $(ROUTER) -no_init -no_splash -exit tools/place_netlist.tcl > $(@D)/place_netlist.log 2>&1 \
	  || { tail -20 $(@D)/place_netlist.log; exit 1; }

# Print the tool versions
tool-versions:
	@$(SYNTHESIS) --version
	@$(ROUTER) --version
	@$(SIMULATOR) --version
	@$(EQUIVALENCE) --version

.PHONY: tool-versions

# Cells and area of revision B's groups of added logic, from a synthesis of the patched copy
# that keeps the groups' modules apart. It serves the report alone: the layout takes the flat
# netlist, whose total the report gives beside the groups.
GROUP_MODULES_B := are_random_source are_round_up are_seed_load

build/are_requant_b/groups/cells.txt: tools/synth.tcl constraints/are_requant.func.sdc constraints/are_requant.shift.sdc \
    build/rev_b/patched
	@echo "synthesis: are_requant_b with its groups kept apart"
	@mkdir -p $(@D)
	@$(SYNTHESIS) tools/synth.tcl are_requant $(@D) $(THREADS) build/rev_b/rtl "$(GROUP_MODULES_B)" > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }

group-area-b: build/are_requant_b/groups/cells.txt
	@python3 scripts/group_area.py $<

.PHONY: group-area-b

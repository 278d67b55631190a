# Hand-off views

.PHONY: handoff handoff-views handoff-check handoff-pins $(addprefix trial-signoff-,ssa_tile wragby_ssa)

# inputs and outputs
# The views come from each level's final layout in build/ and its sign-off run, so make signoff comes first.
# Other folders can be named for a trial.
HANDOFF_DIR ?= build/handoff
HANDOFF_BUILD ?= build
HANDOFF_SIGNOFF ?= build/signoff
handoff_levels := ssa_tile wragby_ssa
HANDOFF_LEVELS ?= $(handoff_levels)
handoff_corners := ss tt ff
handoff_modes := func shift
handoff_logs := $(HANDOFF_DIR)/logs
corner_name = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))

# layout of each level
handoff_layout_ssa_tile := ssa_tile
handoff_layout_wragby_ssa := wragby_ssa
handoff_layout = $(HANDOFF_BUILD)/$(handoff_layout_$(1))
handoff_parasitics = $(HANDOFF_SIGNOFF)/$(handoff_layout_$(1))/parasitics

# files that each level's views are made from
# The top is timed with the tile's views of record (tile_views in flow/wragby_ssa/setup.tcl), which its
# layout was built with.
handoff_inputs = $(call handoff_layout,$(1))/final.odb $(call handoff_layout,$(1))/final.v $(call handoff_layout,$(1))/final.gds \
	$(foreach corner,SS TT FF,$(call handoff_parasitics,$(1))/$(corner).spef) \
	$(if $(filter wragby_ssa,$(1)),$(tile_views))

# content stamp of a level's inputs
# The layout's own targets are not prerequisites here, so that making the views never starts the flow. A
# missing input stops the views with the step that makes it.
define handoff_stamp
$(HANDOFF_DIR)/$(1)/inputs.hash: FORCE
	@mkdir -p $$(@D)
	@for file in $(call handoff_inputs,$(1)); do \
		[ -f $$$$file ] || { echo "handoff: $$$$file is missing; make signoff builds it"; exit 1; }; \
	done
	@sha256sum $(call handoff_inputs,$(1)) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "$(1) inputs.hash: inputs changed"; fi
endef
$(foreach level,$(handoff_levels),$(eval $(call handoff_stamp,$(level))))

# copied views
# GDS, netlist and parasitics are those of the final layout and its sign-off run as they stand.
define handoff_copies
$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_DIR)/$(1)/inputs.hash
	cp $(call handoff_layout,$(1))/final.gds $$@

$(HANDOFF_DIR)/$(1)/$(1).v: $(HANDOFF_DIR)/$(1)/inputs.hash
	cp $(call handoff_layout,$(1))/final.v $$@

$(HANDOFF_DIR)/$(1)/$(1)_%.spef: $(HANDOFF_DIR)/$(1)/inputs.hash
	cp $(call handoff_parasitics,$(1))/$$(call corner_name,$$*).spef $$@
endef
$(foreach level,$(handoff_levels),$(eval $(call handoff_copies,$(level))))

# abstract and timing views
# Both levels take the same scripts. Timing views are written on the level's sign-off parasitics, one corner
# a session, since with several corners loaded every view would take the slow corner's clock-to-output.
handoff_session = HANDOFF_LAYOUT=$(call handoff_layout,$(1)) HANDOFF_OUT=$(HANDOFF_DIR)/$(1) HANDOFF_BLOCKS="$(handoff_blocks_$(1))"
handoff_blocks_wragby_ssa := ssa_tile

define handoff_layout_views
$(HANDOFF_DIR)/$(1)/$(1).lef: $(HANDOFF_DIR)/$(1)/inputs.hash flow/lib/handoff_abstract.tcl flow/$(1)/setup.tcl $(open_stage)
	@echo "handoff: abstract of $(1)"
	@mkdir -p $(handoff_logs)/$(1)
	$(call handoff_session,$(1)) $$(call pnr_stage,$(1),$(handoff_logs)/$(1),abstract,flow/lib/handoff_abstract.tcl)

$(HANDOFF_DIR)/$(1)/$(1)_%.lib: $(HANDOFF_DIR)/$(1)/inputs.hash flow/lib/handoff_timing.tcl flow/$(1)/setup.tcl \
		$(open_stage) constraints/$(1).func.sdc $(foreach block,$(handoff_blocks_$(1)),$(HANDOFF_DIR)/$(block)/$(block)_%.lib)
	@echo "handoff: timing view of $(1) at $$(call corner_name,$$*)"
	@mkdir -p $(handoff_logs)/$(1)
	FLOW_CORNER=$$(call corner_name,$$*) HANDOFF_SPEF=$(call handoff_parasitics,$(1))/$$(call corner_name,$$*).spef \
		$(call handoff_session,$(1)) \
		$$(call pnr_stage,$(1),$(handoff_logs)/$(1),timing_$$(call corner_name,$$*),flow/lib/handoff_timing.tcl)
endef
$(foreach level,$(handoff_levels),$(eval $(call handoff_layout_views,$(level))))

# constraints of each mode
# Written on the sign-off parasitics of every corner at once, so that the port budgets name the register nearest
# the mean arrival at all corners. Sign-off picks one at each corner, so the register may be another than
# sign-off's, and every corner counts from it.
define handoff_constraints
$(HANDOFF_DIR)/$(1)/$(1).%.sdc: $(HANDOFF_DIR)/$(1)/inputs.hash flow/lib/handoff_sdc.tcl flow/$(1)/setup.tcl \
		flow/lib/libraries.tcl constraints/$(1).%.sdc
	@echo "handoff: $$* constraints of $(1)"
	@mkdir -p $(handoff_logs)/$(1)
	HANDOFF_MODE=$$* HANDOFF_SPEF_DIR=$(call handoff_parasitics,$(1)) $(call handoff_session,$(1)) \
		$$(call pnr_stage,$(1),$(handoff_logs)/$(1),sdc_$$*,flow/lib/handoff_sdc.tcl)
endef
$(foreach level,$(handoff_levels),$(eval $(call handoff_constraints,$(level))))

# every view of a level
handoff_views = $(foreach level,$(1),$(addprefix $(HANDOFF_DIR)/$(level)/$(level),.gds .v .lef \
	$(foreach corner,$(handoff_corners),_$(corner).lib _$(corner).spef) $(foreach mode,$(handoff_modes),.$(mode).sdc)))

.PHONY: handoff-ssa_tile handoff-wragby_ssa
handoff-ssa_tile: $(call handoff_views,ssa_tile)
handoff-wragby_ssa: $(call handoff_views,wragby_ssa)
handoff-views: $(addprefix handoff-,$(HANDOFF_LEVELS))

# read every view back
HANDOFF_CHECK_OUT ?= $(HANDOFF_DIR)/check
handoff-check:
	python3 scripts/check_views.py --views $(HANDOFF_DIR) --levels "$(HANDOFF_LEVELS)" --timer "sta -no_splash -threads 4 -exit" \
		--reader "openroad -no_splash -threads 4 -exit" --out $(HANDOFF_CHECK_OUT)

# outline and pins against release 1.2's
# Release 1.3 fits release 1.2's slot, so each level's outline, pin names, pin shapes and pin layers must equal
# those of 1.2's hand-off LEF, which flow/LEVEL/pins.txt lists and the floorplan places. Obstructions may
# differ and are reported.
handoff-pins:
	@failed=""; \
	for level in $(HANDOFF_LEVELS); do \
		python3 scripts/lef_pins.py $(HANDOFF_DIR)/$$level/$$level.lef --compare flow/$$level/pins.txt \
			|| failed="$$failed $$level"; \
	done; \
	[ -z "$$failed" ] || { echo "handoff-pins: FAIL ($${failed# })"; exit 1; }

handoff: handoff-views
	$(MAKE) --no-print-directory handoff-pins
	$(MAKE) --no-print-directory handoff-check

# sign-off folders from the flow's extraction
# signoff plants its faults in a copy of the project that holds none of build/signoff, so a fault of the views
# or of flat timing reads these instead: each level's final netlist, and its final database extracted with
# the flow's rules, laid out as in a sign-off run. ASAP7 has one set of wire values, so one file serves every
# corner. Their figures are the flow's, not sign-off's.
TRIAL_SIGNOFF ?= build/trial_signoff

define trial_signoff
trial-signoff-$(1): $(TRIAL_SIGNOFF)/$(1)/parasitics/SS.spef

$(TRIAL_SIGNOFF)/$(1)/parasitics/SS.spef: $(HANDOFF_BUILD)/$(1)/final.odb $(HANDOFF_BUILD)/$(1)/final.v
	@echo "trial: $(1) from $(HANDOFF_BUILD)/$(1)/final.odb, extracted with the flow's rules"
	@mkdir -p $$(@D) $(TRIAL_SIGNOFF)/$(1)/layout
	cp $(HANDOFF_BUILD)/$(1)/final.v $(TRIAL_SIGNOFF)/$(1)/layout/final.v
	CHECK_DB=$(HANDOFF_BUILD)/$(1)/final.odb CHECK_SPEF=$$(@D)/extracted.spef CHECK_EXTRACT=1 \
		$$(call pnr_stage,$(1),$$(@D),extract,scripts/stage_spef.tcl)
	cp $$(@D)/extracted.spef $$(@D)/TT.spef
	cp $$(@D)/extracted.spef $$(@D)/FF.spef
	mv $$(@D)/extracted.spef $$@
endef
$(foreach level,$(handoff_levels),$(eval $(call trial_signoff,$(level))))

# ==============================================================================
# injector.mk    Top level from RTL to hand-off views
# ==============================================================================
# Each stage saves its database in build/injector and keeps a digest of what
# it read: the content of its scripts, constraints, views and input
# database, and the tool versions.  A stage whose digest is unchanged is
# skipped, whatever the files' dates.

.PHONY: injector-synth injector-floorplan injector-place injector-cts injector-groute injector-route injector-eco \
        injector-finish injector-views injector-early injector-picture injector-routed-picture

PLATFORM_DIR          ?= $(FLOW_HOME)/platforms/asap7
INJECTOR_BUILD        := $(BUILD)/injector
INJECTOR_RTL          := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/injector.json"))["files"]))')
INJECTOR_SDC          := constraints/injector_func.sdc /opt/signoff/sdc.tcl
INJECTOR_SYNTH_SCRIPT := tools/injector_synth.tcl
INJECTOR_ABSTRACT     := $(INJECTOR_BUILD)/lane_abstract
INJECTOR_LANE_VIEWS   ?= $(if $(wildcard $(BUILD)/lane/views/lane_SS.lib),$(BUILD)/lane/views,$(INJECTOR_ABSTRACT))
INJECTOR_LANE_LEF     ?= $(INJECTOR_LANE_VIEWS)/lane.lef
INJECTOR_LANE_LIB     ?= $(INJECTOR_LANE_VIEWS)/lane_SS.lib
INJECTOR_VIEWS        := flow/common/kit.tcl flow/injector/views.tcl $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(INJECTOR_LANE_LEF) $(INJECTOR_LANE_LIB)

INJECTOR_CORNER_VIEWS := flow/common/corners.tcl flow/injector/corner_views.tcl $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(INJECTOR_LANE_LEF) \
                         $(INJECTOR_LANE_VIEWS)/lane_SS.lib $(INJECTOR_LANE_VIEWS)/lane_FF.lib
INJECTOR_MODES        := constraints/injector_func.sdc constraints/injector_shift.sdc /opt/signoff/sdc.tcl
INJECTOR_REPORT       := flow/common/report.tcl flow/common/scene_report.tcl flow/injector/offsets.tcl

export PLATFORM_DIR THREADS INJECTOR_LANE_LEF INJECTOR_LANE_LIB INJECTOR_LANE_VIEWS

# $(call injector_stage,NAME,INPUTS,OUTPUT,COMMAND[,SETTINGS])
# The digest takes SETTINGS in place of the command where they are given,
# so that a stage whose command names its inputs by path reruns only when
# their content changes.
define injector_stage
	@mkdir -p $(INJECTOR_BUILD)
	@digest=$$( { $(TOOL_VERSIONS); echo '$(or $(5),$(4))'; cat $(2); } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(strip $(3)) ] && [ "$$(cat $(INJECTOR_BUILD)/$(1).digest 2>/dev/null)" = "$$digest" ]; then \
	    echo "injector $(1): inputs unchanged, $(strip $(3)) kept"; \
	else \
	    rm -f $(INJECTOR_BUILD)/$(1).digest; \
	    echo "injector $(1): running, log in $(INJECTOR_BUILD)/$(1).log"; \
	    start=$$(date +%s); \
	    if ! $(4) > $(INJECTOR_BUILD)/$(1).log 2>&1; then \
	        tail -n 20 $(INJECTOR_BUILD)/$(1).log; echo "injector $(1): failed"; exit 1; \
	    fi; \
	    echo "injector $(1): done in $$(( $$(date +%s) - start )) s"; \
	    echo $$digest > $(INJECTOR_BUILD)/$(1).digest; \
	fi
endef

# ------------------------------------------------------------------------------
# Lane views
# ------------------------------------------------------------------------------
# The lane's hand-off views once they are built, else an abstract and a
# model at each corner written from the lane's placement, so that the top's
# early check times the lanes' arcs at all three.

INJECTOR_ABSTRACT_VIEWS := $(INJECTOR_ABSTRACT)/lane.lef $(INJECTOR_ABSTRACT)/lane_SS.lib \
                           $(INJECTOR_ABSTRACT)/lane_TT.lib $(INJECTOR_ABSTRACT)/lane_FF.lib

$(INJECTOR_ABSTRACT_VIEWS) &: lane-place constraints/lane_model.sdc flow/common/corners.tcl flow/injector/lane_abstract.tcl
	@mkdir -p $(INJECTOR_ABSTRACT)
	for corner in SS TT FF; do \
	    env LANE_IN=$(BUILD)/lane/place.odb LANE_MODEL_SDC=constraints/lane_model.sdc LANE_ABSTRACT=$(INJECTOR_ABSTRACT) \
	        SESSION_CORNERS=$$corner $(PNR) flow/injector/lane_abstract.tcl > $(INJECTOR_BUILD)/lane_abstract_$$corner.log 2>&1 \
	        || { tail -n 20 $(INJECTOR_BUILD)/lane_abstract_$$corner.log; exit 1; }; \
	done

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# The lanes are hardened: synthesis keeps each as a black box timed by the
# lane's Liberty view.

injector-synth: $(INJECTOR_LANE_LEF) $(INJECTOR_LANE_LIB)
	$(call injector_stage,synth,$(INJECTOR_RTL) $(INJECTOR_SDC) $(INJECTOR_SYNTH_SCRIPT) $(INJECTOR_LANE_LIB),\
	    $(INJECTOR_BUILD)/synth.v,\
	    env SYNTH_RTL="$(INJECTOR_RTL)" SYNTH_SDC=constraints/injector_func.sdc \
	    SYNTH_NETLIST=$(INJECTOR_BUILD)/synth.v SYNTH_REPORTS=$(INJECTOR_BUILD)/synth \
	    $(SYNTH) $(INJECTOR_SYNTH_SCRIPT))

# ------------------------------------------------------------------------------
# Floorplan and power grid
# ------------------------------------------------------------------------------

injector-floorplan: injector-synth
	$(call injector_stage,floorplan,$(INJECTOR_BUILD)/synth.v $(INJECTOR_VIEWS) \
	        $(PLATFORM_DIR)/openRoad/make_tracks.tcl flow/injector/targets.tcl flow/injector/floorplan.tcl,\
	    $(INJECTOR_BUILD)/floorplan.odb,\
	    env INJECTOR_NETLIST=$(INJECTOR_BUILD)/synth.v INJECTOR_BUILD=$(INJECTOR_BUILD) \
	    $(PNR) flow/injector/floorplan.tcl)
	$(call injector_stage,pdn,$(INJECTOR_BUILD)/floorplan.odb $(INJECTOR_VIEWS) flow/injector/pdn.tcl,\
	    $(INJECTOR_BUILD)/pdn.odb,\
	    env INJECTOR_BUILD=$(INJECTOR_BUILD) $(PNR) flow/injector/pdn.tcl)

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

injector-place: injector-floorplan
	$(call injector_stage,place,$(INJECTOR_BUILD)/pdn.odb $(INJECTOR_VIEWS) $(INJECTOR_SDC) \
	        $(PLATFORM_DIR)/setRC.tcl flow/injector/offsets_ideal.tcl flow/common/scan_swap.tcl \
	        flow/common/scan_stitch.tcl flow/common/sync_hold.tcl flow/common/spares.tcl flow/common/report.tcl tools/injector_hooks.tcl flow/injector/place.tcl,\
	    $(INJECTOR_BUILD)/place.odb,\
	    env INJECTOR_BUILD=$(INJECTOR_BUILD) $(PNR) flow/injector/place.tcl)
	@cat $(INJECTOR_BUILD)/place/summary.txt

# ------------------------------------------------------------------------------
# Clock trees and timing repair
# ------------------------------------------------------------------------------

injector-cts: injector-place
	$(call injector_stage,cts,$(INJECTOR_BUILD)/place.odb $(INJECTOR_CORNER_VIEWS) $(INJECTOR_MODES) $(INJECTOR_REPORT) \
	        $(PLATFORM_DIR)/setRC.tcl tools/injector_hooks.tcl flow/common/sync_hold.tcl flow/injector/cts.tcl,\
	    $(INJECTOR_BUILD)/cts.odb,\
	    env INJECTOR_BUILD=$(INJECTOR_BUILD) $(PNR) flow/injector/cts.tcl)
	@cat $(INJECTOR_BUILD)/cts/scenes.txt $(INJECTOR_BUILD)/cts/offsets.txt

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

injector-groute: injector-cts
	$(call injector_stage,groute,$(INJECTOR_BUILD)/cts.odb $(INJECTOR_CORNER_VIEWS) $(INJECTOR_MODES) $(INJECTOR_REPORT) \
	        $(PLATFORM_DIR)/setRC.tcl flow/common/sync_hold.tcl flow/injector/targets.tcl flow/injector/groute.tcl,\
	    $(INJECTOR_BUILD)/groute.odb,\
	    env INJECTOR_BUILD=$(INJECTOR_BUILD) $(PNR) flow/injector/groute.tcl)
	@cat $(INJECTOR_BUILD)/groute/scenes.txt $(INJECTOR_BUILD)/groute/offsets.txt

injector-route: injector-groute
	$(call injector_stage,route,$(INJECTOR_BUILD)/groute.odb $(INJECTOR_CORNER_VIEWS) $(INJECTOR_MODES) $(INJECTOR_REPORT) \
	        $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules flow/common/extract.tcl \
	        flow/injector/targets.tcl flow/injector/route.tcl,\
	    $(INJECTOR_BUILD)/route.odb,\
	    env INJECTOR_BUILD=$(INJECTOR_BUILD) $(PNR) flow/injector/route.tcl)
	@cat $(INJECTOR_BUILD)/route/scenes.txt $(INJECTOR_BUILD)/route/offsets.txt

# ------------------------------------------------------------------------------
# Fill, final database and GDS
# ------------------------------------------------------------------------------
# The GDS takes each cell's layout from the kit's GDS files and each lane's
# from the lane's own GDS.  The kit ships no layout of the memory, which
# stays an empty cell of its name for sign-off to treat as a black box.

INJECTOR_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(abspath $(INJECTOR_LANE_LEF))
INJECTOR_GDS  := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
                 $(abspath $(INJECTOR_LANE_VIEWS)/lane.gds)
INJECTOR_LYT  := $(PLATFORM_DIR)/KLayout/asap7.lyt

# ------------------------------------------------------------------------------
# Repair on the routed database
# ------------------------------------------------------------------------------
# Slew and hold misses that routing leaves are mended on the routed layout,
# with only the changed nets routed again.  With none left the layout passes
# unchanged.  The outputs' hold is read flat, with the lane's routed netlist
# and parasitics, so the lane's views must be its routed ones.

INJECTOR_FLAT_STA := sta -no_init -no_splash -threads $(THREADS) -exit
INJECTOR_FLAT     := scripts/flat_design.tcl scripts/kit_liberty.tcl flow/injector/flat_ports.tcl \
                     constraints/lane_flat.sdc $(INJECTOR_LANE_VIEWS)/lane.v \
                     $(INJECTOR_LANE_VIEWS)/lane_SS.spef $(INJECTOR_LANE_VIEWS)/lane_FF.spef

injector-eco: injector-route
	$(call injector_stage,eco,$(INJECTOR_BUILD)/route.odb $(INJECTOR_CORNER_VIEWS) $(INJECTOR_MODES) $(INJECTOR_REPORT) \
	        $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules flow/common/extract.tcl \
	        flow/common/sync_hold.tcl flow/injector/targets.tcl flow/injector/eco.tcl $(INJECTOR_FLAT),\
	    $(INJECTOR_BUILD)/eco.odb,\
	    env INJECTOR_BUILD=$(INJECTOR_BUILD) FLAT_STA="$(INJECTOR_FLAT_STA)" $(PNR) flow/injector/eco.tcl)
	@cat $(INJECTOR_BUILD)/eco/scenes.txt $(INJECTOR_BUILD)/eco/offsets.txt

injector-finish: injector-eco
	$(call injector_stage,finish,$(INJECTOR_BUILD)/eco.odb $(INJECTOR_VIEWS) flow/injector/finish.tcl,\
	    $(INJECTOR_BUILD)/final.odb,\
	    env INJECTOR_BUILD=$(INJECTOR_BUILD) $(PNR) flow/injector/finish.tcl)
	$(call injector_stage,gds,$(INJECTOR_BUILD)/final.def $(INJECTOR_LEFS) $(INJECTOR_GDS) $(INJECTOR_LYT) flow/common/stream_gds.py,\
	    $(INJECTOR_BUILD)/final.gds,\
	    env STREAM_ABSTRACT_CELLS=fakeram7_256x256 \
	    $(or $(PYTHON_EXE),$(PYTHON)) flow/common/stream_gds.py $(INJECTOR_BUILD)/final.def $(INJECTOR_BUILD)/final.gds \
	    $(INJECTOR_LYT) $(INJECTOR_LEFS) -- $(INJECTOR_GDS),\
	    stream_gds abstract=fakeram7_256x256 lefs=$(words $(INJECTOR_LEFS)) gds=$(words $(INJECTOR_GDS)))

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# A Liberty model and SPEF for each corner, then the abstract, netlist and
# both modes' constraints.  Each corner's model is written twice, once in
# each mode and each in a session of its own, from the mode's constraints
# without the inputs' driving cell.  The shift model's arcs of scan_clk are
# then merged into the functional model.

.PHONY: injector-models

INJECTOR_HANDOFF      := $(INJECTOR_BUILD)/views
INJECTOR_MODELS       := $(INJECTOR_BUILD)/model

$(INJECTOR_BUILD)/model_%.sdc: constraints/injector_%.sdc
	@mkdir -p $(INJECTOR_BUILD)
	sed '/^set_driving_cell/d' $< > $@

INJECTOR_MODEL_INPUTS := $(INJECTOR_BUILD)/final.odb $(INJECTOR_CORNER_VIEWS) $(INJECTOR_LANE_VIEWS)/lane_TT.lib \
                         flow/common/extract.tcl flow/common/generated.tcl $(PLATFORM_DIR)/rcx_patterns.rules \
                         flow/injector/model.tcl
INJECTOR_MODEL_ENV    := env INJECTOR_BUILD=$(INJECTOR_BUILD)
INJECTOR_MODEL_NOTE   := make injector-views (flow/injector/model.tcl, scripts/merge_liberty.py)

# $(call injector_models,CORNER)
# The shift session reads the functional session's SPEF, so it runs second.
define injector_models
	$(call injector_stage,model_$(1),$(INJECTOR_MODEL_INPUTS) $(INJECTOR_BUILD)/model_func.sdc,\
	    $(INJECTOR_MODELS)/func/injector_$(1).lib,\
	    $(INJECTOR_MODEL_ENV) SESSION_CORNERS=$(1) INJECTOR_MODEL_SDC=$(INJECTOR_BUILD)/model_func.sdc \
	    INJECTOR_MODEL_PARASITICS=extract INJECTOR_MODEL_SPEF=$(INJECTOR_HANDOFF)/injector_$(1).spef \
	    INJECTOR_MODEL_LIB=$(INJECTOR_MODELS)/func/injector_$(1).lib $(PNR) flow/injector/model.tcl)
	$(call injector_stage,model_shift_$(1),$(INJECTOR_MODEL_INPUTS) $(INJECTOR_BUILD)/model_shift.sdc,\
	    $(INJECTOR_MODELS)/shift/injector_$(1).lib,\
	    $(INJECTOR_MODEL_ENV) SESSION_CORNERS=$(1) INJECTOR_MODEL_SDC=$(INJECTOR_BUILD)/model_shift.sdc \
	    INJECTOR_MODEL_PARASITICS=read INJECTOR_MODEL_SPEF=$(INJECTOR_HANDOFF)/injector_$(1).spef \
	    INJECTOR_MODEL_LIB=$(INJECTOR_MODELS)/shift/injector_$(1).lib $(PNR) flow/injector/model.tcl)
	$(call injector_stage,model_merge_$(1),$(INJECTOR_MODELS)/func/injector_$(1).lib \
	        $(INJECTOR_MODELS)/shift/injector_$(1).lib scripts/merge_liberty.py,\
	    $(INJECTOR_HANDOFF)/injector_$(1).lib,\
	    $(PYTHON) scripts/merge_liberty.py $(INJECTOR_MODELS)/func/injector_$(1).lib \
	    $(INJECTOR_MODELS)/shift/injector_$(1).lib $(INJECTOR_HANDOFF)/injector_$(1).lib \
	    --generator "$(INJECTOR_MODEL_NOTE)")
endef

injector-models: injector-finish $(INJECTOR_BUILD)/model_func.sdc $(INJECTOR_BUILD)/model_shift.sdc
	@mkdir -p $(INJECTOR_HANDOFF)
	$(call injector_models,SS)
	$(call injector_models,TT)
	$(call injector_models,FF)

injector-views: injector-models
	$(call injector_stage,handoff,$(INJECTOR_BUILD)/final.odb $(INJECTOR_CORNER_VIEWS) $(INJECTOR_MODES) flow/common/generated.tcl \
	        flow/injector/targets.tcl flow/injector/handoff.tcl,\
	    $(INJECTOR_HANDOFF)/injector.lef,\
	    env INJECTOR_BUILD=$(INJECTOR_BUILD) INJECTOR_VIEWS=$(INJECTOR_HANDOFF) $(PNR) flow/injector/handoff.tcl)
	cp $(INJECTOR_BUILD)/final.gds $(INJECTOR_HANDOFF)/injector.gds

# ------------------------------------------------------------------------------
# Floorplan and scan check
# ------------------------------------------------------------------------------
# Each negative case spoils the placed top in one way, a lane moved to leave a
# 14 um channel or a strap on a reserved M7 track; the check must fail on it
# and name the fault.

.PHONY: check-floorplan-injector check-floorplan-injector-negative

INJECTOR_CHECK := env CHECK_VIEWS=flow/injector/views.tcl CHECK_TARGETS=flow/injector/targets.tcl \
                  CHECK_SDC=constraints/injector_func.sdc QT_QPA_PLATFORM=offscreen \
                  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

INJECTOR_NEGATIVE_CASES := lane_channel_14um:FAIL\ channels.*u_lane3\ to\ u_lane4\ 14 \
                           strap_on_reserved_track:FAIL\ reserved_tracks.*VDD\ at \
                           clock_entry_moved:FAIL\ clock_entry.*core_clk\ at\ x

check-floorplan-injector: injector-place
	CHECK_DEF=$(INJECTOR_BUILD)/place.def $(INJECTOR_CHECK) > $(INJECTOR_BUILD)/check_floorplan.log 2>&1 \
	    || { grep -E "^(PASS|FAIL)" $(INJECTOR_BUILD)/check_floorplan.log; tail -n 3 $(INJECTOR_BUILD)/check_floorplan.log; exit 1; }
	@grep -E "^(PASS|FAIL|     )|check_floorplan:" $(INJECTOR_BUILD)/check_floorplan.log

check-floorplan-injector-negative: injector-place
	@for entry in $(INJECTOR_NEGATIVE_CASES); do \
	    name=$${entry%%:*}; pattern=$${entry#*:}; \
	    CASE_DEF=$(INJECTOR_BUILD)/place.def CASE_OUT=$(INJECTOR_BUILD)/$$name.def \
	        openroad -no_init -no_splash -exit tests/cases/check_floorplan/$$name.tcl > $(INJECTOR_BUILD)/$$name.log 2>&1 \
	        || { tail -n 5 $(INJECTOR_BUILD)/$$name.log; exit 1; }; \
	    if CHECK_DEF=$(INJECTOR_BUILD)/$$name.def $(INJECTOR_CHECK) > $(INJECTOR_BUILD)/check_$$name.log 2>&1; then \
	        echo "check-floorplan-injector-negative: the check passed $$name"; exit 1; \
	    fi; \
	    grep -qE "$$pattern" $(INJECTOR_BUILD)/check_$$name.log \
	        || { echo "check-floorplan-injector-negative: $$name failed without '$$pattern'"; exit 1; }; \
	    echo "check-floorplan-injector-negative: the check failed on $$name, as it must"; \
	done

check-floorplan-ci: check-floorplan-injector check-floorplan-injector-negative

# ------------------------------------------------------------------------------
# Checks and picture
# ------------------------------------------------------------------------------

# The early check reads the synthesized netlist, because the placed DEF's
# lane pins must match the lane's final abstract, which a fresh checkout has
# not built; the top's placement is held to its targets by the floorplan check.
# The lanes are timed by the views that synthesis read, at SS, TT and FF, so
# that paths through them, the exceptions on their pins and unconstrained
# endpoints are judged.
injector-early: injector-synth $(INJECTOR_LANE_VIEWS)/lane_TT.lib $(INJECTOR_LANE_VIEWS)/lane_FF.lib
	signoff run signoff/injector.toml -j $(THREADS) --early $(INJECTOR_BUILD)/synth.v -D lane_views=$(INJECTOR_LANE_VIEWS)

injector-picture: injector-place
	PICTURE_DEF=$(INJECTOR_BUILD)/place.def PICTURE_PNG=$(INJECTOR_BUILD)/place.png \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/injector/picture.tcl \
	    > $(INJECTOR_BUILD)/picture.log 2>&1
	convert $(INJECTOR_BUILD)/place.png -resize 1000x1000 doc/figures/injector_placed.png

injector-routed-picture: injector-finish
	PICTURE_DEF=$(INJECTOR_BUILD)/final.def PICTURE_PNG=$(INJECTOR_BUILD)/final.png \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/injector/picture.tcl \
	    > $(INJECTOR_BUILD)/routed_picture.log 2>&1
	convert $(INJECTOR_BUILD)/final.png -resize 600x600 doc/figures/injector_routed.png

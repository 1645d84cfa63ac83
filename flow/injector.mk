# ==============================================================================
# injector.mk    Top level from RTL to placement
# ==============================================================================
# Each stage saves its database in build/injector and keeps a digest of what
# it read: the content of its scripts, constraints, views and input
# database, and the tool versions.  A stage whose digest is unchanged is
# skipped, whatever the files' dates.

.PHONY: injector-synth injector-floorplan injector-place injector-early \
        injector-picture

PLATFORM_DIR          ?= $(FLOW_HOME)/platforms/asap7
INJECTOR_BUILD        := $(BUILD)/injector
INJECTOR_RTL          := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/injector.json"))["files"]))')
INJECTOR_SDC          := constraints/injector_func.sdc /opt/signoff/sdc.tcl
INJECTOR_SYNTH_SCRIPT := tools/injector_synth.tcl
INJECTOR_LANE_LEF     ?= $(BUILD)/lane/lane.lef
INJECTOR_LANE_LIB     ?= $(BUILD)/lane/lane_SS.lib
INJECTOR_VIEWS        := flow/common/kit.tcl flow/injector/views.tcl $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(INJECTOR_LANE_LEF) $(INJECTOR_LANE_LIB)

export PLATFORM_DIR THREADS INJECTOR_LANE_LEF INJECTOR_LANE_LIB

# $(call injector_stage,NAME,INPUTS,OUTPUT,COMMAND)
define injector_stage
	@mkdir -p $(INJECTOR_BUILD)
	@digest=$$( { $(TOOL_VERSIONS); echo '$(4)'; cat $(2); } | sha256sum | cut -d' ' -f1 ); \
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
# Synthesis
# ------------------------------------------------------------------------------
# The lanes are hardened: synthesis keeps each as a black box timed by the
# lane's placed Liberty view.

injector-synth:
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
	        $(PLATFORM_DIR)/openRoad/make_tracks.tcl flow/injector/floorplan.tcl,\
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
	        flow/common/scan_stitch.tcl flow/common/report.tcl tools/injector_hooks.tcl flow/injector/place.tcl,\
	    $(INJECTOR_BUILD)/place.odb,\
	    env INJECTOR_BUILD=$(INJECTOR_BUILD) $(PNR) flow/injector/place.tcl)
	@cat $(INJECTOR_BUILD)/place/summary.txt

# ------------------------------------------------------------------------------
# Checks and picture
# ------------------------------------------------------------------------------

injector-early: injector-place
	signoff run signoff/injector.toml -j $(THREADS) --early $(INJECTOR_BUILD)/place.def

injector-picture: injector-place
	PICTURE_DEF=$(INJECTOR_BUILD)/place.def PICTURE_PNG=$(INJECTOR_BUILD)/place.png \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/injector/picture.tcl \
	    > $(INJECTOR_BUILD)/picture.log 2>&1
	convert $(INJECTOR_BUILD)/place.png -resize 1000x1000 doc/figures/injector_placed.png

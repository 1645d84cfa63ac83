# ==============================================================================
# rev2.mk    Revision 2 of the top, made in metal on release 1.1
# ==============================================================================
# The RTL and testbench of release 1.1 stay as they are.  Revision 2 is a
# copy of them under build/rev2/source with the patches of eco/rev2 applied,
# and a layout change on the routed release 1.1 top.

.PHONY: rev2-source rev2-synth

REV2_BUILD   := $(BUILD)/rev2
REV2_SOURCE  := $(REV2_BUILD)/source
REV2_PATCHES := eco/rev2/rtl.patch eco/rev2/tb.patch

# ------------------------------------------------------------------------------
# Patched copy of the RTL and testbench
# ------------------------------------------------------------------------------
# The copy is made afresh and then synced by content, so that files the
# patches leave alone keep their dates.

rev2-source:
	@rm -rf $(REV2_SOURCE).new; mkdir -p $(REV2_SOURCE).new
	@cp -r rtl tb $(REV2_SOURCE).new/
	@for patch in $(REV2_PATCHES); do \
	  patch -p1 --forward --no-backup-if-mismatch -s -d $(REV2_SOURCE).new < $$patch \
	    || { echo "rev2-source: $$patch does not apply"; exit 1; }; \
	done
	@mkdir -p $(REV2_SOURCE); rsync -rc --delete $(REV2_SOURCE).new/ $(REV2_SOURCE)/; rm -rf $(REV2_SOURCE).new
	@echo "rev2-source: $(REV2_PATCHES) applied to a copy in $(REV2_SOURCE)"

# $(call rev2_stage,NAME,INPUTS,OUTPUT,COMMAND[,SETTINGS])
# As injector_stage, with its digest, log and output in build/rev2
define rev2_stage
	@mkdir -p $(REV2_BUILD)
	@digest=$$( { $(TOOL_VERSIONS); echo '$(or $(5),$(4))'; cat $(2); } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(strip $(3)) ] && [ "$$(cat $(REV2_BUILD)/$(1).digest 2>/dev/null)" = "$$digest" ]; then \
	    echo "rev2 $(1): inputs unchanged, $(strip $(3)) kept"; \
	else \
	    rm -f $(REV2_BUILD)/$(1).digest; \
	    echo "rev2 $(1): running, log in $(REV2_BUILD)/$(1).log"; \
	    start=$$(date +%s); \
	    if ! $(4) > $(REV2_BUILD)/$(1).log 2>&1; then \
	        tail -n 20 $(REV2_BUILD)/$(1).log; echo "rev2 $(1): failed"; exit 1; \
	    fi; \
	    echo "rev2 $(1): done in $$(( $$(date +%s) - start )) s"; \
	    echo $$digest > $(REV2_BUILD)/$(1).digest; \
	fi
endef

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------
# The netlist is not laid out.  It is the reference that equivalence holds
# the changed layout to, next to the patched RTL itself.

REV2_RTL  = $(addprefix $(REV2_SOURCE)/,$(INJECTOR_RTL))

rev2-synth: rev2-source $(INJECTOR_LANE_LEF) $(INJECTOR_LANE_LIB)
	$(call rev2_stage,synth,$(REV2_RTL) $(INJECTOR_SDC) $(INJECTOR_SYNTH_SCRIPT) $(INJECTOR_LANE_LIB),\
	    $(REV2_BUILD)/synth.v,\
	    env SYNTH_RTL="$(REV2_RTL)" SYNTH_SDC=constraints/injector_func.sdc \
	    SYNTH_NETLIST=$(REV2_BUILD)/synth.v SYNTH_REPORTS=$(REV2_BUILD)/synth \
	    $(SYNTH) $(INJECTOR_SYNTH_SCRIPT))

# ------------------------------------------------------------------------------
# Metal-only change on the routed release 1.1 top
# ------------------------------------------------------------------------------
# The script starts from the 1.1 top's final database and writes the changed
# database, DEF, netlist, the list of spares it used and the nets it routed
# again.  The GDS is then streamed as the top's own.

.PHONY: rev2-layout rev2-views rev2-signoff rev2-abstracts

REV2_LAYOUT_INPUTS = $(INJECTOR_BUILD)/final.odb $(INJECTOR_CORNER_VIEWS) $(INJECTOR_MODES) $(INJECTOR_REPORT) \
                     $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules flow/common/extract.tcl \
                     flow/injector/targets.tcl flow/injector/rev2_cones.tcl flow/injector/rev2.tcl

rev2-layout: injector-finish
	$(call rev2_stage,layout,$(REV2_LAYOUT_INPUTS),\
	    $(REV2_BUILD)/final.odb,\
	    env INJECTOR_BUILD=$(INJECTOR_BUILD) REV2_START=$(INJECTOR_BUILD)/final.odb REV2_BUILD=$(REV2_BUILD) \
	    $(PNR) flow/injector/rev2.tcl)
	@cat $(REV2_BUILD)/layout/scenes.txt
	$(call rev2_stage,gds,$(REV2_BUILD)/final.def $(INJECTOR_LEFS) $(INJECTOR_GDS) $(INJECTOR_LYT) flow/common/stream_gds.py,\
	    $(REV2_BUILD)/final.gds,\
	    env STREAM_ABSTRACT_CELLS=fakeram7_256x256 \
	    $(or $(PYTHON_EXE),$(PYTHON)) flow/common/stream_gds.py $(REV2_BUILD)/final.def $(REV2_BUILD)/final.gds \
	    $(INJECTOR_LYT) $(INJECTOR_LEFS) -- $(INJECTOR_GDS),\
	    stream_gds abstract=fakeram7_256x256 lefs=$(words $(INJECTOR_LEFS)) gds=$(words $(INJECTOR_GDS)))

# Hand-off views of the changed top, written by the top's own view stages
# pointed at build/rev2
rev2-views: rev2-layout
	$(MAKE) --no-print-directory injector-views -o injector-finish INJECTOR_BUILD=$(REV2_BUILD)

rev2-abstracts: rev2-views
	@mkdir -p views/injector_rev2
	cp $(REV2_BUILD)/views/injector.lef $(foreach corner,SS TT FF,$(REV2_BUILD)/views/injector_$(corner).lib) views/injector_rev2/

# ------------------------------------------------------------------------------
# Sign-off of the changed top
# ------------------------------------------------------------------------------

rev2-signoff: rev2-source rev2-synth rev2-views
	signoff run signoff/injector_rev2.toml -j $(THREADS) --out $(SIGNOFF_OUT)/injector_rev2

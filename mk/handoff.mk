HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_THREADS ?= $(THREADS)

# sign-off's runs of the engine and of the top after release 1.2's ECO, and the layouts and engine views that they
# read
HANDOFF_ENGINE_SIGNOFF ?= $(BUILD)/signoff/ldpc_engine
HANDOFF_TOP_SIGNOFF ?= $(BUILD)/signoff/ldpc_top_eco
HANDOFF_ENGINE_FINAL ?= $(ENGINE_BUILD)/final
HANDOFF_ENGINE_VIEWS ?= $(ENGINE_BUILD)/views
HANDOFF_TOP_FINAL ?= $(ECO_BUILD)/final

handoff_dir := $(abspath $(HANDOFF_DIR))
handoff_corners := SS TT FF

# one session of a flow/handoff script, as a shell command: script, log name, environment
handoff_run = echo "handoff $(2)"; \
    HANDOFF_PLATFORM=$(FLOW_HOME)/platforms/asap7 $(3) openroad -threads $(HANDOFF_THREADS) -no_init -exit \
        flow/handoff/$(1).tcl > $(handoff_dir)/logs/$(2).log 2>&1 \
        || { tail -20 $(handoff_dir)/logs/$(2).log; false; }

# Views of one level from sign-off's run: level, sign-off's run, the final layout that the run read, modes, and the
# engine's timing views that the top's run read (CORNER in the name). The timing views and constraints are written
# from sign-off's own parasitics; the hand-off's copy of them names the netlist's escaped instances.
define handoff_views
	@for input in $(2)/layout/final.odb $(2)/report.json $(3)/6_final.odb $(3)/6_final.gds; do \
	    [ -f $$input ] || { echo "handoff $(1): $$input is missing"; exit 1; }; \
	done
	@for input in $(3)/6_final.odb $(3)/6_final.gds; do \
	    grep -q $$(sha256sum $$input | cut -d ' ' -f 1) $(2)/report.json \
	        || { echo "handoff $(1): $$input is not the layout that sign-off judged in $(2)"; exit 1; }; \
	done
	@rm -rf $(handoff_dir)/$(1) $(handoff_dir)/logs/$(1)_* $(handoff_dir)/work/$(1)*
	@mkdir -p $(handoff_dir)/$(1) $(handoff_dir)/logs $(handoff_dir)/work
	@start=$$(date +%s); \
	cp $(3)/6_final.gds $(handoff_dir)/$(1)/$(1).gds; \
	$(call handoff_run,abstract,$(1)_abstract,HANDOFF_DB=$(abspath $(2))/layout/final.odb \
	    HANDOFF_OUTPUT=$(handoff_dir)/$(1)/$(1).lef) || exit 1; \
	$(call handoff_run,netlist,$(1)_netlist,HANDOFF_DB=$(abspath $(2))/layout/final.odb \
	    HANDOFF_OUTPUT=$(handoff_dir)/$(1)/$(1).v) || exit 1; \
	for corner in $(handoff_corners); do \
	    parasitics=$(abspath $(2))/parasitics/$$corner.spef; \
	    if [ ! -f $$parasitics ]; then \
	        parasitics=$(handoff_dir)/work/$(1).spef; \
	        [ -f $$parasitics ] || { $(call handoff_run,extract,$(1)_extract,HANDOFF_DB=$(abspath $(2))/layout/final.odb \
	            HANDOFF_OUTPUT=$$parasitics) || exit 1; }; \
	    fi; \
	    $(call handoff_run,spef,$(1)_spef_$$corner,HANDOFF_SPEF=$$parasitics \
	        HANDOFF_OUTPUT=$(handoff_dir)/$(1)/$(1)_$$corner.spef) || exit 1; \
	    $(call handoff_run,timing_model,$(1)_timing_model_$$corner,HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$$corner \
	        HANDOFF_DB=$(abspath $(2))/layout/final.odb HANDOFF_SDC=$(abspath sdc/$(1).sdc) \
	        HANDOFF_SPEF=$$parasitics HANDOFF_ENGINE_LIB=$(5) \
	        HANDOFF_OUTPUT=$(handoff_dir)/$(1)/$(1)_$$corner.lib) || exit 1; \
	    for mode in $(4); do \
	        $(call handoff_run,sdc,$(1)_sdc_$${mode}_$$corner,HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	            HANDOFF_DB=$(abspath $(2))/layout/final.odb HANDOFF_SDC=$(abspath sdc/$(1).sdc) \
	            HANDOFF_SPEF=$$parasitics HANDOFF_ENGINE_LIB=$(5) \
	            HANDOFF_OUTPUT=$(handoff_dir)/$(1)/$(1)_$${mode}_$$corner.sdc) || exit 1; \
	    done; \
	done; \
	echo "handoff $(1): $$(( $$(date +%s) - start )) s"
endef

# The top's check reads the engine's hand-off views, and the abstract that the top was built and signed off with
# must be the one handed off.
define handoff_check
	@status=0; \
	for corner in $(handoff_corners); do \
	    for mode in $(2); do \
	        $(call handoff_run,check_views,$(1)_check_$${mode}_$$corner,HANDOFF_LEVEL=$(1) HANDOFF_MODE=$$mode \
	            HANDOFF_CORNER=$$corner HANDOFF_VIEWS=$(handoff_dir)/$(1) $(3)) || status=1; \
	        grep -h '^FAIL\|^pins\|^parasitics\|^slack\|^CHECK\|^Error' \
	            $(handoff_dir)/logs/$(1)_check_$${mode}_$$corner.log; \
	    done; \
	done; \
	exit $$status
endef

.PHONY: handoff handoff-engine handoff-top handoff-check handoff-check-engine handoff-check-top handoff-check-upf

handoff: handoff-engine handoff-top
	$(MAKE) --no-print-directory handoff-check

handoff-engine:
	$(call handoff_views,ldpc_engine,$(HANDOFF_ENGINE_SIGNOFF),$(HANDOFF_ENGINE_FINAL),func shift,)
	@cp upf/ldpc_engine.upf $(handoff_dir)/ldpc_engine/

# the top's views are written with the engine's timing views that its sign-off run read, and its UPF loads the
# engine's from its own folder
handoff_engine_lib = $(abspath $(HANDOFF_ENGINE_VIEWS))/ldpc_engine_CORNER.lib

handoff-top:
	$(call handoff_views,ldpc_top,$(HANDOFF_TOP_SIGNOFF),$(HANDOFF_TOP_FINAL),func sleep shift,$(handoff_engine_lib))
	@cp upf/ldpc_top.upf upf/ldpc_engine.upf $(handoff_dir)/ldpc_top/

# each check runs even when one before it failed, and the target fails if any did
handoff-check:
	@status=0; \
	for check in handoff-check-engine handoff-check-top handoff-check-upf; do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

handoff-check-engine:
	$(call handoff_check,ldpc_engine,func shift,)

handoff-check-top:
	@cmp -s $(handoff_dir)/ldpc_engine/ldpc_engine.lef $(HANDOFF_ENGINE_VIEWS)/ldpc_engine.lef \
	    || { echo "FAIL the engine's abstract is not $(HANDOFF_ENGINE_VIEWS)/ldpc_engine.lef, the top's"; exit 1; }
	$(call handoff_check,ldpc_top,func sleep shift,HANDOFF_ENGINE_LIB=$(handoff_dir)/ldpc_engine/ldpc_engine_CORNER.lib \
	    HANDOFF_ENGINE_LEF=$(handoff_dir)/ldpc_engine/ldpc_engine.lef)

# each level's power intent against its own database
handoff-check-upf:
	@status=0; \
	$(call handoff_run,check_upf,ldpc_engine_check_upf,HANDOFF_DB=$(abspath $(HANDOFF_ENGINE_SIGNOFF))/layout/final.odb \
	    HANDOFF_UPF=$(handoff_dir)/ldpc_engine/ldpc_engine.upf) || status=1; \
	$(call handoff_run,check_upf,ldpc_top_check_upf,HANDOFF_DB=$(abspath $(HANDOFF_TOP_SIGNOFF))/layout/final.odb \
	    HANDOFF_UPF=$(handoff_dir)/ldpc_top/ldpc_top.upf) || status=1; \
	grep -h '^FAIL\|^UPF\|clamps$$\|^Error' $(handoff_dir)/logs/ldpc_engine_check_upf.log \
	    $(handoff_dir)/logs/ldpc_top_check_upf.log; \
	exit $$status

TOP_BUILD ?= build/ldpc_top
# sign-off's extraction of the final layout and of the first ECO round's, for the ECO rounds (set before the
# environment below, which takes its value when defined)
TOP_SIGNOFF_RUN ?= $(or $(BUILD),build)/signoff/ldpc_top_parasitics
TOP_SIGNOFF_RUN_2 ?= $(or $(BUILD),build)/signoff/ldpc_top_parasitics_2
TOP_THREADS ?= 4
TOP_ENGINE_LEF ?= build/ldpc_engine/views/ldpc_engine.lef
TOP_ENGINE_LIB ?= build/ldpc_engine/views/ldpc_engine_SS.lib
TOP_ENGINE_FAST_LIB ?= $(subst _SS.lib,_FF.lib,$(TOP_ENGINE_LIB))
TOP_ENGINE_GDS ?= $(dir $(TOP_ENGINE_LEF))../final/6_final.gds

top_build := $(abspath $(TOP_BUILD))
top_platform := $(FLOW_HOME)/platforms/asap7
top_orfs_synth := $(top_build)/orfs/results/asap7/ldpc_top/base/1_2_yosys.v
top_synth := $(top_build)/synth/1_synth.v
TOP_NETLIST ?= $(top_synth)
top_sources := flow/top/config.mk \
               rtl/common/ldpc_pkg.sv \
               $(filter-out %/ldpc_pkg.sv %_ASAP7_75t_R.sv,$(sort $(wildcard rtl/common/*.sv))) \
               $(sort $(wildcard rtl/top/*.sv)) \
               $(TOP_ENGINE_LIB)

# DFFHQx4 has no scan twin; the platform sets this list itself, so it goes on the command line
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# ORFS gets a make of its own: with the jobserver of a parallel make it runs the rule of its two synthesis
# results twice at once, and the two Yosys runs write the same files
top_orfs := MAKEFLAGS= make --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(abspath flow/top/config.mk) \
            WORK_HOME=$(top_build)/orfs \
            NUM_CORES=$(TOP_THREADS) \
            TOP_ENGINE_LEF=$(abspath $(TOP_ENGINE_LEF)) \
            TOP_ENGINE_LIB=$(abspath $(TOP_ENGINE_LIB)) \
            DONT_USE_CELLS='$(TOP_DONT_USE)'

top_environment := PLATFORM_DIR=$(top_platform) TOP_BUILD=$(top_build) \
                   TOP_NETLIST=$(abspath $(TOP_NETLIST)) TOP_SDC=$(abspath sdc/ldpc_top.sdc) \
                   TOP_ENGINE_LEF=$(abspath $(TOP_ENGINE_LEF)) TOP_ENGINE_LIB=$(abspath $(TOP_ENGINE_LIB)) \
                   TOP_ENGINE_FAST_LIB=$(abspath $(TOP_ENGINE_FAST_LIB)) \
                   TOP_DONT_USE='$(TOP_DONT_USE)' TOP_SIGNOFF_RUN=$(abspath $(TOP_SIGNOFF_RUN))

# A stage runs again only when the content of its inputs changed: the digest of its scripts, the engine's views,
# its input and further inputs is kept beside its output. $(1) stage, $(2) input, $(3) output, $(4) further inputs,
# $(5) further settings of the environment, $(6) the folder of its log, if not the build's own.
define top_stage
	@mkdir -p $(top_build)/logs $(or $(6),$(top_build)/logs)
	@for input in $(2) $(4); do [ -f $$input ] || { echo "top $(1): $$input is missing"; exit 1; }; done
	@digest=$$( (cat flow/top/setup.tcl flow/top/$(1).tcl $(TOP_ENGINE_LEF) $(TOP_ENGINE_LIB) $(2) $(4)) | md5sum | cut -d ' ' -f 1 ); \
	if [ -f $(3) ] && [ "$$(cat $(3).md5 2>/dev/null)" = "$$digest" ]; then \
	    echo "top $(1): inputs unchanged"; \
	else \
	    echo "top $(1)"; \
	    rm -f $(3) $(3).md5; \
	    start=$$(date +%s); \
	    $(top_environment) $(5) openroad -threads $(TOP_THREADS) -no_init -exit flow/top/$(1).tcl \
	        > $(or $(6),$(top_build)/logs)/$(1).log 2>&1 \
	        || { tail -20 $(or $(6),$(top_build)/logs)/$(1).log; exit 1; }; \
	    echo "$(1) $$(( $$(date +%s) - start )) s" >> $(or $(6),$(top_build)/logs)/times.txt; \
	    echo $$digest > $(3).md5; \
	fi
endef

.PHONY: top-synth top-floorplan top-scan top-pins top-tapcell top-pdn top-bumps top-ir-grid top-place top-early \
        top-chains top-cts top-grt top-grt-hold top-route top-fill top-final top-gds top-parasitics top-eco top-eco-parasitics top-eco2 top-eco-gds top-picture

top-synth:
	@mkdir -p $(top_build)/logs $(top_build)/synth
	@digest=$$(cat $(top_sources) | md5sum | cut -d ' ' -f 1 ); \
	if [ -f $(top_synth) ] && [ "$$(cat $(top_synth).md5 2>/dev/null)" = "$$digest" ]; then \
	    echo "top synth: inputs unchanged"; \
	else \
	    echo "top synth"; \
	    $(top_orfs) clean_synth > /dev/null; \
	    $(top_orfs) synth > $(top_build)/logs/synth.log 2>&1 \
	        || { tail -20 $(top_build)/logs/synth.log; exit 1; }; \
	    cp $(top_orfs_synth) $(top_synth) || exit 1; \
	    echo $$digest > $(top_synth).md5; \
	fi

# a netlist given on the command line, such as the frame of the floorplan's first draft, skips synthesis
top-floorplan: $(if $(filter command line,$(origin TOP_NETLIST)),,top-synth)
	$(call top_stage,floorplan,$(TOP_NETLIST),$(top_build)/2_1_floorplan.odb)

top-scan: top-floorplan
	$(call top_stage,scan_swap,$(top_build)/2_1_floorplan.odb,$(top_build)/2_1_scan.odb)

top-pins: top-scan
	$(call top_stage,pins,$(top_build)/2_1_scan.odb,$(top_build)/2_2_pins.odb,flow/top/pin_constraints.tcl)

top-tapcell: top-pins
	$(call top_stage,tapcell,$(top_build)/2_2_pins.odb,$(top_build)/2_3_tapcell.odb)

top-pdn: top-tapcell
	$(call top_stage,pdn,$(top_build)/2_3_tapcell.odb,$(top_build)/2_4_pdn.odb)

top-bumps: top-pdn
	$(call top_stage,bumps,$(top_build)/2_4_pdn.odb,$(top_build)/2_5_bumps.odb)

top-ir-grid: top-bumps
	$(call top_stage,ir_grid,$(top_build)/2_5_bumps.odb,$(top_build)/ir_grid.rpt,flow/top/rc.tcl)

top-place: top-bumps
	$(call top_stage,place,$(top_build)/2_5_bumps.odb,$(top_build)/3_place.odb,flow/top/rc.tcl flow/top/timing_summary.tcl flow/top/pin_constraints.tcl sdc/ldpc_top.sdc)

top-early: top-place
	signoff run signoff/ldpc_top.toml --early $(top_build)/3_place.odb --out $(top_build)/so-early

top-chains: top-place
	$(call top_stage,scan_chains,$(top_build)/3_place.odb,$(top_build)/3_1_scan_chains.odb)

top_timing_inputs := flow/top/rc.tcl flow/top/timing_summary.tcl flow/top/hold_lines.tcl sdc/ldpc_top.sdc \
                     $(TOP_ENGINE_FAST_LIB)

top-cts: top-chains
	$(call top_stage,cts,$(top_build)/3_1_scan_chains.odb,$(top_build)/4_1_cts.odb,$(top_timing_inputs))
	$(call top_stage,cts_hold,$(top_build)/4_1_cts.odb,$(top_build)/4_cts.odb,$(top_timing_inputs))

top-grt: top-cts
	$(call top_stage,global_route,$(top_build)/4_cts.odb,$(top_build)/5_1_grt.odb,$(top_timing_inputs))

top-grt-hold: top-grt
	$(call top_stage,grt_hold,$(top_build)/5_1_grt.odb,$(top_build)/5_1_grt_hold.odb,$(top_timing_inputs))
	$(call top_stage,grt_hold_shift,$(top_build)/5_1_grt_hold.odb,$(top_build)/5_1_grt_shift.odb,flow/top/grt_hold.tcl $(top_timing_inputs))

top-route: top-grt-hold
	$(call top_stage,detail_route,$(top_build)/5_1_grt_shift.odb,$(top_build)/5_2_route.odb)

top-fill: top-route
	$(call top_stage,fill,$(top_build)/5_2_route.odb,$(top_build)/5_3_fill.odb)

top_final := $(top_build)/final/6_final

top-final: top-fill
	$(call top_stage,final,$(top_build)/5_3_fill.odb,$(top_final).odb,$(top_timing_inputs))

# Two ECO rounds on the final layout (hold buffers out and threshold swaps on paths that miss setup, clock and data
# slew, delay buffers where hold misses), each on the parasitics of sign-off's extraction of the layout before it:
# the first into eco/, the second, on the first's result, into eco2/.
top_eco := $(top_build)/eco
top_eco2 := $(top_build)/eco2

# $(1) the round's folder, $(2) the folder of the layout it starts from, $(3) the sign-off run with its parasitics
define top_eco_round
	$(call top_stage,eco_timing,$(2)/final/6_final.odb,$(1)/timing.slow.tsv,$(3)/parasitics/SS.spef $(top_timing_inputs),TOP_ECO_BASE=$(2) TOP_ECO=$(1) TOP_SIGNOFF_RUN=$(abspath $(3)),$(1)/logs)
	$(call top_stage,eco_timing_fast,$(1)/timing.slow.tsv,$(1)/cells.fast.tsv,$(2)/final/6_final.odb $(3)/parasitics/FF.spef flow/top/eco_timing.tcl $(top_timing_inputs),TOP_ECO_BASE=$(2) TOP_ECO=$(1) TOP_SIGNOFF_RUN=$(abspath $(3)),$(1)/logs)
	$(call top_stage,eco_timing_shift,$(1)/timing.slow.tsv,$(1)/cells.fast_shift.tsv,$(2)/final/6_final.odb $(3)/parasitics/FF.spef flow/top/eco_timing.tcl $(top_timing_inputs),TOP_ECO_BASE=$(2) TOP_ECO=$(1) TOP_SIGNOFF_RUN=$(abspath $(3)),$(1)/logs)
	$(call top_stage,eco,$(2)/final/6_final.odb,$(1)/5_4_eco.odb,$(addprefix $(1)/,timing.slow.tsv cells.slow.tsv cells.fast.tsv cells.fast_shift.tsv clock.slow.tsv ports.slow.tsv stations.slow.tsv stations_before.slow.tsv stations_before.fast.tsv slew.slow.tsv setup.slow.tsv hold.slow.tsv hold.fast.tsv hold.fast_shift.tsv) $(3)/parasitics/SS.spef flow/top/timing_summary.tcl $(top_timing_inputs),TOP_ECO_BASE=$(2) TOP_ECO=$(1) TOP_SIGNOFF_RUN=$(abspath $(3)),$(1)/logs)
	$(call top_stage,eco_final,$(1)/5_4_eco.odb,$(1)/final/6_final.odb,flow/top/final.tcl $(top_timing_inputs),TOP_ECO=$(1),$(1)/logs)
	@ln -sfn ../synth $(1)/synth
endef

# $(1) the folder of the build whose final layout is extracted, $(2) the run's folder. The SPEF carries the date of
# its writing, so the extraction runs again only when the layout's content changed, and the rounds after it with it.
define top_extract
	@digest=$$(cat $(1)/final/6_final.odb | md5sum | cut -d ' ' -f 1); \
	if [ -f $(2)/parasitics/SS.spef ] && [ -f $(2)/parasitics/FF.spef ] && [ "$$(cat $(2)/layout.md5 2>/dev/null)" = "$$digest" ]; then \
	    echo "top parasitics of $(1): layout unchanged"; \
	else \
	    echo "$(SIGNOFF) run signoff/ldpc_top.toml --only parasitics -D top=$(1) -D engine=$(ENGINE_BUILD) --out $(2)"; \
	    $(SIGNOFF) run signoff/ldpc_top.toml --only parasitics -D top=$(1) -D engine=$(ENGINE_BUILD) --out $(2) \
	        && echo $$digest > $(2)/layout.md5 || exit 1; \
	fi
endef

top-parasitics: top-gds
	$(call top_extract,$(TOP_BUILD),$(TOP_SIGNOFF_RUN))

top-eco: $(if $(filter command line,$(origin TOP_SIGNOFF_RUN)),top-final,top-parasitics)
	$(call top_eco_round,$(top_eco),$(top_build),$(TOP_SIGNOFF_RUN))

top-eco-parasitics: top-eco
	$(call top_gds,$(top_eco)/final)
	$(call top_extract,$(TOP_BUILD)/eco,$(TOP_SIGNOFF_RUN_2))

top-eco2: $(if $(filter command line,$(origin TOP_SIGNOFF_RUN_2)),top-eco,top-eco-parasitics)
	$(call top_eco_round,$(top_eco2),$(top_eco),$(TOP_SIGNOFF_RUN_2))

# the stream takes the cells' layouts and the engine's own GDS for each copy; the engine's memories have no
# layout and stay empty cells
top_lefs := $(top_platform)/lef/asap7_tech_1x_201209.lef \
            $(top_platform)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $(top_platform)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
            $(abspath $(TOP_ENGINE_LEF))
top_gds_cells := $(top_platform)/gds/asap7sc7p5t_28_L_220121a.gds \
                 $(top_platform)/gds/asap7sc7p5t_28_R_220121a.gds

# $(1) the folder of the final layout
define top_gds
	@digest=$$(cat $(1)/6_final.def $(TOP_ENGINE_GDS) scripts/rename_vias.py | md5sum | cut -d ' ' -f 1); \
	if [ -f $(1)/6_final.gds ] && [ "$$(cat $(1)/6_final.gds.md5 2>/dev/null)" = "$$digest" ]; then \
	    echo "top gds: inputs unchanged"; \
	else \
	    echo "top gds"; \
	    rm -f $(1)/6_final.gds $(1)/6_final.gds.md5; \
	    start=$$(date +%s); \
	    klayout -zz -rd source=$(abspath $(TOP_ENGINE_GDS)) -rd target=$(1)/ldpc_engine.gds \
	        -rd prefix=ldpc_engine_ -r scripts/rename_vias.py > $(top_build)/logs/gds.log 2>&1 \
	        || { tail -20 $(top_build)/logs/gds.log; exit 1; }; \
	    $(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	        --template $(top_platform)/KLayout/asap7.lyt \
	        --output $(1)/klayout.lyt \
	        --lef-files $(top_lefs) \
	        --reference-dir $(1) \
	        >> $(top_build)/logs/gds.log 2>&1; \
	    GDS_ALLOW_EMPTY='fake.*' klayout -zz \
	        -rd design_name=ldpc_top \
	        -rd in_def=$(1)/6_final.def \
	        -rd in_files="$(top_gds_cells) $(1)/ldpc_engine.gds" \
	        -rd seal_file= \
	        -rd out_file=$(1)/6_final.gds \
	        -rd tech_file=$(1)/klayout.lyt \
	        -rd layer_map= \
	        -r $(FLOW_HOME)/util/def2stream.py >> $(top_build)/logs/gds.log 2>&1 \
	        || { tail -20 $(top_build)/logs/gds.log; exit 1; }; \
	    echo "gds $$(( $$(date +%s) - start )) s" >> $(top_build)/logs/times.txt; \
	    echo $$digest > $(1)/6_final.gds.md5; \
	fi
endef

top-gds: top-final
	$(call top_gds,$(top_build)/final)

top-eco-gds: top-eco2
	$(call top_gds,$(top_eco2)/final)

# the picture in the documents, from the final layout after the ECO rounds
top-picture: top-eco-gds
	klayout -zz -rd gds=$(top_eco2)/final/6_final.gds -rd layers=$(top_platform)/KLayout/asap7.lyp \
	    -rd png=$(abspath doc/images/ldpc_top.png) -r scripts/layout_picture.py

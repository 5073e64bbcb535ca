# Release 1.2: a functional ECO on release 1.1's final top database. The RTL and bench changes in eco/ are applied to
# a copy in the ECO's build folder, so rtl/ and tb/ stay release 1.1's.
ECO_BUILD ?= $(BUILD)/ldpc_top_eco
ECO_THREADS ?= $(TOP_THREADS)
eco_build := $(abspath $(ECO_BUILD))
eco_src := $(eco_build)/src
eco_start := $(top_build)/eco2/final/6_final.odb
eco_synth := $(eco_build)/synth/1_synth.v
eco_patches := eco/rtl.patch eco/tb.patch

# the units that may hold new registers, the registers whose next state the patch changes besides its new ones, and
# the output ports that they drive
ECO_NEW := u_stats.* u_regs.*
ECO_CHANGED := u_regs.s_axil_rdata* u_regs.s_axil_rresp* u_regs.s_axil_bresp*
ECO_PORTS := s_axil_rdata* s_axil_rresp* s_axil_bresp*

eco_orfs := MAKEFLAGS= make --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(eco_src)/flow/top/config.mk \
            WORK_HOME=$(eco_build)/orfs \
            NUM_CORES=$(ECO_THREADS) \
            TOP_ENGINE_LEF=$(abspath $(TOP_ENGINE_LEF)) \
            TOP_ENGINE_LIB=$(abspath $(TOP_ENGINE_LIB)) \
            DONT_USE_CELLS='$(TOP_DONT_USE)'

eco_environment := $(top_environment) TOP_BUILD=$(eco_build) TOP_ECO_START=$(eco_start) \
                   TOP_SCAN_RECORD=$(top_build)/reports/scan_chains.tsv TOP_NETLIST=$(eco_synth)

# as top_stage, for the scripts in flow/eco: $(1) stage, $(2) input, $(3) output, $(4) further inputs
define eco_stage
	@mkdir -p $(eco_build)/logs
	@for input in $(2) $(4); do [ -f $$input ] || { echo "eco $(1): $$input is missing"; exit 1; }; done
	@digest=$$( (cat flow/top/setup.tcl flow/eco/common.tcl flow/eco/$(1).tcl $(TOP_ENGINE_LEF) $(TOP_ENGINE_LIB) $(2) $(4)) | md5sum | cut -d ' ' -f 1 ); \
	if [ -f $(3) ] && [ "$$(cat $(3).md5 2>/dev/null)" = "$$digest" ]; then \
	    echo "eco $(1): inputs unchanged"; \
	else \
	    echo "eco $(1)"; \
	    rm -f $(3) $(3).md5; \
	    start=$$(date +%s); \
	    $(eco_environment) openroad -threads $(ECO_THREADS) -no_init -exit flow/eco/$(1).tcl \
	        > $(eco_build)/logs/$(1).log 2>&1 \
	        || { tail -20 $(eco_build)/logs/$(1).log; exit 1; }; \
	    echo "$(1) $$(( $$(date +%s) - start )) s" >> $(eco_build)/logs/times.txt; \
	    echo $$digest > $(3).md5; \
	fi
endef

.PHONY: eco-src eco-synth eco-netlist eco-place eco-clock-scan eco-route eco-final eco-gds eco-formal eco-picture

# the patched copy, and a design file that names its sources
eco-src:
	@digest=$$(cat $$(find rtl tb -type f | sort) design.json flow/top/config.mk sdc/ldpc_top.sdc $(eco_patches) \
	    | md5sum | cut -d ' ' -f 1); \
	if [ -f $(eco_build)/design.json ] && [ "$$(cat $(eco_src).md5 2>/dev/null)" = "$$digest" ]; then \
	    echo "eco src: inputs unchanged"; \
	else \
	    echo "eco src"; \
	    rm -rf $(eco_src) $(eco_src).md5; \
	    mkdir -p $(eco_src)/flow/top $(eco_src)/sdc; \
	    cp -r rtl tb design.json $(eco_src)/ && cp flow/top/config.mk $(eco_src)/flow/top/ \
	        && cp sdc/ldpc_top.sdc $(eco_src)/sdc/ || exit 1; \
	    for patch in $(eco_patches); do \
	        patch -s -p1 -d $(eco_src) < $$patch || { echo "eco src: $$patch does not apply"; exit 1; }; \
	    done; \
	    sed -e 's#"rtl/#"$(ECO_BUILD)/src/rtl/#' -e 's#"tb/#"$(ECO_BUILD)/src/tb/#' $(eco_src)/design.json \
	        > $(eco_build)/design.json; \
	    echo $$digest > $(eco_src).md5; \
	fi

# the patched RTL with release 1.1's synthesis settings and engine views
eco-synth: eco-src
	@mkdir -p $(eco_build)/logs $(eco_build)/synth
	@digest=$$(cat $(eco_src).md5 $(TOP_ENGINE_LIB) | md5sum | cut -d ' ' -f 1 ); \
	if [ -f $(eco_synth) ] && [ "$$(cat $(eco_synth).md5 2>/dev/null)" = "$$digest" ]; then \
	    echo "eco synth: inputs unchanged"; \
	else \
	    echo "eco synth"; \
	    $(eco_orfs) clean_synth > /dev/null; \
	    $(eco_orfs) synth > $(eco_build)/logs/synth.log 2>&1 \
	        || { tail -20 $(eco_build)/logs/synth.log; exit 1; }; \
	    cp $(eco_build)/orfs/results/asap7/ldpc_top/base/1_2_yosys.v $(eco_synth) || exit 1; \
	    echo $$digest > $(eco_synth).md5; \
	fi

# the cones of the changed registers and ports, traced in the new netlist and joined to the start database
eco-netlist: eco-synth top-eco-gds
	$(call eco_stage,registers,$(eco_start),$(eco_build)/start_registers.txt)
	@digest=$$(cat $(eco_synth) $(eco_build)/start_registers.txt scripts/eco_cone.py | md5sum | cut -d ' ' -f 1); \
	if [ -f $(eco_build)/cones.tcl ] && [ "$$(cat $(eco_build)/cones.tcl.md5 2>/dev/null)" = "$$digest" ]; then \
	    echo "eco cones: inputs unchanged"; \
	else \
	    echo "eco cones"; \
	    $(PYTHON) scripts/eco_cone.py --netlist $(eco_synth) --top ldpc_top \
	        --lef $(top_platform)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	        --lef $(top_platform)/lef/asap7sc7p5t_28_L_1x_220121a.lef --lef $(abspath $(TOP_ENGINE_LEF)) \
	        --start-registers $(eco_build)/start_registers.txt $(addprefix --new ,$(ECO_NEW)) \
	        $(addprefix --changed ,$(ECO_CHANGED)) \
	        $(addprefix --port ,$(ECO_PORTS)) --out $(eco_build)/cones.tcl || exit 1; \
	    echo $$digest > $(eco_build)/cones.tcl.md5; \
	fi
	$(call eco_stage,netlist,$(eco_start),$(eco_build)/7_1_netlist.odb,$(eco_build)/cones.tcl)

eco-place: eco-netlist
	$(call eco_stage,place,$(eco_build)/7_1_netlist.odb,$(eco_build)/7_2_place.odb)

eco-clock-scan: eco-place
	$(call eco_stage,clock_scan,$(eco_build)/7_2_place.odb,$(eco_build)/7_3_clock_scan.odb,$(top_build)/reports/scan_chains.tsv)

eco-route: eco-clock-scan
	$(call eco_stage,route,$(eco_build)/7_3_clock_scan.odb,$(eco_build)/7_4_route.odb,$(eco_build)/touched_nets.txt $(eco_build)/touched_clock_scan.txt)

eco-final: eco-route
	$(call eco_stage,final,$(eco_build)/7_4_route.odb,$(eco_build)/final/6_final.odb,flow/top/final.tcl flow/top/rc.tcl flow/top/timing_summary.tcl sdc/ldpc_top.sdc $(TOP_ENGINE_FAST_LIB))
	@ln -sfn ../synth $(eco_build)/final/synth

eco-gds: eco-final
	$(call top_gds,$(eco_build)/final)

# the counters' wrap, proved on the patched stats unit, and a wrong model of it that the proof must refute
eco-formal: eco-src
	@rm -rf $(eco_build)/formal && mkdir -p $(eco_build)/formal
	@cp eco/stats_wrap.sby eco/stats_wrap_formal.sv $(eco_src)/rtl/top/stats.sv $(eco_build)/formal/
	@status=0; \
	for task in prove cover fault; do \
	    (cd $(eco_build)/formal && sby -f -d $$task stats_wrap.sby $$task > $$task.log 2>&1) || status=1; \
	    echo "stats_wrap $$task: $$(grep -o 'DONE ([A-Z]*' $(eco_build)/formal/$$task.log | tail -1 | cut -c7-)"; \
	done; \
	[ $$status = 0 ] && echo "stats_wrap: prove passes, cover reaches both wraps, the saturating model fails" \
	    || { echo "stats_wrap: FAILED"; exit 1; }

eco-picture: eco-gds
	klayout -zz -rd gds=$(eco_build)/final/6_final.gds -rd layers=$(top_platform)/KLayout/asap7.lyp \
	    -rd png=$(abspath doc/images/ldpc_top_eco.png) -r scripts/layout_picture.py

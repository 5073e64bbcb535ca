CHECK_BUILD ?= $(BUILD)/checks
check_build := $(abspath $(CHECK_BUILD))
check_python := PYTHONDONTWRITEBYTECODE=1 $(PYTHON)

# inputs, by default the flow's latest netlists and databases
ISOLATION_NETLIST ?= $(TOP_NETLIST)
ISOLATION_ENGINE_LIB ?= $(TOP_ENGINE_LIB)
RAILS_TOP_DB ?= $(TOP_BUILD)/3_place.odb
RAILS_ENGINE_DB ?= $(ENGINE_BUILD)/final/6_final.odb
XSIM_NETLIST ?= $(TOP_NETLIST)
XSIM_ENGINE_LIB ?= $(TOP_ENGINE_LIB)
SCAN_DB ?= $(ENGINE_BUILD)/3_1_scan_chains.odb
SCAN_NETLIST ?=
SCAN_TOP ?= ldpc_engine
SCAN_LIBS ?= $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeregfile_64x64.lib fakeregfile_128x64.lib \
                                                                 fakeram7_256x32.lib)
SCAN_MODELS ?= $(sort $(wildcard rtl/macros/fake*.sv))
SCAN_SEGMENTS ?=

# the kit's Verilog stands for ICGx1 and DFFASRHQNx1, so the project's own models of those cells stay out
check_engine_rtl := rtl/common/ldpc_pkg.sv rtl/common/clock_gate.sv $(sort $(wildcard rtl/engine/*.sv)) \
                    $(sort $(wildcard rtl/macros/fake*.sv))
check_top_rtl := rtl/common/ldpc_pkg.sv \
                 $(filter-out %/ldpc_pkg.sv %_ASAP7_75t_R.sv,$(sort $(wildcard rtl/common/*.sv))) \
                 $(sort $(wildcard rtl/engine/*.sv)) $(sort $(wildcard rtl/top/*.sv)) \
                 $(sort $(wildcard rtl/macros/fake*.sv))

# compile and run one bench: folder, top module, files, plusargs, pass line
define check_simulate
	@iverilog -g2012 -o $(1)/bench.vvp -I $(1) -s $(2) $(1)/kit_cells.v $(3) > $(1)/compile.log 2>&1 \
	    || { grep -v 'sorry:\|already exists' $(1)/compile.log | tail -20; exit 1; }
	@vvp -n $(1)/bench.vvp $(4) > $(1)/run.log 2>&1; grep -m 10 '^ERROR' $(1)/run.log; \
	    grep -v '^WARNING\|readmem\|^ERROR' $(1)/run.log | tail -12
	@grep -qx '$(5)' $(1)/run.log
endef

.PHONY: check-clamps check-rails check-isolation check-kit-cells check-xsim check-xreset check-scan project-checks

project-checks: check-isolation check-kit-cells check-xsim check-xreset check-scan

# clamps and gating in the top netlist
check-clamps:
	@mkdir -p $(check_build)/isolation
	TOP_NETLIST=$(abspath $(ISOLATION_NETLIST)) TOP_ENGINE_LIB=$(abspath $(ISOLATION_ENGINE_LIB)) \
	    $(check_python) scripts/check_isolation.py

# the rail of every instance in the top's and the engine's databases
check-rails:
	@mkdir -p $(check_build)/isolation
	@status=0; \
	RAILS_DB=$(abspath $(RAILS_TOP_DB)) RAILS_LEVEL=top \
	    openroad -no_init -exit -threads 1 scripts/check_rails.tcl > $(check_build)/isolation/rails_top.log 2>&1 \
	    || status=1; \
	grep -v '^OpenROAD\|^Features\|^This program\|^Components' $(check_build)/isolation/rails_top.log; \
	RAILS_DB=$(abspath $(RAILS_ENGINE_DB)) RAILS_LEVEL=engine \
	    openroad -no_init -exit -threads 1 scripts/check_rails.tcl > $(check_build)/isolation/rails_engine.log 2>&1 \
	    || status=1; \
	grep -v '^OpenROAD\|^Features\|^This program\|^Components' $(check_build)/isolation/rails_engine.log; \
	exit $$status

check-isolation: check-clamps check-rails

# the kit's flop, synchronizer, scan flop and clock gate models, as Icarus runs them
check-kit-cells:
	@mkdir -p $(check_build)/kit
	@$(check_python) scripts/xsim_prepare.py --out $(check_build)/kit
	$(call check_simulate,$(check_build)/kit,kit_cells_tb,tests/xsim/kit_cells_tb.sv,,KIT PASS)

# four-state power cycle of the top netlist, with each engine's rtl in place of the hardened engine
# the always-on flops start at random values of this seed, as the hardware's do
check-xsim: XSIM_SEED ?= 1
check-xsim: check-kit-cells
	@mkdir -p $(check_build)/xsim
	@$(check_python) scripts/xsim_prepare.py --netlist $(abspath $(XSIM_NETLIST)) \
	    --engine-lib $(abspath $(XSIM_ENGINE_LIB)) --seed $(XSIM_SEED) --out $(check_build)/xsim
	$(call check_simulate,$(check_build)/xsim,xsim_tb,$(abspath $(XSIM_NETLIST)) $(check_engine_rtl) \
	    tests/xsim/xsim_tb.sv,+test=power,XSIM PASS)

# control outputs after each reset, on the rtl and on the top netlist
check-xreset: check-kit-cells
	@mkdir -p $(check_build)/xreset-rtl $(check_build)/xreset-netlist
	@$(check_python) scripts/xsim_prepare.py --out $(check_build)/xreset-rtl
	$(call check_simulate,$(check_build)/xreset-rtl,xsim_tb,$(check_top_rtl) tests/xsim/xsim_tb.sv,+test=reset,XSIM PASS)
	@$(check_python) scripts/xsim_prepare.py --out $(check_build)/xreset-netlist
	$(call check_simulate,$(check_build)/xreset-netlist,xsim_tb,$(abspath $(XSIM_NETLIST)) $(check_engine_rtl) \
	    tests/xsim/xsim_tb.sv,+test=reset,XSIM PASS)

# scan shift through every chain of a stitched netlist, or of one written from a stitched database
# a hardened block on the chains is simulated as shift registers of its own run's summary
check-scan: SCAN_BUILD ?= $(check_build)/scan
check-scan: check-kit-cells
	@mkdir -p $(SCAN_BUILD)
	@if [ -n "$(SCAN_NETLIST)" ]; then \
	    cp $(SCAN_NETLIST) $(SCAN_BUILD)/netlist.v; \
	else \
	    NETLIST_DB=$(abspath $(SCAN_DB)) NETLIST_OUT=$(abspath $(SCAN_BUILD))/netlist.v \
	        openroad -no_init -exit -threads 1 scripts/write_netlist.tcl > $(SCAN_BUILD)/write.log 2>&1 \
	        || { tail -5 $(SCAN_BUILD)/write.log; exit 1; }; \
	fi
	@$(check_python) scripts/scan_chains.py --netlist $(SCAN_BUILD)/netlist.v --top $(SCAN_TOP) \
	    $(addprefix --lib ,$(SCAN_LIBS)) $(addprefix --segment ,$(SCAN_SEGMENTS)) --out $(SCAN_BUILD)
	@$(check_python) scripts/xsim_prepare.py --out $(SCAN_BUILD)
	$(call check_simulate,$(SCAN_BUILD),scan_tb,$(SCAN_BUILD)/scan_physical.v $(SCAN_BUILD)/scan_blocks.v \
	    $(SCAN_BUILD)/netlist.v $(SCAN_MODELS) tests/xsim/scan_tb.sv,,SCAN PASS)

.PHONY: check-scan-levels

# scan shift through both levels of sign-off's final netlists, the top's chains through the engine's summary
check-scan-levels: SCAN_LEVELS_ENGINE_NETLIST ?= $(SIGNOFF_ENGINE_RUN)/layout/final.v
check-scan-levels: SCAN_LEVELS_TOP_NETLIST ?= $(SIGNOFF_TOP_RUN)/layout/final.v
check-scan-levels: SCAN_LEVELS_ENGINE_LIB ?= $(ENGINE_BUILD)/views/ldpc_engine_SS.lib
check-scan-levels:
	$(MAKE) --no-print-directory check-scan SCAN_TOP=ldpc_engine SCAN_NETLIST=$(SCAN_LEVELS_ENGINE_NETLIST) \
	    SCAN_SEGMENTS= SCAN_BUILD=$(check_build)/scan-levels/ldpc_engine
	$(MAKE) --no-print-directory check-scan SCAN_TOP=ldpc_top SCAN_NETLIST=$(SCAN_LEVELS_TOP_NETLIST) \
	    SCAN_LIBS="$(SCAN_LIBS) $(SCAN_LEVELS_ENGINE_LIB)" \
	    SCAN_SEGMENTS=ldpc_engine=$(check_build)/scan-levels/ldpc_engine/scan_summary.tsv \
	    SCAN_BUILD=$(check_build)/scan-levels/ldpc_top

# checks on sign-off's own outputs of both levels, which make signoff runs after the command
SIGNOFF_ENGINE_RUN ?= $(BUILD)/signoff/ldpc_engine
SIGNOFF_TOP_RUN ?= $(BUILD)/signoff/ldpc_top
CHECK_THREADS ?= 2
FLAT_ENGINE_NETLIST ?= $(SIGNOFF_ENGINE_RUN)/layout/final.v
FLAT_ENGINE_PARASITICS ?= $(SIGNOFF_ENGINE_RUN)/parasitics
FLAT_TOP_NETLIST ?= $(SIGNOFF_TOP_RUN)/layout/final.v
FLAT_TOP_PARASITICS ?= $(SIGNOFF_TOP_RUN)/parasitics
FLAT_MODES ?= func sleep shift
FLAT_CORNERS ?= SS FF
TREE_ENGINE_NETLIST ?= $(FLAT_ENGINE_NETLIST)
TREE_ENGINE_PARASITICS ?= $(FLAT_ENGINE_PARASITICS)
TREE_ENGINE_SDC ?= sdc/ldpc_engine.sdc
TREE_TOP_NETLIST ?= $(FLAT_TOP_NETLIST)
TREE_TOP_PARASITICS ?= $(FLAT_TOP_PARASITICS)
TREE_TOP_SDC ?= sdc/ldpc_top.sdc
TREE_ENGINE_VIEW ?= $(ENGINE_BUILD)/views/ldpc_engine_CORNER.lib
UTILIZATION_ENGINE_DB ?= $(SIGNOFF_ENGINE_RUN)/layout/final.odb
UTILIZATION_TOP_DB ?= $(SIGNOFF_TOP_RUN)/layout/final.odb
UTILIZATION_ENGINE_PCT ?= 50 56
TOP_FLOORPLAN_DB ?= $(TOP_BUILD)/3_place.odb

.PHONY: signoff-scripts check-flat-timing check-clock-tree check-clock-tree-engine check-clock-tree-top \
        check-utilization check-top-floorplan

# each check runs even when one before it failed, and the target fails if any did
signoff-scripts:
	@status=0; \
	for check in check-final-clamps check-final-rails check-final-xsim check-final-xreset \
	             check-flat-timing check-clock-tree check-utilization check-scan-levels; do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	$(MAKE) --no-print-directory check-top-floorplan TOP_FLOORPLAN_DB=$(SIGNOFF_TOP_RUN)/layout/final.odb || status=1; \
	exit $$status

# setup and hold across the hierarchy, and clock arrival at station and engine port registers
check-flat-timing:
	@mkdir -p $(check_build)/flat
	$(check_python) scripts/flat_timing.py --engine-netlist $(FLAT_ENGINE_NETLIST) \
	    --engine-parasitics $(FLAT_ENGINE_PARASITICS) --top-netlist $(FLAT_TOP_NETLIST) \
	    --top-parasitics "$(FLAT_TOP_PARASITICS)" --sdc sdc/ldpc_top.sdc --modes $(FLAT_MODES) \
	    --corners $(FLAT_CORNERS) --jobs $(CHECK_THREADS) --out $(check_build)/flat

# insertion delay, skew and clock-network slew of each level; the port registers' distance from their mean arrival
# is sign-off's own item (clocks) and is not judged here
check-clock-tree:
	@status=0; \
	$(MAKE) --no-print-directory check-clock-tree-engine || status=1; \
	$(MAKE) --no-print-directory check-clock-tree-top || status=1; \
	exit $$status

check-clock-tree-engine:
	@mkdir -p $(check_build)/clock_tree/ldpc_engine
	$(check_python) scripts/clock_tree.py --level ldpc_engine --netlist $(TREE_ENGINE_NETLIST) --top ldpc_engine \
	    --parasitics "$(TREE_ENGINE_PARASITICS)" --sdc $(TREE_ENGINE_SDC) --modes func shift \
	    --jobs $(CHECK_THREADS) --out $(check_build)/clock_tree/ldpc_engine

check-clock-tree-top:
	@mkdir -p $(check_build)/clock_tree/ldpc_top
	$(check_python) scripts/clock_tree.py --level ldpc_top --netlist $(TREE_TOP_NETLIST) --top ldpc_top \
	    --parasitics "$(TREE_TOP_PARASITICS)" --block-liberty $(TREE_ENGINE_VIEW) --sdc $(TREE_TOP_SDC) \
	    --modes func sleep shift --jobs $(CHECK_THREADS) --out $(check_build)/clock_tree/ldpc_top

# utilization and SLVT share of each level's final database
check-utilization:
	@mkdir -p $(check_build)/utilization
	@status=0; \
	DB=$(abspath $(UTILIZATION_ENGINE_DB)) LEVEL=ldpc_engine UTILIZATION_PCT="$(UTILIZATION_ENGINE_PCT)" \
	    openroad -no_init -exit -threads 1 scripts/utilization.tcl > $(check_build)/utilization/engine.log 2>&1 \
	    || status=1; \
	DB=$(abspath $(UTILIZATION_ENGINE_DB)) LIMIT_PCT=35 LEVEL=ldpc_engine \
	    openroad -no_init -exit -threads 1 scripts/vt_share.tcl >> $(check_build)/utilization/engine.log 2>&1 \
	    || status=1; \
	DB=$(abspath $(UTILIZATION_TOP_DB)) LEVEL=ldpc_top \
	    openroad -no_init -exit -threads 1 scripts/utilization.tcl > $(check_build)/utilization/top.log 2>&1 \
	    || status=1; \
	DB=$(abspath $(UTILIZATION_TOP_DB)) LIMIT_PCT=35 LEVEL=ldpc_top \
	    openroad -no_init -exit -threads 1 scripts/vt_share.tcl >> $(check_build)/utilization/top.log 2>&1 \
	    || status=1; \
	grep -h '^utilization\|^vt_share\|rror' $(check_build)/utilization/engine.log $(check_build)/utilization/top.log; \
	exit $$status

# floorplan of the placed top against its plan
check-top-floorplan:
	@mkdir -p $(check_build)/floorplan
	@TOP_ODB=$(abspath $(TOP_FLOORPLAN_DB)) openroad -no_init -exit -threads 1 scripts/check_top_floorplan.tcl \
	    > $(check_build)/floorplan/top.log 2>&1; status=$$?; \
	grep '^pass\|^FAIL\|^spine\|^margins\|^check_top\|rror' $(check_build)/floorplan/top.log; \
	exit $$status

# final data of each level: the layout that sign-off read, as its run wrote it out, else the flow's final database,
# and a netlist written from that database where the run left none
FINAL_TOP_DB ?= $(firstword $(wildcard $(SIGNOFF_TOP_RUN)/layout/final.odb) $(TOP_BUILD)/eco2/final/6_final.odb)
FINAL_ENGINE_DB ?= $(firstword $(wildcard $(SIGNOFF_ENGINE_RUN)/layout/final.odb) $(ENGINE_BUILD)/final/6_final.odb)
FINAL_TOP_NETLIST ?= $(firstword $(wildcard $(SIGNOFF_TOP_RUN)/layout/final.v) $(check_build)/final/ldpc_top.v)
FINAL_ENGINE_NETLIST ?= $(firstword $(wildcard $(SIGNOFF_ENGINE_RUN)/layout/final.v) \
                                    $(check_build)/final/ldpc_engine.v)
FINAL_ENGINE_LIB ?= $(ENGINE_BUILD)/views/ldpc_engine_SS.lib
FINAL_ENGINE_LAYOUT ?= $(ENGINE_BUILD)/final/6_final.odb
FINAL_ENGINE_REPORT ?= $(SIGNOFF_ENGINE_RUN)/report.json
final_build := $(check_build)/final

.PHONY: check-final check-final-clamps check-final-rails check-final-xsim check-final-xreset check-final-engine-proof

check-final:
	@status=0; \
	for check in check-final-clamps check-final-rails check-final-xsim check-final-xreset; do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

$(final_build)/ldpc_top.v: $(FINAL_TOP_DB)
	@mkdir -p $(@D)
	@NETLIST_DB=$(abspath $<) NETLIST_OUT=$(abspath $@) openroad -no_init -exit -threads 1 scripts/write_netlist.tcl \
	    > $(@D)/ldpc_top_write.log 2>&1 || { tail -5 $(@D)/ldpc_top_write.log; rm -f $@; exit 1; }

$(final_build)/ldpc_engine.v: $(FINAL_ENGINE_DB)
	@mkdir -p $(@D)
	@NETLIST_DB=$(abspath $<) NETLIST_OUT=$(abspath $@) openroad -no_init -exit -threads 1 scripts/write_netlist.tcl \
	    > $(@D)/ldpc_engine_write.log 2>&1 || { tail -5 $(@D)/ldpc_engine_write.log; rm -f $@; exit 1; }

# clamps and gating on the top's final netlist; the full list of faults stays in the log
check-final-clamps: $(FINAL_TOP_NETLIST)
	@mkdir -p $(final_build)
	@TOP_NETLIST=$(abspath $(FINAL_TOP_NETLIST)) TOP_ENGINE_LIB=$(abspath $(FINAL_ENGINE_LIB)) \
	    $(check_python) scripts/check_isolation.py > $(final_build)/clamps.log 2>&1; status=$$?; \
	grep -v '^FAIL' $(final_build)/clamps.log; \
	grep -m 20 '^FAIL' $(final_build)/clamps.log; \
	exit $$status

# the rail of every cell in each level's final database, which must hold the cells of that level's final netlist
check-final-rails: $(FINAL_TOP_NETLIST) $(FINAL_ENGINE_NETLIST)
	@mkdir -p $(final_build)
	@status=0; \
	RAILS_DB=$(abspath $(FINAL_TOP_DB)) RAILS_NETLIST=$(abspath $(FINAL_TOP_NETLIST)) RAILS_LEVEL=top \
	    openroad -no_init -exit -threads 1 scripts/check_rails.tcl > $(final_build)/rails_top.log 2>&1 \
	    || status=1; \
	grep -v '^OpenROAD\|^Features\|^This program\|^Components\|ORD-0030' $(final_build)/rails_top.log; \
	RAILS_DB=$(abspath $(FINAL_ENGINE_DB)) RAILS_NETLIST=$(abspath $(FINAL_ENGINE_NETLIST)) RAILS_LEVEL=engine \
	    openroad -no_init -exit -threads 1 scripts/check_rails.tcl > $(final_build)/rails_engine.log 2>&1 \
	    || status=1; \
	grep -v '^OpenROAD\|^Features\|^This program\|^Components\|ORD-0030' $(final_build)/rails_engine.log; \
	exit $$status

# the engine's sign-off proof of its final layout against the rtl that the simulations compile
check-final-engine-proof:
	@$(check_python) scripts/engine_proof.py --report $(FINAL_ENGINE_REPORT) --layout $(FINAL_ENGINE_LAYOUT) \
	    --rtl $(check_engine_rtl)

# four-state power cycle of the top's final netlist
# The engine's rtl stands in for its final netlist, which its sign-off run proved equal to it. The netlist runs over
# ten times slower, and its unreset flops turn the always-on registers behind them unknown, where hardware has 0 or 1.
check-final-xsim: XSIM_SEED ?= 1
check-final-xsim: $(FINAL_TOP_NETLIST) check-kit-cells
	@mkdir -p $(final_build)/xsim
	@$(check_python) scripts/xsim_prepare.py --netlist $(abspath $(FINAL_TOP_NETLIST)) \
	    --engine-lib $(abspath $(FINAL_ENGINE_LIB)) --seed $(XSIM_SEED) --out $(final_build)/xsim
	$(call check_simulate,$(final_build)/xsim,xsim_tb,$(abspath $(FINAL_TOP_NETLIST)) $(check_engine_rtl) \
	    tests/xsim/xsim_tb.sv,+test=power,XSIM PASS)
	@$(MAKE) --no-print-directory check-final-engine-proof

# control outputs after each reset on the top's final netlist, from unknown flops
check-final-xreset: $(FINAL_TOP_NETLIST) check-kit-cells
	@mkdir -p $(final_build)/xreset
	@$(check_python) scripts/xsim_prepare.py --netlist $(abspath $(FINAL_TOP_NETLIST)) \
	    --engine-lib $(abspath $(FINAL_ENGINE_LIB)) --out $(final_build)/xreset
	$(call check_simulate,$(final_build)/xreset,xsim_tb,$(abspath $(FINAL_TOP_NETLIST)) $(check_engine_rtl) \
	    tests/xsim/xsim_tb.sv,+test=reset,XSIM PASS)

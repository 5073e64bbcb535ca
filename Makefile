BUILD ?= build
THREADS ?= 8
PYTHON ?= /usr/bin/python3
SIGNOFF ?= signoff

ENGINE_BUILD ?= $(BUILD)/ldpc_engine
ENGINE_THREADS ?= $(THREADS)
TOP_THREADS ?= 4
TOP_BUILD ?= $(BUILD)/ldpc_top

# the top is built on views of the placed engine until the routed engine's views are asked for (ENGINE_VIEWS=views)
ENGINE_VIEWS ?= views-placed
TOP_ENGINE_LEF ?= $(ENGINE_BUILD)/$(ENGINE_VIEWS)/ldpc_engine.lef
TOP_ENGINE_LIB ?= $(ENGINE_BUILD)/$(ENGINE_VIEWS)/ldpc_engine_SS.lib

.PHONY: pictures all place vectors model-test formal bench bench-eco engine-placed-views ci-top-synth early checks ci signoff clean

# both levels to GDS, the top on the routed engine's views, and release 1.2's ECO on the top
all: engine-gds engine-views
	$(MAKE) --no-print-directory eco-gds ENGINE_VIEWS=views

include flow/engine.mk
include flow/top.mk
include mk/checks.mk
include mk/handoff.mk
include mk/eco.mk

place: engine-placed-views
	$(MAKE) --no-print-directory top-place

# reference model and the vectors it writes into tests/cases
vectors:
	$(PYTHON) model/gen_vectors.py

model-test:
	$(PYTHON) model/selftest.py

# proofs of the sequencer and pipeline control behind three mutants that no bench can tell apart (outside CI)
formal:
	BUILD=$(abspath $(BUILD))/formal sh tests/unit/run_formal.sh

# bench, coverage and mutants on the rtl; the top's mutants are drawn over the engine's modules too
bench:
	$(SIGNOFF) run signoff/ldpc_top.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bench-top
	$(SIGNOFF) run signoff/ldpc_engine.toml -j $(THREADS) --only lock,design,bench,coverage --out $(BUILD)/signoff/bench-engine

# the same for release 1.2's patched copy
bench-eco: eco-src
	$(SIGNOFF) run signoff/ldpc_top_eco.toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
	    -D eco=$(ECO_BUILD) --out $(BUILD)/signoff/bench-eco

# views of the placed engine, with ideal clocks, for the top's synthesis before the engine is routed
placed_views := $(ENGINE_BUILD)/views-placed

engine-placed-views: engine-place
	$(call engine_stage,abstract,$(ENGINE_BUILD)/3_place.odb,$(placed_views)/ldpc_engine.lef)
	$(call engine_stage,timing_model,$(ENGINE_BUILD)/3_place.odb,$(placed_views)/ldpc_engine_SS.lib,sdc/ldpc_engine.sdc,SS ideal,timing_model_placed_SS)

ci-top-synth: engine-placed-views
	$(MAKE) --no-print-directory top-synth

# constraints and taps before routing, every level
early: engine-place ci-top-synth
	$(SIGNOFF) run signoff/ldpc_engine.toml --early $(ENGINE_BUILD)/3_place.odb --out $(BUILD)/signoff/early-engine
	$(SIGNOFF) run signoff/ldpc_top.toml --early $(TOP_BUILD)/synth/1_synth.v --out $(BUILD)/signoff/early-top

# project checks of the placed engine and of the top's synthesized netlist
checks: engine-check engine-vt ci-top-synth
	$(MAKE) --no-print-directory check-clamps check-xreset check-xsim

ci: model-test bench bench-eco eco-formal early checks

# both levels to GDS, release 1.2's ECO on the top, and their full sign-off runs, then the project's checks on
# sign-off's final netlists and parasitics of the engine and the ECO'd top. The engine's run goes alongside the top's
# build, and release 1.1's top run alongside the ECO; the top's runs read the engine's for its levels and decks.
ENGINE_SIGNOFF_THREADS ?= 4

signoff: engine-gds engine-views
	@mkdir -p $(BUILD)/signoff; \
	status=0; \
	$(SIGNOFF) run signoff/ldpc_engine.toml -j $(ENGINE_SIGNOFF_THREADS) --out $(BUILD)/signoff/ldpc_engine \
	    > $(BUILD)/signoff/ldpc_engine.log 2>&1 & engine=$$!; \
	$(MAKE) --no-print-directory top-eco-gds ENGINE_VIEWS=views || status=1; \
	wait $$engine || status=1; \
	cat $(BUILD)/signoff/ldpc_engine.log; \
	[ $$status = 0 ] || exit 1; \
	$(SIGNOFF) run signoff/ldpc_top.toml -j $(THREADS) -D top=$(TOP_BUILD)/eco2 -D engine=$(ENGINE_BUILD) \
	    -D engine_report=$(BUILD)/signoff/ldpc_engine/report.json --out $(BUILD)/signoff/ldpc_top \
	    > $(BUILD)/signoff/ldpc_top.log 2>&1 & top=$$!; \
	$(MAKE) --no-print-directory eco-gds eco-formal ENGINE_VIEWS=views || status=1; \
	wait $$top || status=1; \
	cat $(BUILD)/signoff/ldpc_top.log; \
	[ $$status = 0 ] || exit 1; \
	grep -q $$(sha256sum $(TOP_BUILD)/eco2/final/6_final.odb | cut -d ' ' -f 1) $(BUILD)/signoff/ldpc_top/report.json \
	    && echo "eco: the ECO started from the top database that release 1.1's sign-off judged" \
	    || { echo "eco: the ECO's start is not the database that release 1.1's sign-off judged"; status=1; }; \
	$(SIGNOFF) run signoff/ldpc_top_eco.toml -j $(THREADS) -D eco=$(ECO_BUILD) -D top=$(TOP_BUILD) \
	    -D engine=$(ENGINE_BUILD) -D engine_report=$(BUILD)/signoff/ldpc_engine/report.json \
	    --out $(BUILD)/signoff/ldpc_top_eco || status=1; \
	$(MAKE) --no-print-directory signoff-scripts SIGNOFF_TOP_RUN=$(BUILD)/signoff/ldpc_top_eco || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/ldpc_engine $(BUILD)/ldpc_top $(BUILD)/ldpc_top_eco $(BUILD)/signoff

# layout pictures of the placed levels and of the routed top for the documents
pictures: place
	$(MAKE) --no-print-directory top-picture ENGINE_VIEWS=views
	@mkdir -p $(BUILD)/pictures doc/images
	DB=$(ENGINE_BUILD)/3_place.odb PNG=$(abspath $(BUILD))/pictures/ldpc_engine.png RESOLUTION=0.15 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit scripts/placement_picture.tcl > $(BUILD)/pictures/ldpc_engine.log 2>&1
	convert $(BUILD)/pictures/ldpc_engine.png -resize 300x doc/images/ldpc_engine_placed.png
	DB=$(TOP_BUILD)/3_place.odb PNG=$(abspath $(BUILD))/pictures/ldpc_top.png RESOLUTION=0.2 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit scripts/placement_picture.tcl > $(BUILD)/pictures/ldpc_top.log 2>&1
	convert $(BUILD)/pictures/ldpc_top.png -resize 220x doc/images/ldpc_top_placed.png

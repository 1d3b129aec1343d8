# Maracaibo-HIST build
#
#   make LEVEL=hist_part place      synthesis, floorplan and placement of one level
#   make LEVEL=hist_part finish     on through clock tree, routing, fill and GDS
#   make ci                         what CI runs, both levels
#
# Each step keeps a stamp with the hashes of its inputs, so a step runs again
# only when something it reads has changed, and a later step restarts from there.

LEVEL ?= hist_part
THREADS ?= 4
export PDK_ROOT ?= /opt/pdk
# Python with the klayout module, for layouts that tests write
PYTHON_EXE ?= /opt/eda/bin/python3

LEVELS := hist_part hist_top
SIGNOFF := signoff

comma := ,
space := $(empty) $(empty)
define newline


endef

.SECONDARY:
.SECONDEXPANSION:
.DELETE_ON_ERROR:
.PHONY: FORCE eco-sources metal-sources metal-patch-case eco-route eco eco-cones-case reset-bench reset-bench-case netlist-reset-case synth unit-area floorplan place cts route finish views handoff early bench model check-floorplan equivalence chain-map scan-shift \
	scan-shift-case four-state four-state-case netlist-sim netlist-sim-case run-record-case flat-timing flat-timing-case global_route pins picture spine-crossings strict-antenna strict-antenna-case \
	check-floorplan-case check-spares spares-case mask-changes-case signoff ci ci-steps clean

# Design files, from each level's design description
design_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))$2))' $1)

TOP_hist_part := hist_part
TOP_hist_top := hist_top
DESIGN_hist_part := designs/hist_part.json
DESIGN_hist_top := design.json
RTL_hist_part := $(call design_list,$(DESIGN_hist_part),["files"])
RTL_hist_top := $(call design_list,$(DESIGN_hist_top),["files"])
CONFIG_hist_part := signoff/hist_part.toml
CONFIG_hist_top := signoff/hist_top.toml
CONFIG_hist_top_metal := signoff/hist_top_metal.toml
CLOCKS_hist_part := core_clk
CLOCKS_hist_top := core_clk apb_pclk tap_tck
RESETS_hist_part := core_rst_n
RESETS_hist_top := core_rst_n apb_presetn tap_trst_n

# Constraints, a file for each mode
# Synthesis reads the functional mode, the layout steps read every mode.
MODES_hist_part := func shift capture mbist
MODES_hist_top := func shift capture mbist tap
SDC_SYNTH_hist_part := constraints/hist_part_func.sdc
SDC_SYNTH_hist_top := constraints/hist_top_func.sdc
SDC_ALL_hist_part := constraints/hist_part.sdc $(foreach mode,$(MODES_hist_part),constraints/hist_part_$(mode).sdc)
SDC_ALL_hist_top := constraints/hist_top.sdc $(foreach mode,$(MODES_hist_top),constraints/hist_top_$(mode).sdc)
SDC_ENV_hist_part := SDC_FUNC=constraints/hist_part_func.sdc SDC_SHIFT=constraints/hist_part_shift.sdc \
	SDC_CAPTURE=constraints/hist_part_capture.sdc SDC_MBIST=constraints/hist_part_mbist.sdc
SDC_ENV_hist_top := SDC_FUNC=constraints/hist_top_func.sdc SDC_SHIFT=constraints/hist_top_shift.sdc \
	SDC_CAPTURE=constraints/hist_top_capture.sdc SDC_MBIST=constraints/hist_top_mbist.sdc SDC_TAP=constraints/hist_top_tap.sdc

# Partition views for the top
# The top is synthesized against the partition's slow view. PART_VIEWS=none
# synthesizes it with a bare box instead, before the partition has a layout.
PART_VIEWS ?= built
VIEWS_DIR := build/hist_part/views
VIEW_SOURCE := route
VIEW_CORNERS := slow typ fast
PART_LEF := $(VIEWS_DIR)/hist_part.lef
PART_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/hist_part_$(corner).lib)
BOXES_hist_top := hist_part
VIEWS_hist_top := $(PART_LEF) $(PART_LIBS)
ifneq ($(PART_VIEWS),none)
BOX_LIBS_hist_top := $(VIEWS_DIR)/hist_part_slow.lib
BOX_LEFS_hist_top := $(PART_LEF)
endif
BOXES_hist_top_eco := $(BOXES_hist_top)
BOX_LIBS_hist_top_eco := $(BOX_LIBS_hist_top)
BOX_LEFS_hist_top_eco := $(BOX_LEFS_hist_top)

# ECO flow on the routed top
# The ECO steps change a routed top in place. CI runs them on a test patch
# that changes one register's next state and is never released. The patched
# RTL is built in a copy, and hist_top_eco stands for the top after the ECO,
# with the top's settings and constraints, its own synthesis of the patched
# RTL and its own build folder.
ECO_DIR := build/eco
ECO_PATCH ?= tests/cases/eco_flow/next_state.patch
TOP_hist_top_eco := hist_top
RTL_hist_top_eco := $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(RTL_hist_top))
CLOCKS_hist_top_eco := $(CLOCKS_hist_top)
RESETS_hist_top_eco := $(RESETS_hist_top)
MODES_hist_top_eco := $(MODES_hist_top)
SDC_SYNTH_hist_top_eco := $(SDC_SYNTH_hist_top)
SDC_ALL_hist_top_eco := $(SDC_ALL_hist_top)
SDC_ENV_hist_top_eco := $(SDC_ENV_hist_top)
FLOW_LEVEL_hist_top_eco := hist_top

# The top without the reset clear of release 1.2, synthesized only, for the
# bad cases of the reset runs
UNPATCHED_DIR := build/unpatched
UNPATCHED_PATCH := tests/cases/reset_clear/unpatched_rtl.patch
TOP_hist_top_unpatched := hist_top
RTL_hist_top_unpatched := $(patsubst rtl/%,$(UNPATCHED_DIR)/rtl/%,$(RTL_hist_top))
RESETS_hist_top_unpatched := $(RESETS_hist_top)
SDC_SYNTH_hist_top_unpatched := $(SDC_SYNTH_hist_top)
BOXES_hist_top_unpatched := $(BOXES_hist_top)
BOX_LIBS_hist_top_unpatched := $(BOX_LIBS_hist_top)
BOX_LEFS_hist_top_unpatched := $(BOX_LEFS_hist_top)

# Release 2.2, the metal-only revision of the 2.0 top
# The RTL and the testbench of 2.2 are 2.0's with the patches in eco/ applied
# in build/metal. hist_top_metal stands for the top after the change, with its
# own synthesis of the patched RTL, which only gives the changed cones.
METAL_DIR := build/metal
METAL_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)
TOP_hist_top_metal := hist_top
RTL_hist_top_metal := $(patsubst rtl/%,$(METAL_DIR)/rtl/%,$(RTL_hist_top))
CLOCKS_hist_top_metal := $(CLOCKS_hist_top)
RESETS_hist_top_metal := $(RESETS_hist_top)
MODES_hist_top_metal := $(MODES_hist_top)
SDC_SYNTH_hist_top_metal := $(SDC_SYNTH_hist_top)
SDC_ALL_hist_top_metal := $(SDC_ALL_hist_top)
SDC_ENV_hist_top_metal := $(SDC_ENV_hist_top)
FLOW_LEVEL_hist_top_metal := hist_top
BOXES_hist_top_metal := $(BOXES_hist_top)
BOX_LIBS_hist_top_metal := $(BOX_LIBS_hist_top)
BOX_LEFS_hist_top_metal := $(BOX_LEFS_hist_top)
FLOW_SHARED_hist_top_metal := $(FLOW_SHARED_hist_top)
LAST_STEP_hist_top_metal := final

# The top that the own checks and the hand-off take, and the folder of its RTL
# and testbench
CHECK_TOP ?= hist_top
SOURCES_hist_top_metal := $(METAL_DIR)
CHECK_SOURCES := $(or $(SOURCES_$(CHECK_TOP)),.)
CHECK_SOURCES_STAMP := $(if $(SOURCES_$(CHECK_TOP)),$(SOURCES_$(CHECK_TOP))/sources)
CHECK_SOURCES_DEPS := $(or $(CHECK_SOURCES_STAMP),$(RTL_hist_top) $(wildcard tb/*.sv tb/models/*.sv) tb/files.f)
FINISH_STAMP_hist_top_metal := metal_
TOP_DIR := build/$(CHECK_TOP)
# level of the flow settings
flow_level = $(or $(FLOW_LEVEL_$1),$1)

# Layout steps
# A step script is flow/STEP.tcl. It reads BUILD_DIR/PREVIOUS.odb and writes its
# own .odb and DEF. The level's settings, flow/LEVEL.tcl, and any other shared
# script count as inputs of every step.
STEPS := floorplan scan_swap place
STEP_SCRIPTS := $(foreach step,$(STEPS) global_route cts route finish views,flow/$(step).tcl)
FLOW_SHARED_hist_part := $(filter-out $(STEP_SCRIPTS) flow/hist_top.tcl,$(wildcard flow/*.tcl))
FLOW_SHARED_hist_top := $(filter-out $(STEP_SCRIPTS) flow/hist_part.tcl,$(wildcard flow/*.tcl))
FLOW_SHARED_hist_top_eco := $(FLOW_SHARED_hist_top)
# The last step each level has reached, which CI and the checks read
LAST_STEP_hist_part := final
LAST_STEP_hist_top := final
LAST_STEP_hist_top_eco := final

# Equivalence
EQUIV_WALL_S := 1500

include tools/flow.mk
include tools/eco.mk

# Content stamp
# $1 input files, $2 settings that change the result
# CI runs several makes side by side that may all look at one stamp, so each
# writes its own temporary file and only a changed stamp replaces the old one.
define stamp
@mkdir -p $(@D)
@new=$$(mktemp $@.XXXXXX) && sha256sum $(sort $1) > $$new && printf '%s\n' $2 >> $$new \
	&& if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi
endef

FORCE:

# Synthesis
build/%/synth.stamp: FORCE $$(BOX_LIBS_$$*) $$(BOX_LEFS_$$*)
	$(call stamp,$(RTL_$*) $(SDC_SYNTH_$*) constraints/$*.sdc tools/synth.tcl $(BOX_LIBS_$*) $(BOX_LEFS_$*),$(TOP_$*))

build/%/synth.v: build/%/synth.stamp
	$(call synthesize,$*)

synth: build/$(LEVEL)/synth.v
	@python3 tests/cell_count.py build/$(LEVEL)/synth_cells.txt signoff/$(or $(FLOW_LEVEL_$(LEVEL)),$(LEVEL)).limits.toml

# Flops and cell area by unit, each flop counted as a scan flop
UNITS_hist_part := part_input part_matcher part_router part_bank part_readout part_regs part_bist

unit-area:
	$(call synthesize_units,$(LEVEL))

# Floorplan and placement
build/%/floorplan.stamp: build/%/synth.v FORCE $$(VIEWS_$$*)
	$(call stamp,$< flow/floorplan.tcl $(FLOW_SHARED_$*) $(SDC_ALL_$*) $(VIEWS_$*),$(THREADS))

build/%/floorplan.odb: build/%/floorplan.stamp
	$(call layout_step,$*,floorplan)

build/%/scan_swap.stamp: build/%/floorplan.odb FORCE
	$(call stamp,$< flow/scan_swap.tcl $(FLOW_SHARED_$*),$(THREADS))

build/%/scan_swap.odb: build/%/scan_swap.stamp
	$(call layout_step,$*,scan_swap)

build/%/place.stamp: build/%/scan_swap.odb FORCE
	$(call stamp,$< flow/place.tcl $(FLOW_SHARED_$*) $(SDC_ALL_$*),$(THREADS))

build/%/place.odb: build/%/place.stamp
	$(call layout_step,$*,place)

floorplan: build/$(LEVEL)/floorplan.odb
place: build/$(LEVEL)/place.odb

# Global route and congestion picture
# The step routes on through overflow, so it passes once its script ends,
# and the report and the picture show where the overflow lies.
build/%/global_route.stamp: build/%/place.odb FORCE
	$(call stamp,$< flow/global_route.tcl $(FLOW_SHARED_$*) $(SDC_ALL_$*),$(THREADS))

build/%/global_route.odb: build/%/global_route.stamp
	$(call layout_step,$*,global_route)
	env LEVEL=$* BUILD_DIR=build/$* DEF=build/$*/place.def GCELLS=build/$*/global_route_gcells.txt \
		PNG=build/$*/global_route.png QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init -no_splash scripts/congestion_picture.tcl > build/$*/global_route_picture.log 2>&1

global_route: build/$(LEVEL)/global_route.odb

# Clock tree, routing and finish
# Detailed routing may take more threads than the other steps, when the
# machine has them free.
ROUTE_THREADS ?= $(THREADS)

build/%/cts.stamp: build/%/place.odb FORCE
	$(call stamp,$< flow/cts.tcl $(FLOW_SHARED_$*) $(SDC_ALL_$*) tools/flow.mk,$(THREADS))

build/%/cts.odb: build/%/cts.stamp
	$(call layout_step,$*,cts)

build/%/route.stamp: build/%/cts.odb FORCE
	$(call stamp,$< flow/route.tcl $(FLOW_SHARED_$*) $(SDC_ALL_$*),$(THREADS) $(ROUTE_THREADS))

build/%/route.odb: build/%/route.stamp
	$(call layout_step,$*,route,,ROUTE_THREADS=$(ROUTE_THREADS))

# The top's layout takes in the partition's.
FINISH_INPUTS_hist_top := build/hist_part/final.gds

build/%/finish.stamp: build/%/route.odb $$(FINISH_INPUTS_$$*) FORCE
	$(call stamp,$< flow/finish.tcl $(FLOW_SHARED_$*) $(SDC_ALL_$*) $(FINISH_INPUTS_$*),$(THREADS))

build/%/final.odb: build/%/finish.stamp
	$(call layout_step,$*,finish)

cts: build/$(LEVEL)/cts.odb
route: build/$(LEVEL)/route.odb
finish: build/$(LEVEL)/final.odb

# Partition views
# The abstract and each corner's timing view are written in sessions of their
# own, from constraints without the driving cell. The timing views leave the
# test pins free, so that one view serves every mode of the top.
build/hist_part/views.stamp: build/hist_part/$(VIEW_SOURCE).odb FORCE
	$(call stamp,$< flow/views.tcl $(FLOW_SHARED_hist_part) constraints/hist_part_views.sdc constraints/hist_part.sdc,$(VIEW_CORNERS))

$(PART_LEF) $(PART_LIBS) &: build/hist_part/views.stamp
	@mkdir -p $(VIEWS_DIR)
	$(call layout_step,hist_part,views,views_lef,VIEW=lef)
	$(foreach corner,$(VIEW_CORNERS),$(call layout_step,hist_part,views,views_$(corner),VIEW=$(corner) SDC_VIEWS=constraints/hist_part_views.sdc)$(newline))

views: $(PART_LEF) $(PART_LIBS)

# Patched copies
# The RTL is copied to build/eco, or build/unpatched, and the patch applied there.
$(ECO_DIR)/sources.stamp: FORCE
	$(call stamp,$(shell find rtl -type f) $(ECO_PATCH),)

$(UNPATCHED_DIR)/sources.stamp: FORCE
	$(call stamp,$(shell find rtl -type f) $(UNPATCHED_PATCH),)

%/sources: %/sources.stamp
	rm -rf $*/rtl && cp -r rtl $*/
	patch -s -p1 -d $* < $(if $(filter $(ECO_DIR),$*),$(ECO_PATCH),$(UNPATCHED_PATCH))
	@touch $@

$(METAL_DIR)/sources.stamp: FORCE
	$(call stamp,$(shell find rtl tb -type f) $(METAL_PATCHES),)

$(METAL_DIR)/sources: $(METAL_DIR)/sources.stamp
	rm -rf $(METAL_DIR)/rtl $(METAL_DIR)/tb && cp -r rtl tb $(METAL_DIR)/
	$(foreach patch,$(METAL_PATCHES),patch -s -p1 -d $(METAL_DIR) < $(patch)$(newline))
	@touch $@

metal-sources: $(METAL_DIR)/sources

eco-sources: $(ECO_DIR)/sources

# Synthesis of the patched RTL, with the top's constraints
build/hist_top_eco/synth.stamp: FORCE $(ECO_DIR)/sources $(BOX_LIBS_hist_top) $(BOX_LEFS_hist_top)
	$(call stamp,$(RTL_hist_top_eco) $(SDC_SYNTH_hist_top) constraints/hist_top.sdc tools/synth.tcl $(BOX_LIBS_hist_top) $(BOX_LEFS_hist_top),hist_top)

build/hist_top_metal/synth.stamp: FORCE $(METAL_DIR)/sources $(BOX_LIBS_hist_top) $(BOX_LEFS_hist_top)
	$(call stamp,$(RTL_hist_top_metal) $(SDC_SYNTH_hist_top) constraints/hist_top.sdc tools/synth.tcl $(BOX_LIBS_hist_top) $(BOX_LEFS_hist_top),hist_top)

# The metal-only patch
# The patch search compares the 2.0 top's routed netlist with the synthesis of
# the patched RTL and proves the rectified netlist equal to it. Synthesis then
# maps the new logic onto the kinds of the spare mix, and the assignment gives
# every gate a spare of its kind within reach of all its pins. The spare
# lattice puts a group within 150 um of every cell, but the patch needs more
# of one kind near the register file than the four nearest groups hold, and
# it avoids the nets on held layers, so the reach allowed is 250 um and
# sign-off's timing judges the longer wires.
METAL_PATCH_DIR := build/hist_top_metal
METAL_LIBS := $(STDCELL_SLOW) $(SRAM_SLOW) $(BOX_LIBS_hist_top)
SPARE_KINDS := $(shell awk '/^set spare_mix/,/^}/' flow/hist_top.tcl | grep -o 'sg13g2_[a-z0-9_]*' | grep -v '_df' | paste -sd,)
SPARE_REACH ?= 250
# Held layers
# No mask from Metal5 up may change. The search leaves the nets with wires on
# the TopMetal layers alone. A net with Metal5 wires may gain pins, since the
# edit step keeps the wires of a net that only gains pins and the router adds
# a branch below Metal5; the edit step refuses any edit that would take
# such a net's wires off. The 2.2 patch taps three such nets, _01280_,
# _07194_ and _08176_.
METAL_HELD_LAYERS := TopVia1,TopMetal1,TopVia2,TopMetal2
METAL_HELD_FROM := Metal5
export METAL_HELD_FROM
# The TAP runs on a 50 ns clock, so its patch nets leave the near spares to
# the core_clk ones.
SPARE_RELAXED := u_tap\.

# Arrival and slack of every net of the routed top, which the search spends
# where it adds gates
$(METAL_PATCH_DIR)/metal_timing.stamp: build/hist_top/final.odb FORCE
	$(call stamp,build/hist_top/final.odb build/hist_top/final_slow.spef eco/metal_timing.tcl $(FLOW_SHARED_hist_top) $(SDC_ALL_hist_top),$(THREADS))

$(METAL_PATCH_DIR)/metal_timing.tsv: $(METAL_PATCH_DIR)/metal_timing.stamp
	$(call metal_step,$(METAL_PATCH_DIR),eco/metal_timing.tcl,metal_timing,METAL_START=build/hist_top/final.odb)
	@grep -h '^METAL TIMING' $(METAL_PATCH_DIR)/metal_timing.log

$(METAL_PATCH_DIR)/patch.stamp: build/hist_top/final.odb $(METAL_PATCH_DIR)/synth.v $(METAL_PATCH_DIR)/metal_timing.tsv FORCE
	$(call stamp,build/hist_top/final.v build/hist_top/final.def $(METAL_PATCH_DIR)/synth.v $(METAL_PATCH_DIR)/metal_timing.tsv scripts/metal_patch.py,$(METAL_HELD_LAYERS))

$(METAL_PATCH_DIR)/patch.v $(METAL_PATCH_DIR)/patch.json &: $(METAL_PATCH_DIR)/patch.stamp
	python3 scripts/metal_patch.py --frozen build/hist_top/final.v --patched $(METAL_PATCH_DIR)/synth.v \
		--def build/hist_top/final.def --held-layers $(METAL_HELD_LAYERS) $(foreach lib,$(METAL_LIBS),--lib $(lib)) \
		--timing $(METAL_PATCH_DIR)/metal_timing.tsv --verilog $(METAL_PATCH_DIR)/patch.v --changes $(METAL_PATCH_DIR)/patch.json \
		> $(METAL_PATCH_DIR)/metal_patch.log 2>&1 || { tail -20 $(METAL_PATCH_DIR)/metal_patch.log; exit 1; }
	@grep -v '^  differ' $(METAL_PATCH_DIR)/metal_patch.log | grep -v 'points differ, 0 new' | tail -20

$(METAL_PATCH_DIR)/spare.lib: scripts/spare_liberty.py flow/hist_top.tcl
	python3 scripts/spare_liberty.py --lib $(STDCELL_SLOW) --cells $(SPARE_KINDS) --output $@

$(METAL_PATCH_DIR)/patch_mapped.v: $(METAL_PATCH_DIR)/patch.v $(METAL_PATCH_DIR)/spare.lib
	$(call map_spares,$(METAL_PATCH_DIR))

# Spares whose pins the router could not reach past the held wires above them
# are listed as it finds them, and the assignment runs again without them.
SPARE_BLOCKED := $(METAL_PATCH_DIR)/spare_blocked.txt

$(SPARE_BLOCKED): $(METAL_PATCH_DIR)/patch.json
	: > $@

$(METAL_PATCH_DIR)/metal_edits.tcl: $(METAL_PATCH_DIR)/patch_mapped.v $(METAL_PATCH_DIR)/patch.json scripts/spare_assign.py $(SPARE_BLOCKED) \
		$(METAL_PATCH_DIR)/metal_timing.tsv
	python3 scripts/spare_assign.py --mapped $(METAL_PATCH_DIR)/patch_mapped.v --changes $(METAL_PATCH_DIR)/patch.json \
		--def build/hist_top/final.def --max-distance $(SPARE_REACH) --exclude $(SPARE_BLOCKED) --relaxed '$(SPARE_RELAXED)' \
		--timing $(METAL_PATCH_DIR)/metal_timing.tsv \
		--edits $@ --report $(METAL_PATCH_DIR)/spare_assign.rpt \
		> $(METAL_PATCH_DIR)/spare_assign.log 2>&1 || { cat $(METAL_PATCH_DIR)/spare_assign.log; exit 1; }
	@tail -1 $(METAL_PATCH_DIR)/spare_assign.log

# The patch search must fail where the patched netlist changes nothing, and
# the assignment where a kind runs out within the spare lattice's 150 um.
METAL_PATCH_CASE := tests/cases/metal_patch

metal-patch-case: build/hist_top/final.odb $(METAL_PATCH_DIR)/patch_mapped.v scripts/metal_patch.py scripts/spare_assign.py
	@mkdir -p build/metal_patch_case
	! python3 scripts/metal_patch.py --frozen build/hist_top/final.v --patched build/hist_top/synth.v \
		$(foreach lib,$(METAL_LIBS),--lib $(lib)) --words 1 --verilog build/metal_patch_case/patch.v \
		--changes build/metal_patch_case/patch.json > build/metal_patch_case/unchanged.log 2>&1
	@while read -r line; do grep -qF "$$line" build/metal_patch_case/unchanged.log \
		|| { echo "unchanged netlist: '$$line' not reported"; exit 1; }; done < $(METAL_PATCH_CASE)/unchanged.expected
	@echo "unchanged netlist: caught"
	! python3 scripts/metal_patch.py --frozen build/hist_top/final.v --patched $(METAL_PATCH_DIR)/synth.v \
		--def build/hist_top/final.def --held-layers $(METAL_HELD_LAYERS) $(foreach lib,$(METAL_LIBS),--lib $(lib)) \
		--retries 0 --verilog build/metal_patch_case/no_retry.v --changes build/metal_patch_case/no_retry.json \
		> build/metal_patch_case/no_retry.log 2>&1
	@while read -r line; do grep -qF "$$line" build/metal_patch_case/no_retry.log \
		|| { echo "no retry: '$$line' not reported"; exit 1; }; done < $(METAL_PATCH_CASE)/no_retry.expected
	@echo "final proof failing without a retry: caught"
	! python3 scripts/spare_assign.py --mapped $(METAL_PATCH_DIR)/patch_mapped.v --changes $(METAL_PATCH_DIR)/patch.json \
		--def build/hist_top/final.def --max-distance 150 --edits build/metal_patch_case/edits.tcl \
		--report build/metal_patch_case/assign.rpt > build/metal_patch_case/reach_150.log 2>&1
	@while read -r line; do grep -qF "$$line" build/metal_patch_case/reach_150.log \
		|| { echo "reach 150 um: '$$line' not reported"; exit 1; }; done < $(METAL_PATCH_CASE)/reach_150.expected
	@echo "kind run out within 150 um: caught"

build/hist_top_unpatched/synth.stamp: FORCE $(UNPATCHED_DIR)/sources $(BOX_LIBS_hist_top) $(BOX_LEFS_hist_top)
	$(call stamp,$(RTL_hist_top_unpatched) $(SDC_SYNTH_hist_top) constraints/hist_top.sdc tools/synth.tcl $(BOX_LIBS_hist_top) $(BOX_LEFS_hist_top),hist_top)

# ECO steps
# The changed registers' input cones are taken from the patched synthesis and
# built into the top's routed database. Only the new cells are placed,
# every other cell is held where it stands, and only the nets whose pins changed
# lose their wires before the router runs again. The top's own finish step then
# fills the rows and writes the layout, netlist and parasitics.
ECO_CONES := build/hist_top_eco/eco_cones.tcl

$(ECO_CONES): build/hist_top/synth.v build/hist_top_eco/synth.v scripts/eco_cones.py $(BOX_LIBS_hist_top)
	python3 scripts/eco_cones.py --frozen build/hist_top/synth.v --patched build/hist_top_eco/synth.v \
		$(foreach lib,$(STDCELL_SLOW) $(SRAM_SLOW) $(BOX_LIBS_hist_top),--lib $(lib)) --output $@ > build/hist_top_eco/eco_cones.log || { cat build/hist_top_eco/eco_cones.log; exit 1; }
	@cat build/hist_top_eco/eco_cones.log

build/hist_top_eco/eco_patch.stamp: build/hist_top/route.odb $(ECO_CONES) FORCE
	$(call stamp,$(filter-out FORCE,$^) eco/eco_patch.tcl $(FLOW_SHARED_hist_top),$(THREADS))

build/hist_top_eco/eco_patch.odb: build/hist_top_eco/eco_patch.stamp
	$(call eco_step,hist_top_eco,eco/eco_patch.tcl,eco_patch)

build/hist_top_eco/eco_place.stamp: build/hist_top_eco/eco_patch.odb FORCE
	$(call stamp,$< eco/eco_place.tcl $(FLOW_SHARED_hist_top),$(THREADS))

build/hist_top_eco/eco_place.odb: build/hist_top_eco/eco_place.stamp
	$(call eco_step,hist_top_eco,eco/eco_place.tcl,eco_place)

build/hist_top_eco/route.stamp: build/hist_top_eco/eco_place.odb FORCE
	$(call stamp,$< eco/eco_route.tcl $(FLOW_SHARED_hist_top) $(SDC_ALL_hist_top),$(THREADS) $(ROUTE_THREADS))

build/hist_top_eco/route.odb: build/hist_top_eco/route.stamp
	$(call eco_step,hist_top_eco,eco/eco_route.tcl,eco_route,ROUTE_THREADS=$(ROUTE_THREADS))

# The finish and the views are the top's own steps.
build/hist_top_eco/finish.stamp: build/hist_top_eco/route.odb build/hist_part/final.gds FORCE
	$(call stamp,$< flow/finish.tcl $(FLOW_SHARED_hist_top) $(SDC_ALL_hist_top) build/hist_part/final.gds,$(THREADS))

build/hist_top_eco/final.odb: build/hist_top_eco/finish.stamp
	$(call eco_step,hist_top_eco,flow/finish.tcl,finish)

# The cone search must refuse a patched netlist in which a register was renamed.
ECO_CONES_CASE := tests/cases/eco_cones/renamed_register

eco-cones-case: build/hist_top/synth.v build/hist_top_eco/synth.v scripts/eco_cones.py
	@mkdir -p build/eco_cones_case
	sed -f $(ECO_CONES_CASE).sed build/hist_top_eco/synth.v > build/eco_cones_case/patched.v
	! python3 scripts/eco_cones.py --frozen build/hist_top/synth.v --patched build/eco_cones_case/patched.v \
		$(foreach lib,$(STDCELL_SLOW) $(SRAM_SLOW) $(BOX_LIBS_hist_top),--lib $(lib)) --output build/eco_cones_case/cones.tcl \
		> build/eco_cones_case/renamed_register.log 2>&1
	@while read -r line; do grep -qF "$$line" build/eco_cones_case/renamed_register.log \
		|| { echo "renamed register: '$$line' not reported"; exit 1; }; done < $(ECO_CONES_CASE).expected
	@echo "renamed register: caught"

eco-route: build/hist_top_eco/route.odb
eco: build/hist_top_eco/final.odb

# Metal-only change of the routed top
# The edit list moves spare cells' pins, and loads onto spares, to other nets.
# The first step applies it to the 2.0 top's database and takes the wires off
# every net that loses a pin or is new. A net that only gains pins keeps its
# wires, and is tapped. The second step routes the other nets on Metal1 to
# Metal4 in a scratch session that holds every other net as special wiring,
# and a branch from each tapped net's kept wire nearest to its new pins; the
# router's report is judged after it. The splice puts the wires into the
# patched DEF, adding each branch to its net's kept wires, and the finish
# writes the layout, netlist and parasitics from that. The released layouts are only
# read, so they are hashed into the stamps but are no prerequisites, and
# make never rebuilds them from here. METAL_BUILD, a folder directly under
# build, and METAL_EDITS may point a test run elsewhere.
METAL_BUILD ?= build/hist_top_metal
METAL_START ?= build/hist_top/final.odb
METAL_EDITS ?= build/hist_top_metal/metal_edits.tcl
METAL_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

.PHONY: metal-eco metal-eco-case metal-route-loop metal-picture

$(METAL_BUILD)/metal_edit.stamp: $(METAL_EDITS) FORCE
	$(call stamp,$(METAL_START) $(METAL_EDITS) eco/metal_edit.tcl eco/metal_anchor.tcl $(FLOW_SHARED_hist_top),$(THREADS) $(METAL_HELD_FROM))

$(METAL_BUILD)/metal_edit.def: $(METAL_BUILD)/metal_edit.stamp
	$(call metal_step,$(METAL_BUILD),eco/metal_edit.tcl,metal_edit,METAL_START=$(METAL_START) METAL_EDITS=$(METAL_EDITS))

$(METAL_BUILD)/metal_route.stamp: $(METAL_BUILD)/metal_edit.def FORCE
	$(call stamp,$< $(METAL_BUILD)/metal_touched.txt $(METAL_BUILD)/metal_tapped.txt eco/metal_route.tcl \
		eco/metal_anchor.tcl scripts/route_markers.py scripts/def_geometry.py $(FLOW_SHARED_hist_top) $(PART_LEF),$(THREADS))

$(METAL_BUILD)/metal_route.def: $(METAL_BUILD)/metal_route.stamp
	rm -f $(METAL_BUILD)/metal_route_counted.rpt
	$(call metal_step,$(METAL_BUILD),eco/metal_route.tcl,metal_route)
	$(call route_markers,$(METAL_BUILD)) --output $(METAL_BUILD)/metal_route_counted.rpt || { rm -f $@; exit 1; }

# $1 routing step's folder
route_markers = python3 scripts/route_markers.py --report $1/metal_route_drc.rpt --taps $1/metal_taps.txt \
	--log $1/metal_route.log --def $1/metal_edit.def $(foreach lef,$(METAL_LEFS),--lef $(lef))

$(METAL_BUILD)/metal_splice.def: $(METAL_BUILD)/metal_route.def scripts/def_splice.py scripts/def_geometry.py
	python3 scripts/def_splice.py --patched $(METAL_BUILD)/metal_edit.def --scratch $< \
		--touched $(METAL_BUILD)/metal_touched.txt --tapped $(METAL_BUILD)/metal_tapped.txt --taps $(METAL_BUILD)/metal_taps.txt \
		$(foreach lef,$(METAL_LEFS),--lef $(lef)) --output $@ \
		> $(METAL_BUILD)/metal_splice.log 2>&1 || { cat $(METAL_BUILD)/metal_splice.log; exit 1; }
	@cat $(METAL_BUILD)/metal_splice.log

$(METAL_BUILD)/metal_finish.stamp: $(METAL_BUILD)/metal_splice.def FORCE
	$(call stamp,$< $(METAL_BUILD)/metal_start.tcl eco/metal_finish.tcl $(FLOW_SHARED_hist_top) $(SDC_ALL_hist_top) \
		$(PART_LEF) build/hist_part/final.gds,$(THREADS))

$(METAL_BUILD)/final.odb: $(METAL_BUILD)/metal_finish.stamp
	$(call metal_step,$(METAL_BUILD),eco/metal_finish.tcl,metal_finish)

metal-route-loop: $(SPARE_BLOCKED)
	@for attempt in 1 2 3 4 5; do \
		if $(MAKE) --no-print-directory $(METAL_BUILD)/metal_route.def; then exit 0; fi; \
		test -f $(METAL_BUILD)/metal_route_counted.rpt || exit 1; \
		python3 scripts/spare_blocked.py --report $(METAL_BUILD)/metal_route_counted.rpt --def build/hist_top/final.def \
			--lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --edits $(METAL_EDITS) > $(METAL_BUILD)/spare_blocked.new || exit 1; \
		cat $(METAL_BUILD)/spare_blocked.new >> $(SPARE_BLOCKED); echo "blocked spares:"; cat $(METAL_BUILD)/spare_blocked.new; \
	done; exit 1

metal-eco:
	$(MAKE) --no-print-directory metal-route-loop
	$(MAKE) --no-print-directory $(METAL_BUILD)/final.odb

# The views step reads a routed database and its extraction by corner under
# the route step's names.
$(METAL_BUILD)/route.odb: $(METAL_BUILD)/final.odb
	cp $(METAL_BUILD)/final.spef $(METAL_BUILD)/route.spef
	$(foreach corner,slow fast,cp $(METAL_BUILD)/final_$(corner).spef $(METAL_BUILD)/route_$(corner).spef$(newline))
	cp $< $@

# The edit step must refuse an edit that takes the wires off a net with wiring
# on a held layer, and the splice a net that the router took up to Metal5.
# The two-gate edit taps two nets: its route must pass the marker judgement,
# which must count the two markers of extra_markers.rpt, a short with another
# tapped net and a spacing marker at the end of an anchor wire, and the splice
# must fail with the anchor wires moved.
METAL_CASE := tests/cases/metal_eco
METAL_CASE_DIR ?= build/metal_eco_case
# The routing step's folder lies directly under build, as its flow settings
# want.
METAL_TAP_CASE_DIR ?= build/metal_eco_tap
# A small DEF pair: a branch to a pin of a cell whose name has brackets must
# splice, and the same branch with its via moved off the anchor must fail.
SPLICE_CASE := tests/cases/def_splice
# $1 scratch DEF, $2 output name
splice_case = python3 scripts/def_splice.py --patched $(SPLICE_CASE)/patched.def --scratch $1 \
	--touched $(SPLICE_CASE)/touched.txt --tapped $(SPLICE_CASE)/tapped.txt --taps $(SPLICE_CASE)/taps.txt \
	--lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --output $(METAL_TAP_CASE_DIR)/$2.def

metal-eco-case: eco/metal_edit.tcl eco/metal_route.tcl eco/metal_anchor.tcl scripts/def_splice.py scripts/route_markers.py scripts/def_geometry.py
	@rm -rf $(METAL_CASE_DIR) $(METAL_TAP_CASE_DIR) && mkdir -p $(METAL_CASE_DIR)/held_layer $(METAL_CASE_DIR)/routed_above
	! ( $(call metal_step,$(METAL_CASE_DIR)/held_layer,eco/metal_edit.tcl,metal_edit,METAL_START=$(METAL_START) \
		METAL_EDITS=$(METAL_CASE)/held_layer.tcl) ) > $(METAL_CASE_DIR)/held_layer/make.log 2>&1
	@while read -r line; do grep -qF "$$line" $(METAL_CASE_DIR)/held_layer/metal_edit.log \
		|| { echo "held layer: '$$line' not reported"; exit 1; }; done < $(METAL_CASE)/held_layer.expected
	@echo "edit taking the wires off a net on a held layer: caught"
	$(call metal_step,$(METAL_CASE_DIR)/routed_above,eco/metal_edit.tcl,metal_edit,METAL_START=$(METAL_START) \
		METAL_EDITS=$(METAL_CASE)/two_gates.tcl)
	sed -f $(METAL_CASE)/routed_above.sed $(METAL_CASE_DIR)/routed_above/metal_edit.def > $(METAL_CASE_DIR)/routed_above/metal_route.def
	echo eco_test_0 > $(METAL_CASE_DIR)/routed_above/touched.txt
	: > $(METAL_CASE_DIR)/routed_above/no_taps.txt
	! python3 scripts/def_splice.py --patched $(METAL_CASE_DIR)/routed_above/metal_edit.def \
		--scratch $(METAL_CASE_DIR)/routed_above/metal_route.def --touched $(METAL_CASE_DIR)/routed_above/touched.txt \
		--tapped $(METAL_CASE_DIR)/routed_above/no_taps.txt --taps $(METAL_CASE_DIR)/routed_above/no_taps.txt \
		$(foreach lef,$(METAL_LEFS),--lef $(lef)) --output $(METAL_CASE_DIR)/routed_above/metal_splice.def \
		> $(METAL_CASE_DIR)/routed_above/splice.log 2>&1
	@while read -r line; do grep -qF "$$line" $(METAL_CASE_DIR)/routed_above/splice.log \
		|| { echo "routed above Metal4: '$$line' not reported"; exit 1; }; done < $(METAL_CASE)/routed_above.expected
	@echo "touched net routed on Metal5: caught"
	@mkdir -p $(METAL_TAP_CASE_DIR)
	cp $(foreach file,metal_edit.def metal_touched.txt metal_tapped.txt,$(METAL_CASE_DIR)/routed_above/$(file)) \
		$(METAL_TAP_CASE_DIR)/
	$(call metal_step,$(METAL_TAP_CASE_DIR),eco/metal_route.tcl,metal_route)
	$(call route_markers,$(METAL_TAP_CASE_DIR)) --output $(METAL_TAP_CASE_DIR)/metal_route_counted.rpt
	cat $(METAL_TAP_CASE_DIR)/metal_route_drc.rpt $(METAL_CASE)/extra_markers.rpt > $(METAL_TAP_CASE_DIR)/extra_drc.rpt
	awk -f $(METAL_CASE)/extra_markers.awk $(METAL_TAP_CASE_DIR)/metal_route.log > $(METAL_TAP_CASE_DIR)/extra_route.log
	! python3 scripts/route_markers.py --report $(METAL_TAP_CASE_DIR)/extra_drc.rpt --taps $(METAL_TAP_CASE_DIR)/metal_taps.txt \
		--log $(METAL_TAP_CASE_DIR)/extra_route.log --def $(METAL_TAP_CASE_DIR)/metal_edit.def $(foreach lef,$(METAL_LEFS),--lef $(lef)) \
		--output $(METAL_TAP_CASE_DIR)/extra_counted.rpt > $(METAL_TAP_CASE_DIR)/markers.log 2>&1
	@while read -r line; do grep -qF "$$line" $(METAL_TAP_CASE_DIR)/markers.log \
		|| { echo "markers off the anchors: '$$line' not reported"; exit 1; }; done < $(METAL_CASE)/extra_markers.expected
	@echo "markers at an anchor of another net and of another kind: caught"
	awk -f $(METAL_CASE)/shifted_anchors.awk $(METAL_TAP_CASE_DIR)/metal_taps.txt > $(METAL_TAP_CASE_DIR)/shifted_taps.txt
	! python3 scripts/def_splice.py --patched $(METAL_TAP_CASE_DIR)/metal_edit.def \
		--scratch $(METAL_TAP_CASE_DIR)/metal_route.def --touched $(METAL_TAP_CASE_DIR)/metal_touched.txt \
		--tapped $(METAL_TAP_CASE_DIR)/metal_tapped.txt --taps $(METAL_TAP_CASE_DIR)/shifted_taps.txt \
		$(foreach lef,$(METAL_LEFS),--lef $(lef)) --output $(METAL_TAP_CASE_DIR)/metal_splice.def \
		> $(METAL_TAP_CASE_DIR)/splice.log 2>&1
	@while read -r line; do grep -qF "$$line" $(METAL_TAP_CASE_DIR)/splice.log \
		|| { echo "shifted anchors: '$$line' not reported"; exit 1; }; done < $(METAL_CASE)/shifted_splice.expected
	$(call splice_case,$(SPLICE_CASE)/scratch.def,bracketed)
	@grep -qF 'NEW Metal3 ( 1000 5000 ) ( 6000 * )' $(METAL_TAP_CASE_DIR)/bracketed.def \
		|| { echo "bracketed names: the branch is not spliced"; exit 1; }
	@echo "branch to a pin whose cell name has brackets: spliced"
	sed -f $(SPLICE_CASE)/off_anchor.sed $(SPLICE_CASE)/scratch.def > $(METAL_TAP_CASE_DIR)/off_anchor_scratch.def
	! $(call splice_case,$(METAL_TAP_CASE_DIR)/off_anchor_scratch.def,off_anchor) > $(METAL_TAP_CASE_DIR)/off_anchor.log 2>&1
	@while read -r line; do grep -qF "$$line" $(METAL_TAP_CASE_DIR)/off_anchor.log \
		|| { echo "branch off its anchor: '$$line' not reported"; exit 1; }; done < $(SPLICE_CASE)/off_anchor.expected
	@echo "branch off its anchor wire: caught"

# Reset-order runs of the testbench
# They run on the RTL and testbench of CHECK_TOP, outside the sign-off bench
# list, which has no room for them. The first of them must fail on that RTL
# without release 1.2's reset clear, whose view handshake stays unknown after
# a reset of 4 core cycles.
RESET_RUNS := reset_orders reset_alone
RESET_BENCH_CASE := tests/cases/reset_clear/reset_orders
RESET_BENCH_DIR := build/reset_bench/$(CHECK_TOP)

# $1 folder of rtl/ and tb/, $2 run, $3 log
reset_run = sed -e 's\#^-y rtl$$\#-y $1/rtl\#' -e 's\#^rtl/\#$1/rtl/\#' -e 's\#^tb/\#$1/tb/\#' $1/tb/files.f > $3.f \
	&& $(SIMULATE_NETLIST) -f $3.f --top hist_tb +test=$2 > $3 2>&1

$(RESET_BENCH_DIR)/%.pass: $(CHECK_SOURCES_DEPS)
	@mkdir -p $(@D)
	$(call reset_run,$(CHECK_SOURCES),$*,$(@D)/$*.log) || { tail -20 $(@D)/$*.log; exit 1; }
	@tail -1 $(@D)/$*.log | grep -q '^BENCH PASS' || { tail -20 $(@D)/$*.log; exit 1; }
	@echo "$*: BENCH PASS on $(CHECK_SOURCES)/rtl"
	@touch $@

reset-bench: $(foreach run,$(RESET_RUNS),$(RESET_BENCH_DIR)/$(run).pass)

reset-bench-case: $(CHECK_SOURCES_STAMP)
	@rm -rf $(RESET_BENCH_DIR)/case && mkdir -p $(RESET_BENCH_DIR)/case
	cp -r $(CHECK_SOURCES)/rtl $(CHECK_SOURCES)/tb $(RESET_BENCH_DIR)/case/
	patch -s -p1 -d $(RESET_BENCH_DIR)/case < $(UNPATCHED_PATCH)
	! { $(call reset_run,$(RESET_BENCH_DIR)/case,reset_orders,$(RESET_BENCH_DIR)/case/unpatched_rtl.log); }
	@while read -r line; do grep -qF "$$line" $(RESET_BENCH_DIR)/case/unpatched_rtl.log \
		|| { echo "unpatched RTL: '$$line' not reported"; exit 1; }; done < $(RESET_BENCH_CASE).expected
	@echo "RTL of $(CHECK_TOP) without the reset clear under a reset of 4 core cycles: caught"

# Hand-off set of the top
# The top's abstract, timing views and constraints are written like the
# partition's, and go out with the layout, netlists and parasitics of both
# levels.
TOP_VIEWS_DIR := $(TOP_DIR)/views
TOP_VIEW_FILES := $(TOP_VIEWS_DIR)/hist_top.lef $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS_DIR)/hist_top_$(corner).lib) \
	$(foreach mode,$(MODES_hist_top),$(TOP_VIEWS_DIR)/hist_top_$(mode).sdc)
HANDOFF_DIR := build/handoff/hist_top
CHAIN_MAP_DIR := build/chain_map

# The views of the ECO'd top come from its own database, with the top's settings.
top_step = $(if $(FLOW_LEVEL_$(CHECK_TOP)),$(call eco_step,$(CHECK_TOP),flow/$1.tcl,$2,$3),$(call layout_step,hist_top,$1,$2,$3))

$(TOP_DIR)/views.stamp: $(TOP_DIR)/route.odb FORCE
	$(call stamp,$< flow/views.tcl $(FLOW_SHARED_hist_top) constraints/hist_top_views.sdc $(SDC_ALL_hist_top),$(VIEW_CORNERS))

$(TOP_VIEW_FILES) &: $(TOP_DIR)/views.stamp
	@mkdir -p $(TOP_VIEWS_DIR)
	$(call top_step,views,views_lef,VIEW=lef)
	$(call top_step,views,views_sdc,VIEW=sdc)
	$(foreach corner,$(VIEW_CORNERS),$(call top_step,views,views_$(corner),VIEW=$(corner) SDC_VIEWS=constraints/hist_top_views.sdc)$(newline))

# The set also carries the partition's layout and abstract, which the top's GDS
# and LVS refer to, the scan chain map with its cell order, written from the
# final layouts, and the list of masks that differ from the released 2.0 top.
# The check must pass before the set counts as written.
HANDOFF_ORDER := hist_top_scan_order.tsv
# Masks that a revision may change against MASK_BASE: Metal1 to Metal4 and
# Via1 to Via3, for the metal-revised top too.
HANDOFF_MASKS_hist_top := Metal1,Metal2,Metal3,Metal4,Via1,Via2,Via3
HANDOFF_MASKS_hist_top_metal := $(HANDOFF_MASKS_hist_top)
MASK_BASE ?= build/hist_top/final.gds

HANDOFF_BUILD_hist_part := build/hist_part
HANDOFF_BUILD_hist_top := $(TOP_DIR)

handoff: $(TOP_DIR)/final.odb build/hist_part/final.odb $(PART_LEF) $(TOP_VIEW_FILES) $(CHAIN_MAP_DIR)/chain_map.rst \
		$(CHAIN_MAP_DIR)/$(HANDOFF_ORDER) scripts/check_handoff.py scripts/spare_map.py scripts/mask_changes.py
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	$(foreach level,$(LEVELS),cp $(HANDOFF_BUILD_$(level))/final.gds $(HANDOFF_DIR)/$(level).gds$(newline))
	cp $(PART_LEF) $(TOP_VIEW_FILES) $(HANDOFF_DIR)/
	$(foreach level,$(LEVELS),cp $(HANDOFF_BUILD_$(level))/final.v $(HANDOFF_DIR)/$(level).v$(newline))
	$(foreach level,$(LEVELS),$(foreach corner,slow fast,cp $(HANDOFF_BUILD_$(level))/final_$(corner).spef $(HANDOFF_DIR)/$(level)_$(corner).spef$(newline)))
	cp $(CHAIN_MAP_DIR)/chain_map.rst $(CHAIN_MAP_DIR)/$(HANDOFF_ORDER) $(HANDOFF_DIR)/
	python3 scripts/spare_map.py --part-def build/hist_part/final.def --top-def $(TOP_DIR)/final.def --output-dir $(HANDOFF_DIR)
	$(PYTHON_EXE) scripts/mask_changes.py $(MASK_BASE) $(TOP_DIR)/final.gds --top hist_top --threads $(THREADS) \
		--output $(HANDOFF_DIR)/mask_changes.tsv
	cd $(HANDOFF_DIR) && sha256sum * > SHA256SUMS
	$(PYTHON_EXE) scripts/check_handoff.py $(HANDOFF_DIR) --doc-chain-map doc/chain_map.rst \
		--allowed-masks $(HANDOFF_MASKS_$(CHECK_TOP))
	@echo "hand-off set in $(HANDOFF_DIR)"

# The check must fail on small sets with one fault each: a file missing, a pin
# renamed, spare maps that disagree with the netlist, a mask list with Metal5
# changed and a spare map without its used column.
HANDOFF_CASE := tests/cases/handoff
HANDOFF_CASES := missing_file renamed_pin untied_spare tied_clock open_input metal5_changed no_used_column unmarked_use \
	stale_masks

handoff-case: scripts/check_handoff.py $(HANDOFF_CASE)/make_set.py
	@rm -rf build/handoff_case && mkdir -p build/handoff_case
	$(PYTHON_EXE) $(HANDOFF_CASE)/make_set.py build/handoff_case/good
	$(PYTHON_EXE) scripts/check_handoff.py build/handoff_case/good > build/handoff_case/good.log 2>&1 \
		|| { cat build/handoff_case/good.log; exit 1; }
	@for case in $(HANDOFF_CASES); do \
		$(PYTHON_EXE) $(HANDOFF_CASE)/make_set.py build/handoff_case/$$case $$(cat $(HANDOFF_CASE)/$$case.args) || exit 1; \
		if $(PYTHON_EXE) scripts/check_handoff.py build/handoff_case/$$case > build/handoff_case/$$case.log 2>&1; then \
			echo "$$case: passed"; exit 1; fi; \
		while read -r line; do grep -qF "$$line" build/handoff_case/$$case.log \
			|| { echo "$$case: '$$line' not reported"; exit 1; }; done < $(HANDOFF_CASE)/$$case.expected; \
		echo "$$case: caught"; done

# The mask list must show exactly the changed masks of small GDS pairs, a moved
# cell instance among them, and must stop on an unknown layer and a cut file.
MASK_CASE := tests/cases/mask_changes

mask-changes-case: scripts/mask_changes.py $(MASK_CASE)/make_cases.py
	@rm -rf build/mask_changes_case && mkdir -p build/mask_changes_case
	$(PYTHON_EXE) $(MASK_CASE)/make_cases.py build/mask_changes_case
	@for case in unchanged metal_edit moved_instance new_layer; do \
		$(PYTHON_EXE) scripts/mask_changes.py build/mask_changes_case/base.gds build/mask_changes_case/$$case.gds \
			--threads $(THREADS) --output build/mask_changes_case/$$case.tsv > build/mask_changes_case/$$case.log 2>&1 \
			|| { cat build/mask_changes_case/$$case.log; exit 1; }; \
		grep '^mask changes: changed' build/mask_changes_case/$$case.log | diff - $(MASK_CASE)/$$case.expected \
			|| { echo "$$case: other layers reported"; exit 1; }; \
		echo "$$case: as expected"; done
	@for case in unknown_layer truncated; do \
		if $(PYTHON_EXE) scripts/mask_changes.py build/mask_changes_case/base.gds build/mask_changes_case/$$case.gds \
			--output build/mask_changes_case/$$case.tsv > build/mask_changes_case/$$case.log 2>&1; then \
			echo "$$case: passed"; exit 1; fi; \
		while read -r line; do grep -qF "$$line" build/mask_changes_case/$$case.log \
			|| { echo "$$case: '$$line' not reported"; exit 1; }; done < $(MASK_CASE)/$$case.expected; \
		echo "$$case: caught"; done

# Constraints and taps on the placed layout
early: build/$(LEVEL)/$(LAST_STEP_$(LEVEL)).odb $(VIEWS_$(LEVEL))
	$(SIGNOFF) run $(CONFIG_$(LEVEL)) --early build/$(LEVEL)/$(LAST_STEP_$(LEVEL)).def -j $(THREADS) --out build/signoff_early/$(LEVEL)

# Picture of a level's last layout, for the documents
# Pin sides and positions of the routed top, for chip integration
doc/pins.rst: $(TOP_DIR)/final.def scripts/pin_table.py
	python3 scripts/pin_table.py --def $< --level hist_top > $@.tmp && mv $@.tmp $@

pins: doc/pins.rst

picture: build/$(LEVEL)/$(LAST_STEP_$(LEVEL)).odb scripts/layout_picture.tcl
	env LEVEL=$(LEVEL) BUILD_DIR=build/$(LEVEL) DEF=build/$(LEVEL)/$(LAST_STEP_$(LEVEL)).def PNG=doc/images/$(LEVEL).png QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init -no_splash scripts/layout_picture.tcl > build/$(LEVEL)/picture.log 2>&1 \
		|| { tail -20 build/$(LEVEL)/picture.log; exit 1; }

# Picture of the metal-only change: its rerouted nets, branches and spares
# over the partitions' and code tables' outlines (runs/metal_2_2_change.png)
METAL_PICTURE_LEFS := $(METAL_LEFS) $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(PART_LEF)

metal-picture: $(METAL_BUILD)/final.odb scripts/change_picture.py scripts/def_geometry.py
	$(PYTHON_EXE) scripts/change_picture.py --def $(METAL_BUILD)/final.def --scratch $(METAL_BUILD)/metal_route.def \
		--edits $(METAL_EDITS) $(foreach lef,$(METAL_PICTURE_LEFS),--lef $(lef)) --width 900 --output runs/metal_2_2_change.png

# Wires across the spine, by what they join, at a height of CUT um
# The count goes by pin positions, so it also runs on a placed or globally
# routed layout (CROSSINGS_STEP=global_route).
CUT ?= 900
CROSSINGS_STEP ?= $(LAST_STEP_hist_top)

spine-crossings: build/hist_top/$(CROSSINGS_STEP).odb scripts/spine_crossings.tcl
	env DATABASE=$< CUT=$(CUT) $(LAYOUT_SESSION) scripts/spine_crossings.tcl 2>&1 | grep -v '^\[\|generated-by'

# Floorplan and scan targets
# The top's chains are traced through the partition's layout.
# The metal-only top is judged with the top's settings, against the start of
# the 2.0 top.
PART_DEF_hist_top := build/hist_part/$(LAST_STEP_hist_part).def
PART_DEF_hist_top_metal := $(PART_DEF_hist_top)

check-floorplan: build/$(LEVEL)/$(LAST_STEP_$(LEVEL)).odb
	python3 scripts/check_floorplan.py --level $(call flow_level,$(LEVEL)) --def build/$(LEVEL)/$(LAST_STEP_$(LEVEL)).def \
		--start build/$(call flow_level,$(LEVEL))/scan_swap.def $(if $(PART_DEF_$(LEVEL)),--part-def $(PART_DEF_$(LEVEL)))

# The grid rule must fail on the spine's west strip as release 1.2 built it,
# and pass once its rails are carried to the outer straps. It must also fail
# where a carried stack goes on to TopMetal2 under a VDD strap.
GRID_CASE := tests/cases/check_floorplan/spine_grid

check-floorplan-case: $(PART_LEF)
	@rm -rf build/spine_grid_case && mkdir -p build/spine_grid_case
	python3 $(GRID_CASE)/make_case.py build/spine_grid_case
	python3 scripts/check_floorplan.py --level hist_top --only grid --def build/spine_grid_case/mended.def
	! python3 scripts/check_floorplan.py --level hist_top --only grid --def build/spine_grid_case/bad.def \
		> build/spine_grid_case/bad.log 2>&1
	@while read -r line; do grep -qF "$$line" build/spine_grid_case/bad.log \
		|| { echo "1.2 spine grid: '$$line' not reported"; exit 1; }; done < $(GRID_CASE)/bad.expected
	@echo "1.2 spine grid: caught"
	! python3 scripts/check_floorplan.py --level hist_top --only grid --def build/spine_grid_case/carried_top_via.def \
		> build/spine_grid_case/carried_top_via.log 2>&1
	@while read -r line; do grep -qF "$$line" build/spine_grid_case/carried_top_via.log \
		|| { echo "2.0 carried TopVia2: '$$line' not reported"; exit 1; }; done < $(GRID_CASE)/carried_top_via.expected
	@echo "2.0 carried TopVia2: caught"

# Spare cells of a level: the count by kind, the area and the distance from
# every logic cell to the nearest group
check-spares: build/$(LEVEL)/$(LAST_STEP_$(LEVEL)).odb scripts/check_spares.py
	python3 scripts/check_spares.py --level $(call flow_level,$(LEVEL)) --def build/$(LEVEL)/$(LAST_STEP_$(LEVEL)).def \
		$(if $(FLOW_LEVEL_$(LEVEL)),--start build/$(FLOW_LEVEL_$(LEVEL))/final.def)

# The check must fail where a group is missing and where a spare input is open.
SPARES_CASE := tests/cases/spares

SPARES_CASES := missing_group open_input crowded_tie scan_flop driven_output low_share unclocked_flop dangling_output \
	half_freed moved_spare all_used

spares-case: scripts/check_spares.py $(SPARES_CASE)/make_cases.py $(SPARES_CASE)/settings.tcl
	@rm -rf build/spares_case && mkdir -p build/spares_case
	python3 $(SPARES_CASE)/make_cases.py build/spares_case
	python3 scripts/check_spares.py --level hist_part --def build/spares_case/good.def --settings $(SPARES_CASE)/settings.tcl \
		> build/spares_case/good.log 2>&1 || { cat build/spares_case/good.log; exit 1; }
	@for case in $(SPARES_CASES); do \
		if python3 scripts/check_spares.py --level hist_part --def build/spares_case/$$case.def \
			$$(test $$case != moved_spare || echo --start build/spares_case/good.def) \
			--settings $(SPARES_CASE)/settings.tcl > build/spares_case/$$case.log 2>&1; then \
			echo "$$case: passed"; exit 1; fi; \
		while read -r line; do grep -qxF "$$line" build/spares_case/$$case.log \
			|| { echo "$$case: '$$line' not reported"; exit 1; }; done < $(SPARES_CASE)/$$case.expected; \
		echo "$$case: caught"; done

# Scan chain map and shift simulation
# The map is written from the placed layouts. The simulation flushes a pattern
# through every chain of a level's placed netlist and compares each scan output
# after the chain's length, which it takes from the map.
SCAN_CHAINS_hist_part := 6
SCAN_CHAINS_hist_top := 24
SCAN_CHAINS_hist_top_metal := 24
SCAN_LEVELS_hist_part := hist_part
SCAN_LEVELS_hist_top := hist_part hist_top
SCAN_DEFS_hist_part := --part-def build/hist_part/$(LAST_STEP_hist_part).def
SCAN_DEFS_hist_top := $(SCAN_DEFS_hist_part) --top-def build/hist_top/$(LAST_STEP_hist_top).def
SCAN_LEVELS_hist_top_metal := hist_part hist_top_metal
SCAN_DEFS_hist_top_metal := $(SCAN_DEFS_hist_part) --top-def build/hist_top_metal/final.def
SCAN_CASE := tests/cases/scan_shift/swapped_links

$(CHAIN_MAP_DIR)/%.lengths $(CHAIN_MAP_DIR)/%.order: $$(foreach level,$$(SCAN_LEVELS_$$*),build/$$(level)/$$(LAST_STEP_$$(level)).odb) \
		scripts/chain_map.py scripts/check_floorplan.py
	@mkdir -p $(CHAIN_MAP_DIR)
	python3 scripts/chain_map.py $(SCAN_DEFS_$*) --lengths $(call flow_level,$*) $(CHAIN_MAP_DIR)/$*.lengths --order $(CHAIN_MAP_DIR)/$*.order

$(CHAIN_MAP_DIR)/chain_map.rst $(CHAIN_MAP_DIR)/$(HANDOFF_ORDER) &: build/hist_part/$(LAST_STEP_hist_part).odb \
		$(TOP_DIR)/final.odb scripts/chain_map.py scripts/check_floorplan.py
	@mkdir -p $(CHAIN_MAP_DIR)
	python3 scripts/chain_map.py $(SCAN_DEFS_$(CHECK_TOP)) --output $(CHAIN_MAP_DIR)/chain_map.rst --order $(CHAIN_MAP_DIR)/$(HANDOFF_ORDER)

doc/chain_map.rst: $(CHAIN_MAP_DIR)/chain_map.rst
	cp $< $@

chain-map: doc/chain_map.rst

build/scan_shift/%.pass: $(CHAIN_MAP_DIR)/%.lengths tests/scan_shift/files.f tests/scan_shift/scan_shift_tb.sv \
		tests/scan_shift/$$(call flow_level,$$*)_dut.sv
	@mkdir -p $(@D)
	$(SIMULATE_NETLIST) -f tests/scan_shift/files.f $(foreach level,$(SCAN_LEVELS_$*),build/$(level)/$(LAST_STEP_$(level)).v) \
		tests/scan_shift/$(call flow_level,$*)_dut.sv --top scan_shift_tb -GCHAINS=$(SCAN_CHAINS_$*) +lengths=$< \
		> build/scan_shift/$*.log 2>&1 || { tail -20 build/scan_shift/$*.log; exit 1; }
	@grep -h 'SCAN SHIFT' build/scan_shift/$*.log
	@touch $@

scan-shift: build/scan_shift/$(LEVEL).pass

# The shift check must fail on a netlist with two links of one chain swapped.
scan-shift-case: $(CHAIN_MAP_DIR)/hist_part.lengths
	@mkdir -p build/scan_shift
	python3 tests/scan_shift/swap_links.py --netlist build/hist_part/$(LAST_STEP_hist_part).v \
		--order $(CHAIN_MAP_DIR)/hist_part.order $$(cat $(SCAN_CASE).args) --output build/scan_shift/swapped_links.v
	! $(SIMULATE_NETLIST) -f tests/scan_shift/files.f build/scan_shift/swapped_links.v tests/scan_shift/hist_part_dut.sv \
		--top scan_shift_tb -GCHAINS=6 +lengths=$< > build/scan_shift/swapped_links.log 2>&1
	@while read -r line; do grep -qF "$$line" build/scan_shift/swapped_links.log \
		|| { echo "swapped links: '$$line' not reported"; exit 1; }; done < $(SCAN_CASE).expected
	@echo "swapped links: caught"

# A step's failed check passes only where the level's item stands open.
RECORD_CASE := tests/cases/run_record

# Stricter antenna check of the top's layout
# The kit's deck counts a diode that only a higher metal joins, which hides
# nets across a partition's edge. This one takes each metal as it is etched.
strict-antenna: $(TOP_DIR)/final.odb scripts/strict_antenna.py
	python3 scripts/strict_antenna.py --gds $(TOP_DIR)/final.gds --top hist_top \
		--out build/strict_antenna --threads $(THREADS)

strict-antenna-case: scripts/strict_antenna.py tests/cases/strict_antenna/make_cases.py
	@mkdir -p build/strict_antenna_case
	$(PYTHON_EXE) tests/cases/strict_antenna/make_cases.py build/strict_antenna_case
	python3 scripts/strict_antenna.py --gds build/strict_antenna_case/good.gds --top antenna_case \
		--out build/strict_antenna_case/good
	! python3 scripts/strict_antenna.py --gds build/strict_antenna_case/bad.gds --top antenna_case \
		--out build/strict_antenna_case/bad
	@echo "diode joined only above Metal1: caught"

run-record-case:
	python3 tools/run_record.py $(RECORD_CASE)/route_violations.json routed route_violations \
		--level hist_top --pending $(RECORD_CASE)/routing_listed.pending
	! python3 tools/run_record.py $(RECORD_CASE)/route_violations.json routed route_violations \
		--level hist_top --pending $(RECORD_CASE)/routing_unlisted.pending
	@echo "unlisted router violations: caught"

# Whole sign-off, outside CI
# Every level is built as far as it goes, the partition first, and then the
# sign-off command runs on each, one at a time, followed by the project's own
# checks. A failure here is the next piece of work.
SIGNOFF_THREADS ?= 12
# SIGNOFF_RECORD=--record writes the runs' figures to runs/signoff.csv.
SIGNOFF_RECORD ?=
# SIGNOFF_RELEASE=--release adds the release bars, under which nothing may be open.
SIGNOFF_RELEASE ?=

# Release 2.2: the 2.0 partition and top are rebuilt from the locked scripts,
# the metal-only change is made on the top, and the partition and the changed
# top are signed off. The own checks take the changed top, and run ahead of
# its sign-off, whose verdict ends the run.
signoff:
	$(MAKE) LEVEL=hist_part finish views
	$(MAKE) LEVEL=hist_top finish
	$(MAKE) metal-eco
	$(SIGNOFF) run $(CONFIG_hist_part) -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) --out build/signoff/hist_part
	$(MAKE) LEVEL=hist_part check-floorplan check-spares scan-shift
	$(MAKE) LEVEL=hist_top_metal check-floorplan check-spares scan-shift
	$(MAKE) metal-bench metal-bench-case metal-patch-case metal-eco-case
	$(MAKE) METAL_BENCH_TOP=build/hist_top_metal/final.v metal-bench-case
	$(MAKE) CHECK_TOP=hist_top_metal four-state four-state-case
	$(MAKE) CHECK_TOP=hist_top_metal FOUR_STATE=netlist four-state
	$(MAKE) CHECK_TOP=hist_top_metal netlist-sim netlist-sim-case netlist-reset-case
	$(MAKE) CHECK_TOP=hist_top_metal NETLIST_START=random netlist-sim
	$(MAKE) CHECK_TOP=hist_top_metal reset-bench reset-bench-case
	$(MAKE) CHECK_TOP=hist_top_metal flat-timing
	$(MAKE) CHECK_TOP=hist_top_metal strict-antenna
	$(MAKE) CHECK_TOP=hist_top_metal handoff
	$(SIGNOFF) run $(CONFIG_hist_top_metal) -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) --out build/signoff/hist_top_metal

# Testbench on the RTL
bench:
	$(SIGNOFF) run $(CONFIG_$(LEVEL)) --only bench -j $(THREADS) --out build/signoff_bench/$(LEVEL)

# Equivalence of the last netlist with the RTL
build/%/eq/net.v: build/%/$$(LAST_STEP_$$*).odb
	$(call equivalence_netlist,$*,$(LAST_STEP_$*))

build/%/eq.stamp: build/%/eq/net.v FORCE
	$(call stamp,$< $(RTL_$*),$(TOP_$*))

build/%/eq/pass: build/%/eq.stamp
	$(call equivalence_check,$*)
	@touch $@

equivalence: build/$(LEVEL)/eq/pass

# Protocol models, outside CI
# A model must finish within five minutes, or it is cut down.
MODELS := $(wildcard model/*.m)

model: $(MODELS:model/%.m=build/model/%.pass)

build/model/%.pass: model/%.m
	@mkdir -p build/model
	rumur --threads $(THREADS) --output build/model/$*.c $<
	cc -std=c11 -O2 -mcx16 -pthread -o build/model/$* build/model/$*.c -latomic
	timeout 300 build/model/$* > build/model/$*.log 2>&1 || { tail -5 build/model/$*.log; exit 1; }
	@sed -n '/^Status:/,$$p' build/model/$*.log | grep -v '^\s*$$'
	@touch $@

# Four-state simulation through the resets
# It runs on the RTL of CHECK_TOP, or with FOUR_STATE=netlist on the last
# netlists of the partition and of CHECK_TOP.
FOUR_STATE ?= rtl
FOUR_STATE_DIR := build/four_state/$(CHECK_TOP)
FOUR_STATE_DESIGN_rtl := $(RTL_$(CHECK_TOP))
FOUR_STATE_DESIGN_netlist := build/hist_part/$(LAST_STEP_hist_part).v $(TOP_DIR)/final.v
FOUR_STATE_DEPS_rtl := $(CHECK_SOURCES_DEPS)
FOUR_STATE_DEPS_netlist := build/hist_part/$(LAST_STEP_hist_part).odb $(TOP_DIR)/final.odb
FOUR_STATE_CASE := tests/cases/four_state/readout_valid_no_reset

$(FOUR_STATE_DIR)/%.pass: $$(FOUR_STATE_DEPS_$$*) tests/four_state/files.f tests/four_state/four_state_tb.sv
	@mkdir -p $(@D)
	$(SIMULATE_NETLIST) -f tests/four_state/files.f $(FOUR_STATE_DESIGN_$*) --top four_state_tb \
		> $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }
	@grep -h 'FOUR STATE' $(@D)/$*.log
	@touch $@

four-state: $(FOUR_STATE_DIR)/$(FOUR_STATE).pass

# The check must fail on the RTL of CHECK_TOP with the readout valid flop's
# reset taken out.
four-state-case: $(CHECK_SOURCES_STAMP)
	@rm -rf $(FOUR_STATE_DIR)/case && mkdir -p $(FOUR_STATE_DIR)/case
	cp -r $(CHECK_SOURCES)/rtl $(FOUR_STATE_DIR)/case/
	patch -s -p1 -d $(FOUR_STATE_DIR)/case < $(FOUR_STATE_CASE).patch
	! $(SIMULATE_NETLIST) -f tests/four_state/files.f $(addprefix $(FOUR_STATE_DIR)/case/,$(RTL_hist_top)) \
		--top four_state_tb > $(FOUR_STATE_DIR)/case.log 2>&1
	@while read -r line; do grep -qF "$$line" $(FOUR_STATE_DIR)/case.log \
		|| { echo "readout valid without reset: '$$line' not reported"; exit 1; }; done < $(FOUR_STATE_CASE).expected
	@echo "readout valid without reset in the RTL of $(CHECK_TOP): caught"

# Wait states of code-table accesses
# A probe counts the pclk cycles without PREADY of every access to the code
# table's data words in each run of the RTL testbench. A run that fails or
# sees no such access makes the target fail.
WAIT_RUNS := apb_code backpressure bist_refuse bist_tap bursts crossings long_period range_edges \
	readout resets workload

apb-waits:
	@mkdir -p build/apb_waits
	@for run in $(WAIT_RUNS); do \
		$(SIMULATE_NETLIST) -f tb/files.f tests/apb_waits/wait_probe.sv --top hist_tb --top wait_probe \
			+test=$$run > build/apb_waits/$$run.log 2>&1; \
		grep -q '^BENCH PASS' build/apb_waits/$$run.log || { echo "$$run: no BENCH PASS"; exit 1; }; \
		line=$$(grep '^CODE TABLE WAITS' build/apb_waits/$$run.log); echo "$$run: $$line"; \
		case "$$line" in *" 0 accesses"*|"") echo "$$run: no code-table access seen"; exit 1;; esac; \
	done
	@cat build/apb_waits/*.log | awk '/^CODE TABLE WAITS/ {n += $$4; if (lo == "" || $$6 < lo) lo = $$6; if ($$8 > hi) hi = $$8} \
		END {printf "FIGURE code_table_accesses %d\nFIGURE code_table_wait_states %d to %d\n", n, lo, hi}'

# Simulation of the whole final netlist
# The top's final netlist runs with the partition's, not its RTL, and with the
# SRAM models, driven only at the pins of hist_top. NETLIST_BUILD may name
# another build folder, and NETLIST_START=random draws every flop and SRAM
# word at random instead of starting from X. The partition's GDS must be the
# one that the top's last step took in, so both netlists come from one build.
NETLIST_BUILD ?= build
NETLIST_START ?= x
NETLIST_SEED ?= 1
NETLIST_RUNS ?= bist_tap bist_faults bist_apb tap
NETLIST_SIM_TIMEOUT ?= 3600
NETLIST_FILES := $(NETLIST_BUILD)/hist_part/$(LAST_STEP_hist_part).v $(NETLIST_BUILD)/$(CHECK_TOP)/final.v
NETLIST_DEPS := $(NETLIST_BUILD)/hist_part/$(LAST_STEP_hist_part).odb $(NETLIST_BUILD)/$(CHECK_TOP)/final.odb
# The bench holds its resets for the specification's 4 core cycles.
# The metal-revised top answers its own IDCODE, which the patched reference
# package gives.
NETLIST_TB_hist_top_metal := $(METAL_DIR)/tb
NETLIST_TB := $(or $(NETLIST_TB_$(CHECK_TOP)),tb)
NETLIST_FILELIST := $(if $(NETLIST_TB_$(CHECK_TOP)),build/netlist_sim/files_$(CHECK_TOP).f,tests/netlist_sim/files.f)
NETLIST_BENCH := $(NETLIST_FILELIST) tests/netlist_sim/netlist_tb.sv $(NETLIST_TB)/hist_ref_pkg.sv $(wildcard tb/models/*.sv)

build/netlist_sim/files_%.f: tests/netlist_sim/files.f $(METAL_DIR)/sources
	@mkdir -p $(@D)
	sed 's|^tb/hist_ref_pkg.sv$$|$(NETLIST_TB_$*)/hist_ref_pkg.sv|' $< > $@
NETLIST_CASE := tests/cases/netlist_sim/planted_faults
# The SRAM models plant their faults only in a run that names the bist_tap test.
NETLIST_ARGS_bist_faults := +test=bist_tap
NETLIST_ARGS_random := +start=random $(call random_start,$(TOP_hist_top),$(NETLIST_SEED))
NETLIST_ARGS_x := +start=x

# $1 run, $2 start, $3 log, $4 more arguments
define simulate_netlist
timeout $(NETLIST_SIM_TIMEOUT) $(SIMULATE_NETLIST) -f $(NETLIST_FILELIST) $(NETLIST_FILES) --top netlist_tb \
	+run=$1 $(NETLIST_ARGS_$2) $4 > $3 2>&1
endef

build/netlist_sim/inputs.stamp: $(NETLIST_DEPS) $(NETLIST_FILELIST) FORCE
	@test "$$(sha256sum < $(NETLIST_BUILD)/hist_part/final.gds | cut -d' ' -f1)" \
		= "$$(awk '$$2 == "build/hist_part/final.gds" {print $$1}' $(NETLIST_BUILD)/$(CHECK_TOP)/$(FINISH_STAMP_$(CHECK_TOP))finish.stamp)" \
		|| { echo "$(NETLIST_BUILD): the top was finished with another partition layout"; exit 1; }
	$(call stamp,$(NETLIST_FILES) $(NETLIST_BENCH),$(NETLIST_BUILD) $(CHECK_TOP))

build/netlist_sim/%.pass: build/netlist_sim/inputs.stamp
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	$(call simulate_netlist,$(*F),$(*D),build/netlist_sim/$*.log,$(NETLIST_ARGS_$(*F))); status=$$?; \
	echo "netlist sim $*: $$(( $$(date +%s) - start )) s"; \
	grep -h '^FIGURE\|NETLIST SIM' build/netlist_sim/$*.log; \
	[ $$status -eq 0 ] && grep -q '^NETLIST SIM PASS' build/netlist_sim/$*.log
	@touch $@

netlist-sim: $(foreach run,$(NETLIST_RUNS),build/netlist_sim/$(NETLIST_START)/$(run).pass)

# The clean run's checks must fail on the macros with planted faults.
netlist-sim-case: build/netlist_sim/inputs.stamp
	@mkdir -p build/netlist_sim/case
	! $(call simulate_netlist,bist_tap,$(NETLIST_START),build/netlist_sim/case/planted_faults.log,$$(cat $(NETLIST_CASE).args))
	@while read -r line; do grep -qF "$$line" build/netlist_sim/case/planted_faults.log \
		|| { echo "planted faults: '$$line' not reported"; exit 1; }; done < $(NETLIST_CASE).expected
	@echo "planted faults: caught"

# The whole-netlist bench must fail on a top synthesized from the RTL without
# release 1.2's reset clear, whose TAP view stays unknown after a reset of 4
# core cycles from X. The partition's final netlist runs beside it.
NETLIST_RESET_CASE := tests/cases/reset_clear/netlist_tap

netlist-reset-case: build/hist_part/$(LAST_STEP_hist_part).odb build/hist_top_unpatched/synth.v
	@mkdir -p build/netlist_sim/case
	! timeout $(NETLIST_SIM_TIMEOUT) $(SIMULATE_NETLIST) -f tests/netlist_sim/files.f build/hist_part/$(LAST_STEP_hist_part).v \
		build/hist_top_unpatched/synth.v --top netlist_tb $$(cat $(NETLIST_RESET_CASE).args) > build/netlist_sim/case/unpatched_top_reset.log 2>&1
	@while read -r line; do grep -qF "$$line" build/netlist_sim/case/unpatched_top_reset.log \
		|| { echo "unpatched top: '$$line' not reported"; exit 1; }; done < $(NETLIST_RESET_CASE).expected
	@echo "top without the reset clear under a reset of 4 core cycles: caught"

# Flat timing across the levels
# Each corner is timed in a session of its own. Until a level has its SPEF,
# FLAT_ESTIMATE=1 lets the placement estimate stand in, and the result says so.
FLAT_CORNERS := slow fast
FLAT_ESTIMATE ?= 0
FLAT_INPUTS := PART_NETLIST=build/hist_part/$(LAST_STEP_hist_part).v TOP_NETLIST=$(TOP_DIR)/final.v \
	PART_SPEF_SLOW=build/hist_part/$(LAST_STEP_hist_part)_slow.spef PART_SPEF_FAST=build/hist_part/$(LAST_STEP_hist_part)_fast.spef \
	TOP_SPEF_SLOW=$(TOP_DIR)/final_slow.spef TOP_SPEF_FAST=$(TOP_DIR)/final_fast.spef \
	PART_SPEF_ESTIMATE=build/flat_timing/hist_part_estimate.spef TOP_SPEF_ESTIMATE=build/flat_timing/hist_top_estimate.spef \
	MODES="$(MODES_hist_top)" THREADS=$(THREADS)
FLAT_ESTIMATES := $(if $(filter 1,$(FLAT_ESTIMATE)),build/flat_timing/hist_part_estimate.spef build/flat_timing/hist_top_estimate.spef)

build/flat_timing/%_estimate.spef: build/%/$$(LAST_STEP_$$*).odb scripts/estimate_parasitics.tcl
	@mkdir -p $(@D)
	env DATABASE=$< SPEF=$@ $(LAYOUT_SESSION) scripts/estimate_parasitics.tcl > build/flat_timing/$*_estimate.log 2>&1 \
		|| { tail -20 build/flat_timing/$*_estimate.log; exit 1; }

# The top's constraints are first resolved in a session of the top alone, with
# the partitions' views, so that the ports count from the same registers as at
# sign-off.
TOP_SDC_DIR := build/flat_timing/constraints
TOP_SPEF_FOR = $(if $(filter 1,$(FLAT_ESTIMATE)),build/flat_timing/hist_top_estimate.spef,$(TOP_DIR)/final_$1.spef)

flat-timing: $(FLAT_ESTIMATES) $(PART_LIBS)
	@mkdir -p build/flat_timing
	@rm -rf $(TOP_SDC_DIR)
	@status=0; for corner in $(FLAT_CORNERS); do \
		env TOP_NETLIST=$(TOP_DIR)/final.v TOP_SPEF=$(call TOP_SPEF_FOR,$$corner) MODES="$(MODES_hist_top)" THREADS=$(THREADS) \
			CORNER=$$corner REPORT_DIR=$(TOP_SDC_DIR) BUILD_DIR=$(TOP_DIR) \
			$(LAYOUT_SESSION) scripts/top_constraints.tcl > build/flat_timing/constraints_$$corner.log 2>&1 \
			|| echo "top constraints at the $$corner corner not resolved, see build/flat_timing/constraints_$$corner.log"; \
		env $(FLAT_INPUTS) ESTIMATE=$(FLAT_ESTIMATE) CORNER=$$corner REPORT_DIR=build/flat_timing TOP_SDC_DIR=$(TOP_SDC_DIR) \
			$(LAYOUT_SESSION) scripts/flat_timing.tcl > build/flat_timing/$$corner.log 2>&1 || status=1; \
		grep -h '^flat timing\|^parasitics\|^unconstrained\|^FLAT TIMING' build/flat_timing/$$corner.log; \
	done; exit $$status

# Flat timing must fail when the partitions are given the top's SPEF, and when
# an unconstrained endpoint is missing from the list or a listed one matches
# nothing.
FLAT_CASES := $(basename $(wildcard tests/cases/flat_timing/*.env))

flat-timing-case: build/flat_timing/hist_part_estimate.spef build/flat_timing/hist_top_estimate.spef $(PART_LIBS)
	env TOP_NETLIST=build/hist_top/$(LAST_STEP_hist_top).v TOP_SPEF=build/flat_timing/hist_top_estimate.spef MODES=func \
		THREADS=$(THREADS) CORNER=slow REPORT_DIR=build/flat_timing/case BUILD_DIR=build/hist_top \
		$(LAYOUT_SESSION) scripts/top_constraints.tcl > build/flat_timing/case_constraints.log 2>&1
	@for case in $(FLAT_CASES); do name=$$(basename $$case); \
		if env $(FLAT_INPUTS) ESTIMATE=1 $$(cat $$case.env) CORNER=slow MODES=func REPORT_DIR=build/flat_timing/case/$$name \
			TOP_NETLIST=build/hist_top/final.v TOP_SDC_DIR=build/flat_timing/case $(LAYOUT_SESSION) scripts/flat_timing.tcl > build/flat_timing/case_$$name.log 2>&1; then \
			echo "$$name: passed"; exit 1; fi; \
		while read -r line; do grep -qF "$$line" build/flat_timing/case_$$name.log \
			|| { echo "$$name: '$$line' not reported"; exit 1; }; done < $$case.expected; \
		echo "$$name: caught"; done

# Continuous integration
# Every step records its result in build/ci, and the script in .ci sums them up.
# The two levels run side by side where they don't depend on each other.
CI_STEPS := $(foreach level,$(LEVELS),bench-$(level) synth-$(level) floorplan-$(level) place-$(level) \
	finish-$(level) early-$(level) check-floorplan-$(level) check-spares-$(level) equivalence-$(level) scan-shift-$(level)) \
	views-hist_part scan-shift-case four-state four-state-case run-record-case strict-antenna-case handoff-case mask-changes-case \
	check-floorplan-case spares-case eco-sources eco equivalence-hist_top_eco reset-bench netlist-reset-case \
	netlist-sim netlist-sim-random netlist-sim-case flat-timing-case \
	metal-sources bench-hist_top_metal metal-bench metal-eco metal-cases equivalence-hist_top_metal metal-netlist-bench

define ci_step
@mkdir -p build/ci
@if $2 > build/ci/$1.log 2>&1; then echo pass > build/ci/$1.result; echo "pass $1"; \
	else echo fail > build/ci/$1.result; echo "FAIL $1, see build/ci/$1.log"; tail -5 build/ci/$1.log; exit 1; fi
endef

ci: $(addprefix ci-,$(CI_STEPS))

ci-steps:
	@echo $(CI_STEPS)

ci-bench-%:
	$(call ci_step,bench-$*,$(SIGNOFF) run $(CONFIG_$*) --only lock$(comma)design$(comma)bench$(comma)mutants -j $(THREADS) --out build/signoff_ci/$*)

ci-synth-%:
	$(call ci_step,synth-$*,$(MAKE) --no-print-directory LEVEL=$* synth)

ci-floorplan-%: ci-synth-%
	$(call ci_step,floorplan-$*,$(MAKE) --no-print-directory LEVEL=$* floorplan)

ci-place-%: ci-floorplan-%
	$(call ci_step,place-$*,$(MAKE) --no-print-directory LEVEL=$* place)

# Both levels run on through routing to their GDS.
ci-finish-%: ci-place-%
	$(call ci_step,finish-$*,$(MAKE) --no-print-directory LEVEL=$* finish)

ci-last-%: ci-finish-%
	@true

ci-views-hist_part: ci-finish-hist_part
	$(call ci_step,views-hist_part,$(MAKE) --no-print-directory views)

ci-early-%: ci-last-%
	$(call ci_step,early-$*,$(MAKE) --no-print-directory LEVEL=$* early)

ci-check-floorplan-%: ci-last-%
	$(call ci_step,check-floorplan-$*,$(MAKE) --no-print-directory LEVEL=$* check-floorplan)

ci-equivalence-%: ci-last-%
	$(call ci_step,equivalence-$*,$(MAKE) --no-print-directory LEVEL=$* equivalence)

ci-check-spares-%: ci-last-%
	$(call ci_step,check-spares-$*,$(MAKE) --no-print-directory LEVEL=$* check-spares)

ci-scan-shift-%: ci-last-%
	$(call ci_step,scan-shift-$*,$(MAKE) --no-print-directory LEVEL=$* scan-shift)

ci-scan-shift-case: ci-finish-hist_part
	$(call ci_step,scan-shift-case,$(MAKE) --no-print-directory scan-shift-case)

ci-four-state: ci-metal-sources
	$(call ci_step,four-state,$(MAKE) --no-print-directory CHECK_TOP=hist_top_metal four-state)

ci-run-record-case:
	$(call ci_step,run-record-case,$(MAKE) --no-print-directory run-record-case)

ci-strict-antenna-case:
	$(call ci_step,strict-antenna-case,$(MAKE) --no-print-directory strict-antenna-case)

ci-handoff-case:
	$(call ci_step,handoff-case,$(MAKE) --no-print-directory handoff-case)

ci-mask-changes-case:
	$(call ci_step,mask-changes-case,$(MAKE) --no-print-directory mask-changes-case)

ci-check-floorplan-case: ci-views-hist_part
	$(call ci_step,check-floorplan-case,$(MAKE) --no-print-directory check-floorplan-case)

ci-spares-case:
	$(call ci_step,spares-case,$(MAKE) --no-print-directory spares-case)

# The ECO flow on the routed top with the test patch, through routing and the
# top's finish, and the equivalence of its netlist with the patched RTL
ci-eco-sources:
	$(call ci_step,eco-sources,$(MAKE) --no-print-directory eco-sources)

ci-eco: ci-finish-hist_top ci-eco-sources
	$(call ci_step,eco,$(MAKE) --no-print-directory eco eco-cones-case)

# Metal-only revision: the patched bench on the patched RTL, and on the 2.0
# top where it must fail; the change through routing, its bad cases, its
# equivalence with the patched RTL and the patched bench on its netlist
ci-metal-sources:
	$(call ci_step,metal-sources,$(MAKE) --no-print-directory metal-sources)

ci-bench-hist_top_metal: ci-metal-sources
	$(call ci_step,bench-hist_top_metal,$(SIGNOFF) run $(CONFIG_hist_top_metal) --only design$(comma)bench -j $(THREADS) --out build/signoff_ci/hist_top_metal)

ci-metal-bench: ci-finish-hist_top ci-finish-hist_part ci-metal-sources
	$(call ci_step,metal-bench,$(MAKE) --no-print-directory metal-bench metal-bench-case)

ci-metal-eco: ci-finish-hist_top ci-views-hist_part ci-metal-sources
	$(call ci_step,metal-eco,$(MAKE) --no-print-directory metal-eco)

ci-metal-cases: ci-metal-eco
	$(call ci_step,metal-cases,$(MAKE) --no-print-directory metal-patch-case metal-eco-case)

ci-equivalence-hist_top_metal: ci-metal-eco
	$(call ci_step,equivalence-hist_top_metal,$(MAKE) --no-print-directory LEVEL=hist_top_metal equivalence)

ci-metal-netlist-bench: ci-metal-eco ci-metal-bench
	$(call ci_step,metal-netlist-bench,$(MAKE) --no-print-directory METAL_BENCH_TOP=build/hist_top_metal/final.v metal-bench-case)

ci-equivalence-hist_top_eco: ci-eco
	$(call ci_step,equivalence-hist_top_eco,$(MAKE) --no-print-directory LEVEL=hist_top_eco equivalence)

ci-reset-bench: ci-metal-sources
	$(call ci_step,reset-bench,$(MAKE) --no-print-directory CHECK_TOP=hist_top_metal reset-bench reset-bench-case)

ci-netlist-reset-case: ci-last-hist_part ci-views-hist_part
	$(call ci_step,netlist-reset-case,$(MAKE) --no-print-directory netlist-reset-case)

# Every run from X, and BIST from the TAP alone from a random state, which
# takes about three minutes
ci-netlist-sim: ci-last-hist_part ci-last-hist_top
	$(call ci_step,netlist-sim,$(MAKE) --no-print-directory netlist-sim)

ci-netlist-sim-random: ci-last-hist_part ci-last-hist_top
	$(call ci_step,netlist-sim-random,$(MAKE) --no-print-directory NETLIST_START=random NETLIST_RUNS=bist_tap netlist-sim)

ci-netlist-sim-case: ci-last-hist_part ci-last-hist_top
	$(call ci_step,netlist-sim-case,$(MAKE) --no-print-directory netlist-sim-case)

ci-four-state-case: ci-metal-sources
	$(call ci_step,four-state-case,$(MAKE) --no-print-directory CHECK_TOP=hist_top_metal four-state-case)

ci-flat-timing-case: ci-last-hist_part ci-last-hist_top ci-views-hist_part
	$(call ci_step,flat-timing-case,$(MAKE) --no-print-directory flat-timing-case)

ci-synth-hist_top: ci-views-hist_part

clean:
	rm -rf $(foreach level,$(LEVELS),build/$(level)) build/ci build/model build/signoff_ci build/signoff_early build/signoff_bench build/chain_map build/handoff build/handoff_case build/scan_shift build/four_state build/netlist_sim build/flat_timing

include tests/metal_bench/metal_bench.mk

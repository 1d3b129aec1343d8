# Tool command lines for the Makefile's steps

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_SLOW := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW := $(foreach macro,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist,$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# Synthesis
# $1 level
define synthesize
@mkdir -p build/$1
env TOP=$(TOP_$1) RTL_FILES="$(RTL_$1)" SDC_FILE=$(SDC_SYNTH_$1) BUILD_DIR=build/$1 THREADS=$(THREADS) \
	RESETS="$(RESETS_$1)" BLACKBOXES="$(BOXES_$1)" BOX_LIBS="$(BOX_LIBS_$1)" BOX_LEFS="$(BOX_LEFS_$1)" \
	$(GATESYN) --run-record build/$1/synth.run.json tools/synth.tcl > build/$1/synth.log 2>&1 \
	|| { tail -20 build/$1/synth.log; exit 1; }
@grep -h 'FLOW-040' build/$1/synth.log
endef

# Synthesis with the units kept apart, and their flops and area
# The result stays beside the level's own synthesis, which it does not replace.
# $1 level
define synthesize_units
@mkdir -p build/$1/units
env TOP=$(TOP_$1) RTL_FILES="$(RTL_$1)" SDC_FILE=$(SDC_SYNTH_$1) BUILD_DIR=build/$1/units THREADS=$(THREADS) \
	RESETS="$(RESETS_$1)" BLACKBOXES="$(BOXES_$1)" BOX_LIBS="$(BOX_LIBS_$1)" BOX_LEFS="$(BOX_LEFS_$1)" KEEP_UNITS="$(UNITS_$1)" \
	$(GATESYN) tools/synth.tcl > build/$1/units/synth.log 2>&1 \
	|| { tail -20 build/$1/units/synth.log; exit 1; }
python3 tools/unit_area.py build/$1/units/synth_stat.txt
endef

# Clock tree options of the router's own
# OpenROAD's tree builder has no bound on skew or slew and ignores latency
# set on pins, so these options come in here. CTS_ARGS is read after the
# level's settings, whose names it may use.
LAYOUT_TOOL_ENV := CTS_ARGS='-latency_as_skew -max_skew $$clock_max_skew -max_slew $$clock_max_slew'

# Layout step, flow/STEP.tcl run from the repository root
# The router's exit code also counts setup and hold, which the steps before the
# clock tree don't close, so its run record is judged instead: the script must
# end, and the checks named for the step must pass.
# $1 level, $2 step, $3 log name (default the step), $4 more environment
define layout_step
env LEVEL=$1 BUILD_DIR=build/$1 THREADS=$(THREADS) NETLIST=build/$1/synth.v $(SDC_ENV_$1) $(LAYOUT_TOOL_ENV) $4 \
	$(LAYPNR) --run-record build/$1/$(or $3,$2).run.json -exit -no_init -no_splash -threads $(THREADS) \
	-log build/$1/$(or $3,$2).log flow/$2.tcl > /dev/null 2>&1; \
	python3 tools/run_record.py build/$1/$(or $3,$2).run.json $(RECORD_CHECKS_$2) --level $1 || { tail -20 build/$1/$(or $3,$2).log; exit 1; }
endef

RECORD_CHECKS_floorplan := power_grid
RECORD_CHECKS_place := placement
RECORD_CHECKS_cts := placement setup hold limits
RECORD_CHECKS_route := placement routed route_violations antennas
RECORD_CHECKS_finish := placement routed route_violations antennas setup hold

# Netlist for the equivalence check
# The scan outputs are taken off a copy of the placed netlist, since the RTL ties
# them low. Scan inputs that no chain drives yet are tied low in the copy, which
# scan_en at 0 makes no difference to, because the checker refuses open pins.
# $1 level, $2 step database
define equivalence_netlist
@mkdir -p build/$1/eq
printf '%s\n' 'read_db build/$1/$2.odb' \
	'set block [ord::get_db_block]' \
	'foreach port [$$block getBTerms] { if {[string match scan_out* [$$port getName]]} { odb::dbBTerm_destroy $$port } }' \
	'set tie {}' \
	'foreach inst [$$block getInsts] { set pin [$$inst findITerm SCD]; if {$$pin ne "NULL" && [$$pin getNet] eq "NULL"} { lappend tie $$pin } }' \
	'if {[llength $$tie]} { set net [odb::dbNet_create $$block eq_scan_tie]; set cell [odb::dbInst_create $$block [[ord::get_db] findMaster sg13g2_tielo] eq_scan_tie]; [$$cell findITerm L_LO] connect $$net; foreach pin $$tie { $$pin connect $$net } }' \
	'puts "open scan inputs tied low: [llength $$tie]"' \
	'write_verilog build/$1/eq/net.v' > build/$1/eq/write_netlist.tcl
$(LAYPNR) -exit -no_init -no_splash build/$1/eq/write_netlist.tcl > build/$1/eq/write_netlist.log 2>&1 \
	|| { tail -20 build/$1/eq/write_netlist.log; exit 1; }
@grep -h 'open scan inputs' build/$1/eq/write_netlist.log
endef

# Equivalence of the last netlist with the RTL
# The checker refuses paths through links, so it runs in the real build folder with
# its inputs one folder below. Several clocks need the control rule off, and scan
# is held in function.
# $1 level
define equivalence_check
$(GATESYN) ref --top $(TOP_$1) --lib $(STDCELL_SLOW) $(foreach lib,$(SRAM_SLOW),--lib $(lib)) \
	$(foreach box,$(BOXES_$1),--blackbox $(box)) --remove-port scan_out \
	--findings build/$1/eq/ref.found -o build/$1/eq/ref.v $(RTL_$1) > build/$1/eq/ref.log 2>&1 \
	|| { tail -20 build/$1/eq/ref.log; exit 1; }
printf '%s\n' \
	"input_paths:" \
	"  - ['eq/ref.v', 'eq/ref.v.boxes']" \
	"  - ['eq/net.v', 'eq/ref.v.boxes']" \
	"verilog_design1_top: '$(TOP_$1)'" \
	"verilog_design2_top: '$(TOP_$1)'" \
	"liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(STDCELL_SLOW) $(SRAM_SLOW),'$(lib)'))]" \
	"mode: replace" \
	"golden_x: free" \
	"coarse_cells: true" \
	"clock: [$(subst $(space),$(comma) ,$(foreach clock,$(CLOCKS_$1),'$(clock)'))]" \
	"constants: {scan_en: 0}" \
	$(if $(word 2,$(CLOCKS_$1)),"control_rule: off") \
	"hints: ['synth_stages']" \
	"budget_wall_s: $(EQUIV_WALL_S)" \
	"threads: $(THREADS)" \
	"report_json: 'eq/report.json'" > build/$1/eq/job.yaml
cd "$$(readlink -f build/$1)" && $(EQCHECK) --config eq/job.yaml > eq/eqcheck.log 2>&1 \
	|| { tail -20 eq/eqcheck.log; exit 1; }
@tail -3 build/$1/eq/eqcheck.log
endef

# Netlist simulation in four states, with the kit's cell models and no timing
SIMULATE_NETLIST = poppy sim -nospecify --threads $(THREADS) --build-threads $(THREADS) --cache build/poppy

# Every flop and memory word of module $1 drawn at random with seed $2, instead
# of X. The simulator runs that part in two states at a far slower pace, and
# without its delays, which a zero-delay run does not use anyway.
random_start = --two-state=random:$2 --two-state-module $1 --two-state-untimed

# OpenROAD Tcl script of the project's own, in a session of the router
LAYOUT_SESSION = $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS)

# Tool command lines for the ECO steps

# Layout script on an ECO's own build folder, with the settings and constraints
# of the level that it changes
# $1 ECO level, $2 script, $3 log and record name, $4 more environment
define eco_step
env LEVEL=$(FLOW_LEVEL_$1) BUILD_DIR=build/$1 FROZEN_DIR=build/$(FLOW_LEVEL_$1) THREADS=$(THREADS) $(SDC_ENV_$1) $(LAYOUT_TOOL_ENV) $4 \
	$(LAYPNR) --run-record build/$1/$3.run.json -exit -no_init -no_splash -threads $(THREADS) \
	-log build/$1/$3.log $2 > /dev/null 2>&1; \
	python3 tools/run_record.py build/$1/$3.run.json $(RECORD_CHECKS_$3) --level $1 || { tail -20 build/$1/$3.log; exit 1; }
endef

RECORD_CHECKS_eco_patch :=
RECORD_CHECKS_eco_place := placement
RECORD_CHECKS_eco_route := placement routed route_violations antennas

# Step of a metal-only change of the top, in the build folder $1, with the
# top's settings and constraints
# $1 build folder, $2 script, $3 log and record name, $4 more environment
define metal_step
env LEVEL=hist_top BUILD_DIR=$1 THREADS=$(THREADS) $(SDC_ENV_hist_top) $4 \
	$(LAYPNR) --run-record $1/$3.run.json -exit -no_init -no_splash -threads $(THREADS) \
	-log $1/$3.log $2 > /dev/null 2>&1; \
	python3 tools/run_record.py $1/$3.run.json $(RECORD_CHECKS_$3) --level hist_top_metal || { tail -20 $1/$3.log; exit 1; }
endef

# The scratch session of the routing step holds every other net as special
# wiring and writes it without wires. The markers that its cut anchor wires
# leave count in its route_violations state, so scripts/route_markers.py
# judges its report in place of a record check (README.rst).
RECORD_CHECKS_metal_edit :=
RECORD_CHECKS_metal_route :=
RECORD_CHECKS_metal_finish := placement routed route_violations antennas setup hold

# Synthesis of the metal-only patch onto the spare mix's kinds
# $1 build folder with patch.v and spare.lib
define map_spares
cd $1 && $(GATESYN) --top metal_patch --lib spare.lib --same-polarity -o patch_mapped.v patch.v > patch_mapped.log 2>&1 \
	|| { tail -20 patch_mapped.log; exit 1; }
@grep -c '^ *sg13g2_' $1/patch_mapped.v | sed 's/^/mapped patch: /; s/$$/ cells/'
endef

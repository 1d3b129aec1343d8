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

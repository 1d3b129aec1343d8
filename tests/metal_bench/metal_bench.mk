# Testbench runs of the metal-only revision

METAL_BENCH_DIR := build/metal_bench
METAL_BENCH_RUNS := settings_refuse launch_keeps_run
METAL_BENCH_SIMULATE = $(SIMULATE_NETLIST) --cache $(METAL_BENCH_DIR)/cache

.PHONY: metal-bench metal-bench-case

# File lists of the patched bench
# The RTL runs keep the status view probe of our own builds. The netlists have
# no scopes for it.
$(METAL_BENCH_DIR)/rtl.f: $(METAL_DIR)/sources
	@mkdir -p $(@D)
	sed -e 's|^-y rtl$$|-y $(METAL_DIR)/rtl|' -e 's|^rtl/|$(METAL_DIR)/rtl/|' -e 's|^tb/|$(METAL_DIR)/tb/|' \
		$(METAL_DIR)/tb/files.f > $@

$(METAL_BENCH_DIR)/netlist.f: $(METAL_DIR)/sources
	@mkdir -p $(@D)
	grep -v -e '^-y ' -e '^+libext' -e '^rtl/' -e 'hist_view_probe' $(METAL_DIR)/tb/files.f \
		| sed -e 's|^tb/|$(METAL_DIR)/tb/|' > $@

# Patched RTL
$(METAL_BENCH_DIR)/rtl/%.pass: $(METAL_BENCH_DIR)/rtl.f
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	$(METAL_BENCH_SIMULATE) -f $< --top hist_tb +test=$* > $(@D)/$*.log 2>&1; status=$$?; \
	echo "$* on the patched RTL: $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ] && tail -1 $(@D)/$*.log | grep -q '^BENCH PASS' || { tail -20 $(@D)/$*.log; exit 1; }
	@echo "$*: BENCH PASS"
	@touch $@

metal-bench: $(foreach run,$(METAL_BENCH_RUNS),$(METAL_BENCH_DIR)/rtl/$(run).pass)

# Final netlists
# The 2.0 top takes settings during a step, clears RUN on a refused launch and
# answers the old IDCODE, so there each run must fail with every line of its
# expected file. Pointed at another top, such as
# METAL_BENCH_TOP=build/hist_top_metal/final.v, it must pass. Every error is
# printed, so that each part of the run shows its misses.
METAL_BENCH_TOP ?= build/hist_top/final.v
METAL_BENCH_EXPECT ?= $(if $(filter build/hist_top/final.v,$(METAL_BENCH_TOP)),fail,pass)
METAL_BENCH_NETLISTS := build/hist_part/$(LAST_STEP_hist_part).v $(METAL_BENCH_TOP)
METAL_BENCH_NETLIST_ARGS := +max_errors=100000 +print_errors=100000
METAL_BENCH_CASE := tests/cases/metal_bench

metal-bench-case: $(METAL_BENCH_DIR)/netlist.f $(METAL_BENCH_NETLISTS)
	@mkdir -p $(METAL_BENCH_DIR)/case
	@for run in $(METAL_BENCH_RUNS); do \
		log=$(METAL_BENCH_DIR)/case/$$run.log; start=$$(date +%s); \
		timeout $(NETLIST_SIM_TIMEOUT) $(METAL_BENCH_SIMULATE) -f $(METAL_BENCH_DIR)/netlist.f $(METAL_BENCH_NETLISTS) \
			--top hist_tb +test=$$run $(METAL_BENCH_NETLIST_ARGS) > $$log 2>&1; status=$$?; \
		echo "$$run on $(METAL_BENCH_TOP): $$(( $$(date +%s) - start )) s, $$(grep -h '^BENCH' $$log | head -1)"; \
		if [ "$(METAL_BENCH_EXPECT)" = pass ]; then \
			{ [ $$status -eq 0 ] && tail -1 $$log | grep -q '^BENCH PASS'; } || { tail -20 $$log; exit 1; }; \
		else \
			grep -q '^BENCH FAIL' $$log || { echo "$$run: no BENCH FAIL on $(METAL_BENCH_TOP)"; tail -20 $$log; exit 1; }; \
			while read -r line; do grep -qF "$$line" $$log \
				|| { echo "$$run: '$$line' not reported"; exit 1; }; done < $(METAL_BENCH_CASE)/$$run.expected; \
			echo "$$run on $(METAL_BENCH_TOP): caught"; \
		fi; \
	done

# =============================================================================
# latency.mk : link agent and counter latency bench
# =============================================================================

FLOW_HOME       ?= /opt/orfs/flow
VERILATOR       ?= verilator
LATENCY_BUILD   ?= build/latency
LATENCY_THREADS ?= 3

LATENCY_SOURCES := rtl/nettle_pkg.sv $(wildcard rtl/wrap/*.sv) $(wildcard rtl/slice/*.sv) rtl/l2_slice.sv \
                   $(wildcard rtl/top/*.sv) rtl/nettle_l2.sv $(wildcard sim/*.sv) \
                   $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                   tb/nettle_tb_pkg.sv tb/apb_master.sv tb/latency_tb.sv

.PHONY: latency latency-bad

$(LATENCY_BUILD)/Vlatency_tb: $(LATENCY_SOURCES)
	@mkdir -p $(LATENCY_BUILD)
	$(VERILATOR) --binary --timing -j $(LATENCY_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY \
	    -Wno-ZERODLY --top-module latency_tb --timescale 1ns/1ps -Mdir $(LATENCY_BUILD) $(LATENCY_SOURCES) \
	    > $(LATENCY_BUILD).build.log 2>&1 || { tail -20 $(LATENCY_BUILD).build.log; exit 1; }

# The run passes only on its closing line with no failure.
latency: $(LATENCY_BUILD)/Vlatency_tb
	@$< > $(LATENCY_BUILD).log 2>&1; status=$$?; \
	grep -E '^(FIGURE|ERROR|latency:)' $(LATENCY_BUILD).log; \
	test $$status -eq 0 && grep -qE '^latency: [0-9]+ passed, 0 failed$$' $(LATENCY_BUILD).log

# The same run against a wrong lone-message figure must fail.
latency-bad: $(LATENCY_BUILD)/Vlatency_tb
	@$< +lone_cycles=6 > $(LATENCY_BUILD).bad.log 2>&1; \
	grep -E '^(FIGURE lone|latency:)' $(LATENCY_BUILD).bad.log; \
	if grep -qE '^latency: [0-9]+ passed, 0 failed$$' $(LATENCY_BUILD).bad.log; then \
	  echo "latency-bad: the run passed against a wrong figure"; exit 1; \
	fi

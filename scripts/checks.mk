# =============================================================================
# checks.mk : project checks beside the sign-off command
# =============================================================================

SHELL     := /bin/bash
PYTHON    ?= python3

CHECKS_OUT ?= build/checks

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
CHECK_SLICE_RESULTS ?= build/flow/l2_slice/results/asap7/l2_slice/base
CHECK_TOP_RESULTS   ?= build/flow/nettle_l2/results/asap7/nettle_l2/base

CHECK_SLICE_NETLIST   ?= $(CHECK_SLICE_RESULTS)/6_final.v
CHECK_TOP_NETLIST     ?= $(CHECK_TOP_RESULTS)/6_final.v
CHECK_SLICE_SPEF      ?= $(CHECK_SLICE_RESULTS)/6_final.spef
CHECK_TOP_SPEF        ?= $(CHECK_TOP_RESULTS)/6_final.spef
CHECK_SLICE_FLOORPLAN ?= $(CHECK_SLICE_RESULTS)/2_floorplan.odb
CHECK_SLICE_SYNTH_DB  ?= $(CHECK_SLICE_RESULTS)/1_synth.odb
CHECK_SLICE_FINAL_DB  ?= $(CHECK_SLICE_RESULTS)/6_final.odb
CHECK_TOP_FINAL_DB    ?= $(CHECK_TOP_RESULTS)/6_final.odb
CHECK_SLICE_PLACED_DB ?= $(CHECK_SLICE_RESULTS)/3_place.odb
CHECK_TOP_PLACED_DB   ?= $(CHECK_TOP_RESULTS)/3_place.odb

UTILIZATION_TARGET    ?= 53
UTILIZATION_TOLERANCE ?= 1

CHECK_PLACED = $(CHECKS_OUT)/placed

.PHONY: checks checks-bad checks-placed placed-netlists \
        check-scan-flush check-scan-flush-slice check-scan-flush-top check-scan-flush-bad \
        check-reset-x check-reset-x-slice check-reset-x-top check-reset-x-bad \
        check-slvt-share check-slvt-share-slice check-slvt-share-top check-slvt-share-bad \
        check-chain-length check-chain-length-slice check-chain-length-top check-chain-length-bad \
        check-utilization check-utilization-floorplan check-utilization-final check-utilization-bad \
        check-flat-timing check-flat-timing-trial check-flat-timing-bad \
        check-rail-vias check-rail-vias-bad check-regfile-drc check-regfile-drc-bad

# Every check on the final databases, and every check's bad input
checks: check-scan-flush check-reset-x check-slvt-share check-chain-length check-utilization check-flat-timing \
        check-rail-vias check-regfile-drc

checks-bad: check-scan-flush-bad check-reset-x-bad check-slvt-share-bad check-chain-length-bad \
            check-utilization-bad check-flat-timing-bad check-rail-vias-bad check-regfile-drc-bad

# The checks that read a netlist, on the slice's placed database
checks-placed: placed-netlists
	$(PYTHON) scripts/chain_length.py --top l2_slice --netlist $(CHECK_PLACED)/l2_slice.v
	$(PYTHON) scripts/slvt_share.py --top l2_slice --netlist $(CHECK_PLACED)/l2_slice.v
	$(PYTHON) scripts/scan_flush.py --top l2_slice --netlist $(CHECK_PLACED)/l2_slice.v --out $(CHECKS_OUT)/scan_flush/placed

placed-netlists:
	@mkdir -p $(CHECK_PLACED)
	NETLIST_DB=$(CHECK_SLICE_PLACED_DB) NETLIST_OUT=$(CHECK_PLACED)/l2_slice.v \
	    openroad -no_splash -exit scripts/write_netlist.tcl > $(CHECK_PLACED)/l2_slice.log 2>&1
	@if [ -f $(CHECK_TOP_PLACED_DB) ]; then \
	    NETLIST_DB=$(CHECK_TOP_PLACED_DB) NETLIST_OUT=$(CHECK_PLACED)/nettle_l2.v \
	        openroad -no_splash -exit scripts/write_netlist.tcl > $(CHECK_PLACED)/nettle_l2.log 2>&1; \
	fi

# -----------------------------------------------------------------------------
# Scan shift through every chain
# -----------------------------------------------------------------------------
check-scan-flush: check-scan-flush-slice check-scan-flush-top

check-scan-flush-slice:
	$(PYTHON) scripts/scan_flush.py --top l2_slice --netlist $(CHECK_SLICE_NETLIST) --out $(CHECKS_OUT)/scan_flush/l2_slice

check-scan-flush-top:
	$(PYTHON) scripts/scan_flush.py --top nettle_l2 --netlist $(CHECK_TOP_NETLIST) --netlist $(CHECK_SLICE_NETLIST) \
	    --out $(CHECKS_OUT)/scan_flush/nettle_l2

# A copy of the slice netlist with chain 7 cut halfway: the check must name
# that chain.
check-scan-flush-bad:
	@mkdir -p $(CHECKS_OUT)/scan_flush_bad
	$(PYTHON) tests/cases/scan_flush/cut_chain.py --top l2_slice --chain 7 $(CHECK_SLICE_NETLIST) \
	    $(CHECKS_OUT)/scan_flush_bad/l2_slice_cut.v
	@if $(PYTHON) scripts/scan_flush.py --top l2_slice --netlist $(CHECKS_OUT)/scan_flush_bad/l2_slice_cut.v \
	        --out $(CHECKS_OUT)/scan_flush_bad/run > $(CHECKS_OUT)/scan_flush_bad.log 2>&1; then \
	    cat $(CHECKS_OUT)/scan_flush_bad.log; echo "check-scan-flush-bad: the check passed a cut chain"; exit 1; \
	fi
	@grep -q "^  chain 7 (scan_in\[7\] to scan_out\[7\]) does not flush" $(CHECKS_OUT)/scan_flush_bad.log || \
	    { cat $(CHECKS_OUT)/scan_flush_bad.log; echo "check-scan-flush-bad: failed for another reason"; exit 1; }
	@echo "check-scan-flush-bad: failed as expected"
	@cat $(CHECKS_OUT)/scan_flush_bad.log

# -----------------------------------------------------------------------------
# Control outputs after reset, four-state
# -----------------------------------------------------------------------------
check-reset-x: check-reset-x-slice check-reset-x-top

check-reset-x-slice:
	$(PYTHON) scripts/reset_x.py --level l2_slice --out $(CHECKS_OUT)/reset_x/l2_slice

check-reset-x-top:
	$(PYTHON) scripts/reset_x.py --level nettle_l2 --out $(CHECKS_OUT)/reset_x/nettle_l2

# An RTL copy in which req_ready of the slice's request input has no reset.
check-reset-x-bad:
	@mkdir -p $(CHECKS_OUT)/reset_x_bad
	$(PYTHON) tests/cases/reset_x/drop_reset.py $(CHECKS_OUT)/reset_x_bad/copy --file rtl/slice/req_in.sv --signal req_ready
	@if $(PYTHON) scripts/reset_x.py --level l2_slice --rtl-root $(CHECKS_OUT)/reset_x_bad/copy \
	        --out $(CHECKS_OUT)/reset_x_bad/run > $(CHECKS_OUT)/reset_x_bad.log 2>&1; then \
	    cat $(CHECKS_OUT)/reset_x_bad.log; echo "check-reset-x-bad: the check passed a ready flop without reset"; exit 1; \
	fi
	@grep -q "^  req_ready is x at core cycle" $(CHECKS_OUT)/reset_x_bad.log || \
	    { cat $(CHECKS_OUT)/reset_x_bad.log; echo "check-reset-x-bad: failed for another reason"; exit 1; }
	@echo "check-reset-x-bad: failed as expected"
	@cat $(CHECKS_OUT)/reset_x_bad.log

# -----------------------------------------------------------------------------
# SLVT share
# -----------------------------------------------------------------------------
check-slvt-share: check-slvt-share-slice check-slvt-share-top

check-slvt-share-slice:
	$(PYTHON) scripts/slvt_share.py --top l2_slice --netlist $(CHECK_SLICE_NETLIST)

check-slvt-share-top:
	$(PYTHON) scripts/slvt_share.py --top nettle_l2 --netlist $(CHECK_TOP_NETLIST)

# Four logic cells, two of them SLVT.
check-slvt-share-bad:
	@mkdir -p $(CHECKS_OUT)
	@if $(PYTHON) scripts/slvt_share.py --top slvt_heavy --netlist tests/cases/slvt_share/slvt_heavy.v \
	        > $(CHECKS_OUT)/slvt_share_bad.log 2>&1; then \
	    cat $(CHECKS_OUT)/slvt_share_bad.log; echo "check-slvt-share-bad: the check passed 50% SLVT"; exit 1; \
	fi
	@grep -q "FAIL, 2 of 4 standard cells are SLVT (50.0%" $(CHECKS_OUT)/slvt_share_bad.log || \
	    { cat $(CHECKS_OUT)/slvt_share_bad.log; echo "check-slvt-share-bad: failed for another reason"; exit 1; }
	@echo "check-slvt-share-bad: failed as expected"
	@cat $(CHECKS_OUT)/slvt_share_bad.log

# -----------------------------------------------------------------------------
# Chain length, clock domain and chain ends
# -----------------------------------------------------------------------------
check-chain-length: check-chain-length-slice check-chain-length-top

check-chain-length-slice:
	$(PYTHON) scripts/chain_length.py --top l2_slice --netlist $(CHECK_SLICE_NETLIST)

check-chain-length-top:
	$(PYTHON) scripts/chain_length.py --top nettle_l2 --netlist $(CHECK_TOP_NETLIST) --netlist $(CHECK_SLICE_NETLIST)

# Three small netlists, each with one bad chain: 251 flops, two clocks, and
# an end on a synchronizer's first stage.
check-chain-length-bad:
	@mkdir -p $(CHECKS_OUT)/chain_length_bad
	@for fault in long:"holds 251 flops, limit 250" mixed:"is clocked from apb_clk, clk" \
	              sync:"ends on synchronizer first stage"; do \
	    name=$${fault%%:*}; log=$(CHECKS_OUT)/chain_length_bad/$$name.log; \
	    $(PYTHON) tests/cases/chain_length/make_chains.py $$name $(CHECKS_OUT)/chain_length_bad/$$name.v || exit 1; \
	    if $(PYTHON) scripts/chain_length.py --top chain_test --netlist $(CHECKS_OUT)/chain_length_bad/$$name.v \
	            > $$log 2>&1; then \
	        cat $$log; echo "check-chain-length-bad: the check passed the $$name chain"; exit 1; \
	    fi; \
	    grep -q "$${fault#*:}" $$log || { cat $$log; echo "check-chain-length-bad: $$name failed for another reason"; exit 1; }; \
	    echo "check-chain-length-bad: $$name failed as expected"; grep -v "^  chain .* flops  clock" $$log; \
	done

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------
check-utilization: check-utilization-floorplan check-utilization-final

check-utilization-floorplan:
	CHECK_DB=$(CHECK_SLICE_FLOORPLAN) CHECK_CELLS_DB=$(CHECK_SLICE_SYNTH_DB) CHECK_TARGET=$(UTILIZATION_TARGET) \
	    CHECK_TOLERANCE=$(UTILIZATION_TOLERANCE) openroad -no_splash -exit scripts/utilization.tcl 2>&1 | grep "^utilization"; exit $${PIPESTATUS[0]}

check-utilization-final:
	CHECK_DB=$(CHECK_SLICE_FINAL_DB) openroad -no_splash -exit scripts/utilization.tcl 2>&1 | grep "^utilization"; \
	    exit $${PIPESTATUS[0]}
	CHECK_DB=$(CHECK_TOP_FINAL_DB) openroad -no_splash -exit scripts/utilization.tcl 2>&1 | grep "^utilization"; \
	    exit $${PIPESTATUS[0]}

# The slice's floorplan with the upper tenth of its core removed.
check-utilization-bad:
	@mkdir -p $(CHECKS_OUT)/utilization_bad
	SHRINK_DB=$(CHECK_SLICE_FLOORPLAN) SHRINK_OUT=$(CHECKS_OUT)/utilization_bad/small_core.odb \
	    openroad -no_splash -exit tests/cases/utilization/shrink_core.tcl > $(CHECKS_OUT)/utilization_bad/shrink.log 2>&1
	@if CHECK_DB=$(CHECKS_OUT)/utilization_bad/small_core.odb CHECK_TARGET=$(UTILIZATION_TARGET) \
	        CHECK_TOLERANCE=$(UTILIZATION_TOLERANCE) openroad -no_splash -exit scripts/utilization.tcl \
	        > $(CHECKS_OUT)/utilization_bad.log 2>&1; then \
	    cat $(CHECKS_OUT)/utilization_bad.log; echo "check-utilization-bad: the check passed a smaller core"; exit 1; \
	fi
	@grep -q "^utilization small_core.odb: FAIL, .* target $(UTILIZATION_TARGET) +- $(UTILIZATION_TOLERANCE)" \
	        $(CHECKS_OUT)/utilization_bad.log || \
	    { cat $(CHECKS_OUT)/utilization_bad.log; echo "check-utilization-bad: failed for another reason"; exit 1; }
	@echo "check-utilization-bad: failed as expected"
	@grep "^utilization" $(CHECKS_OUT)/utilization_bad.log

# -----------------------------------------------------------------------------
# Flat timing of the cluster
# -----------------------------------------------------------------------------
FLAT_ENV = FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) FLAT_SLICE_NETLIST=$(CHECK_SLICE_NETLIST) \
           FLAT_TOP_SPEF=$(CHECK_TOP_SPEF) FLAT_SLICE_SPEF=$(CHECK_SLICE_SPEF)

check-flat-timing:
	$(FLAT_ENV) FLAT_OUT=$(CHECKS_OUT)/flat_timing sta -no_splash -exit scripts/flat_timing.tcl

# Before the final databases: the netlists as given, without parasitics and
# with ideal clocks. Its figures are no sign-off figures.
check-flat-timing-trial:
	$(FLAT_ENV) FLAT_TRIAL=1 FLAT_OUT=$(CHECKS_OUT)/flat_timing_trial sta -no_splash -exit scripts/flat_timing.tcl

# The trial with 100 buffers before req_ready's flop in every slice.
check-flat-timing-bad:
	@mkdir -p $(CHECKS_OUT)/flat_timing_bad
	$(PYTHON) tests/cases/flat_timing/slow_path.py $(CHECK_SLICE_NETLIST) $(CHECKS_OUT)/flat_timing_bad/l2_slice_slow.v
	@if FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) FLAT_SLICE_NETLIST=$(CHECKS_OUT)/flat_timing_bad/l2_slice_slow.v \
	        FLAT_TRIAL=1 FLAT_OUT=$(CHECKS_OUT)/flat_timing_bad sta -no_splash -exit scripts/flat_timing.tcl \
	        > $(CHECKS_OUT)/flat_timing_bad.log 2>&1; then \
	    cat $(CHECKS_OUT)/flat_timing_bad.log; echo "check-flat-timing-bad: the check passed a slow path"; exit 1; \
	fi
	@grep -q "FAIL, worst setup slack -[0-9.]* ps (func WC)" $(CHECKS_OUT)/flat_timing_bad.log && \
	    grep -q "u_req_in.req_ready.*/D" $(CHECKS_OUT)/flat_timing_bad/flat_timing_func.log || \
	    { cat $(CHECKS_OUT)/flat_timing_bad.log; echo "check-flat-timing-bad: failed for another reason"; exit 1; }
	@echo "check-flat-timing-bad: failed as expected"
	@cat $(CHECKS_OUT)/flat_timing_bad.log

# -----------------------------------------------------------------------------
# Rails joined to the grid
# -----------------------------------------------------------------------------
# Every M2 rail of both levels' floorplans has a via stack at least every
# 30 um (flow/scripts/rail_vias.tcl). The bad input is the top's floorplan
# with every via taken off its middle VDD rail.
check-rail-vias:
	@mkdir -p $(CHECKS_OUT)
	NETTLE_RAIL_DB=$(CHECK_SLICE_RESULTS)/2_floorplan.odb \
	    openroad -no_splash -exit flow/scripts/rail_vias.tcl 2>&1 | tee $(CHECKS_OUT)/rail_vias_slice.log | grep rail_vias; \
	    exit $${PIPESTATUS[0]}
	NETTLE_RAIL_DB=$(CHECK_TOP_RESULTS)/2_floorplan.odb \
	    openroad -no_splash -exit flow/scripts/rail_vias.tcl 2>&1 | tee $(CHECKS_OUT)/rail_vias_top.log | grep rail_vias; \
	    exit $${PIPESTATUS[0]}

check-rail-vias-bad:
	@mkdir -p $(CHECKS_OUT)
	NETTLE_RAIL_DB=$(CHECK_TOP_RESULTS)/2_floorplan.odb NETTLE_RAIL_BAD=$(CHECKS_OUT)/rail_vias_bad.odb \
	    openroad -no_splash -exit tests/cases/rail_vias/cut_rail.tcl > $(CHECKS_OUT)/rail_vias_cut.log 2>&1
	@if NETTLE_RAIL_DB=$(CHECKS_OUT)/rail_vias_bad.odb openroad -no_splash -exit flow/scripts/rail_vias.tcl \
	        > $(CHECKS_OUT)/rail_vias_bad.log 2>&1; then \
	    cat $(CHECKS_OUT)/rail_vias_bad.log; echo "check-rail-vias-bad: the check passed a cut rail"; exit 1; \
	fi
	@grep -q "rail_vias: VDD rail at y = .* without a via" $(CHECKS_OUT)/rail_vias_bad.log || \
	    { cat $(CHECKS_OUT)/rail_vias_bad.log; echo "check-rail-vias-bad: failed for another reason"; exit 1; }
	@echo "check-rail-vias-bad: failed as expected"
	@grep "rail_vias: VDD rail" $(CHECKS_OUT)/rail_vias_bad.log

# -----------------------------------------------------------------------------
# Register-file vias as the cluster sees them
# -----------------------------------------------------------------------------
# The flow's deck on the slice GDS around each register file, with the
# macros' pins absent as at the cluster (scripts/regfile_drc.py). The bad
# input is the slice's GDS from before the M4 pads, which the flow keeps.
check-regfile-drc:
	$(PYTHON) scripts/regfile_drc.py --gds $(CHECK_SLICE_RESULTS)/6_final.gds --def $(CHECK_SLICE_RESULTS)/6_final.def \
	    --out $(CHECKS_OUT)/regfile_drc

check-regfile-drc-bad:
	@mkdir -p $(CHECKS_OUT)
	@if $(PYTHON) scripts/regfile_drc.py --gds $(CHECK_SLICE_RESULTS)/6_final_unpadded.gds \
	        --def $(CHECK_SLICE_RESULTS)/6_final.def --out $(CHECKS_OUT)/regfile_drc_bad > $(CHECKS_OUT)/regfile_drc_bad.log 2>&1; then \
	    cat $(CHECKS_OUT)/regfile_drc_bad.log; echo "check-regfile-drc-bad: the check passed the unpadded GDS"; exit 1; \
	fi
	@grep -q "regfile_drc: FAIL [0-9]* M4.W.3 markers" $(CHECKS_OUT)/regfile_drc_bad.log || \
	    { cat $(CHECKS_OUT)/regfile_drc_bad.log; echo "check-regfile-drc-bad: failed for another reason"; exit 1; }
	@echo "check-regfile-drc-bad: failed as expected"
	@grep "regfile_drc: FAIL" $(CHECKS_OUT)/regfile_drc_bad.log

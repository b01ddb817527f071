# =============================================================================
# flow.mk : synthesis and placement targets of the slice and the top
# =============================================================================

FLOW_HOME      ?= /opt/orfs/flow
FLOW_CORES     ?= 4
FLOW_CORES_BIG ?= 8
PYTHON         ?= python3

# The platform sets DONT_USE_CELLS with '=', so the list goes on the command
# line. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# CI's slice placement runs on 4 threads beside the two mutant checks on 6
# and 4; the full slice run takes 8 and the top 4, side by side.
ORFS           = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile DONT_USE_CELLS="$(FLOW_DONT_USE)"
ORFS_SLICE     = $(ORFS) NUM_CORES=$(FLOW_CORES_BIG) DESIGN_CONFIG=$(CURDIR)/flow/l2_slice/config.mk
ORFS_SLICE_CI  = $(ORFS) NUM_CORES=$(FLOW_CORES) DESIGN_CONFIG=$(CURDIR)/flow/l2_slice/config.mk
ORFS_TOP       = $(ORFS) NUM_CORES=$(FLOW_CORES) DESIGN_CONFIG=$(CURDIR)/flow/nettle_l2/config.mk

# Detailed routing: the slice's on 10 threads (run S13), the top's on 14
# (run T14), each alone, since the two together need about 48 GB. The
# router's result depends on its thread count, so the counts are fixed here.
# In S20 the slice's route on 6 threads beside T22's reached 16 GB against
# the top's 30 GB and was stopped with 1 GB left.
SLICE_DRT_CORES ?= 10
ORFS_SLICE_DRT = $(ORFS) NUM_CORES=$(SLICE_DRT_CORES) DESIGN_CONFIG=$(CURDIR)/flow/l2_slice/config.mk
ORFS_TOP_DRT   = $(ORFS) NUM_CORES=14 DESIGN_CONFIG=$(CURDIR)/flow/nettle_l2/config.mk

SLICE_BASE    = asap7/l2_slice/base
SLICE_RESULTS = build/flow/l2_slice/results/$(SLICE_BASE)
SLICE_REPORTS = build/flow/l2_slice/reports/$(SLICE_BASE)
SLICE_LOGS    = build/flow/l2_slice/logs/$(SLICE_BASE)
SLICE_PLACED  = build/views/placed
SLICE_CTS     = build/views/cts
TOP_RESULTS   = build/flow/nettle_l2/results/asap7/nettle_l2/base

# The slice's supply straps go into its abstract as one piece for each
# crossing of the top's M7 strap pairs (flow/scripts/split_supply_pins.py):
# the cluster's drop analysis joins a block's current to the middle of each
# pin rectangle, and with whole straps it hung each slice's 95 mA on the
# straps' middles (run T20: 13.16% on VDD; the same database with the
# current spread over pieces read 1.40%). The pitch is the top's M7 strap
# pitch (top_pdn.tcl), and the first cut lies halfway between two strap pairs
# at the slices' slot x of 59.616 um (plan.py), so that no via straddles a cut.
SPLIT_PINS = $(PYTHON) flow/scripts/split_supply_pins.py --layer M6 --pitch 10.8 --first-cut 2.424

# The top reads the slice from the abstract of its final database, or with
# SLICE_ABSTRACT=placed or cts from that of its placed or clock-tree
# database, so that the top can be placed before the slice is routed. The
# placed views carry the unbuilt tree's whole load on the clock pin and serve
# placement only. Figures of such a top rest on an unrouted slice and are
# estimates; sign-off reads the routed slice's views.
SLICE_ABSTRACT ?= final

ifeq ($(SLICE_ABSTRACT),placed)
SLICE_ABSTRACT_TARGET = abstract-slice-placed
SLICE_LEF             = $(SLICE_PLACED)/l2_slice.lef
ORFS_TOP             += NETTLE_SLICE_LEF=$(CURDIR)/$(SLICE_LEF) NETTLE_SLICE_VIEWS=$(CURDIR)/$(SLICE_PLACED)
else ifeq ($(SLICE_ABSTRACT),cts)
SLICE_ABSTRACT_TARGET = abstract-slice-cts
SLICE_LEF             = $(SLICE_CTS)/l2_slice.lef
ORFS_TOP             += NETTLE_SLICE_LEF=$(CURDIR)/$(SLICE_LEF) NETTLE_SLICE_VIEWS=$(CURDIR)/$(SLICE_CTS)
else ifeq ($(SLICE_ABSTRACT),final)
SLICE_ABSTRACT_TARGET = abstract-slice
SLICE_LEF             = $(SLICE_RESULTS)/l2_slice.lef
else
$(error SLICE_ABSTRACT is '$(SLICE_ABSTRACT)': final, cts or placed)
endif

.PHONY: synth-slice place-slice eco-slice eco-slice-route eco-top eco-top-route abstract-slice abstract-slice-placed abstract-slice-cts synth-top place-top final-top abstract-top outline \
        ci-flow check-floorplan check-floorplan-top check-floorplan-bad flow-images flow-images-top \
        congestion-map-slice congestion-map-top congestion-map-top-trial

# -----------------------------------------------------------------------------
# Slice
# -----------------------------------------------------------------------------
synth-slice:
	$(ORFS_SLICE) synth

place-slice:
	$(ORFS_SLICE) place
	$(ORFS_SLICE) 3_place.odb.def

# The full flow writes the abstract LEF. The register files' supply vias get
# their M4 pads on the final database (flow/scripts/regfile_pads.tcl), and
# the GDS is written again; the first GDS is kept as the bad input of
# check-regfile-drc. Each corner's timing view is then written in a
# session with that corner alone, since with several loaded the fast view
# takes the slow clock-to-output.
define SLICE_HANDOFF
	[ -f $(SLICE_RESULTS)/6_final_unpadded.gds ] || cp $(SLICE_RESULTS)/6_final.gds $(SLICE_RESULTS)/6_final_unpadded.gds
	$(ORFS_SLICE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/regfile_pads.tcl RUN_LOG_NAME_STEM=6_2_regfile_pads \
	    NETTLE_PADS_DB=$(CURDIR)/$(SLICE_RESULTS)/6_final.odb
	$(ORFS_SLICE) do-gds
	$(ORFS_SLICE) generate_abstract
	$(SPLIT_PINS) $(SLICE_RESULTS)/l2_slice.lef
	mkdir -p build/views
	for corner in WC:slow BC:fast TC:typical; do \
	    $(ORFS_SLICE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl \
	        RUN_LOG_NAME_STEM=7_views_$${corner%%:*} CORNERS=$${corner%%:*} NETTLE_VIEW_STAGE=6_final \
	        NETTLE_VIEW_OUT=$(CURDIR)/build/views/l2_slice_$${corner##*:}.lib || exit 1; \
	done
endef

abstract-slice:
	$(ORFS_SLICE) grt
	$(ORFS_SLICE_DRT) $(CURDIR)/$(SLICE_RESULTS)/5_2_route.odb
	$(ORFS_SLICE) finish
	$(SLICE_HANDOFF)

# The same views from the placed database, written into build/views/placed.
# ORFS writes the abstract LEF (and a view this flow does not use) beside the
# database, where the final flow's LEF also goes, so they are moved out.
abstract-slice-placed: place-slice
	$(ORFS_SLICE) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=WC
	mkdir -p $(SLICE_PLACED)
	mv $(SLICE_RESULTS)/l2_slice.lef $(SLICE_PLACED)/l2_slice.lef
	$(SPLIT_PINS) $(SLICE_PLACED)/l2_slice.lef
	rm -f $(SLICE_RESULTS)/l2_slice_WC.lib
	for corner in WC:slow BC:fast TC:typical; do \
	    $(ORFS_SLICE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl \
	        RUN_LOG_NAME_STEM=7_views_placed_$${corner%%:*} CORNERS=$${corner%%:*} NETTLE_VIEW_STAGE=3_place \
	        NETTLE_VIEW_OUT=$(CURDIR)/$(SLICE_PLACED)/l2_slice_$${corner##*:}.lib || exit 1; \
	done

# The same from the clock-tree database, into build/views/cts.
abstract-slice-cts:
	$(ORFS_SLICE) cts
	$(ORFS_SLICE) do-generate_abstract ABSTRACT_SOURCE=4_cts CORNERS=WC
	mkdir -p $(SLICE_CTS)
	mv $(SLICE_RESULTS)/l2_slice.lef $(SLICE_CTS)/l2_slice.lef
	$(SPLIT_PINS) $(SLICE_CTS)/l2_slice.lef
	rm -f $(SLICE_RESULTS)/l2_slice_WC.lib
	for corner in WC:slow BC:fast TC:typical; do \
	    $(ORFS_SLICE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl \
	        RUN_LOG_NAME_STEM=7_views_cts_$${corner%%:*} CORNERS=$${corner%%:*} NETTLE_VIEW_STAGE=4_cts \
	        NETTLE_VIEW_OUT=$(CURDIR)/$(SLICE_CTS)/l2_slice_$${corner##*:}.lib || exit 1; \
	done

# Rewrites both levels' outline.mk from the slice's synthesis count.
outline: synth-slice
	$(PYTHON) flow/floorplan/plan.py outline --slice-stat $(SLICE_REPORTS)/synth_stat.txt

# -----------------------------------------------------------------------------
# Post-route ECO
# -----------------------------------------------------------------------------
# Outside the build: abstract-slice goes from the detailed route to the fill
# without it. It repairs the slice's routed database in place, keeping the
# input as 5_2_route_pre_eco.odb. Three sessions: the extraction
# (slice_eco_extract.tcl) writes the input's SPEF and no database, since
# OpenRCX drops the router's patch wires from the database it reads; the
# repair (slice_eco.tcl) reads that SPEF, repairs slew, capacitance, setup
# and hold, moves the cells named in NETTLE_ECO_DROP_CELLS off the supply
# drop's worst points and writes 5_2_route_eco_placed.odb; the route
# (slice_eco_route.tcl) routes the nets that the repair changed
# (NETTLE_ECO_ROUTE = incremental in the slice's config.mk), so that a
# stage can be restarted at the route. It runs on exactly ten threads, as
# the detailed route does, so that its result is repeatable. A second run
# starts again from 5_2_route_pre_eco.odb. eco-slice carries the result on
# to the fill, the final database and the hand-off files as abstract-slice
# does, with the register-file check's unpadded GDS written again.
ORFS_SLICE_ECO = $(ORFS) NUM_CORES=10 DESIGN_CONFIG=$(CURDIR)/flow/l2_slice/config.mk

eco-slice-route:
	$(ORFS_SLICE_ECO) run RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_eco_extract.tcl RUN_LOG_NAME_STEM=5_2_eco_extract
	$(ORFS_SLICE_ECO) run RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_eco.tcl RUN_LOG_NAME_STEM=5_2_eco
	$(ORFS_SLICE_ECO) run RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_eco_route.tcl RUN_LOG_NAME_STEM=5_2_eco_route

eco-slice: eco-slice-route
	$(ORFS_SLICE_ECO) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE_RESULTS)/6_final_unpadded.gds
	$(SLICE_HANDOFF)

# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------
synth-top: $(SLICE_ABSTRACT_TARGET)
	$(ORFS_TOP) synth

place-top: synth-top
	$(ORFS_TOP) place
	$(ORFS_TOP) 3_place.odb.def

# Clock tree, routing, fill and GDS of the top, on the routed slice's views.
final-top: synth-top
	$(ORFS_TOP) grt
	$(ORFS_TOP_DRT) $(CURDIR)/$(TOP_RESULTS)/5_2_route.odb
	$(ORFS_TOP) finish

# The cluster's hand-off views beside its GDS, netlist, SPEF and SDC: the
# abstract LEF and one timing view for each corner, written as the slice's.
abstract-top: final-top
	$(ORFS_TOP) do-generate_abstract
	mkdir -p build/views
	for corner in WC:slow BC:fast TC:typical; do \
	    $(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl \
	        RUN_LOG_NAME_STEM=7_views_$${corner%%:*} CORNERS=$${corner%%:*} NETTLE_VIEW_STAGE=6_final \
	        NETTLE_VIEW_OUT=$(CURDIR)/build/views/nettle_l2_$${corner##*:}.lib || exit 1; \
	done

# The same ECO stage on the top's routed database, outside the build
# (settings in the top's config.mk), then fill, GDS and the cluster's
# abstract and views as abstract-top writes them. It routes on 14 threads,
# as the top's detailed route does.
ORFS_TOP_ECO = $(ORFS) NUM_CORES=14 DESIGN_CONFIG=$(CURDIR)/flow/nettle_l2/config.mk

eco-top-route:
	$(ORFS_TOP_ECO) run RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_eco_extract.tcl RUN_LOG_NAME_STEM=5_2_eco_extract
	$(ORFS_TOP_ECO) run RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_eco.tcl RUN_LOG_NAME_STEM=5_2_eco
	$(ORFS_TOP_ECO) run RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_eco_route.tcl RUN_LOG_NAME_STEM=5_2_eco_route

eco-top: eco-top-route
	$(ORFS_TOP) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds
	$(ORFS_TOP) do-generate_abstract
	mkdir -p build/views
	for corner in WC:slow BC:fast TC:typical; do \
	    $(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl \
	        RUN_LOG_NAME_STEM=7_views_$${corner%%:*} CORNERS=$${corner%%:*} NETTLE_VIEW_STAGE=6_final \
	        NETTLE_VIEW_OUT=$(CURDIR)/build/views/nettle_l2_$${corner##*:}.lib || exit 1; \
	done

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
# The slice through global placement, then the tool's own checks of its
# constraints, macros and supplies, then the floorplan and scan rules.
ci-flow:
	$(ORFS_SLICE_CI) synth
	$(ORFS_SLICE_CI) floorplan
	$(ORFS_SLICE_CI) 3_3_place_gp
	$(ORFS_SLICE_CI) run RUN_SCRIPT=$(CURDIR)/flow/scripts/ci_checks.tcl RUN_LOG_NAME_STEM=3_9_ci_checks
	flow/scripts/ci_verdict.sh $(SLICE_LOGS)/3_9_ci_checks.log
	$(PYTHON) scripts/check_floorplan.py --level l2_slice --def $(SLICE_RESULTS)/3_9_ci_legal.def \
	    --synth-stat $(SLICE_REPORTS)/synth_stat.txt

check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --level l2_slice --def $(SLICE_RESULTS)/3_place.odb.def \
	    --synth-stat $(SLICE_REPORTS)/synth_stat.txt

check-floorplan-top:
	$(PYTHON) scripts/check_floorplan.py --level nettle_l2 --def $(TOP_RESULTS)/3_place.odb.def \
	    --lef $(SLICE_LEF)

# A slice DEF with one request pin moved to the north edge: the check must
# fail on it, and for that reason.
check-floorplan-bad:
	@mkdir -p build/flow
	@if $(PYTHON) scripts/check_floorplan.py --level l2_slice --only pins \
	        --def tests/cases/check_floorplan/request_pin_north.def > build/flow/check_floorplan_bad.log 2>&1; then \
	    cat build/flow/check_floorplan_bad.log; echo "check-floorplan-bad: the check passed a bad DEF"; exit 1; \
	fi
	@grep -q "req_valid.*north edge.*west" build/flow/check_floorplan_bad.log || \
	    { cat build/flow/check_floorplan_bad.log; echo "check-floorplan-bad: failed for another reason"; exit 1; }
	@echo "check-floorplan-bad: failed as expected"
	@grep "req_valid" build/flow/check_floorplan_bad.log

# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------
flow-images:
	mkdir -p build/flow/images
	QT_QPA_PLATFORM=offscreen NETTLE_IMAGE_DB=$(SLICE_RESULTS)/3_place.odb \
	    NETTLE_IMAGE_OUT=build/flow/images/l2_slice_place \
	    openroad -no_splash -exit flow/scripts/layout_image.tcl

flow-images-top:
	mkdir -p build/flow/images
	QT_QPA_PLATFORM=offscreen NETTLE_IMAGE_DB=$(TOP_RESULTS)/3_place.odb \
	    NETTLE_IMAGE_OUT=build/flow/images/nettle_l2_place \
	    openroad -no_splash -exit flow/scripts/layout_image.tcl

# The routed levels, from their final databases
flow-images-route:
	mkdir -p build/flow/images
	QT_QPA_PLATFORM=offscreen NETTLE_IMAGE_DB=$(SLICE_RESULTS)/6_final.odb \
	    NETTLE_IMAGE_OUT=build/flow/images/l2_slice_route \
	    openroad -no_splash -threads 1 -exit flow/scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen NETTLE_IMAGE_DB=$(TOP_RESULTS)/6_final.odb NETTLE_IMAGE_WIDTH=1200 \
	    NETTLE_IMAGE_OUT=build/flow/images/nettle_l2_route \
	    openroad -no_splash -threads 1 -exit flow/scripts/layout_image.tcl

# Congestion at global route: the slice's own result, and the top's first
# global-route pass on its clock-tree database with overflow allowed.
congestion-map-slice:
	mkdir -p build/flow/images
	NETTLE_GCELL_DB=$(SLICE_RESULTS)/5_1_grt.odb NETTLE_GCELL_LAYERS="M2 M3 M4 M5 M6" \
	    NETTLE_GCELL_OUT=build/flow/images/l2_slice_gcells.txt \
	    openroad -no_splash -exit flow/scripts/gcell_dump.tcl
	$(PYTHON) scripts/heat_map.py congestion --in build/flow/images/l2_slice_gcells.txt \
	    --out build/flow/images/l2_slice_congestion.png --width 1200

# The top's own global route (5_1_grt.odb), after its rip-up rounds.
congestion-map-top:
	mkdir -p build/flow/images
	NETTLE_GCELL_DB=$(TOP_RESULTS)/5_1_grt.odb NETTLE_GCELL_LAYERS="M2 M3 M4 M5 M6 M7" \
	    NETTLE_GCELL_OUT=build/flow/images/nettle_l2_gcells.txt \
	    openroad -no_splash -exit flow/scripts/gcell_dump.tcl
	$(PYTHON) scripts/heat_map.py congestion --in build/flow/images/nettle_l2_gcells.txt \
	    --out build/flow/images/nettle_l2_congestion.png --width 600

# NETTLE_GRT_TRIAL: stock (as the flow stands), m8 (M8 named the top layer
# with no capacity) or buses (m8 and the link buses spread).
NETTLE_GRT_TRIAL ?= stock

congestion-map-top-trial:
	mkdir -p build/flow/images
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/scripts/grt_trial.tcl RUN_LOG_NAME_STEM=5_1_grt_trial_$(NETTLE_GRT_TRIAL) \
	    NETTLE_GRT_TRIAL=$(NETTLE_GRT_TRIAL)
	NETTLE_GCELL_DB=$(TOP_RESULTS)/5_1_grt_trial_$(NETTLE_GRT_TRIAL).odb NETTLE_GCELL_LAYERS="M2 M3 M4 M5 M6 M7" \
	    NETTLE_GCELL_OUT=build/flow/images/nettle_l2_gcells_$(NETTLE_GRT_TRIAL).txt \
	    openroad -no_splash -exit flow/scripts/gcell_dump.tcl
	$(PYTHON) scripts/heat_map.py congestion --in build/flow/images/nettle_l2_gcells_$(NETTLE_GRT_TRIAL).txt \
	    --out build/flow/images/nettle_l2_congestion_$(NETTLE_GRT_TRIAL).png --width 600

NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
WORK ?= build/orfs
RTL_DIR ?= $(CURDIR)/rtl

RESULTS = $(WORK)/results/asap7/hyrax_rxdp/base
SIGNOFF_CONFIG = signoff/hyrax_rxdp.toml

# The platform sets DONT_USE_CELLS itself, so the list goes on make's command line. DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# QUICK_PLACE places without timing weights, for CI.
QUICK_PLACE ?= 0
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(WORK)) \
	PROJECT_DIR=$(CURDIR) RTL_DIR=$(RTL_DIR) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)" \
	$(if $(filter 1,$(QUICK_PLACE)),GPL_TIMING_DRIVEN=0)

export TMPDIR ?= /tmp

# Each stage depends on its own sections of the configuration, so that a placement setting does not cost a new
# synthesis. A section runs from its heading to the next blank line or the end of the file, and its copy leaves out
# that blank line, so a section appended after it leaves the copy as it was. A section's copy changes only when its
# text does.
SETTINGS = $(WORK)/settings
$(SETTINGS)/%.mk: flow/config.mk | build
	@mkdir -p $(SETTINGS)
	@sed -n '/^# $*$$/,/^$$/{/^$$/!p}' $< > $@.new
	@test -s $@.new || { echo "settings: no section '# $*' in $<" >&2; rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

RTL = $(wildcard $(RTL_DIR)/*.sv)
SYNTH_INPUTS = $(RTL) flow/constraints/func.sdc $(SETTINGS)/libraries.mk $(SETTINGS)/synthesis.mk flow/scripts/synth.tcl
FLOORPLAN_INPUTS = $(SETTINGS)/floorplan.mk $(SETTINGS)/scan.mk flow/pin_order.txt $(addprefix flow/scripts/,floorplan_outline.tcl place_pins.tcl scan_swap.tcl place_macros.tcl pdn.tcl pdn_check.tcl)
GLOBAL_PLACE_INPUTS = $(SETTINGS)/placement.mk flow/scripts/scan_stitch.tcl
CTS_INPUTS = $(SETTINGS)/clock.mk flow/constraints/func.sdc flow/constraints/shift.sdc flow/scripts/clock_trunk.tcl \
	flow/scripts/clock_finish.tcl flow/scripts/shift_hold.tcl flow/scripts/shift_liberty.tcl

.PHONY: synth floorplan global-place place cts global-route route eco final early check-floorplan pin-table gating bench mutants coverage model proofs ir-chip-feed views signoff ci clean

# flow stages, each restarted when its own inputs change
synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
global-place: $(RESULTS)/3_3_place_gp.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
global-route: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_3_fillcell.odb
eco: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.gds

build:
	mkdir -p build

$(RESULTS)/1_synth.odb: $(SYNTH_INPUTS) | build
	$(ORFS) clean_synth
	$(ORFS) synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(FLOORPLAN_INPUTS)
	$(ORFS) clean_floorplan
	$(ORFS) floorplan

# Pins and macros are fixed in the floorplan, so the stock flow's two pin-placement steps would only copy the
# database. The copy is made here.
$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(GLOBAL_PLACE_INPUTS)
	$(ORFS) clean_place
	cp $(RESULTS)/2_floorplan.odb $(RESULTS)/3_1_place_gp_skip_io.odb
	cp $(RESULTS)/2_floorplan.odb $(RESULTS)/3_2_place_iop.odb
	$(ORFS) do-3_3_place_gp

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb flow/scripts/place_repair.tcl
	rm -f $(RESULTS)/3_4_place_resized.odb $(RESULTS)/3_5_place_dp.odb $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc
	$(ORFS) place

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(CTS_INPUTS)
	$(ORFS) clean_cts
	$(ORFS) do-cts
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(SETTINGS)/routing.mk flow/scripts/global_route_prepare.tcl flow/scripts/global_route_finish.tcl
	$(ORFS) clean_route
	$(ORFS) do-5_1_grt

$(RESULTS)/5_3_fillcell.odb: $(RESULTS)/5_1_grt.odb
	rm -f $(RESULTS)/5_2_route.odb $(RESULTS)/5_3_fillcell.odb
	$(ORFS) do-5_2_route
	$(ORFS) do-5_3_fillcell

# The ECO stage works on the routed, filled database and hands 5_route.odb to the finish (flow/scripts/eco.tcl names
# its nine sessions). The first session writes 5_route.odb before the repair, so a failed measure session removes it;
# otherwise the next make would take it as built. A failed repair or shift session (a crash, a reroute with more
# markers than before, a router stop) leaves the measured database in place: the finish then takes the routed layout
# unrepaired, and the ECO report and make's output say so. A failed touch-up or last measurement stops the stage;
# the rerouted database stays as 5_4_eco_rerouted.odb.
# The first touch-up also trims the staging SRAMs' clock leads and then the flop skew (ECO_LEAD_TRIM=1), both by
# threshold-voltage swaps of clock cells, checked against the clock figures of the rerouted database (ECO_LEADS;
# make ignores their status, since they always list missed targets, and the trims stop if a report, a lead or the
# skew line is missing). The fix session after the touch-up
# repairs slew and hold with new cells where the touch-up could not; when it has changed the database (5_4_eco_fixed)
# the touch-up runs once more, without the trim.
ECO_REPORT = $(WORK)/reports/asap7/hyrax_rxdp/base/5_4_eco.rpt
ECO_LEADS = $(WORK)/reports/asap7/hyrax_rxdp/base/5_4_eco_leads
LOGS = $(WORK)/logs/asap7/hyrax_rxdp/base
eco_session = ECO_STEP=$(1) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$(1)
# The fix route in up to ECO_FIX_ROUTE_ATTEMPTS sessions (flow/config.mk, eco section): after a stop the next session
# reads the stopped one's log (*.previous), adds the net of its DRT-1231 pin and routes again, and it stops the
# stage when the log names no DRT-1231 or a net already listed (FLW-1017, FLW-1018).
ECO_FIX_ROUTE_ATTEMPTS = $(shell sed -n 's/^export ECO_FIX_ROUTE_ATTEMPTS = \([0-9][0-9]*\)$$/\1/p' flow/config.mk)
fix_route_sessions = test -n "$(ECO_FIX_ROUTE_ATTEMPTS)" || { echo "no ECO_FIX_ROUTE_ATTEMPTS in flow/config.mk" >&2; exit 1; }; \
	rm -f $(LOGS)/5_4_eco_fix_route.log.previous; routed=0; attempt=0; \
	while [ $$attempt -lt $(ECO_FIX_ROUTE_ATTEMPTS) ]; do attempt=$$((attempt + 1)); \
		if $(call eco_session,fix_route); then routed=1; break; fi; \
		echo "fix route: attempt $$attempt of $(ECO_FIX_ROUTE_ATTEMPTS) stopped" >&2; \
		grep -q 'DRT-1231' $(LOGS)/5_4_eco_fix_route.log || break; \
		mv $(LOGS)/5_4_eco_fix_route.log $(LOGS)/5_4_eco_fix_route.log.previous; done; \
	test $$routed = 1
$(RESULTS)/5_route.odb: $(RESULTS)/5_3_fillcell.odb flow/scripts/eco.tcl flow/scripts/eco_swap.py flow/scripts/shift_liberty.tcl \
		$(SETTINGS)/eco.mk
	rm -f $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(RESULTS)/5_4_eco_measured.odb $(RESULTS)/5_4_eco_repair.odb \
		$(RESULTS)/5_4_eco_touchup.txt
	{ $(call eco_session,measure) && $(call eco_session,measure_shift); } || { rm -f $(RESULTS)/5_route.odb; exit 1; }
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_4_eco_measured.odb
	{ $(call eco_session,repair) && $(call eco_session,shift); } || { \
	echo "repair or shift session failed: the routed database goes on unrepaired (see 5_4_eco_*.log)" >> $(ECO_REPORT); \
	echo "ECO: a repair session failed; the finish takes the routed database unrepaired" >&2; \
	cp $(RESULTS)/5_4_eco_measured.odb $(RESULTS)/5_route.odb; }
	test -f $(RESULTS)/5_route.odb
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_4_eco_rerouted.odb
	rm -rf $(ECO_LEADS)
	-$(MAKE) --no-print-directory clock-figures CHECK_ODB=$(RESULTS)/5_route.odb CHECK_SDC=$(RESULTS)/5_route.sdc \
		CHECK_SPEF=$(RESULTS)/5_4_eco.spef CHECK_REPORTS=$(ECO_LEADS) > $(LOGS)/5_4_eco_leads.log 2>&1
	ECO_LEADS=$(abspath $(ECO_LEADS)) ECO_LEAD_TRIM=1 $(call eco_session,touchup) || { rm -f $(RESULTS)/5_route.odb; exit 1; }
	test ! -f $(RESULTS)/5_4_eco_touchup.txt || openroad -exit -no_init -python flow/scripts/eco_swap.py \
		$(RESULTS)/5_route.odb $(RESULTS)/5_4_eco_touchup.txt || { rm -f $(RESULTS)/5_route.odb; exit 1; }
	rm -f $(RESULTS)/5_4_eco_fixed $(RESULTS)/5_4_eco_fix.odb $(LOGS)/5_4_eco_fix_route.log.previous
	$(call eco_session,fix) || { rm -f $(RESULTS)/5_route.odb; exit 1; }
	test ! -f $(RESULTS)/5_4_eco_fix.odb || { $(fix_route_sessions); } || { rm -f $(RESULTS)/5_route.odb; exit 1; }
	test ! -f $(RESULTS)/5_4_eco_fixed || $(call eco_session,touchup) || { rm -f $(RESULTS)/5_route.odb; exit 1; }
	test ! -f $(RESULTS)/5_4_eco_fixed || test ! -f $(RESULTS)/5_4_eco_touchup.txt || \
		openroad -exit -no_init -python flow/scripts/eco_swap.py $(RESULTS)/5_route.odb $(RESULTS)/5_4_eco_touchup.txt || \
		{ rm -f $(RESULTS)/5_route.odb; exit 1; }
	$(call eco_session,after) || { rm -f $(RESULTS)/5_route.odb; exit 1; }
	$(call eco_session,after_shift) || { rm -f $(RESULTS)/5_route.odb; exit 1; }

# Shift hold after the ECO stage (flow/scripts/eco_shift_fix.tcl): a session in shift on the ECO's last extraction
# repairs hold misses below ECO_SHIFT_FIX_MARGIN with the other nets dont_touch; when it has changed the database,
# eco.tcl's fix_route session routes the changed nets (in up to ECO_FIX_ROUTE_ATTEMPTS sessions, as in the ECO stage), and the after
# sessions measure both modes again, the ECO's own logs of those sessions kept as *.before_shift_fix.log.
SHIFT_FIX_DONE = $(RESULTS)/5_5_shift_fix.done
$(SHIFT_FIX_DONE): $(RESULTS)/5_route.odb flow/scripts/eco_shift_fix.tcl flow/scripts/eco.tcl \
		flow/scripts/shift_liberty.tcl $(SETTINGS)/shift-fix.mk
	rm -f $@ $(RESULTS)/5_4_eco_fix.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_shift_fix.tcl RUN_LOG_NAME_STEM=5_5_shift_fix
	test ! -f $(RESULTS)/5_4_eco_fix.odb || for session in fix_route after after_shift; do \
		test ! -f $(LOGS)/5_4_eco_$$session.log || mv $(LOGS)/5_4_eco_$$session.log $(LOGS)/5_4_eco_$$session.before_shift_fix.log; \
		done
	test ! -f $(RESULTS)/5_4_eco_fix.odb || { $(fix_route_sessions); }
	test ! -f $(RESULTS)/5_4_eco_fix.odb || { $(call eco_session,after) && $(call eco_session,after_shift); }
	touch $@

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb $(SHIFT_FIX_DONE)
	rm -f $(RESULTS)/6_*
	$(ORFS) do-finish
	$(ORFS) do-gds

flow/pin_order.txt: flow/scripts/pin_order.py
	python3 flow/scripts/pin_order.py $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The integration notes' pin table, from a placed database (the floorplan's unless PIN_TABLE_ODB names another);
# PIN_TABLE_RUN names the run for the table's text.
PIN_TABLE_ODB ?= $(RESULTS)/2_floorplan.odb
PIN_TABLE_RUN ?=
pin-table: $(PIN_TABLE_ODB)
	openroad -exit -no_init -python flow/scripts/pin_table.py $(if $(PIN_TABLE_RUN),--run $(PIN_TABLE_RUN)) \
		$(PIN_TABLE_ODB) doc/pin_table.rst

# flops behind the regional gates, at synthesis
gating: $(RESULTS)/1_synth.odb
	DATABASE=$< openroad -exit -no_init flow/scripts/gating_coverage.tcl

# checks on the globally placed database
early: $(RESULTS)/3_3_place_gp.odb
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) -D flow=$(RESULTS) --early $< --out $(WORK)/signoff/early

check-floorplan: $(RESULTS)/3_3_place_gp.odb
	openroad -exit -no_init -python flow/scripts/check_floorplan.py flow/config.mk $(RESULTS)/2_floorplan.odb $<

bench: | build
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --only lock,design,bench --out $(WORK)/signoff/bench

mutants: | build
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --only lock,design,bench,mutants --out $(WORK)/signoff/mutants

coverage: | build
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --only lock,design,bench,coverage --out $(WORK)/signoff/coverage

model:
	$(MAKE) -C model

# proofs behind two surviving mutants, of the write response ready's form against its definition, and of the reset
# synchronizer (its reset and its port gates) and the register port, with the top level's request gate, for a reset
# assertion that reaches the port's registers at different edges; each is run again on a copy of its module with one term
# changed, which must fail (for the register port twice: the reset's last stage taken from the release chain, and the
# request gate taken from ports_open, which the pin clears between edges)
FORMAL = build/formal
proofs: | build
	mkdir -p $(FORMAL)
	sed 's/ | enqueue_next | reading;/ | enqueue_next;/' rtl/rxdp_bank_arbiter.sv > $(FORMAL)/rxdp_bank_arbiter_variant.sv
	! cmp -s rtl/rxdp_bank_arbiter.sv $(FORMAL)/rxdp_bank_arbiter_variant.sv
	sed "/end else if (pop) begin/,/end else begin/ s/reload_valid\[entry\] <= 1'b0;/reload_valid[entry] <= updated_valid[entry];/" \
		rtl/rxdp_qp_context.sv > $(FORMAL)/rxdp_qp_context_variant.sv
	! cmp -s rtl/rxdp_qp_context.sv $(FORMAL)/rxdp_qp_context_variant.sv
	cd tests/formal && sby -f -d ../../$(FORMAL)/bank_gate_proof bank_gate.sby proof
	cd tests/formal && sby -f -d ../../$(FORMAL)/bank_gate_variant bank_gate.sby variant
	cd tests/formal && sby -f -d ../../$(FORMAL)/reload_state_proof reload_state.sby proof
	cd tests/formal && sby -f -d ../../$(FORMAL)/reload_state_variant reload_state.sby variant
	sed "s/(count != COUNT_WIDTH'(1))/(count != '0)/" rtl/rxdp_response_ready.sv > $(FORMAL)/rxdp_response_ready_variant.sv
	! cmp -s rtl/rxdp_response_ready.sv $(FORMAL)/rxdp_response_ready_variant.sv
	cd tests/formal && sby -f -d ../../$(FORMAL)/response_ready_proof response_ready.sby proof
	cd tests/formal && sby -f -d ../../$(FORMAL)/response_ready_variant response_ready.sby variant
	sed 's/: !sync_stage\[STAGES-1\];/: !release_sync_stage[1];/' rtl/rxdp_reset_sync.sv > $(FORMAL)/rxdp_reset_sync_variant.sv
	! cmp -s rtl/rxdp_reset_sync.sv $(FORMAL)/rxdp_reset_sync_variant.sv
	cd tests/formal && sby -f -d ../../$(FORMAL)/reset_sync_proof reset_sync.sby proof
	cd tests/formal && sby -f -d ../../$(FORMAL)/reset_sync_variant reset_sync.sby variant
	sed 's/assign ports_open = release_sync_stage\[1\] \&\& ports_released;/assign ports_open = ports_released;/' rtl/rxdp_reset_sync.sv \
		> $(FORMAL)/rxdp_reset_sync_open_variant.sv
	! cmp -s rtl/rxdp_reset_sync.sv $(FORMAL)/rxdp_reset_sync_open_variant.sv
	cd tests/formal && sby -f -d ../../$(FORMAL)/reset_sync_open_variant reset_sync.sby open_variant
	grep -q '^  assign reg_req_port = reg_req && mgmt_requests_open;$$' rtl/hyrax_rxdp.sv
	cd tests/formal && sby -f -d ../../$(FORMAL)/reg_port_reset_proof reg_port_reset.sby proof
	cd tests/formal && sby -f -d ../../$(FORMAL)/reg_port_reset_variant reg_port_reset.sby variant
	sed 's/assign requests_open = ports_released;/assign requests_open = ports_open;/' rtl/rxdp_reset_sync.sv \
		> $(FORMAL)/rxdp_reset_sync_gate_variant.sv
	! cmp -s rtl/rxdp_reset_sync.sv $(FORMAL)/rxdp_reset_sync_gate_variant.sv
	cd tests/formal && sby -f -d ../../$(FORMAL)/reg_port_reset_gate_variant reg_port_reset.sby gate_variant

# The second configuration feeds the grid at the chip's M8 crossings alone, for the project's own drop figure.
ir-chip-feed: $(RESULTS)/6_final.gds
	openroad -exit -no_init -python flow/scripts/chip_feed.py $(RESULTS)/6_final.odb $(RESULTS)/chip_feed.toml
	signoff run signoff/hyrax_rxdp_chip_feed.toml -j $(NUM_CORES) -D flow=$(RESULTS) --only power,ir --out $(WORK)/signoff/chip_feed

# hand-off views from the final database into $(WORK)/views, all made afresh (flow/views.mk); about 7 to 9 minutes
views:
	@test -f "$(VIEWS_ODB)" || { echo "views FAIL: no database $(VIEWS_ODB)"; exit 1; }
	@test -f "$(VIEWS_GDS)" || { echo "views FAIL: no GDS $(VIEWS_GDS)"; exit 1; }
	rm -rf $(VIEWS) $(VIEWS_WORK)
	mkdir -p $(VIEWS) $(VIEWS_WORK)
	$(MAKE) --no-print-directory -j $(VIEWS_JOBS) view-files
	@echo "views: $(VIEWS)"; cat $(VIEWS)/hyrax_rxdp_clock_latency.rpt

# the whole sign-off, recorded in runs/signoff.csv, and the project's own checks on the final layout with the finish's
# extracted parasitics, each run even when another fails; then the hand-off views and their Liberty check. The
# project's checks run beside signoff run, to save their half hour, and their output follows its own.
CHECKS_LOG = $(WORK)/signoff/project_checks.log
signoff: $(RESULTS)/6_final.gds
	mkdir -p $(WORK)/signoff
	status=0; \
	{ $(MAKE) -k clock-figures vt-share unclocked scan-shift four-state ir-chip-feed \
		CHECK_SPEF=$(RESULTS)/6_final.spef > $(CHECKS_LOG) 2>&1; } & checks=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) -D flow=$(RESULTS) --record --out $(WORK)/signoff/full || status=1; \
	wait $$checks || status=1; \
	cat $(CHECKS_LOG); \
	$(MAKE) views || status=1; \
	$(MAKE) liberty-check || status=1; \
	exit $$status

include flow/views.mk
include flow/checks.mk
include tests/gate_sims.mk

# CI keeps its quicker placement in a folder of its own, apart from the full flow's.
CI_WORK ?= build/ci
ci:
	$(MAKE) WORK=$(CI_WORK) QUICK_PLACE=1 mutants coverage proofs synth gating floorplan check-pins global-place early \
		check-floorplan

clean:
	rm -rf $(WORK)

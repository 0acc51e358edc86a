CHECK_ODB ?= $(RESULTS)/6_final.odb
CHECK_SDC ?= $(RESULTS)/6_final.sdc
CHECK_SPEF ?=
CHECK_REPORTS = $(WORK)/checks

.PHONY: clock-figures clock-stages vt-share unclocked check-pins liberty-check

# Liberty files of one corner, as the flow lists them
check_libraries = $(shell $(ORFS) print-$(1)_LIB_FILES | sed -n 's/^$(1)_LIB_FILES: //p')

# Each corner gets its own session, so that a clock's latency never mixes the corners' libraries.
clock_figures = DATABASE=$(CHECK_ODB) SDC=$(CHECK_SDC) SPEF="$(CHECK_SPEF)" CORNER=$(1) \
	LIB_FILES="$(call check_libraries,$(2))" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	REPORT=$(CHECK_REPORTS)/clock_figures_$(1).rpt NUM_CORES=$(NUM_CORES) \
	openroad -exit -no_init flow/scripts/clock_figures.tcl

clock-figures:
	@mkdir -p $(CHECK_REPORTS)
	status=0; \
	$(call clock_figures,slow,SLOW) || status=1; \
	$(call clock_figures,fast,FAST) || status=1; \
	exit $$status

# core_clk arrival at each stage of the tree by region, at SS (flow/scripts/clock_stages.tcl); a report for the
# specification's stage budget, on CHECK_ODB with CHECK_SPEF or the flow's placement estimate
clock-stages:
	@mkdir -p $(CHECK_REPORTS)
	DATABASE=$(CHECK_ODB) SDC=$(CHECK_SDC) SPEF="$(CHECK_SPEF)" LIB_FILES="$(call check_libraries,SLOW)" \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 REPORT=$(CHECK_REPORTS)/clock_stages_slow.rpt \
		openroad -exit -no_init flow/scripts/clock_stages.tcl

vt-share:
	@mkdir -p $(CHECK_REPORTS)
	DATABASE=$(CHECK_ODB) REPORT=$(CHECK_REPORTS)/vt_share.rpt openroad -exit -no_init flow/scripts/vt_share.tcl

# every mode in a session of its own
unclocked:
	@mkdir -p $(CHECK_REPORTS)
	status=0; \
	for mode in func shift; do \
		free=; if [ $$mode = shift ]; then free=scan_en; fi; \
		DATABASE=$(CHECK_ODB) SDC=flow/constraints/$$mode.sdc MODE=$$mode LIB_FILES="$(call check_libraries,SLOW)" \
		FREE_PORTS="$$free" \
		REPORT=$(CHECK_REPORTS)/unclocked_$$mode.rpt NUM_CORES=$(NUM_CORES) \
		openroad -exit -no_init flow/scripts/unclocked_trunk.tcl || status=1; \
	done; \
	exit $$status

# The placed pins against the committed pin order (flow/scripts/check_pins.py): same pins, sides, order along each
# side, and the layers of flow/scripts/place_pins.tcl; and the committed order against its generator. Both parts run
# even when the other fails. CHECK_PINS_ORDER and CHECK_PINS_ODB (one database or several) name other inputs.
CHECK_PINS_ORDER ?= flow/pin_order.txt
CHECK_PINS_ODB ?= $(RESULTS)/2_floorplan.odb
check-pins: $(CHECK_PINS_ODB)
	status=0; \
	python3 flow/scripts/pin_order.py | cmp -s - flow/pin_order.txt || \
		{ echo "check-pins: FAIL flow/pin_order.txt differs from the output of flow/scripts/pin_order.py"; status=1; }; \
	openroad -exit -no_init -python flow/scripts/check_pins.py $(CHECK_PINS_ORDER) $(CHECK_PINS_ODB) || status=1; \
	exit $$status

# The Liberty views (make views) against flat timing of the views' netlist and SPEF, each corner in an sta session of
# its own, all three at once (about 8 minutes). An arc fails when it differs from flat timing by more than
# LIBERTY_TOLERANCE ps. Both sides time the same netlist, parasitics and libraries, so a right view agrees to its
# printed decimals (run6: within 0.001 ps), while a view of another corner, with the clock port's driving cell
# (about 25 ps), from other parasitics or of an older netlist is off by far more; 2 ps leaves room for a tool's
# rounding and is below the grain of the chip's port budgets. Outputs are compared unloaded (LIBERTY_LOAD 0, see
# flow/scripts/liberty_check.tcl).
LIBERTY_TOLERANCE ?= 2
LIBERTY_LOAD ?= 0
LIBERTY_VIEWS ?= $(VIEWS)

liberty_check = NETLIST=$(LIBERTY_VIEWS)/hyrax_rxdp.v SPEF=$(LIBERTY_VIEWS)/hyrax_rxdp_rcnom.spef \
	SDC=$(LIBERTY_VIEWS)/hyrax_rxdp_func_$(1).sdc LIBERTY=$(LIBERTY_VIEWS)/hyrax_rxdp_$(1).lib \
	LIB_FILES="$(view_libraries_$(1))" CORNER=$(1) TOLERANCE=$(LIBERTY_TOLERANCE) LOAD=$(LIBERTY_LOAD) \
	REPORT=$(CHECK_REPORTS)/liberty_check_$(1).rpt NUM_CORES=$(NUM_CORES) \
	sta -no_init -no_splash -threads $(NUM_CORES) -exit flow/scripts/liberty_check.tcl

liberty-check:
	@mkdir -p $(CHECK_REPORTS)
	@rm -f $(foreach corner,$(VIEW_CORNERS),$(CHECK_REPORTS)/liberty_check_$(corner).rpt)
	@$(foreach corner,$(VIEW_CORNERS),$(call liberty_check,$(corner)) > $(CHECK_REPORTS)/liberty_check_$(corner).log 2>&1 & \
		echo $$! > $(CHECK_REPORTS)/liberty_check_$(corner).pid;) \
	status=0; \
	for corner in $(VIEW_CORNERS); do \
		wait $$(cat $(CHECK_REPORTS)/liberty_check_$$corner.pid) || status=1; \
		rm -f $(CHECK_REPORTS)/liberty_check_$$corner.pid; \
		if [ -s $(CHECK_REPORTS)/liberty_check_$$corner.rpt ]; then cat $(CHECK_REPORTS)/liberty_check_$$corner.rpt; \
		else tail -n 5 $(CHECK_REPORTS)/liberty_check_$$corner.log; echo "liberty check FAIL, corner $$corner: no report"; status=1; fi; \
		grep -q '^liberty check PASS' $(CHECK_REPORTS)/liberty_check_$$corner.rpt 2>/dev/null || status=1; \
	done; \
	exit $$status

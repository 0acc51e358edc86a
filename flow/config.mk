export PLATFORM = asap7
export DESIGN_NAME = hyrax_rxdp
export DESIGN_NICKNAME = hyrax_rxdp

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
RTL_DIR ?= $(PROJECT_DIR)/rtl
FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts

# libraries
# RVT gives the flops and the clock buffers, LVT and SLVT serve repair.
export ASAP7_USE_VT = RVT LVT SLVT
export SRAM_CELLS = fakeram_256x128 fakeram_256x64 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach cell,$(SRAM_CELLS),$(PLATFORM_DIR)/lef/$(cell).lef)
export ADDITIONAL_LIBS = $(foreach cell,$(SRAM_CELLS),$(PLATFORM_DIR)/lib/NLDM/$(cell).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/flow/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 941
export CORNER = WC
export SYNTH_HIERARCHICAL = 0
# Adders are left to ABC, which maps the whole design once at the end with its area script. That script maps for
# delay, despite its name.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
# The project's script adds clock gates for register enables ahead of flop mapping (flow/scripts/synth.tcl).
export SYNTH_SCRIPT = $(FLOW_SCRIPTS)/synth.tcl
export CLOCK_GATE_MIN_FLOPS = 8

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan_outline.tcl
# outline fixed at RTL freeze: die 224.208 x 356.400 um (79,908 um2)
export CORE_WIDTH = 219.888
export CORE_HEIGHT = 352.08
export FLOORPLAN_MARGIN = 2.16
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/place_pins.tcl
export PIN_ORDER_FILE = $(PROJECT_DIR)/flow/pin_order.txt
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/place_macros.tcl
export STAGING_CHANNEL = 10
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/pdn_check.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# scan
export SCAN_CHAINS = 16
# synchronizer stages stay out of the chains
export SCAN_SKIP = *sync_stage*

# placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
# The standard cells fill about a third of the area that the macros leave, so density alone spreads them, and
# global routing judges congestion.
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN = 1
export PLACE_DENSITY = 0.60
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
export SKIP_LAST_GASP = 1
# report_checks -from a port that gates a clock does not end here (scan_en on the clock gates)
export SKIP_REPORT_METRICS = 1

# clock
# The project's scripts build the trunk and place the gates (clock_trunk.tcl) and hang the SRAM clocks on the built
# tree (clock_finish.tcl). Repair waits for the SDC to be read again with the tree, so that port budgets follow it.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_trunk.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/clock_finish.tcl
export FUNC_SDC = $(PROJECT_DIR)/flow/constraints/func.sdc
export SKIP_CTS_REPAIR_TIMING = 1
# After the tree's repair in func, a session of its own repairs hold in shift (shift_hold.tcl).
export SHIFT_SDC = $(PROJECT_DIR)/flow/constraints/shift.sdc
export SHIFT_HOLD_BUFFER_PERCENT = 2
export HOLD_SLACK_MARGIN = 8
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_finish.tcl
# run4's global routes put long nets on M2 to M4 and missed setup by 595.5 ps and hold by 363.2 ps on their
# parasitics; routed again from the same tree database with resistance-aware layer assignment they missed by 75.6
# and 39.1 ps.
export ENABLE_RESISTANCE_AWARE = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
# run3's router cut its markers to 16 by the twelfth iteration and spent 50 of its 135 minutes on the last ten,
# which its rules could not clear; 30 iterations leave room for a clean convergence and stop such a tail.
export DETAILED_ROUTE_END_ITERATION = 30

# eco
# On run9's database the repair met hold (+8.0 ps with 704 buffers, the register inputs' shift margin included) and
# took setup from -52.7 to -6.6 ps before the reroute. An incremental reroute stopped at DRT-1231 on pins of
# untouched nets in three trials, so eco.tcl routes the whole design again from the guides.
export ECO_REPAIR = 1
# Run11's repair met setup at +0.2 ps on its parasitics, and the full reroute took 50 endpoints back to -18.5 ps:
# the repair keeps a setup margin over the reroute's change. Hold in shift is repaired on global-route estimates
# with ECO_SHIFT_HOLD_MARGIN ps over HOLD_SLACK_MARGIN. On run11's database a margin of 10 ps put 2,924 shift
# endpoints inside it, against 72 below zero.
# Run16's reroute took the paths from the banks' head_select registers to the macros' write data from +20.0 ps to
# -29.3 ps, and run18's to -17.4 ps (37 to 49 ps): the margin is 50 ps.
export ECO_SETUP_MARGIN = 50
export ECO_SHIFT_HOLD_MARGIN = 4
# The shift hold repair leaves alone the nets on paths whose func setup slack at the slow corner is below
# ECO_SHIFT_GUARD ps after the func repair: the setup margin, and room for one hold buffer (BUFx2, 25 to 32 ps at
# the slow corner on run12's database).
export ECO_SHIFT_GUARD = 50
# Slew margin (%) of the repair session's repair_design, for the reroute (eco.tcl).
export ECO_SLEW_MARGIN = 10
# Hold margin (ps) of the func repair: run15's reroute took one endpoint from +8.0 ps (the flow's HOLD_SLACK_MARGIN)
# to -0.3 ps at FF.
export ECO_HOLD_MARGIN = 12
# Far clock sinks (eco.tcl, repair session): a flop clock pin whose slew at the slow corner exceeds ECO_CLOCK_SLEW ps
# moves to the nearest leaf buffer of its tree within ECO_CLOCK_NEAR um. The limit is 60 ps at TT; on run16's routed
# layout the clock pins above 50 ps at TT read 1.10 to 1.26 times as much at SS, so 60 ps at SS stands for 48 to
# 55 ps at TT and leaves room for the reroute. On run21's routed layout g_bank[3] entry_data[164] (98.9 ps at SS)
# hung 126 um from its branch buffer, and its tree's nearest leaf buffer stood 25.5 um away. On run22's
# u_arbiter input_data[163] (83.4 ps at SS) hung 116.5 um from its buffer, and the nearest leaf buffer of its tree
# stood 44.4 um away.
export ECO_CLOCK_SLEW = 60
export ECO_CLOCK_NEAR = 45
# Setup margin (ps) of the touch-up after the reroute, which swaps threshold voltages on the extraction (eco.tcl).
# No wire changes, and the flow's timer and sign-off's agree (run16: both read -29.3 ps after the reroute), but
# within a round the swapped cells' nets are timed on global-route estimates, which read 22.5 ps better than the
# extraction on run18's database (+5.1 against -17.4 ps); at a 5 ps margin each round then swapped only 2 or 3
# cells. The margin is 25 ps.
export ECO_TOUCHUP_MARGIN = 25
# Rounds of the touch-up, each from the extraction read back (a swap's nets are timed on estimates until then).
export ECO_TOUCHUP_ROUNDS = 5
# Slack (ps) that a staging SRAM's func setup from its clock at SS and hold into it at FF keep beyond the delay that
# the first touch-up's lead trim adds to its clock pin (eco.tcl, SRAM clock leads on the extraction).
export ECO_LEAD_SLACK = 10
# Flop skew trim after the lead trim (eco.tcl): clock cells whose flops reach within ECO_SKEW_TRIM_WINDOW ps of the
# earliest or latest arrival at a corner, and not the other end, take their next slower or faster threshold voltage,
# in up to ECO_SKEW_TRIM_ROUNDS rounds. The session's FF skew is read from early arrivals scaled by the derates; on
# run25's tree database (placement estimate) it read 129.5 ps against 134.7 ps in a session of the fast corner
# alone, so it is checked against the clock figures to ECO_SKEW_FF_TOLERANCE ps (a corner mixed up would differ by
# tens of ps).
export ECO_SKEW_TRIM_WINDOW = 3
export ECO_SKEW_TRIM_ROUNDS = 8
export ECO_SKEW_FF_TOLERANCE = 10
# Hold margin (ps) of the fix session after the touch-up (eco.tcl), which repairs on the extraction: the sign-off's
# hold at FF equalled the ECO's last measurement on run19's layout (+5.9 ps), so a small margin covers the wires
# that the fix itself changes.
export ECO_FIX_HOLD_MARGIN = 3
# The fix route (eco.tcl) removes the wires of the nets of the cells within ECO_FIX_HALO_X um across and one row up
# or down of each new, moved or resized cell, so that their pins' access is routed again; it routes again after a
# DRT-1231 stop on a net not yet listed, in ECO_FIX_ROUTE_ATTEMPTS sessions at most (run24 needed four, each stop
# about 9 minutes in).
export ECO_FIX_HALO_X = 1.0
export ECO_FIX_ROUTE_ATTEMPTS = 6

# shift-fix
# Hold margin (ps) of the shift fix after the ECO stage (eco_shift_fix.tcl), which repairs shift hold on the ECO's
# last extraction, as the fix session does in func.
export ECO_SHIFT_FIX_MARGIN = 3

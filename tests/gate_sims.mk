WORK ?= build/orfs
FLOW_HOME ?= /opt/orfs/flow
SIM_RESULTS ?= $(WORK)/results/asap7/hyrax_rxdp/base
SIM_ODB ?= $(SIM_RESULTS)/6_final.odb
SIM_KIT ?= $(FLOW_HOME)/platforms/asap7/verilog
SIM_TIMEOUT ?= 1800
SIM_OUT = $(WORK)/sims

# The four-state run takes SIM_NETLIST when given (the synthesized netlist, for example), else a netlist written from
# SIM_ODB.
SIM_NETLIST ?=
RESET_SOURCE = $(if $(SIM_NETLIST),$(SIM_NETLIST),$(SIM_ODB))
RESET_NETLIST = $(if $(SIM_NETLIST),$(SIM_NETLIST),$(SIM_OUT)/reset/netlist.v)

SIM_LIBRARY = python3 tests/scan/sim_library.py --kit $(SIM_KIT) --own models/fakeram7_128x64.v

.PHONY: scan-shift four-state

# The database is checked in the recipe, not named as a prerequisite, so that make never rebuilds a flow stage here.
scan-shift:
	@test -f "$(SIM_ODB)" || { echo "scan shift FAIL: no database $(SIM_ODB)"; exit 1; }
	rm -rf $(SIM_OUT)/scan
	mkdir -p $(SIM_OUT)/scan
	DATABASE=$(SIM_ODB) NETLIST=$(SIM_OUT)/scan/netlist.v openroad -exit -no_init tests/scan/netlist.tcl \
		> $(SIM_OUT)/scan/netlist.log 2>&1 || { tail -n 3 $(SIM_OUT)/scan/netlist.log; echo "scan shift FAIL: no netlist"; exit 1; }
	DATABASE=$(SIM_ODB) CHAINS=$(SIM_OUT)/scan/chains.txt openroad -exit -no_init tests/scan/chains.tcl \
		> $(SIM_OUT)/scan/chains.log 2>&1 || { tail -n 3 $(SIM_OUT)/scan/chains.log; echo "scan shift FAIL: chains not traced"; exit 1; }
	grep '^scan: ' $(SIM_OUT)/scan/chains.log
	$(SIM_LIBRARY) $(SIM_OUT)/scan/netlist.v $(SIM_OUT)/scan/library || { echo "scan shift FAIL: cell models"; exit 1; }
	iverilog -g2012 -s scan_shift_tb -o $(SIM_OUT)/scan/scan_shift.vvp -f $(SIM_OUT)/scan/library/library.f \
		$(SIM_OUT)/scan/netlist.v tests/scan/scan_shift_tb.sv > $(SIM_OUT)/scan/compile.log 2>&1 \
		|| { grep -v sorry $(SIM_OUT)/scan/compile.log | head -n 20; echo "scan shift FAIL: compile"; exit 1; }
	timeout $(SIM_TIMEOUT) vvp -n $(SIM_OUT)/scan/scan_shift.vvp +chains=$(SIM_OUT)/scan/chains.txt \
		> $(SIM_OUT)/scan/scan_shift.log 2>&1; status=$$?; \
		grep -v '^warning: ce_in' $(SIM_OUT)/scan/scan_shift.log | tail -n 24; \
		test $$status -eq 0 || { echo "scan shift FAIL: simulation ended with status $$status"; exit 1; }; \
		grep -q '^scan shift PASS' $(SIM_OUT)/scan/scan_shift.log

four-state:
	@test -f "$(RESET_SOURCE)" || { echo "four-state FAIL: no netlist or database $(RESET_SOURCE)"; exit 1; }
	rm -rf $(SIM_OUT)/reset
	mkdir -p $(SIM_OUT)/reset
	$(if $(SIM_NETLIST),,DATABASE=$(SIM_ODB) NETLIST=$(RESET_NETLIST) openroad -exit -no_init tests/scan/netlist.tcl \
		> $(SIM_OUT)/reset/netlist.log 2>&1 || { tail -n 3 $(SIM_OUT)/reset/netlist.log; echo "four-state FAIL: no netlist"; exit 1; })
	$(SIM_LIBRARY) $(RESET_NETLIST) $(SIM_OUT)/reset/library || { echo "four-state FAIL: cell models"; exit 1; }
	iverilog -g2012 -s four_state_tb -o $(SIM_OUT)/reset/four_state.vvp -f $(SIM_OUT)/reset/library/library.f \
		$(RESET_NETLIST) tests/reset/four_state_tb.sv > $(SIM_OUT)/reset/compile.log 2>&1 \
		|| { grep -v sorry $(SIM_OUT)/reset/compile.log | head -n 20; echo "four-state FAIL: compile"; exit 1; }
	timeout $(SIM_TIMEOUT) vvp -n $(SIM_OUT)/reset/four_state.vvp > $(SIM_OUT)/reset/four_state.log 2>&1; status=$$?; \
		grep -v '^warning: ce_in' $(SIM_OUT)/reset/four_state.log | tail -n 24; \
		test $$status -eq 0 || { echo "four-state FAIL: simulation ended with status $$status"; exit 1; }; \
		grep -q '^four-state PASS' $(SIM_OUT)/reset/four_state.log

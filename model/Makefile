BUILD ?= ../build/model
LIMIT ?= 300
RUMUR_FLAGS = --threads 4 --deadlock-detection stuck
CFLAGS = -O2 -mcx16 -std=gnu11

# $(1) run name, $(2) model, $(3) constants to set (NAME=value)
define generate
	@command -v rumur > /dev/null || { echo "rumur is not installed (apt-get install rumur)"; exit 1; }
	mkdir -p $(BUILD)
	cp $(2).m $(BUILD)/$(1).m
	for setting in $(3); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^  $$name : [^;]*;/  $$name : $$value;/" $(BUILD)/$(1).m; \
	  grep -q "^  $$name : $$value;" $(BUILD)/$(1).m || { echo "$(1): no constant $$name in $(2).m"; exit 1; }; \
	done
	rumur $(RUMUR_FLAGS) --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	gcc $(CFLAGS) $(BUILD)/$(1).c -o $(BUILD)/$(1).bin -lpthread
endef

# the run must finish in time and report no error
define verify
	$(call generate,$(1),$(2),$(3))
	timeout $(LIMIT) $(BUILD)/$(1).bin > $(BUILD)/$(1).log 2>&1 || { tail -60 $(BUILD)/$(1).log; echo "$(1): FAILED"; exit 1; }
	grep -q "No error found" $(BUILD)/$(1).log || { echo "$(1): FAILED"; exit 1; }
	grep -Eq "[1-9][0-9]* states," $(BUILD)/$(1).log || { echo "$(1): no state explored"; exit 1; }
	@echo "$(1): $$(grep 'states,' $(BUILD)/$(1).log)"
endef

# the run must stop on the named error
define refute
	$(call generate,$(1),$(2),$(3) VARIANT=$(4))
	! timeout $(LIMIT) $(BUILD)/$(1).bin > $(BUILD)/$(1).log 2>&1
	grep -Eq '$(5)' $(BUILD)/$(1).log || { tail -60 $(BUILD)/$(1).log; echo "$(1): expected counterexample missing"; exit 1; }
	@echo "$(1): counterexample found ($(5))"
endef

PROTOCOL_RESET = PACKET_FAULTS=false FAULT_LIMIT=0 RESET_LIMIT=1
PIPELINE_PORT = TRAFFIC=false MGMT=true
NO_FAULT = FAULT_LIMIT=0
NO_DRAIN = DRAIN_CHECK=false
NO_REGISTER = REGISTER_LIMIT=0

.PHONY: all protocol pipeline faults clean

all: protocol pipeline

protocol:
	$(call verify,protocol_faults,protocol,)
	$(call verify,protocol_reset,protocol,$(PROTOCOL_RESET))

pipeline:
	$(call verify,pipeline_traffic,pipeline,)
	$(call verify,pipeline_register_port,pipeline,$(PIPELINE_PORT))

# each rejected rule must still give its counterexample
faults:
	$(call refute,protocol_free_at_last_beat,protocol,$(NO_FAULT) $(NO_DRAIN),1,write response charged to another block)
	$(call refute,protocol_park_at_commit,protocol,$(NO_FAULT) $(NO_DRAIN),2,without a fault that explains it)
	$(call refute,protocol_reset_waits_for_arrival_set,protocol,$(PROTOCOL_RESET) $(NO_DRAIN),3,written data differs from the data sent|failed queue pair written with strobes)
	$(call refute,protocol_selective_resend,protocol,$(NO_FAULT) $(NO_DRAIN),4,without a fault that explains it)
	$(call refute,protocol_items_after_error,protocol,,5,every run can drain|without a fault that explains it)
	$(call refute,protocol_error_frees_issued_slot,protocol,$(NO_DRAIN),6,W beat read from an unwritten staging unit|W beat carries another)
	$(call refute,protocol_four_slots,protocol,$(NO_FAULT) SLOT_COUNT=4,0,every run can drain)
	$(call refute,pipeline_forward_at_read,pipeline,$(NO_FAULT) $(NO_REGISTER) $(NO_DRAIN),1,stale expected psn|second live slot|reload of a slot)
	$(call refute,pipeline_whole_word_commit,pipeline,$(NO_FAULT) $(NO_DRAIN),2,context lost a register write)
	$(call refute,pipeline_room_in_queue,pipeline,$(NO_FAULT) $(NO_REGISTER) $(NO_DRAIN) BANK_QUEUE=1,3,staging bank write queue overrun)
	$(call refute,pipeline_read_during_merge,pipeline,$(NO_REGISTER) $(NO_DRAIN),4,lacks data of its block|another queue pair.s data)
	$(call refute,pipeline_mgmt_reset_clears_hold,pipeline,$(PIPELINE_PORT) $(NO_DRAIN),5,cleared address and data)
	$(call refute,pipeline_reset_ignores_pipeline,pipeline,$(NO_FAULT) $(NO_DRAIN),6,stale expected psn)
	$(call refute,pipeline_fast_mgmt_clock,pipeline,$(PIPELINE_PORT) MGMT_GAP=2,0,acknowledged but never made)

clean:
	rm -f $(BUILD)/*.m $(BUILD)/*.c $(BUILD)/*.bin $(BUILD)/*.log

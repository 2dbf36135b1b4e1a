# link framing models, run outside CI

SHELL := /bin/bash
RUMUR ?= rumur
CC ?= gcc
THREADS ?= 4
BUILD ?= ../../build/model
TIME_LIMIT ?= 300

MODELS := link_framing lane_flow

# each fault switch, and the error that its model must report (~ stands for a space)
FAULTS := \
  link_framing:FAULT_NO_FLUSH_HANDSHAKE:lane~side~reads~a~FIFO~entry~that~holds~no~word \
  link_framing:FAULT_CLOSE_TO_FULL_LENGTH:receiver~finds~no~header~where~one~is~due \
  link_framing:FAULT_ABORT_AFTER_FLUSH:lane~side~expects~a~header~and~reads~another~entry \
  link_framing:FAULT_NO_NULL_WORDS:receiver~reads~the~length~field~from~a~word~of~another~packet \
  lane_flow:FAULT_READY_THREE_EDGES:lane~side~idles~while~a~word~waits \
  lane_flow:FAULT_BUBBLE_AFTER_PACKET:lane~side~idles~while~a~word~waits \
  lane_flow:FAULT_CLOSE_IGNORES_READY:word~launched~although~a~tx_rdy~was~low

.PHONY: model models faults tools

model: models faults

tools:
	@command -v $(RUMUR) >/dev/null || { echo "model: rumur not found, install the Debian package rumur"; exit 1; }
	@command -v $(CC) >/dev/null || { echo "model: $(CC) not found"; exit 1; }

models: tools
	@mkdir -p $(BUILD)
	@for name in $(MODELS); do \
	  $(RUMUR) --quiet --threads $(THREADS) --deadlock-detection off --output $(BUILD)/$$name.c $$name.m || exit 1; \
	  $(CC) -std=c11 -O2 -mcx16 -o $(BUILD)/$$name $(BUILD)/$$name.c -lpthread || exit 1; \
	  start=$$(date +%s); \
	  timeout $(TIME_LIMIT) $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -o '[0-9]* states' $(BUILD)/$$name.log | tail -1); \
	  if [ $$status -ne 0 ]; then echo "FAIL $$name ($$states, $$seconds s), see $(BUILD)/$$name.log"; exit 1; fi; \
	  echo "PASS $$name ($$states, $$seconds s)"; \
	done

# every fault switch must make its model fail with the expected error; one thread keeps the first error found the same
faults: tools
	@mkdir -p $(BUILD)/faults
	@for fault in $(FAULTS); do \
	  name=$${fault%%:*}; rest=$${fault#*:}; switch=$${rest%%:*}; expect=$${rest#*:}; expect=$${expect//\~/ }; \
	  sed "s/^  $$switch: false;/  $$switch: true;/" $$name.m > $(BUILD)/faults/$$switch.m; \
	  grep -q "^  $$switch: true;" $(BUILD)/faults/$$switch.m || { echo "FAIL $$switch: switch not found in $$name.m"; exit 1; }; \
	  $(RUMUR) --quiet --threads 1 --deadlock-detection off --output $(BUILD)/faults/$$switch.c $(BUILD)/faults/$$switch.m || exit 1; \
	  $(CC) -std=c11 -O2 -mcx16 -o $(BUILD)/faults/$$switch $(BUILD)/faults/$$switch.c -lpthread || exit 1; \
	  timeout $(TIME_LIMIT) $(BUILD)/faults/$$switch > $(BUILD)/faults/$$switch.log 2>&1; \
	  if grep -q "$$expect" $(BUILD)/faults/$$switch.log; then echo "PASS $$switch is caught ($$expect)"; \
	  else echo "FAIL $$switch is not caught, see $(BUILD)/faults/$$switch.log"; exit 1; fi; \
	done

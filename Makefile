# dsc_link build and sign-off

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/dsc_link.toml
THREADS ?= 8

RTL := rtl/dsc_pkg.sv $(filter-out rtl/dsc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MODELS := $(wildcard tb/models/*.sv)
STDCELL_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)

.PHONY: test sim cases model clean

# function checks of sign-off, the test command of the project
test:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/test

# quick local run of the bench, outside sign-off
sim: build/sim/Vdsc_link_tb
	cd . && for run in $(RUNS); do build/sim/Vdsc_link_tb +test=$$run || exit 1; done

build/sim/Vdsc_link_tb: $(RTL) $(wildcard tb/*.sv) $(MODELS)
	mkdir -p build/sim
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	  --top-module dsc_link_tb -Mdir build/sim -o Vdsc_link_tb \
	  $(RTL) $(MODELS) $(STDCELL_MODELS) tb/dsc_link_tb.sv

# test cases from the reference model
cases:
	$(PYTHON) model/make_cases.py --out tests/cases

# link framing models, outside CI
model:
	command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	$(MAKE) -C model/murphi model

# proof that the bit packer never flushes a partial word, and its failure when frames may end on any
# group, outside CI
.PHONY: formal
formal:
	mkdir -p build/formal
	sby -f -d build/formal/prove formal/dsc_bit_packer_flush.sby prove
	sby -f -d build/formal/any_length formal/dsc_bit_packer_flush.sby any_length > build/formal/any_length.log || true
	grep -q "DONE (FAIL, rc=2)" build/formal/any_length.log

include flow/Makefile.flow
include flow/Makefile.back

clean:
	rm -rf build/sim build/signoff

# four-state reset check on the synthesized netlist
.PHONY: xcheck
xcheck: $(FLOW_DIR)/1_synth.v
	FLOW_HOME=$(FLOW_HOME) scripts/reset_xcheck.sh --netlist $(FLOW_DIR)/1_synth.v --build build/xcheck

# Full sign-off from a clean checkout: the flow to GDS, the hand-off views, the sign-off command and
# the project's own checks. Every check runs, and the target fails if any of them failed. The views
# come first, because sign-off holds the committed ones to them. The own timing scripts read the
# parasitics that the sign-off command extracted, one corner a session.
SIGNOFF_OUT := build/signoff/full
SIGNOFF_ARGS ?=
SIGNOFF_SPEF := SPEF_SS=$(SIGNOFF_OUT)/parasitics/SS.spef SPEF_TT=$(SIGNOFF_OUT)/parasitics/TT.spef SPEF_FF=$(SIGNOFF_OUT)/parasitics/FF.spef
.PHONY: signoff
signoff: $(FLOW_DIR)/6_final.odb
	@status=0; \
	$(MAKE) --no-print-directory views > $(FLOW_DIR)/logs/views.log 2>&1 || { echo "views failed, see $(FLOW_DIR)/logs/views.log"; status=1; }; \
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	HOP_SDC=$(FLOW_DIR)/4_2_scan_leaves.sdc $(MAKE) --no-print-directory check-floorplan CHECK_DB=$(FLOW_DIR)/6_final.odb || status=1; \
	$(SIGNOFF_SPEF) $(MAKE) --no-print-directory clock-report CLOCK_DB=$(FLOW_DIR)/6_final.odb || status=1; \
	$(SIGNOFF_SPEF) $(MAKE) --no-print-directory lane-window CLOCK_DB=$(FLOW_DIR)/6_final.odb || status=1; \
	$(SIGNOFF_SPEF) $(MAKE) --no-print-directory lane-skew CLOCK_DB=$(FLOW_DIR)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory liberty-window || status=1; \
	$(MAKE) --no-print-directory pin-order PIN_DB=$(FLOW_DIR)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory hold-classes HOLD_DB=$(FLOW_DIR)/6_final.odb || status=1; \
	$(SIGNOFF_SPEF) $(MAKE) --no-print-directory sram-clock CLOCK_DB=$(FLOW_DIR)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	echo "make signoff: own checks and sign-off $$([ $$status = 0 ] && echo passed || echo failed)"; \
	exit $$status

# scan shift through every chain of the final netlist
NETLIST ?= $(FLOW_DIR)/6_final.v
.PHONY: scan-shift
scan-shift:
	FLOW_HOME=$(FLOW_HOME) scripts/scan_shift.sh --netlist $(NETLIST) --build build/scan_shift

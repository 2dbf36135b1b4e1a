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

include flow/Makefile.flow
include flow/Makefile.back

clean:
	rm -rf build/sim build/signoff

# four-state reset check on the synthesized netlist
.PHONY: xcheck
xcheck: $(FLOW_DIR)/1_synth.v
	FLOW_HOME=$(FLOW_HOME) scripts/reset_xcheck.sh --netlist $(FLOW_DIR)/1_synth.v --build build/xcheck

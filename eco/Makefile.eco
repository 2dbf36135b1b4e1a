# release 1.2: dropped-frame count, a functional ECO on the frozen release 1.1 database

ECO_DIR := build/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_FLOW := $(ECO_DIR)/flow
ECO_PATCHES := eco/rtl.patch $(filter-out eco/rtl.patch,$(sort $(wildcard eco/*.patch)))
ECO_FROZEN := $(shell find rtl tb model tests/cases -type f | sort)

.PHONY: eco-src eco-synth
eco-src: $(ECO_SRC)/.patched
eco-synth: $(ECO_FLOW)/1_synth.v

# patched copy of the frozen sources
$(ECO_SRC)/.patched: FORCE
	@$(call inputs_changed,$@,$(ECO_FROZEN) $(ECO_PATCHES)); \
	rm -rf $(ECO_SRC); \
	mkdir -p $(ECO_SRC)/tests; \
	cp -r rtl tb model $(ECO_SRC)/; \
	cp -r tests/cases $(ECO_SRC)/tests/; \
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -d $(ECO_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done; \
	touch $@; \
	echo $$sum > $@.sha256

# the patched RTL through the frozen synthesis settings
ECO_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(ECO_DIR)/orfs NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*"
ECO_RTL = $(ECO_SRC)/rtl/dsc_pkg.sv $(filter-out %/dsc_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))

$(ECO_FLOW)/1_synth.v: $(ECO_SRC)/.patched FORCE
	@mkdir -p $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	@$(call inputs_changed,$@,flow/config.mk flow/Makefile.flow $(ECO_RTL)); \
	start=$$(date +%s); \
	$(ECO_ORFS) clean_synth > /dev/null; \
	$(ECO_ORFS) VERILOG_FILES="$(ECO_RTL)" $(ORFS_RESULTS:$(FLOW_DIR)/%=$(ECO_DIR)/%)/1_2_yosys.v > $(ECO_FLOW)/logs/synth.log 2>&1 || \
	  { tail -30 $(ECO_FLOW)/logs/synth.log; exit 1; }; \
	cp $(ORFS_RESULTS:$(FLOW_DIR)/%=$(ECO_DIR)/%)/1_2_yosys.v $@; \
	echo "synth          $$(grep -m1 'Chip area for top module' $(ECO_DIR)/orfs/reports/asap7/dsc_link/base/synth_stat.txt) time $$(( $$(date +%s) - start ))s" | tee -a $(ECO_FLOW)/reports/summary.txt; \
	echo $$sum > $@.sha256

# The patch: registers of the frozen layout against those of the patched netlist, the cones of the
# new ones, and the term that each changed one takes. Its cell count is printed before the stage runs.
ECO_COMMON := flow/settings.tcl flow/procs.tcl flow/libraries.tcl flow/scan_procs.tcl $(FLOW_SDC)
.PHONY: eco-plan eco-stage eco-final eco-views eco-views-commit eco-signoff eco-compare
eco-plan: $(ECO_FLOW)/patch.tcl
eco-stage: $(ECO_FLOW)/5_3_eco.odb
eco-final: $(ECO_FLOW)/6_final.odb

$(ECO_FLOW)/patch.tcl: $(FLOW_DIR)/6_final.odb $(ECO_FLOW)/1_synth.v FORCE
	@$(call inputs_changed,$@,$(FLOW_DIR)/6_final.v $(ECO_FLOW)/1_synth.v eco/plan.py eco/netlist.py); \
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) eco/plan.py --frozen $(FLOW_DIR)/6_final.v --patched $(ECO_FLOW)/1_synth.v \
	  --tcl $@ --report $(ECO_FLOW)/reports/eco1.plan.rpt > $(ECO_FLOW)/logs/plan.log 2>&1 || { tail -5 $(ECO_FLOW)/logs/plan.log; exit 1; }; \
	grep -E '^(new|changed|removed) registers|^patch:' $(ECO_FLOW)/reports/eco1.plan.rpt; \
	echo $$sum > $@.sha256

# the ECO stage on the frozen final database, then the frozen fill and final stages on its result
define eco_stage
$(ECO_FLOW)/$(3): $(2) FORCE
	@mkdir -p $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	@$$(call inputs_changed,$$@,$(2) $(1) $(ECO_COMMON) $(4)); \
	start=$$$$(date +%s); \
	FLOW_DIR=$(ECO_FLOW) ECO_START_DIR=$(FLOW_DIR) FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -no_init -exit -threads $(FLOW_THREADS) $(1) \
	  > $(ECO_FLOW)/logs/$$(basename $$(notdir $(1))).log 2>&1 || \
	  { grep -E 'ERROR|Error' $(ECO_FLOW)/logs/$$(basename $$(notdir $(1))).log | head -20; exit 1; }; \
	grep -E '^(eco1?|fill|final) ' $(ECO_FLOW)/logs/$$(basename $$(notdir $(1))).log; \
	echo "$(3) wall time $$$$(( $$$$(date +%s) - start )) s" | tee -a $(ECO_FLOW)/reports/eco1.time.txt; \
	echo $$$$sum > $$@.sha256
endef

$(eval $(call eco_stage,eco/eco.tcl,$(ECO_FLOW)/patch.tcl,5_3_eco.odb,$(FLOW_DIR)/6_final.odb $(FLOW_DIR)/4_2_scan_leaves.sdc eco/extract.tcl))
$(eval $(call eco_stage,flow/fill.tcl,$(ECO_FLOW)/5_3_eco.odb,6_1_fill.odb))
$(eval $(call eco_stage,flow/final.tcl,$(ECO_FLOW)/6_1_fill.odb,6_final.odb))
$(ECO_FLOW)/6_final.gds $(ECO_FLOW)/6_final.v: $(ECO_FLOW)/6_final.odb ;

# hand-off views of release 1.2, from the ECO'd layout by the frozen view script
ECO_VIEW_DIR := $(ECO_FLOW)/views
eco-views: $(ECO_FLOW)/6_final.odb
	@mkdir -p $(ECO_VIEW_DIR) $(ECO_FLOW)/logs
	@$(call inputs_changed,$(ECO_VIEW_DIR)/dsc_link.v,$(ECO_FLOW)/6_final.odb $(ECO_FLOW)/6_final.gds $(ECO_FLOW)/6_final.v flow/views.tcl \
	  constraints/dsc_link_func.sdc constraints/dsc_link_shift.sdc); \
	for step in abstract $(foreach corner,$(VIEW_CORNERS),$(corner)/func $(corner)/shift); do \
	  log=$(ECO_FLOW)/logs/views_$${step/\//_}.log; \
	  FLOW_DIR=$(ECO_FLOW) FLOW_HOME=$(FLOW_HOME) VIEW_CORNER=$${step%/*} VIEW_STEP=$${step#*/} \
	    $(OPENROAD) -no_init -exit -threads 4 flow/views.tcl > $$log 2>&1 || \
	    { grep -E 'ERROR|Error' $$log | head -20; exit 1; }; \
	  grep '^views ' $$log; \
	done; \
	cp $(ECO_FLOW)/6_final.gds $(ECO_VIEW_DIR)/dsc_link.gds; \
	cp $(ECO_FLOW)/6_final.v $(ECO_VIEW_DIR)/dsc_link.v; \
	echo $$sum > $(ECO_VIEW_DIR)/dsc_link.v.sha256

eco-views-commit:
	mkdir -p views/eco1
	cp $(ECO_VIEW_DIR)/dsc_link.lef $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEW_DIR)/dsc_link_$(corner).lib) views/eco1/

# Sign-off of the ECO and the own checks on the ECO'd layout. The check targets run with the ECO's
# folder as FLOW_DIR, so that their reports land beside its layout.
ECO_SIGNOFF_OUT := build/signoff/eco1
ECO_SPEF := SPEF_SS=$(ECO_SIGNOFF_OUT)/parasitics/SS.spef SPEF_TT=$(ECO_SIGNOFF_OUT)/parasitics/TT.spef SPEF_FF=$(ECO_SIGNOFF_OUT)/parasitics/FF.spef
ECO_CHECK := $(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW)
eco-signoff: $(ECO_FLOW)/6_final.odb
	@status=0; \
	$(MAKE) --no-print-directory eco-views > $(ECO_FLOW)/logs/views.log 2>&1 || { echo "eco views failed, see $(ECO_FLOW)/logs/views.log"; status=1; }; \
	$(SIGNOFF) run signoff/dsc_link_eco1.toml -j $(THREADS) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	HOP_SDC=$(ECO_FLOW)/4_2_scan_leaves.sdc $(ECO_CHECK) check-floorplan CHECK_DB=$(ECO_FLOW)/6_final.odb || status=1; \
	$(ECO_SPEF) $(ECO_CHECK) clock-report CLOCK_DB=$(ECO_FLOW)/6_final.odb || status=1; \
	$(ECO_SPEF) $(ECO_CHECK) lane-window CLOCK_DB=$(ECO_FLOW)/6_final.odb || status=1; \
	$(ECO_SPEF) $(ECO_CHECK) lane-skew CLOCK_DB=$(ECO_FLOW)/6_final.odb || status=1; \
	$(ECO_CHECK) liberty-window || status=1; \
	$(ECO_CHECK) pin-order PIN_DB=$(ECO_FLOW)/6_final.odb || status=1; \
	$(ECO_CHECK) hold-classes HOLD_DB=$(ECO_FLOW)/6_final.odb REPORT_DIR=$(ECO_FLOW)/reports || status=1; \
	$(ECO_SPEF) $(ECO_CHECK) sram-clock CLOCK_DB=$(ECO_FLOW)/6_final.odb REPORT_DIR=$(ECO_FLOW)/reports || status=1; \
	FLOW_HOME=$(FLOW_HOME) scripts/reset_xcheck.sh --netlist $(ECO_FLOW)/1_synth.v --build $(ECO_DIR)/xcheck || status=1; \
	FLOW_HOME=$(FLOW_HOME) SCAN_CHAIN_SPREAD_PCT=2 scripts/scan_shift.sh --netlist $(ECO_FLOW)/6_final.v --build $(ECO_DIR)/scan_shift || status=1; \
	$(MAKE) --no-print-directory eco-compare || status=1; \
	echo "make eco-signoff: own checks and sign-off of the ECO $$([ $$status = 0 ] && echo passed || echo failed)"; \
	exit $$status

# lane windows, tx_lclk spread, lane_clk insertion and pin order against release 1.1's reports
eco-compare:
	$(PYTHON) eco/compare.py --frozen $(FLOW_DIR)/reports --eco $(ECO_FLOW)/reports

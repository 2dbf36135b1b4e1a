export DESIGN_NAME = dsc_link
export PLATFORM = asap7

# the package comes first, every other module in any order
export VERILOG_FILES ?= rtl/dsc_pkg.sv $(filter-out rtl/dsc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export SDC_FILE ?= constraints/dsc_link_flow.sdc
export SYNTH_HDL_FRONTEND = slang

# synthesis at the slow corner, for the core_clk period
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ASAP7_USE_VT = RVT LVT SLVT

# every module stays a module, so cells keep their unit's path (u_slice0/, u_lane2/) and the
# four lane stages and two slices are never merged
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# the stock full-adder map and yosys' own abc pass give slow adders at this clock
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# reorder, line and rate SRAMs
SRAM_MACROS = fakeram_256x128 fakeram7_256x32 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# platform
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
export LIB_BUILD = $(B)/lib
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export THREADS = 4
# Detailed routing takes more threads than the other stages, and repeats exactly only at
# a fixed count, so each level has its own: the slice of run r29 was routed at six.
ROUTE_THREADS_sbm_slice = 6
ROUTE_THREADS_sbm_top = 14
# The database that the slice's fill stage reads: eco_clock, the clock patch on the ECO
# database (run r32), or eco, the ECO database alone (run r29).
export SLICE_FILL_SOURCE ?= eco_clock

# clocks
export CLOCK_PERIOD_PS = 943
export PCLK_PERIOD_PS = 10000
export SHIFT_PERIOD_PS = 5000

# synthesis
# The first Vt gives the flops and tie cells. RVT must stay in the list, because
# the clock gate wrapper instantiates ICGx1_ASAP7_75t_R.
export SYNTH_VT = LVT RVT
export RTL_FILES = rtl/sbm_pkg.sv $(filter-out rtl/sbm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
# ABC sees no wires, derates, uncertainty or flop timing, so its target sits well inside the
# 943 ps period. At 800 ps the slice's move check missed the SRAM address setup by 89 ps.
export ABC_DELAY_PS = 600
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx3* DFFL* DFFASR* DHL* DLL*

# floorplan
export SLICE_UTILIZATION = 53
export SLICE_SIZE_UM = 104 172
export TOP_SIZE_UM = 336 392
export TOP_NOTCH_UM = 168 196 336 392
export TOP_NORTH_STRIP_UM = 60
export BUMP_PITCH_UM = 50
FLOORPLAN_sbm_slice = $(SLICE_UTILIZATION) $(SLICE_SIZE_UM)
FLOORPLAN_sbm_top = $(TOP_SIZE_UM) $(TOP_NOTCH_UM) $(TOP_NORTH_STRIP_UM)

# power grid and routing
export SLICE_TOP_LAYER = M6
export TOP_TOP_LAYER = M7
export TOP_SUPPLY_LAYER = M9
GRID_sbm_slice = $(SLICE_TOP_LAYER)
GRID_sbm_top = $(TOP_TOP_LAYER) $(TOP_SUPPLY_LAYER) $(BUMP_PITCH_UM)

# timing views
export ABSTRACT_SOURCE ?= final
export PYTHON ?= $(or $(PYTHON_EXE),python3)
vt_tag = $(patsubst %VT,%,$(1))
corner_libs = $(foreach vt,$(SYNTH_VT), \
  $(LIB_BUILD)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib \
  $(LIB_BUILD)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib \
  $(LIB_BUILD)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib \
  $(LIB_BUILD)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
export SLOW_LIBS = $(strip $(call corner_libs,SS))
export FAST_LIBS = $(strip $(call corner_libs,FF))
export TYPICAL_LIBS = $(strip $(call corner_libs,TT))
export DFF_LIB = $(LIB_DIR)/asap7sc7p5t_SEQ_$(firstword $(SYNTH_VT))_SS_nldm_220123.lib
export MACRO_LIBS = $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_256x32.lib
export CELL_LEFS = $(foreach vt,$(SYNTH_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export PRIMARY_VT_TAG = $(call vt_tag,$(firstword $(SYNTH_VT)))

# super-low threshold, for the top's closing swaps only
export SLVT_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
slvt_libs = $(LIB_BUILD)/asap7sc7p5t_AO_SLVT_$(1)_nldm_211120.lib \
  $(LIB_BUILD)/asap7sc7p5t_INVBUF_SLVT_$(1)_nldm_220122.lib \
  $(LIB_BUILD)/asap7sc7p5t_OA_SLVT_$(1)_nldm_211120.lib \
  $(LIB_BUILD)/asap7sc7p5t_SIMPLE_SLVT_$(1)_nldm_211120.lib
export SLVT_SLOW_LIBS = $(strip $(call slvt_libs,SS))
export SLVT_FAST_LIBS = $(strip $(call slvt_libs,FF))
export SLVT_TYPICAL_LIBS = $(strip $(call slvt_libs,TT))

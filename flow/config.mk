# ------------------------------------------------------------------
# config.mk : ORFS synthesis settings for bolsena_dcr
# ------------------------------------------------------------------

export DESIGN_NAME        = bolsena_dcr
export PLATFORM           = sky130hd
export FLOW_VARIANT       = taps$(FIR_TAPS)

# ------------------------------------------------------------------
# Sources and constraints
# ------------------------------------------------------------------

export VERILOG_FILES      = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE           = $(PROJECT_ROOT)/flow/sdc/flow.sdc
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = FIR_TAPS $(FIR_TAPS)

# ------------------------------------------------------------------
# SRAM views
# ------------------------------------------------------------------

# Run-time copies: the LEFs carry antenna gate area, and the Liberty
# files raise the 0.04 ns pin transition limit, which no cell meets, to 0.5 ns.
export ADDITIONAL_LEFS    = $(VIEWS_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
                            $(VIEWS_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lef
export ADDITIONAL_LIBS    = $(VIEWS_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
                            $(VIEWS_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

# Keep the module hierarchy so that cell names carry their unit.
export SYNTH_HIERARCHICAL = 1

# ABC's delay script with Booth multipliers. On the datapath units the
# area script gave 1.6 to 2.7 times the cells and the Kogge-Stone adder
# map about 20% more (run r001). Without any carry map, Yosys builds
# ripple carries that ABC keeps, and they missed the slow corner by up to
# 4 ns (run r004). Han-Carlson carries cost about 4% more cells on the
# CIC and take its worst path from +0.2 to +2.7 ns at ss (run r005).
export SYNTH_OPERATIONS_ARGS = -booth -extra-map $(shell yosys-config --datdir)/choices/han-carlson.v
export ADDER_MAP_FILE     =
export ABC_AREA           = 0
export ABC_CLOCK_PERIOD_IN_PS = 12000

export NUM_CORES          = 8

# ==============================================================================
# config.mk    ORFS synthesis settings for Brayer-ILP
# ==============================================================================

export DESIGN_NAME     = brayer_ilp
export DESIGN_NICKNAME = brayer_ilp
export PLATFORM        = asap7

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

export VERILOG_FILES      = $(BRAYER_RTL_FILES)
export VERILOG_TOP_PARAMS = LANES $(BRAYER_LANES)
export SYNTH_HDL_FRONTEND = slang
# mbist times every func path and the BIST multiplexers too (select left free).
export SDC_FILE           = $(BRAYER_ROOT)/constraints/brayer_ilp_mbist.sdc

# The SDC reaches the clock through a shared file, so the period is given here.
export ABC_CLOCK_PERIOD_IN_PS = 1000

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

BRAYER_MACROS = fakeram7_2048x39 fakeram7_256x32 fakeram7_64x256 fakeram_256x128

export ADDITIONAL_LEFS = $(foreach m,$(BRAYER_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(BRAYER_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# ------------------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------------------

# Slow corner for mapping. LVT first gives the flops and the tie cells.
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT

# The stock adder map and the inner ABC pass of synth give slow arithmetic.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# Flat, so that instances keep dotted names such as u_line_buffer.u_lb_bank0.u_macro.
export SYNTH_HIERARCHICAL = 0

# The vertical pass's read schedule is a 1024 x 10 constant table, which Yosys
# first infers as a memory and then maps to logic. No array of the RTL is a
# storage memory, since every SRAM is a macro.
export SYNTH_MEMORY_MAX_BITS = 16384

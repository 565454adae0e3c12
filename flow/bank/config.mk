export PLATFORM = asap7
export DESIGN_NAME = sbuf_bank
export DESIGN_NICKNAME = sbuf_bank

# sources
export VERILOG_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/sbuf_bank.json"))["files"]))')
export SDC_FILE = constraints/sbuf_bank_func.sdc
export SYNTH_HDL_FRONTEND = slang

# macros as black boxes
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# synthesis
# The first flavour gives the flip-flops, so they come out LVT. The stock
# adder map (FAx1, HAxp5) and the abc pass inside 'synth' are left out
# because they cost about 160 ps at 20,000 cells and more.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# corners for the openroad stages
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export PLATFORM = asap7
export DESIGN_NAME = sbuf_slice
export DESIGN_NICKNAME = sbuf_slice

# sources
export VERILOG_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export SDC_FILE = constraints/sbuf_slice_func.sdc
export SYNTH_HDL_FRONTEND = slang

# the bank is a hardened macro
# Synthesis keeps it a black box. Its abstract and slow timing view are
# the committed views that the bank's own flow writes. The bank's SRAMs are named too,
# because slang reads the bank's files, and any Liberty here makes ORFS treat
# every library cell, the clock gate's ICG among them, as a black box.
export SYNTH_BLACKBOXES = sbuf_bank
export SLICE_BANK_LEF ?= views/sbuf_bank/sbuf_bank.lef
export SLICE_BANK_LIB ?= views/sbuf_bank/sbuf_bank_slow.lib
export ADDITIONAL_LEFS = $(SLICE_BANK_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(SLICE_BANK_LIB)

# synthesis
# As for the bank: the first flavour gives the flip-flops, and the stock
# adder map and the abc pass inside 'synth' are left out for speed.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

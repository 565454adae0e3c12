CHECKS = $(BUILD)/checks
CHECK_OPENROAD := openroad -exit -no_init -no_splash

.PHONY: check-xprop check-xprop-bank check-xprop-slice check-xprop-bad \
	check-scan-bank check-scan-slice check-scan-bad \
	check-vt-bank check-vt-slice check-vt-bad

# four-state reset simulation
check-xprop: check-xprop-bank check-xprop-slice

check-xprop-bank:
	scripts/xprop_check.sh bank

check-xprop-slice:
	scripts/xprop_check.sh slice

# The free list's busy flag loses its reset, so this run must fail.
check-xprop-bad:
	scripts/xprop_check.sh bank tests/cases/xprop_bad.patch

# scan shift through every chain
# The slice's bank chains are simulated in the netlist that the bank check
# writes, so the bank check runs first.
SCAN_BANK_DB ?= $(BUILD)/sbuf_bank/place.odb
SCAN_SLICE_DB ?= $(BUILD)/sbuf_slice/3_place.odb

check-scan-bank:
	scripts/scan_shift_check.py $(SCAN_BANK_DB) --out $(CHECKS)/scan/sbuf_bank

check-scan-slice: check-scan-bank
	scripts/scan_shift_check.py $(SCAN_SLICE_DB) --block $(CHECKS)/scan/sbuf_bank/netlist.v \
		--out $(CHECKS)/scan/sbuf_slice

# One scan input is disconnected, so this run must fail.
check-scan-bad:
	scripts/scan_shift_check.py $(SCAN_BANK_DB) --edit tests/cases/scan_bad.tcl \
		--out $(CHECKS)/scan/sbuf_bank-bad

# SLVT share at each level
VT_BANK_SOURCE ?= $(BUILD)/sbuf_bank/place.odb
VT_SLICE_SOURCE ?= $(BUILD)/sbuf_slice/3_place.odb

check-vt-bank:
	VT_SOURCE=$(VT_BANK_SOURCE) $(CHECK_OPENROAD) scripts/vt_share.tcl

check-vt-slice:
	VT_SOURCE=$(VT_SLICE_SOURCE) $(CHECK_OPENROAD) scripts/vt_share.tcl

# Three of seven cells are SLVT, so this run must fail.
check-vt-bad:
	VT_SOURCE=tests/cases/vt_bad.v $(CHECK_OPENROAD) scripts/vt_share.tcl

SLICE := $(BUILD)/sbuf_slice
SLICE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SLICE_SDC := constraints/sbuf_slice_func.sdc constraints/sbuf_slice_shift.sdc
SLICE_BANK := $(BUILD)/sbuf_bank
SLICE_BANK_LIBS := $(wildcard $(SLICE_BANK)/sbuf_bank_slow.lib $(SLICE_BANK)/sbuf_bank_fast.lib)

# as for the bank, the platform's list goes on the command line
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

SLICE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/slice/config.mk \
	WORK_HOME=$(CURDIR)/$(SLICE)/orfs \
	NUM_CORES=$(THREADS) \
	DONT_USE_CELLS='$(SLICE_DONT_USE)'
SLICE_ORFS_RESULTS := $(SLICE)/orfs/results/asap7/sbuf_slice/base
SLICE_ORFS_REPORTS := $(SLICE)/orfs/reports/asap7/sbuf_slice/base

export SLICE_BUILD := $(SLICE)
export SLICE_BANK
export SLICE_DONT_USE

# runs one openroad stage of the slice: $(call slice_stage,SCRIPT)
define slice_stage
	@mkdir -p $(SLICE)/logs $(SLICE)/reports
	/usr/bin/time -f '$(1): %e s' openroad -exit -no_init -no_splash \
		-threads $(THREADS) -log $(SLICE)/logs/$(1).log flow/slice/$(1).tcl > /dev/null
endef

.PHONY: slice-synth slice-floorplan slice-pdn slice-scan slice-place slice-image \
	slice-bumps signoff-slice-early ci-slice-early clean-slice

# synthesis of the top alone
$(SLICE)/synth.hash: FORCE
	$(call stamp,$(SLICE_RTL) design.json flow/slice/config.mk $(SLICE_SDC) $(SLICE_BANK_LIBS),$(SLICE_DONT_USE) $(TOOL_VERSIONS))

$(SLICE)/1_synth.v: $(SLICE)/synth.hash
	@mkdir -p $(SLICE)/logs $(SLICE)/reports
	$(SLICE_ORFS) do-yosys-canonicalize > $(SLICE)/logs/synth.log 2>&1
	/usr/bin/time -f 'synth: %e s' $(SLICE_ORFS) do-yosys >> $(SLICE)/logs/synth.log 2>&1
	cp $(SLICE_ORFS_REPORTS)/synth_stat.txt $(SLICE)/reports/synth_stat.txt
	cp $(SLICE_ORFS_RESULTS)/1_2_yosys.v $@
	SLICE_NETLIST=$@ openroad -exit -no_init -no_splash flow/slice/cells.tcl 2>&1 | tee $(SLICE)/reports/synth_cells.txt

slice-synth: $(SLICE)/1_synth.v

# floorplan: outline, banks, taps, ties and pins
$(SLICE)/floorplan.hash: $(SLICE)/synth.hash FORCE
	$(call stamp,$(SLICE)/synth.hash flow/slice/setup.tcl flow/slice/floorplan.tcl flow/slice/pins.tcl $(SLICE_BANK)/sbuf_bank.lef $(SLICE_BANK_LIBS),$(TOOL_VERSIONS))

$(SLICE)/2_1_floorplan.odb: $(SLICE)/floorplan.hash | $(SLICE)/1_synth.v
	$(call slice_stage,floorplan)

slice-floorplan: $(SLICE)/2_1_floorplan.odb

# power grid
$(SLICE)/pdn.hash: $(SLICE)/floorplan.hash FORCE
	$(call stamp,$(SLICE)/floorplan.hash flow/slice/setup.tcl flow/slice/pdn.tcl,)

$(SLICE)/2_2_pdn.odb: $(SLICE)/pdn.hash | $(SLICE)/2_1_floorplan.odb
	$(call slice_stage,pdn)

slice-pdn: $(SLICE)/2_2_pdn.odb

# scan flip-flops
$(SLICE)/scan.hash: $(SLICE)/pdn.hash FORCE
	$(call stamp,$(SLICE)/pdn.hash flow/slice/setup.tcl flow/slice/scan.tcl,)

$(SLICE)/2_3_scan.odb: $(SLICE)/scan.hash | $(SLICE)/2_2_pdn.odb
	$(call slice_stage,scan)

slice-scan: $(SLICE)/2_3_scan.odb

# placement, chain stitching and repair
$(SLICE)/place.hash: $(SLICE)/scan.hash FORCE
	$(call stamp,$(SLICE)/scan.hash flow/slice/setup.tcl flow/slice/pins.tcl flow/slice/cells.tcl flow/slice/place.tcl,$(THREADS))

$(SLICE)/3_place.odb: $(SLICE)/place.hash | $(SLICE)/2_3_scan.odb
	$(call slice_stage,place)

slice-place: $(SLICE)/3_place.odb

# layout picture
runs/sbuf_slice_place.png: $(SLICE)/place.hash flow/slice/image.tcl | $(SLICE)/3_place.odb
	openroad -exit -no_init -no_splash -log $(SLICE)/logs/image.log flow/slice/image.tcl > /dev/null
	convert -font DejaVu-Sans $(SLICE)/reports/place.svg $@

slice-image: runs/sbuf_slice_place.png

# drop analysis sources for signoff/sbuf_slice.toml
slice-bumps: $(SLICE)/2_2_pdn.odb
	openroad -exit -no_init -no_splash -log $(SLICE)/logs/bumps.log flow/slice/bumps.tcl > /dev/null
	@echo "bump sources in $(SLICE)/reports/bumps.toml"

# constraints and taps before layout, for CI
signoff-slice-early: $(SLICE)/1_synth.v
	signoff run signoff/sbuf_slice.toml --early $(SLICE)/1_synth.v --out $(BUILD)/signoff/sbuf_slice.early

# CI has no routed bank, so the slice is judged with views of the placed one.
ci-slice-early:
	$(MAKE) --no-print-directory BANK_VIEW_SOURCE=global_place \
		$(SLICE_BANK)/sbuf_bank.lef $(SLICE_BANK)/sbuf_bank_slow.lib
	$(MAKE) --no-print-directory signoff-slice-early

clean-slice:
	rm -rf $(SLICE)

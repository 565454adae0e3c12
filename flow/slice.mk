SLICE := $(BUILD)/sbuf_slice
SLICE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SLICE_SDC := constraints/sbuf_slice_func.sdc constraints/sbuf_slice_shift.sdc
# The bank's abstract and timing views are the committed ones in
# views/sbuf_bank (make bank-views-commit), so that the slice can start
# while the bank is built; the bank's sign-off checks that its build gives
# them again. Its layout comes from the bank's build.
SLICE_BANK := views/sbuf_bank
SLICE_BANK_LIBS := $(SLICE_BANK)/sbuf_bank_slow.lib $(SLICE_BANK)/sbuf_bank_fast.lib
SLICE_BANK_GDS := $(BUILD)/sbuf_bank/sbuf_bank.gds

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
export SLICE_BANK_LEF := $(SLICE_BANK)/sbuf_bank.lef
export SLICE_BANK_LIB := $(SLICE_BANK)/sbuf_bank_slow.lib

export SLICE_DONT_USE

# runs one openroad stage of the slice: $(call slice_stage,SCRIPT[,THREADS])
define slice_stage
	@mkdir -p $(SLICE)/logs $(SLICE)/reports
	/usr/bin/time -f '$(1): %e s' openroad -exit -no_init -no_splash \
		-threads $(if $(2),$(2),$(THREADS)) -log $(SLICE)/logs/$(1).log flow/slice/$(1).tcl > /dev/null
endef

.PHONY: slice-synth slice-floorplan slice-pdn slice-scan slice-place slice-image \
	slice-cts slice-global-route slice-route slice-eco slice-swap slice-slew slice-final slice-route-image \
	slice-bumps signoff-slice signoff-slice-early ci-slice-early clean-slice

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
# Placement's result follows its thread count, which is pinned here (see
# BANK_PLACE_THREADS in flow/bank.mk).
SLICE_PLACE_THREADS := 6

$(SLICE)/place.hash: $(SLICE)/scan.hash FORCE
	$(call stamp,$(SLICE)/scan.hash flow/slice/setup.tcl flow/slice/pins.tcl flow/slice/cells.tcl flow/slice/place.tcl,$(SLICE_PLACE_THREADS))

$(SLICE)/3_place.odb: $(SLICE)/place.hash | $(SLICE)/2_3_scan.odb
	$(call slice_stage,place,$(SLICE_PLACE_THREADS))

slice-place: $(SLICE)/3_place.odb

# clock trunk and trees, port budgets from the tree, repair at both corners
$(SLICE)/cts.hash: $(SLICE)/place.hash FORCE
	$(call stamp,$(SLICE)/place.hash flow/slice/setup.tcl flow/slice/clock.tcl flow/slice/cts.tcl $(SLICE_SDC) $(SLICE_BANK_LIBS),)

$(SLICE)/4_cts.odb: $(SLICE)/cts.hash | $(SLICE)/3_place.odb
	$(call slice_stage,cts)

slice-cts: $(SLICE)/4_cts.odb

# global route, with repair on its estimate
$(SLICE)/global_route.hash: $(SLICE)/cts.hash FORCE
	$(call stamp,$(SLICE)/cts.hash flow/slice/setup.tcl flow/slice/cells.tcl flow/slice/clock.tcl flow/slice/slvt.tcl flow/slice/global_route.tcl,)

$(SLICE)/5_1_global_route.odb: $(SLICE)/global_route.hash | $(SLICE)/4_cts.odb
	$(call slice_stage,global_route)

slice-global-route: $(SLICE)/5_1_global_route.odb

# Detailed routing, in the route stage and after the repair, takes
# fourteen threads of its own.
SLICE_ROUTE_THREADS := 14

# detailed route
$(SLICE)/route.hash: $(SLICE)/global_route.hash FORCE
	$(call stamp,$(SLICE)/global_route.hash flow/slice/setup.tcl flow/slice/markers.tcl flow/slice/route.tcl,)

$(SLICE)/5_2_route.odb: $(SLICE)/route.hash | $(SLICE)/5_1_global_route.odb
	$(call slice_stage,route,$(SLICE_ROUTE_THREADS))

slice-route: $(SLICE)/5_2_route.odb

# extracted parasitics of the routed slice, for the swap and repair stages
# The SPEF is written in a session of its own, since extraction drops the
# router's patches from the database in memory; each stage reads the
# routed database afresh beside it.
$(SLICE)/extract.hash: $(SLICE)/route.hash FORCE
	$(call stamp,$(SLICE)/route.hash flow/slice/setup.tcl flow/slice/eco_extract.tcl,)

$(SLICE)/5_2_route.spef: $(SLICE)/extract.hash | $(SLICE)/5_2_route.odb
	$(call slice_stage,eco_extract)

# repair after routing, which routes the nets it changed
$(SLICE)/eco.hash: $(SLICE)/extract.hash FORCE
	$(call stamp,$(SLICE)/extract.hash flow/slice/setup.tcl flow/slice/slvt.tcl flow/slice/eco_procs.tcl flow/slice/eco.tcl,)

$(SLICE)/5_3_eco.odb: $(SLICE)/eco.hash | $(SLICE)/5_2_route.spef
	$(call slice_stage,eco,$(SLICE_ROUTE_THREADS))

slice-eco: $(SLICE)/5_3_eco.odb

# flavour swaps alone on the extracted layout, every wire kept
$(SLICE)/swap.hash: $(SLICE)/extract.hash FORCE
	$(call stamp,$(SLICE)/extract.hash flow/slice/setup.tcl flow/slice/clock.tcl flow/slice/slvt.tcl flow/slice/swap.tcl,)

$(SLICE)/5_3_swap.odb: $(SLICE)/swap.hash | $(SLICE)/5_2_route.spef
	$(call slice_stage,swap)

slice-swap: $(SLICE)/5_3_swap.odb

# slew repair on the swap stage's database, every net routed again from its guides
$(SLICE)/slew.hash: $(SLICE)/swap.hash FORCE
	$(call stamp,$(SLICE)/swap.hash flow/slice/setup.tcl flow/slice/eco_procs.tcl flow/slice/slew.tcl,)

$(SLICE)/5_4_slew.odb: $(SLICE)/slew.hash | $(SLICE)/5_3_swap.odb
	$(call slice_stage,slew,$(SLICE_ROUTE_THREADS))

slice-slew: $(SLICE)/5_4_slew.odb

# fill, final database, netlist and parasitics
# The final stage reads the swap stage's database. SLICE_FINAL_FROM=slew
# takes the slew repair's after it, SLICE_FINAL_FROM=eco the fuller repair's
# instead, and SLICE_FINAL_FROM=route the routed database as it stands; the
# choice is part of the stage's stamp.
SLICE_FINAL_FROM := swap
SLICE_FINAL_DB_slew := 5_4_slew
SLICE_FINAL_DB_eco := 5_3_eco
SLICE_FINAL_DB_route := 5_2_route
SLICE_FINAL_DB_swap := 5_3_swap
export SLICE_FINAL_DB := $(SLICE_FINAL_DB_$(SLICE_FINAL_FROM))
ifeq ($(SLICE_FINAL_DB),)
$(error SLICE_FINAL_FROM is slew, eco, swap or route, not '$(SLICE_FINAL_FROM)')
endif

$(SLICE)/final.hash: $(SLICE)/$(SLICE_FINAL_FROM).hash FORCE
	$(call stamp,$(SLICE)/$(SLICE_FINAL_FROM).hash flow/slice/setup.tcl flow/slice/cells.tcl flow/slice/clock.tcl flow/slice/final.tcl,$(SLICE_FINAL_DB))

$(SLICE)/6_final.odb: $(SLICE)/final.hash | $(SLICE)/$(SLICE_FINAL_DB).odb
	$(call slice_stage,final)

# The GDS is streamed from the final DEF as for the bank, with the bank's
# own layout merged in as the cell that the eight instances place. The
# bank's SRAM views have no layout, so their cells stay empty inside it.
SLICE_PLATFORM := $(FLOW_HOME)/platforms/asap7
SLICE_LEFS := $(SLICE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,L R SL,$(SLICE_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(SLICE_BANK)/sbuf_bank.lef
SLICE_GDS := $(foreach flavour,L R SL,$(SLICE_PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
	$(SLICE_BANK_GDS)

$(SLICE)/6_final.gds: $(SLICE)/final.hash $(SLICE_BANK_GDS) | $(SLICE)/6_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(SLICE_PLATFORM)/KLayout/asap7.lyt \
		--output $(SLICE)/klayout.lyt --lef-files $(SLICE_LEFS) --reference-dir $(SLICE)
	GDS_ALLOW_EMPTY='fake.*' /usr/bin/time -f 'gds: %e s' klayout -zz -rd design_name=sbuf_slice \
		-rd in_def=$(SLICE)/6_final.def -rd in_files='$(SLICE_GDS)' -rd seal_file= \
		-rd out_file=$@ -rd tech_file=$(SLICE)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(SLICE)/logs/gds.log 2>&1
	python3 flow/slice/gds_check.py $@ sbuf_slice sbuf_bank 8 | tee $(SLICE)/reports/6_final_gds.txt

slice-final: $(SLICE)/6_final.odb $(SLICE)/6_final.gds

# layout pictures
runs/sbuf_slice_place.png: $(SLICE)/place.hash flow/slice/image.tcl | $(SLICE)/3_place.odb
	openroad -exit -no_init -no_splash -log $(SLICE)/logs/image.log flow/slice/image.tcl > /dev/null
	convert -font DejaVu-Sans $(SLICE)/reports/place.svg $@

slice-image: runs/sbuf_slice_place.png

runs/sbuf_slice_route.png: $(SLICE)/final.hash flow/slice/image.py | $(SLICE)/6_final.odb
	klayout -zz -rd source=$(SLICE)/6_final.def -rd lefs='$(SLICE_LEFS)' -rd image=$@ -r flow/slice/image.py

slice-route-image: runs/sbuf_slice_route.png

# drop analysis sources for signoff/sbuf_slice.toml
slice-bumps: $(SLICE)/2_2_pdn.odb
	openroad -exit -no_init -no_splash -log $(SLICE)/logs/bumps.log flow/slice/bumps.tcl > /dev/null
	@echo "bump sources in $(SLICE)/reports/bumps.toml"

# whole sign-off run of the slice
signoff-slice: $(SLICE)/6_final.gds
	signoff run signoff/sbuf_slice.toml -j $(THREADS) --out $(BUILD)/signoff/sbuf_slice

# constraints and taps before layout, for CI
signoff-slice-early: $(SLICE)/1_synth.v
	signoff run signoff/sbuf_slice.toml --early $(SLICE)/1_synth.v --out $(BUILD)/signoff/sbuf_slice.early

# CI has no routed bank; the slice is judged with the committed views.
ci-slice-early: signoff-slice-early

clean-slice:
	rm -rf $(SLICE)

BANK := $(BUILD)/sbuf_bank
BANK_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/sbuf_bank.json"))["files"]))')
BANK_SDC := constraints/sbuf_bank_func.sdc constraints/sbuf_bank_shift.sdc

# Synthesis reads only the clock period from the SDC.
BANK_PERIOD := $(shell grep -m1 '^set clk_period' constraints/sbuf_bank_func.sdc)

# DFFHQx4 has no scan twin, and the platform sets this list itself, so it
# is given on the command line of the synthesis make.
BANK_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

BANK_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/bank/config.mk \
	WORK_HOME=$(CURDIR)/$(BANK)/orfs \
	NUM_CORES=$(THREADS) \
	DONT_USE_CELLS='$(BANK_DONT_USE)'
BANK_ORFS_RESULTS := $(BANK)/orfs/results/asap7/sbuf_bank/base
BANK_ORFS_REPORTS := $(BANK)/orfs/reports/asap7/sbuf_bank/base

export BANK_BUILD := $(BANK)
export BANK_DONT_USE

# runs one openroad stage of the bank: $(call bank_stage,SCRIPT[,THREADS])
define bank_stage
	@mkdir -p $(BANK)/logs $(BANK)/reports
	/usr/bin/time -f '$(1): %e s' openroad -exit -no_init -no_splash \
		-threads $(if $(2),$(2),$(THREADS)) -log $(BANK)/logs/$(1).log flow/bank/$(1).tcl > /dev/null
endef

.PHONY: bank-synth bank-floorplan bank-pdn bank-scan bank-global-place bank-place bank-cts \
	bank-global-route bank-route bank-eco bank-final bank-abstract bank-views bank-views-commit bank-image ci-bank \
	check-floorplan check-floorplan-bad signoff-bank signoff-bank-early clean-bank

# synthesis
$(BANK)/synth.hash: FORCE
	$(call stamp,$(BANK_RTL) flow/bank/config.mk,$(BANK_PERIOD) $(BANK_DONT_USE) $(TOOL_VERSIONS))

$(BANK)/synth.v: $(BANK)/synth.hash
	@mkdir -p $(BANK)/logs $(BANK)/reports
	$(BANK_ORFS) do-yosys-canonicalize > $(BANK)/logs/synth.log 2>&1
	/usr/bin/time -f 'synth: %e s' $(BANK_ORFS) do-yosys >> $(BANK)/logs/synth.log 2>&1
	cp $(BANK_ORFS_REPORTS)/synth_stat.txt $(BANK)/reports/synth_stat.txt
	cp $(BANK_ORFS_RESULTS)/1_2_yosys.v $@

bank-synth: $(BANK)/synth.v

# floorplan: outline, macros, keep-outs, taps
$(BANK)/floorplan.hash: $(BANK)/synth.hash FORCE
	$(call stamp,$(BANK)/synth.hash flow/bank/setup.tcl flow/bank/floorplan.tcl $(BANK_SDC),$(TOOL_VERSIONS))

$(BANK)/floorplan.odb: $(BANK)/floorplan.hash | $(BANK)/synth.v
	$(call bank_stage,floorplan)

bank-floorplan: $(BANK)/floorplan.odb

# power grid and pins
$(BANK)/pdn.hash: $(BANK)/floorplan.hash FORCE
	$(call stamp,$(BANK)/floorplan.hash flow/bank/setup.tcl flow/bank/pdn.tcl,)

$(BANK)/pdn.odb: $(BANK)/pdn.hash | $(BANK)/floorplan.odb
	$(call bank_stage,pdn)

bank-pdn: $(BANK)/pdn.odb

# scan flip-flops
$(BANK)/scan.hash: $(BANK)/pdn.hash FORCE
	$(call stamp,$(BANK)/pdn.hash flow/bank/setup.tcl flow/bank/scan.tcl,)

$(BANK)/scan.odb: $(BANK)/scan.hash | $(BANK)/pdn.odb
	$(call bank_stage,scan)

bank-scan: $(BANK)/scan.odb

# global placement and chain stitching
# Global placement's result follows its thread count, which is pinned here
# rather than taken from THREADS, so that one make run can build the bank
# and the slice (placed on six threads) together.
BANK_PLACE_THREADS := 4

$(BANK)/global_place.hash: $(BANK)/scan.hash FORCE
	$(call stamp,$(BANK)/scan.hash flow/bank/setup.tcl flow/bank/global_place.tcl,$(BANK_PLACE_THREADS))

$(BANK)/global_place.odb: $(BANK)/global_place.hash | $(BANK)/scan.odb
	$(call bank_stage,global_place,$(BANK_PLACE_THREADS))

bank-global-place: $(BANK)/global_place.odb

# repair and detailed placement
$(BANK)/place.hash: $(BANK)/global_place.hash FORCE
	$(call stamp,$(BANK)/global_place.hash flow/bank/setup.tcl flow/bank/place.tcl,)

$(BANK)/place.odb: $(BANK)/place.hash | $(BANK)/global_place.odb
	$(call bank_stage,place)

bank-place: $(BANK)/place.odb

# clock tree, port budgets from the tree, repair at both corners
$(BANK)/cts.hash: $(BANK)/place.hash FORCE
	$(call stamp,$(BANK)/place.hash flow/bank/setup.tcl flow/bank/cts.tcl $(BANK_SDC),)

$(BANK)/cts.odb: $(BANK)/cts.hash | $(BANK)/place.odb
	$(call bank_stage,cts)

bank-cts: $(BANK)/cts.odb

# global route, with repair on its estimate
$(BANK)/global_route.hash: $(BANK)/cts.hash FORCE
	$(call stamp,$(BANK)/cts.hash flow/bank/setup.tcl flow/bank/checks.tcl flow/bank/global_route.tcl,)

$(BANK)/global_route.odb: $(BANK)/global_route.hash | $(BANK)/cts.odb
	$(call bank_stage,global_route)

bank-global-route: $(BANK)/global_route.odb

# Detailed routing, in the route stage and after the repair, takes
# fourteen threads of its own. THREADS stays as it was for the earlier
# stages, since global placement depends on it.
BANK_ROUTE_THREADS := 14

# detailed route
$(BANK)/route.hash: $(BANK)/global_route.hash FORCE
	$(call stamp,$(BANK)/global_route.hash flow/bank/setup.tcl flow/bank/checks.tcl flow/bank/route.tcl,)

$(BANK)/route.odb: $(BANK)/route.hash | $(BANK)/global_route.odb
	$(call bank_stage,route,$(BANK_ROUTE_THREADS))

bank-route: $(BANK)/route.odb

# repair after routing, on extracted parasitics
# The edits are chosen on extracted parasitics and made in a second session
# on the routed database.
$(BANK)/eco.hash: $(BANK)/route.hash FORCE
	$(call stamp,$(BANK)/route.hash flow/bank/setup.tcl flow/bank/checks.tcl flow/bank/eco.tcl flow/bank/eco_procs.tcl flow/bank/eco_apply.tcl,)

$(BANK)/eco.odb: $(BANK)/eco.hash | $(BANK)/route.odb
	$(call bank_stage,eco)
	$(call bank_stage,eco_apply,$(BANK_ROUTE_THREADS))

bank-eco: $(BANK)/eco.odb

# fill, final database, netlist and parasitics
$(BANK)/final.hash: $(BANK)/eco.hash FORCE
	$(call stamp,$(BANK)/eco.hash flow/bank/setup.tcl flow/bank/checks.tcl flow/bank/final.tcl,)

$(BANK)/final.odb: $(BANK)/final.hash | $(BANK)/eco.odb
	$(call bank_stage,final)

# The GDS is streamed from the final DEF with the platform's layer map, and
# the cells stay instances of the kit's own layouts. KLayout finds the LEFs
# relative to the DEF, so the technology file is written beside it. The
# SRAM views have no layout.
BANK_PLATFORM := $(FLOW_HOME)/platforms/asap7
BANK_LEFS := $(BANK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,L R SL,$(BANK_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(BANK_PLATFORM)/lef/fakeram_256x128.lef $(BANK_PLATFORM)/lef/fakeregfile_64x64.lef
BANK_CELL_GDS := $(foreach flavour,L R SL,$(BANK_PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(BANK)/final.gds: $(BANK)/final.hash | $(BANK)/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(BANK_PLATFORM)/KLayout/asap7.lyt \
		--output $(BANK)/klayout.lyt --lef-files $(BANK_LEFS) --reference-dir $(BANK)
	GDS_ALLOW_EMPTY='fake.*' /usr/bin/time -f 'gds: %e s' klayout -zz -rd design_name=sbuf_bank \
		-rd in_def=$(BANK)/final.def -rd in_files='$(BANK_CELL_GDS)' -rd seal_file= \
		-rd out_file=$@ -rd tech_file=$(BANK)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(BANK)/logs/gds.log 2>&1

bank-final: $(BANK)/final.odb $(BANK)/final.gds

# views for the slice, from the final database
BANK_VIEW_SOURCE ?= final
export BANK_VIEW_SOURCE

# abstract
$(BANK)/abstract.hash: $(BANK)/$(BANK_VIEW_SOURCE).hash FORCE
	$(call stamp,$(BANK)/$(BANK_VIEW_SOURCE).hash flow/bank/abstract.tcl,$(BANK_VIEW_SOURCE))

$(BANK)/sbuf_bank.lef: $(BANK)/abstract.hash | $(BANK)/$(BANK_VIEW_SOURCE).odb
	$(call bank_stage,abstract)

bank-abstract: $(BANK)/sbuf_bank.lef

# timing views, one corner a session
$(BANK)/views.hash: $(BANK)/$(BANK_VIEW_SOURCE).hash FORCE
	$(call stamp,$(BANK)/$(BANK_VIEW_SOURCE).hash flow/bank/setup.tcl flow/bank/views.tcl,$(BANK_VIEW_SOURCE))

$(BANK)/sbuf_bank_slow.lib $(BANK)/sbuf_bank_typical.lib $(BANK)/sbuf_bank_fast.lib &: $(BANK)/views.hash | $(BANK)/$(BANK_VIEW_SOURCE).odb
	@mkdir -p $(BANK)/logs
	for corner in slow typical fast; do \
		BANK_VIEW_SOURCE=$(BANK_VIEW_SOURCE) BANK_VIEW_CORNER=$$corner \
		/usr/bin/time -f "views $$corner: %e s" openroad -exit -no_init -no_splash \
			-threads $(THREADS) -log $(BANK)/logs/views_$$corner.log flow/bank/views.tcl > /dev/null; \
	done

# layout
$(BANK)/sbuf_bank.gds: $(BANK)/final.gds
	cp $< $@

bank-views: $(BANK)/sbuf_bank.lef $(BANK)/sbuf_bank_slow.lib $(BANK)/sbuf_bank_typical.lib $(BANK)/sbuf_bank_fast.lib $(BANK)/sbuf_bank.gds

# The abstract and timing views go into views/sbuf_bank, from where the
# slice reads them; the bank's sign-off ([[rebuilt]] in
# signoff/sbuf_bank.toml) checks that a build gives them again.
BANK_VIEWS := sbuf_bank.lef sbuf_bank_slow.lib sbuf_bank_typical.lib sbuf_bank_fast.lib

bank-views-commit: bank-views
	@mkdir -p views/sbuf_bank
	cp $(addprefix $(BANK)/,$(BANK_VIEWS)) views/sbuf_bank/

# layout picture
runs/sbuf_bank_place.png: $(BANK)/place.hash flow/bank/image.tcl flow/bank/image.py | $(BANK)/place.odb
	$(call bank_stage,image)
	klayout -zz -rd source=$(BANK)/place.def -rd image=$@ -r flow/bank/image.py

runs/sbuf_bank_route.png: $(BANK)/final.hash flow/bank/image.py | $(BANK)/final.odb
	klayout -zz -rd source=$(BANK)/final.def -rd image=$@ -r flow/bank/image.py

bank-image: runs/sbuf_bank_place.png runs/sbuf_bank_route.png

# floorplan and scan targets
BANK_CHECK_DB ?= $(BANK)/place.odb
check-floorplan: $(BANK_CHECK_DB)
	CHECK_DB=$(BANK_CHECK_DB) openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# The checker must fail on the damaged copy that the case describes, and on
# each of its three faults: a turned macro, a moved pin and a cut chain.
check-floorplan-bad: $(BANK)/global_place.odb
	@mkdir -p $(BANK)/reports
	CHECK_DB=$(BANK)/global_place.odb CHECK_EDIT=tests/cases/floorplan_bad.tcl \
		openroad -exit -no_init -no_splash scripts/check_floorplan.tcl \
		> $(BANK)/reports/check_floorplan_bad.txt 2>&1 || true
	@grep -E '^(FAILED|skipped)' $(BANK)/reports/check_floorplan_bad.txt || true
	@grep -q '^check_floorplan: [0-9]* failed' $(BANK)/reports/check_floorplan_bad.txt
	@grep -q '^FAILED  array orientations' $(BANK)/reports/check_floorplan_bad.txt
	@grep -q '^FAILED  each east pin' $(BANK)/reports/check_floorplan_bad.txt
	@grep -q '^FAILED  chain [0-9]*: [0-9]* flip-flops, from .* to a fork or a break' $(BANK)/reports/check_floorplan_bad.txt
	@echo "check_floorplan failed on tests/cases/floorplan_bad.tcl, as it must"

# whole sign-off run of the bank
signoff-bank: $(BANK)/final.gds
	signoff run signoff/sbuf_bank.toml --out $(BUILD)/signoff/sbuf_bank

signoff-bank-early: $(BANK)/global_place.odb
	signoff run signoff/sbuf_bank.toml --early $(BANK)/global_place.odb --out $(BUILD)/signoff/sbuf_bank.early

ci-bank: $(BANK)/global_place.odb
	$(MAKE) --no-print-directory check-floorplan BANK_CHECK_DB=$(BANK)/global_place.odb
	$(MAKE) --no-print-directory check-floorplan-bad
	$(MAKE) --no-print-directory signoff-bank-early

clean-bank:
	rm -rf $(BANK)

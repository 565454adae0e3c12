OWN = $(BUILD)/own
OWN_STA := sta -no_init -exit
OWN_OPENROAD := openroad -exit -no_init -no_splash
# flat sessions at once, each about 8 GB
OWN_JOBS ?= 2

.PHONY: own-checks own-checks-bad own-slice-estimate own-floorplan-figures own-clock-tree \
	own-flat-timing own-bus-plan own-sync-chains own-floorplan-figures-bad own-clock-tree-bad \
	own-flat-timing-bad own-flat-hold-bad own-bus-plan-bad own-sync-chains-bad

# inputs
OWN_BANK_NETLIST ?= $(BUILD)/sbuf_bank/final.v
OWN_BANK_SPEF ?= $(BUILD)/sbuf_bank/final.spef
OWN_BANK_LIB ?= views/sbuf_bank/sbuf_bank_slow.lib
OWN_BANK_PLACED ?= $(BUILD)/sbuf_bank/place.odb
OWN_SDC_func ?= constraints/sbuf_slice_func.sdc
OWN_SDC_shift ?= constraints/sbuf_slice_shift.sdc
OWN_SLICE_DB ?= $(lastword $(wildcard $(addprefix $(BUILD)/sbuf_slice/,3_place.odb 4_cts.odb 5_1_global_route.odb 5_2_route.odb 5_3_eco.odb 6_final.odb)))

# Until the slice has its own extracted SPEF, its netlist and parasitics come
# from the latest unrouted database, with wires estimated from placement.
ifneq ($(wildcard $(BUILD)/sbuf_slice/6_final.spef),)
OWN_SLICE_NETLIST ?= $(BUILD)/sbuf_slice/6_final.v
OWN_SLICE_SPEF ?= $(BUILD)/sbuf_slice/6_final.spef
OWN_SLICE_PARASITICS ?= extracted
else
OWN_SLICE_NETLIST ?= $(OWN)/slice_estimate/sbuf_slice.v
OWN_SLICE_SPEF ?= $(OWN)/slice_estimate/sbuf_slice.spef
OWN_SLICE_PARASITICS ?= estimated from the placement of $(OWN_SLICE_DB)
endif

export FLAT_BANK_NETLIST = $(OWN_BANK_NETLIST)
export FLAT_BANK_SPEF = $(OWN_BANK_SPEF)
export FLAT_SLICE_NETLIST = $(OWN_SLICE_NETLIST)
export FLAT_SLICE_SPEF = $(OWN_SLICE_SPEF)
export FLAT_SLICE_PARASITICS = $(OWN_SLICE_PARASITICS)

# Every check runs, and the target fails if any of them failed.
own-checks:
	@status=0; \
	for check in own-floorplan-figures own-clock-tree own-flat-timing own-bus-plan own-sync-chains; do \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# The estimate is written again only when its database changes, since the
# flat sessions may be reading it.
OWN_ESTIMATE = $(OWN)/slice_estimate

$(OWN_ESTIMATE)/estimate.hash: FORCE
	$(call stamp,$(OWN_SLICE_DB) $(OWN_BANK_LIB) scripts/slice_parasitics.tcl,)

$(OWN_ESTIMATE)/sbuf_slice.spef: $(OWN_ESTIMATE)/estimate.hash
	SLICE_DB=$(OWN_SLICE_DB) SLICE_OUT=$(@D) SLICE_BANK_LIB=$(OWN_BANK_LIB) \
		$(OWN_OPENROAD) -log $(@D)/estimate.log scripts/slice_parasitics.tcl > /dev/null
	@tail -1 $(@D)/estimate.log

$(OWN_ESTIMATE)/sbuf_slice.v: $(OWN_ESTIMATE)/sbuf_slice.spef

own-slice-estimate: $(filter $(OWN_ESTIMATE)/%,$(OWN_SLICE_NETLIST) $(OWN_SLICE_SPEF))

# bank utilization and channels between partitions
own-floorplan-figures:
	@mkdir -p $(OWN)
	FIGURES_BANK_DB=$(OWN_BANK_PLACED) FIGURES_SLICE_DB=$(OWN_SLICE_DB) \
		$(OWN_OPENROAD) scripts/floorplan_figures.tcl 2>&1 | tee $(OWN)/floorplan_figures.log

# clock insertion delay and skew over both levels
own-clock-tree: own-slice-estimate
	@mkdir -p $(OWN)
	$(OWN_STA) scripts/clock_tree_check.tcl 2>&1 | tee $(OWN)/clock_tree.log

# flat timing in each mode, setup and hold at the slow corner, hold at the fast
OWN_FLAT_SESSIONS := $(foreach mode,func shift,$(foreach corner,slow fast,own-flat-$(mode)-$(corner)))

own-flat-timing:
	@rm -f $(OWN)/flat/*.log $(OWN)/flat/*.rpt $(OWN)/flat/*.bus
	@status=0; \
	$(MAKE) --no-print-directory -k -j$(OWN_JOBS) $(OWN_FLAT_SESSIONS) || status=1; \
	grep -h -A4 ' violating endpoints (' $(OWN)/flat/*.log || true; \
	grep -h '^flat timing .*: \(FAIL\|PASS\)' $(OWN)/flat/*.log || status=1; \
	exit $$status

OWN_FLAT_CHECKS_slow := setup hold
OWN_FLAT_CHECKS_fast := hold

# A session passes only with a summary of each check of its corner.
own-flat-%: own-slice-estimate
	@mkdir -p $(OWN)/flat
	FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) FLAT_OUT=$(OWN)/flat \
		FLAT_SDC=$(OWN_SDC_$(word 1,$(subst -, ,$*))) \
		$(OWN_STA) scripts/flat_timing.tcl > $(OWN)/flat/$(subst -,_,$*).log 2>&1 || \
		{ tail -1 $(OWN)/flat/$(subst -,_,$*).log; exit 1; }
	@for check in $(OWN_FLAT_CHECKS_$(word 2,$(subst -, ,$*))); do \
		grep -q "^flat timing $(subst -,_,$*): $$check WNS" $(OWN)/flat/$(subst -,_,$*).log || \
			{ echo "flat timing $(subst -,_,$*): FAIL, no $$check summary"; exit 1; }; \
	done

# bus plan from the functional sessions
own-bus-plan:
	BUS_SLICE_DB=$(OWN_SLICE_DB) BUS_SETUP=$(OWN)/flat/func_slow.bus BUS_HOLD=$(OWN)/flat/func_fast.bus \
		BUS_DOC=doc/bus_plan.rst $(OWN_OPENROAD) scripts/bus_plan.tcl 2>&1 | tee $(OWN)/bus_plan.log

# loads of the synchronisers' first stages after stitching
own-sync-chains:
	@mkdir -p $(OWN)
	SYNC_SLICE_DB=$(OWN_SLICE_DB) $(OWN_OPENROAD) scripts/sync_chains.tcl 2>&1 | tee $(OWN)/sync_chains.log

# bad cases
# Each check must fail on its bad case with the expected message, so that a
# check that stops for another reason does not count.
own-checks-bad:
	@status=0; \
	for check in own-floorplan-figures-bad own-clock-tree-bad own-flat-timing-bad own-flat-hold-bad \
		own-bus-plan-bad own-sync-chains-bad; do \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# runs a bad case: $(call own_bad,LOG,EXPECTED,COMMAND)
define own_bad
	@mkdir -p $(OWN)/bad
	@if $(3) > $(OWN)/bad/$(1).log 2>&1; then \
		echo "$(1): the check passed on its bad input"; exit 1; \
	fi
	@if ! grep -m1 '$(2)' $(OWN)/bad/$(1).log; then \
		echo "$(1): the check failed, but not with '$(2)':"; tail -3 $(OWN)/bad/$(1).log; exit 1; \
	fi
	@echo "$(1): failed on its bad input, as it must"
endef

# The east bank of the north row moves 8 um east.
own-floorplan-figures-bad:
	$(call own_bad,floorplan_figures,over 10 um,FIGURES_BANK_DB=$(OWN_BANK_PLACED) FIGURES_SLICE_DB=$(OWN_SLICE_DB) \
		FIGURES_EDIT=tests/cases/floorplan_figures_bad.tcl $(OWN_OPENROAD) scripts/floorplan_figures.tcl)

# One bank's clock pin is left open.
own-clock-tree-bad: own-slice-estimate
	$(call own_bad,clock_tree,not clocked by clk,CLOCK_EDIT=tests/cases/clock_tree_bad.tcl \
		$(OWN_STA) scripts/clock_tree_check.tcl)

# The banks' SPEF holds the clock net alone.
own-flat-timing-bad: own-slice-estimate
	$(call own_bad,flat_timing,have no parasitics,FLAT_MODE=func FLAT_CORNER=slow FLAT_OUT=$(OWN)/bad/flat FLAT_SDC=$(OWN_SDC_func) \
		FLAT_BANK_SPEF=tests/cases/flat_timing_bad.spef $(OWN_STA) scripts/flat_timing.tcl)

# Hold at the slow corner gets half a period of clock uncertainty.
own-flat-hold-bad: own-slice-estimate
	$(call own_bad,flat_hold,FAIL.*hold WNS -,FLAT_MODE=func FLAT_CORNER=slow FLAT_OUT=$(OWN)/bad/flat_hold \
		FLAT_SDC=$(OWN_SDC_func) FLAT_EDIT=tests/cases/flat_hold_bad.tcl $(OWN_STA) scripts/flat_timing.tcl)

# One eastbound input of a north bank is cut off from the bank before it.
own-bus-plan-bad:
	$(call own_bad,bus_plan,does not reach,BUS_SLICE_DB=$(OWN_SLICE_DB) BUS_SETUP=$(OWN)/flat/func_slow.bus \
		BUS_HOLD=$(OWN)/flat/func_fast.bus BUS_DOC=$(OWN)/bad/bus_plan.rst BUS_EDIT=tests/cases/bus_plan_bad.tcl \
		$(OWN_OPENROAD) scripts/bus_plan.tcl)

# The flop after a synchroniser's second stage takes its scan input from the
# first stage.
own-sync-chains-bad:
	$(call own_bad,sync_chains,sync.first.* also drives .*/SI,SYNC_SLICE_DB=$(OWN_SLICE_DB) \
		SYNC_EDIT=tests/cases/sync_chains_bad.tcl $(OWN_OPENROAD) scripts/sync_chains.tcl)

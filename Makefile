# Hot-page tracker implementation

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
MACRO_NAMES  := fakeram_256x128 fakeram_256x64 fakeregfile_64x64

# Slow corner, SS 0.63 V 100 C. The first flavour gives the flops and clock gates.
VT_FLAVOURS := RVT LVT SLVT
SS_LIBS := $(foreach vt,$(VT_FLAVOURS), \
             $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
           $(LIB_DIR)/asap7sc7p5t_SEQ_$(firstword $(VT_FLAVOURS))_SS_nldm_220123.lib \
           $(foreach m,$(MACRO_NAMES),$(LIB_DIR)/$(m).lib)

# Flops without a scan twin, and the platform's weak cells
DONT_USE_CELLS := DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*

# Open tools for checks and pictures
OPENROAD_RUN = openroad -exit -no_init -no_splash -threads $(THREADS)
VIEW_RUN     = QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN)

# Settings of a later release, read by every layout stage over the level's
# own. Empty for release 1.0.
RELEASE_SETTINGS ?=

export PLATFORM_DIR THREADS RELEASE_SETTINGS
export SYNTH_LIBS = $(SS_LIBS)
export DONT_USE_CELLS

.PHONY: help
help:
	@echo "Bank partition (hpt_bank):"
	@echo "  bank-synth bank-floorplan bank-scan bank-place-global bank-place-repair bank-place-detail"
	@echo "  bank-cts bank-cts-repair bank-global-route bank-detail-route bank-eco bank-fill bank-final"
	@echo "  bank-gds bank-views bank-routed-picture"
	@echo "  bank-ci bank-equiv bank-early bank-check bank-check-bad bank-picture"
	@$(MAKE) --no-print-directory top-help

# ---------------------------------------------------------------------------
# Bank partition (hpt_bank)
# ---------------------------------------------------------------------------

BANK       := hpt_bank
BANK_BUILD ?= build/$(BANK)
BANK_RTL   ?= $(wildcard rtl/mem/*.sv) $(wildcard rtl/bank/*.sv)
BANK_SDC   := constraints/$(BANK).func.sdc
# The abstract script writes views only and moves no layout stage
BANK_FLOW  := $(filter-out flow/common/abstract.tcl,$(wildcard flow/common/*.tcl)) \
              flow/$(BANK)/setup.tcl flow/$(BANK)/settings.tcl $(RELEASE_SETTINGS)

BANK_NETLIST := $(BANK_BUILD)/1_synth.v

bank_env = DESIGN=$(BANK) BUILD_DIR=$(BANK_BUILD) FLOW_SDC=$(BANK_SDC)

# Synthesis
.PHONY: bank-synth
bank-synth: $(BANK_NETLIST)

$(BANK_NETLIST): $(BANK_RTL) $(BANK_SDC) tools/synth.tcl
	@mkdir -p $(BANK_BUILD)/synth
	DESIGN=$(BANK) SYNTH_DIR=$(BANK_BUILD)/synth SYNTH_NETLIST=$@ SYNTH_SDC=$(BANK_SDC) \
	  RTL_FILES="$(BANK_RTL)" $(SYNTH_RUN) 2>&1 | tee $(BANK_BUILD)/synth/synth.log
	scripts/vt_share.tcl $@ | tee $(BANK_BUILD)/synth/vt_share.rpt

# Cells per unit at the smallest, planned and largest hot-list depth
BANK_DEPTHS := 8 16 24

.PHONY: bank-depth-counts
bank-depth-counts:
	@for depth in $(BANK_DEPTHS); do \
	  dir=$(BANK_BUILD)/depth_$$depth; mkdir -p $$dir; \
	  echo "bank-depth-counts: HOT_DEPTH=$$depth"; \
	  DESIGN=$(BANK) SYNTH_DIR=$$dir SYNTH_NETLIST=$$dir/synth.v SYNTH_SDC=$(BANK_SDC) \
	    SYNTH_PARAMETERS="HOT_DEPTH=$$depth" RTL_FILES="$(BANK_RTL)" $(SYNTH_RUN) > $$dir/synth.log 2>&1; \
	  grep -m1 " cells$$" $$dir/cells.rpt; \
	done

# Layout stages: each writes a database and a DEF, and restarts from the last
BANK_STAGE_ENV = $(bank_env) MACRO_NAMES="$(MACRO_NAMES)" SLOW_LIBS="$(SS_LIBS)"

bank_layout = @mkdir -p $(BANK_BUILD)/logs; \
	$(BANK_STAGE_ENV) $(PNR_RUN) -log $(BANK_BUILD)/logs/$(1).log flow/$(BANK)/$(1).tcl > /dev/null; \
	$(LOG_CHECK) $(BANK_BUILD)/logs/$(1).log

.PHONY: bank-floorplan
bank-floorplan: $(BANK_BUILD)/2_floorplan.odb

$(BANK_BUILD)/2_floorplan.odb: $(BANK_NETLIST) $(BANK_FLOW) flow/$(BANK)/floorplan.tcl flow/$(BANK)/pdn.tcl flow/$(BANK)/pins.tcl
	$(call bank_layout,floorplan)

.PHONY: bank-scan bank-place-global bank-place-repair bank-place-detail
bank-scan: $(BANK_BUILD)/3_1_scan.odb
bank-place-global: $(BANK_BUILD)/3_2_global.odb
bank-place-repair: $(BANK_BUILD)/3_3_repair.odb
bank-place-detail: $(BANK_BUILD)/3_4_detail.odb

$(BANK_BUILD)/3_1_scan.odb: $(BANK_BUILD)/2_floorplan.odb flow/$(BANK)/place_scan.tcl
	$(call bank_layout,place_scan)

$(BANK_BUILD)/3_2_global.odb: $(BANK_BUILD)/3_1_scan.odb flow/$(BANK)/place_global.tcl
	$(call bank_layout,place_global)

$(BANK_BUILD)/3_3_repair.odb: $(BANK_BUILD)/3_2_global.odb flow/$(BANK)/place_repair.tcl
	$(call bank_layout,place_repair)

$(BANK_BUILD)/3_4_detail.odb: $(BANK_BUILD)/3_3_repair.odb flow/$(BANK)/place_detail.tcl
	$(call bank_layout,place_detail)

# Stages from the clock tree on repair at the slow and the fast corner
FF_LIBS = $(call TOP_CORNER_LIBS,FF)
BANK_CORNERS_FLOW := flow/$(BANK)/setup_corners.tcl flow/$(BANK)/settings.tcl $(RELEASE_SETTINGS)

bank_corners_layout = @mkdir -p $(BANK_BUILD)/logs; \
	$(BANK_STAGE_ENV) FAST_LIBS="$(FF_LIBS)" $(PNR_RUN) -log $(BANK_BUILD)/logs/$(1).log flow/$(BANK)/$(1).tcl > /dev/null; \
	$(LOG_CHECK) $(BANK_BUILD)/logs/$(1).log

.PHONY: bank-cts bank-cts-repair
bank-cts: $(BANK_BUILD)/4_1_cts.odb
bank-cts-repair: $(BANK_BUILD)/4_2_repair.odb

$(BANK_BUILD)/4_1_cts.odb: $(BANK_BUILD)/3_4_detail.odb $(BANK_CORNERS_FLOW) flow/$(BANK)/clock_tree.tcl
	$(call bank_corners_layout,clock_tree)

$(BANK_BUILD)/4_2_repair.odb: $(BANK_BUILD)/4_1_cts.odb $(BANK_SDC) flow/$(BANK)/tree_repair.tcl
	$(call bank_corners_layout,tree_repair)

.PHONY: bank-global-route bank-detail-route bank-eco bank-fill bank-final bank-route
bank-global-route: $(BANK_BUILD)/5_1_grt.odb
bank-detail-route: $(BANK_BUILD)/5_2_route.odb
bank-eco: $(BANK_BUILD)/5_3_eco.odb
bank-fill: $(BANK_BUILD)/5_4_fill.odb
bank-final bank-route: $(BANK_BUILD)/6_final.odb

$(BANK_BUILD)/5_1_grt.odb: $(BANK_BUILD)/4_2_repair.odb flow/$(BANK)/global_route.tcl
	$(call bank_corners_layout,global_route)

$(BANK_BUILD)/5_2_route.odb: $(BANK_BUILD)/5_1_grt.odb flow/$(BANK)/detail_route.tcl
	$(call bank_corners_layout,detail_route)

$(BANK_BUILD)/5_3_eco.odb: $(BANK_BUILD)/5_2_route.odb flow/$(BANK)/eco.tcl
	$(call bank_corners_layout,eco)

$(BANK_BUILD)/5_4_fill.odb: $(BANK_BUILD)/5_3_eco.odb flow/$(BANK)/fill.tcl
	$(call bank_corners_layout,fill)

$(BANK_BUILD)/6_final.odb: $(BANK_BUILD)/5_4_fill.odb flow/$(BANK)/final.tcl
	$(call bank_corners_layout,final)

# GDS of the final layout, merged with the cells' own layouts by the
# platform's stream script. The fakerams have no layout and stay empty.
FLOW_HOME ?= /opt/orfs/flow
BANK_CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
BANK_GDS := $(BANK_BUILD)/6_final.gds

.PHONY: bank-gds
bank-gds: $(BANK_GDS)

$(BANK_BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(BANK_LEFS) --reference-dir $(BANK_BUILD)

$(BANK_GDS): $(BANK_BUILD)/6_final.odb $(BANK_BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(BANK) -rd in_def=$(BANK_BUILD)/6_final.def \
	  -rd in_files="$(BANK_CELL_GDS)" -rd seal_file="" -rd out_file=$(BANK_BUILD)/6_final.tmp.gds \
	  -rd tech_file=$(BANK_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BANK_BUILD)/logs/gds.log
	mv $(BANK_BUILD)/6_final.tmp.gds $@

# Views for the level above: the abstract of the final database, each file
# written under a staging folder and renamed into place, then a note of the
# time once LEF, Liberty and GDS agree
BANK_VIEWS_READY := $(BANK_BUILD)/VIEWS_READY
BANK_STAGING := $(BANK_BUILD)/abstract.staging

.PHONY: bank-views
bank-views: $(BANK_GDS)
	rm -rf $(BANK_STAGING)
	$(MAKE) --no-print-directory bank-abstract ABSTRACT_DIR=$(BANK_STAGING) \
	  BANK_ABSTRACT_DB=$(BANK_BUILD)/6_final.odb
	@mkdir -p $(ABSTRACT_DIR)/logs
	for file in $(BANK).lef $(BANK)_SS.lib $(BANK)_TT.lib $(BANK)_FF.lib $(BANK).views.sdc; do \
	  cp $(BANK_STAGING)/$$file $(ABSTRACT_DIR)/.$$file.tmp; \
	  mv $(ABSTRACT_DIR)/.$$file.tmp $(ABSTRACT_DIR)/$$file; \
	done
	cp $(BANK_STAGING)/logs/* $(ABSTRACT_DIR)/logs/
	echo "$$(date -u '+%Y-%m-%d %H:%M:%S UTC') hpt_bank views from 6_final.odb of $$(git rev-parse --short HEAD): LEF, SS TT FF Liberty, 6_final.gds" \
	  > $(BANK_VIEWS_READY).tmp
	mv $(BANK_VIEWS_READY).tmp $(BANK_VIEWS_READY)

# Equivalence of the placed netlist with the RTL, scan held off
.PHONY: bank-equiv
bank-equiv: $(BANK_BUILD)/3_2_global.odb
	RTL_FILES="$(BANK_RTL)" SLOW_LIBS="$(SS_LIBS)" $(EQUIV_RUN) $(BANK) \
	  $(BANK_BUILD)/3_2_global.v $(BANK_BUILD)/synth/stages $(BANK_BUILD)/equiv

# Floorplan and scan targets, on the placed bank and on the CI stage
BANK_CHECK = $(OPENROAD_RUN) scripts/check_floorplan.tcl

.PHONY: bank-check bank-check-ci bank-check-bad
bank-check: $(BANK_BUILD)/3_4_detail.odb
	CHECK_SETTINGS=flow/$(BANK)/settings.tcl CHECK_SCAN_DEF=$(BANK_BUILD)/3_1_scan.def \
	  CHECK_PLACED_DEF=$(BANK_BUILD)/3_4_detail.def CHECK_LEGAL=1 $(BANK_CHECK)
	scripts/vt_share.tcl $(BANK_BUILD)/3_4_detail.def

bank-check-ci: $(BANK_BUILD)/3_2_global.odb
	CHECK_SETTINGS=flow/$(BANK)/settings.tcl CHECK_SCAN_DEF=$(BANK_BUILD)/3_1_scan.def \
	  CHECK_PLACED_DEF=$(BANK_BUILD)/3_2_global.def CHECK_LEGAL=0 $(BANK_CHECK)

# The check must fail on settings that turn a macro and route on M7
bank-check-bad: $(BANK_BUILD)/3_2_global.odb
	@if CHECK_SETTINGS=tests/cases/$(BANK)_bad_floorplan.tcl CHECK_SCAN_DEF=$(BANK_BUILD)/3_1_scan.def \
	  CHECK_PLACED_DEF=$(BANK_BUILD)/3_2_global.def CHECK_LEGAL=0 $(BANK_CHECK) > $(BANK_BUILD)/logs/check_bad.log 2>&1; then \
	  echo "bank-check-bad: the check passed faulty settings"; exit 1; fi
	@grep '^FAIL' $(BANK_BUILD)/logs/check_bad.log
	@grep -q 'settings place fakeram_256x128' $(BANK_BUILD)/logs/check_bad.log
	@grep -q 'settings route signal nets up to M7' $(BANK_BUILD)/logs/check_bad.log
	@echo "bank-check-bad: the check failed on the faulty settings, as it must"

# Sign-off's early checks: constraints in both modes and taps
.PHONY: bank-early bank-early-ci
bank-early: $(BANK_BUILD)/3_4_detail.odb
	signoff run signoff/$(BANK).toml --early $(BANK_BUILD)/3_4_detail.def

bank-early-ci: $(BANK_BUILD)/3_2_global.odb
	signoff run signoff/$(BANK).toml --early $(BANK_BUILD)/3_2_global.def

# Picture of the placed bank
BANK_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)

.PHONY: bank-picture
bank-picture: runs/$(BANK)_placed.png

runs/$(BANK)_placed.png: $(BANK_BUILD)/3_4_detail.odb scripts/layout_picture.tcl
	PICTURE_DEF=$(BANK_BUILD)/3_4_detail.def PICTURE_LEFS="$(BANK_LEFS)" PICTURE_PNG=$@ \
	  $(VIEW_RUN) scripts/layout_picture.tcl

# Picture of the routed bank
.PHONY: bank-routed-picture
bank-routed-picture: runs/$(BANK)_routed.png

runs/$(BANK)_routed.png: $(BANK_BUILD)/6_final.odb flow/$(BANK)/picture.tcl
	PICTURE_DEF=$(BANK_BUILD)/6_final.def PICTURE_LEFS="$(BANK_LEFS)" PICTURE_PNG=$@ PICTURE_RESOLUTION=0.12 \
	  $(VIEW_RUN) flow/$(BANK)/picture.tcl

# Continuous integration: the flow through global placement, its checks,
# equivalence with the RTL and sign-off's early checks
.PHONY: bank-ci
bank-ci:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory bank-place-global && \
	$(MAKE) --no-print-directory bank-check-ci bank-check-bad bank-equiv bank-early-ci && \
	echo "bank-ci: passed in $$(( $$(date +%s) - start )) s"

# ---------------------------------------------------------------------------
# Top level (hpt_top)
# ---------------------------------------------------------------------------

TOP         := hpt_top
TOP_BUILD   ?= build/$(TOP)
TOP_THREADS ?= 4
TOP_SDC     := constraints/$(TOP).func.sdc
TOP_SDCS    := $(TOP_SDC) constraints/$(TOP).shift.sdc
TOP_FLOW    := flow/$(TOP)/setup.tcl flow/$(TOP)/settings.tcl flow/common/spares.tcl $(RELEASE_SETTINGS)

# The bank is a black box at the top: synthesis reads its module header, or a
# port stub while the bank's RTL has none.
TOP_BANK_HEADER := $(or $(wildcard rtl/bank/hpt_bank.sv),$(TOP_BUILD)/synth/hpt_bank_box.sv)
TOP_RTL ?= $(wildcard rtl/mem/*.sv) rtl/top/hpt_top_pkg.sv \
           $(filter-out rtl/top/hpt_top_pkg.sv,$(wildcard rtl/top/*.sv)) $(TOP_BANK_HEADER)

TOP_NETLIST := $(TOP_BUILD)/1_synth.v

.PHONY: top-help
top-help:
	@echo "Top level (hpt_top):"
	@echo "  top-synth top-early bank-abstract top-floorplan top-place-global top-place-repair"
	@echo "  top-place-detail top-place top-cts top-cts-repair top-clock-report top-picture"
	@echo "  top-global-route top-detail-route top-eco top-fill top-final top-gds top-routed-picture"

# Synthesis, with the bank as a black box
.PHONY: top-synth
top-synth: $(TOP_NETLIST)

$(TOP_BUILD)/synth/hpt_bank_box.sv: flow/$(TOP)/bank_box.tcl
	@mkdir -p $(@D)
	tclsh $< $@

$(TOP_NETLIST): THREADS = $(TOP_THREADS)
$(TOP_NETLIST): $(TOP_RTL) $(TOP_SDC) tools/synth.tcl
	@mkdir -p $(TOP_BUILD)/synth
	DESIGN=$(TOP) SYNTH_DIR=$(TOP_BUILD)/synth SYNTH_NETLIST=$@ SYNTH_SDC=$(TOP_SDC) \
	  SYNTH_BLACKBOXES=hpt_bank RTL_FILES="$(TOP_RTL)" $(SYNTH_RUN) 2>&1 | tee $(TOP_BUILD)/synth/synth.log
	tclsh flow/$(TOP)/unit_cells.tcl $@ | tee $(TOP_BUILD)/synth/unit_cells.rpt

# Threshold-voltage share of the synthesized top
.PHONY: top-vt-share
top-vt-share: $(TOP_NETLIST)
	scripts/vt_share.tcl $< | tee $(TOP_BUILD)/synth/vt_share.rpt

# Bank abstract: LEF, and a Liberty view for each corner written in a session
# of its own, from the latest bank database
TOP_CORNER_LIBS = $(foreach vt,$(VT_FLAVOURS), \
                    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(firstword $(VT_FLAVOURS))_$(1)_nldm_220123.lib \
                  $(foreach m,$(MACRO_NAMES),$(LIB_DIR)/$(m).lib)

ABSTRACT_DIR ?= $(BANK_BUILD)/abstract
BANK_ABSTRACT_DB ?= $(lastword $(wildcard $(BANK_BUILD)/2_floorplan.odb $(BANK_BUILD)/3_4_detail.odb \
                      $(BANK_BUILD)/4_cts.odb $(BANK_BUILD)/5_route.odb $(BANK_BUILD)/6_final.odb))
# The final database comes with its extracted parasitics
BANK_ABSTRACT_SPEF ?= $(if $(filter %/6_final.odb,$(BANK_ABSTRACT_DB)),$(BANK_ABSTRACT_DB:.odb=.spef))
BANK_LEF   := $(ABSTRACT_DIR)/$(BANK).lef
BANK_VIEWS := $(foreach c,SS FF TT,$(ABSTRACT_DIR)/$(BANK)_$(c).lib)

.PHONY: bank-abstract
bank-abstract: $(BANK_LEF) $(BANK_VIEWS)

$(BANK_LEF): $(ABSTRACT_DIR)/$(BANK)_SS.lib

$(ABSTRACT_DIR)/$(BANK)_%.lib: THREADS = $(TOP_THREADS)
$(ABSTRACT_DIR)/$(BANK)_%.lib: $(BANK_ABSTRACT_DB) $(BANK_SDC) flow/common/abstract.tcl
	@mkdir -p $(ABSTRACT_DIR)/logs
	DESIGN=$(BANK) MACRO_NAMES="$(MACRO_NAMES)" ABSTRACT_CORNER=$* ABSTRACT_DIR=$(ABSTRACT_DIR) \
	  ABSTRACT_DB=$(BANK_ABSTRACT_DB) ABSTRACT_SPEF=$(BANK_ABSTRACT_SPEF) \
	  ABSTRACT_SDC=$(BANK_SDC) ABSTRACT_LEF=$(if $(filter SS,$*),1,0) \
	  ABSTRACT_LIBS="$(call TOP_CORNER_LIBS,$*)" \
	  $(PNR_RUN) -log $(ABSTRACT_DIR)/logs/$*.log flow/common/abstract.tcl > /dev/null
	$(LOG_CHECK) $(ABSTRACT_DIR)/logs/$*.log

# Layout stages of the top with the bank's abstract at the slow corner; each
# writes a database and a DEF. The top reads the views that the bank
# publishes, and is laid out again from the floorplan on when the bank notes
# a new set of them. TOP_VIEWS_DIR names other views, such as provisional
# ones from an earlier bank database. The views have no rule here, so that
# a top stage never rebuilds the bank.
TOP_VIEWS_DIR ?= $(ABSTRACT_DIR)
TOP_VIEWS_NOTE := $(wildcard $(BANK_BUILD)/VIEWS_READY)
TOP_BANK_LEF = $(TOP_VIEWS_DIR)/$(BANK).lef

# The layout times each bank through a copy of its view whose input
# requirements are the partition budgets of constraints/hpt_bank.func.sdc,
# so that repair holds every bank input to them. Sign-off and flat timing
# read the bank's own views.
TOP_BUDGET_DIR := $(TOP_BUILD)/bank_budget
TOP_BUDGET_LIBS := $(TOP_BUDGET_DIR)/$(BANK)_SS.lib $(TOP_BUDGET_DIR)/$(BANK)_FF.lib
BANK_BUDGET_ARGS := --period 1111 --input-min 30 --input-max 450

$(TOP_BUDGET_DIR)/$(BANK)_%.lib: $(TOP_VIEWS_NOTE) scripts/budget_view.py
	@mkdir -p $(@D)
	python3 scripts/budget_view.py $(TOP_VIEWS_DIR)/$(BANK)_$*.lib $@ $(BANK_BUDGET_ARGS)

TOP_STAGE_ENV = DESIGN=$(TOP) BUILD_DIR=$(TOP_BUILD) FLOW_SDC=$(TOP_SDC) MACRO_NAMES="$(MACRO_NAMES)" \
                SLOW_LIBS="$(SS_LIBS)" BANK_LEF=$(TOP_BANK_LEF) BANK_LIB=$(TOP_BUDGET_DIR)/$(BANK)_SS.lib

top_layout = @mkdir -p $(TOP_BUILD)/logs; \
	$(TOP_STAGE_ENV) $(PNR_RUN) -log $(TOP_BUILD)/logs/$(1).log flow/$(TOP)/$(1).tcl > /dev/null; \
	$(LOG_CHECK) $(TOP_BUILD)/logs/$(1).log

TOP_STAGES := $(TOP_BUILD)/2_floorplan.odb $(TOP_BUILD)/3_1_global.odb $(TOP_BUILD)/3_2_repair.odb \
              $(TOP_BUILD)/3_3_detail.odb
$(TOP_STAGES): THREADS = $(TOP_THREADS)

.PHONY: top-floorplan top-place-global top-place-repair top-place-detail top-place
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-place-global: $(TOP_BUILD)/3_1_global.odb
top-place-repair: $(TOP_BUILD)/3_2_repair.odb
top-place-detail top-place: $(TOP_BUILD)/3_3_detail.odb

$(TOP_BUILD)/2_floorplan.odb: $(TOP_NETLIST) $(TOP_FLOW) $(TOP_VIEWS_NOTE) $(TOP_BUDGET_LIBS) \
    flow/$(TOP)/floorplan.tcl flow/$(TOP)/pdn.tcl flow/common/power.tcl flow/$(TOP)/pins.tcl flow/$(TOP)/scan.tcl
	$(call top_layout,floorplan)

$(TOP_BUILD)/3_1_global.odb: $(TOP_BUILD)/2_floorplan.odb flow/$(TOP)/place_global.tcl
	$(call top_layout,place_global)

$(TOP_BUILD)/3_2_repair.odb: $(TOP_BUILD)/3_1_global.odb flow/$(TOP)/place_repair.tcl
	$(call top_layout,place_repair)

$(TOP_BUILD)/3_3_detail.odb: $(TOP_BUILD)/3_2_repair.odb flow/$(TOP)/place_detail.tcl
	$(call top_layout,place_detail)

# Clock trees at the slow corner, and repair after them at the slow and
# the fast corner with the bank's view of each
TOP_CORNER_ENV = FAST_LIBS="$(call TOP_CORNER_LIBS,FF)" BANK_FAST_LIB=$(TOP_BUDGET_DIR)/$(BANK)_FF.lib

top_corners_layout = @mkdir -p $(TOP_BUILD)/logs; \
	$(TOP_STAGE_ENV) $(TOP_CORNER_ENV) $(PNR_RUN) -log $(TOP_BUILD)/logs/$(1).log flow/$(TOP)/$(1).tcl > /dev/null; \
	$(LOG_CHECK) $(TOP_BUILD)/logs/$(1).log

TOP_TREE_STAGES := $(TOP_BUILD)/4_1_cts.odb $(TOP_BUILD)/4_2_repair.odb
$(TOP_TREE_STAGES): THREADS = $(TOP_THREADS)

.PHONY: top-cts top-cts-repair
top-cts: $(TOP_BUILD)/4_1_cts.odb
top-cts-repair: $(TOP_BUILD)/4_2_repair.odb

$(TOP_BUILD)/4_1_cts.odb: $(TOP_BUILD)/3_3_detail.odb flow/$(TOP)/clock_tree.tcl flow/$(TOP)/clock_balance.tcl
	$(call top_layout,clock_tree)

$(TOP_BUILD)/4_2_repair.odb: $(TOP_BUILD)/4_1_cts.odb $(TOP_SDC) flow/$(TOP)/tree_repair.tcl
	$(call top_corners_layout,tree_repair)

# Global route with repair on its wires
.PHONY: top-global-route
top-global-route: $(TOP_BUILD)/5_1_grt.odb

$(TOP_BUILD)/5_1_grt.odb: THREADS = $(TOP_THREADS)
$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/4_2_repair.odb flow/$(TOP)/global_route.tcl
	$(call top_corners_layout,global_route)

# Detailed route, the ECO on the routed database, fill and the final database
TOP_ROUTE_STAGES := $(TOP_BUILD)/5_2_route.odb $(TOP_BUILD)/5_3_eco.odb $(TOP_BUILD)/5_4_fill.odb \
                    $(TOP_BUILD)/6_final.odb
$(TOP_ROUTE_STAGES): THREADS = $(TOP_THREADS)

.PHONY: top-detail-route top-eco top-fill top-final
top-detail-route: $(TOP_BUILD)/5_2_route.odb
top-eco: $(TOP_BUILD)/5_3_eco.odb
top-fill: $(TOP_BUILD)/5_4_fill.odb
top-final: $(TOP_BUILD)/6_final.odb

$(TOP_BUILD)/5_2_route.odb: $(TOP_BUILD)/5_1_grt.odb flow/$(TOP)/detail_route.tcl
	$(call top_corners_layout,detail_route)

$(TOP_BUILD)/5_3_eco.odb: $(TOP_BUILD)/5_2_route.odb flow/$(TOP)/eco.tcl
	$(call top_corners_layout,eco)

$(TOP_BUILD)/5_4_fill.odb: $(TOP_BUILD)/5_3_eco.odb flow/$(TOP)/fill.tcl
	$(call top_corners_layout,fill)

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/5_4_fill.odb flow/$(TOP)/final.tcl
	$(call top_corners_layout,final)

# GDS of the final top, merged with the cells' layouts and the eight bank
# instances' layout, each cell drawn once. The fakerams inside the banks
# have no layout. The bank's GDS comes with its views and, like them, has no
# rule here.
FLOW_HOME ?= /opt/orfs/flow
TOP_BANK_GDS ?= $(BANK_BUILD)/6_final.gds
TOP_GDS := $(TOP_BUILD)/6_final.gds
TOP_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
           $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
           $(TOP_BANK_LEF)
TOP_CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: top-gds
top-gds: $(TOP_GDS)

$(TOP_BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TOP_LEFS) --reference-dir $(TOP_BUILD)

$(TOP_GDS): $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/klayout.lyt $(TOP_VIEWS_NOTE) flow/$(TOP)/gds_merge.py
	test -f $(TOP_BANK_GDS)
	python3 flow/$(TOP)/gds_merge.py $(TOP_BUILD)/klayout.lyt $(TOP) $(TOP_BUILD)/6_final.def \
	  $(TOP_BUILD)/6_final.tmp.gds $(TOP_BANK_GDS) $(TOP_CELL_GDS) 2>&1 | tee $(TOP_BUILD)/logs/gds.log
	mv $(TOP_BUILD)/6_final.tmp.gds $@

# Clock balance of a stage at each corner, each in a session of its own
CLOCK_STAGE ?= 4_2_repair

.PHONY: top-clock-report
top-clock-report: THREADS = $(TOP_THREADS)
top-clock-report:
	@for corner in SS TT FF; do \
	  $(TOP_STAGE_ENV) CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_CORNER=$$corner \
	    CORNER_LIBS="$(call TOP_CORNER_LIBS,$${corner})" BANK_LIB=$(TOP_VIEWS_DIR)/$(BANK)_$${corner}.lib \
	    $(PNR_RUN) flow/$(TOP)/clock_report.tcl 2>&1 | grep -v '^read \|^\[INFO\|^generated-by'; \
	done

# Picture of the placed top
.PHONY: top-picture
top-picture: runs/hpt_top_placed.png

runs/hpt_top_placed.png: $(TOP_BUILD)/3_3_detail.odb flow/$(TOP)/picture.tcl
	PICTURE_DEF=$(TOP_BUILD)/3_3_detail.def PICTURE_FILE=$@ BANK_LEF=$(TOP_BANK_LEF) \
	  $(VIEW_RUN) flow/$(TOP)/picture.tcl

# Picture of the routed top, with the M1 rails and the M7 to M9 straps hidden
.PHONY: top-routed-picture
top-routed-picture: runs/hpt_top_routed.png

runs/hpt_top_routed.png: $(TOP_BUILD)/6_final.odb flow/$(TOP)/picture.tcl
	PICTURE_DEF=$(TOP_BUILD)/6_final.def PICTURE_FILE=$@ BANK_LEF=$(TOP_BANK_LEF) \
	  PICTURE_HIDDEN="M1 V1 M7 V7 M8 V8 M9" PICTURE_RESOLUTION=0.6 $(VIEW_RUN) flow/$(TOP)/picture.tcl

# Sign-off of the constraints on the synthesized top, as CI runs it
.PHONY: top-early
top-early: $(TOP_NETLIST)
	signoff run signoff/$(TOP).toml --early $(TOP_NETLIST)

# ---------------------------------------------------------------------------
# Project
# ---------------------------------------------------------------------------

# Function checks of sign-off: lock, design, bench, coverage (from RTL
# freeze on) and mutants. The bank's bench is the top's bench run on every
# copy.
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
BANK_FUNCTION_CORES ?= 4
TOP_FUNCTION_CORES  ?= 7

.PHONY: ci-function ci-function-bank ci-function-top
ci-function: ci-function-bank ci-function-top

ci-function-bank:
	signoff run signoff/$(BANK).toml --only $(FUNCTION_CHECKS) -j $(BANK_FUNCTION_CORES) \
	  --out build/signoff/$(BANK).function

ci-function-top:
	signoff run signoff/$(TOP).toml --only $(FUNCTION_CHECKS) -j $(TOP_FUNCTION_CORES) \
	  --out build/signoff/$(TOP).function

# Lock, design and bench of release 1.0, whose sources are locked. Their
# coverage and mutants run in make signoff: the mutants of hpt_bank_eco2 and
# hpt_top_eco2 are drawn from the same modules, which ECO 1 and ECO 2 change
# in a few lines only, and CI runs those.
.PHONY: ci-released
ci-released:
	signoff run signoff/$(BANK).toml --only lock,design,bench -j 1 --out build/signoff/$(BANK).function
	signoff run signoff/$(TOP).toml --only lock,design,bench -j 2 --out build/signoff/$(TOP).function

# Checks of the ECO 1 configurations: lock and design of both, the bench,
# coverage and mutants of the patched bank, the bench of the patched copy at
# the top, whose own RTL the patch leaves as it is, and the patched bench's
# limit run with its faulty counters
.PHONY: ci-eco1
ci-eco1:
	$(MAKE) --no-print-directory eco1-source
	mkdir -p $(SIGNOFF_LOCKS) && flock $(SIGNOFF_LOCKS)/bank \
	  signoff run signoff/$(BANK)_eco1.toml --only $(FUNCTION_CHECKS) -j $(BANK_FUNCTION_CORES) \
	  --out build/signoff/$(BANK)_eco1.function
	signoff run signoff/$(TOP)_eco1.toml --only lock,design,bench -j 2 --out build/signoff/$(TOP)_eco1.function
	$(MAKE) --no-print-directory eco1-bench eco1-bench-bad

# Every function check of both ECO 2 configurations, whose sources release
# 1.3 changes, and the patched bench's runs by hand with its faulty patches
.PHONY: ci-eco2-bank ci-eco2-top
ci-eco2-bank:
	$(MAKE) --no-print-directory eco2-source
	mkdir -p $(SIGNOFF_LOCKS) && flock $(SIGNOFF_LOCKS)/bank \
	  signoff run signoff/$(BANK)_eco2.toml --only $(FUNCTION_CHECKS) -j $(BANK_FUNCTION_CORES) \
	  --out build/signoff/$(BANK)_eco2.function
	$(MAKE) --no-print-directory eco2-bench eco2-bench-bad

ci-eco2-top:
	$(MAKE) --no-print-directory eco2-source
	mkdir -p $(SIGNOFF_LOCKS) && flock $(SIGNOFF_LOCKS)/top \
	  signoff run signoff/$(TOP)_eco2.toml --only $(FUNCTION_CHECKS) -j $(TOP_FUNCTION_CORES) \
	  --out build/signoff/$(TOP)_eco2.function

# Every function check of release 1.4.1's top at 900 MHz, whose sources
# contain ECO 2's, in place of ci-eco2-top, which make signoff still runs in
# full. The 1 GHz top has the same sources and bench. The patched bench's
# runs by hand with the faulty patches run beside it.
.PHONY: ci-eco3-top ci-eco3-bench
ci-eco3-top:
	$(MAKE) --no-print-directory eco3-source
	mkdir -p $(SIGNOFF_LOCKS) && flock $(SIGNOFF_LOCKS)/top \
	  signoff run signoff/$(TOP)_eco3.toml --only $(FUNCTION_CHECKS) -j $(TOP_FUNCTION_CORES) \
	  --out build/signoff/$(TOP)_eco3.function

ci-eco3-bench:
	$(MAKE) --no-print-directory eco3-source
	$(MAKE) --no-print-directory eco3-bench eco3-bench-bad

# The README's test command. The top's mutants of release 1.4.1 take
# longest, so they get the most cores. The bank's layout runs beside the
# function checks, and the checks of the earlier releases follow it on its
# cores. The checks of the 1 GHz grade and of release 1.4.1's layouts hold
# no lock and run beside them from the start, on two threads each, since the
# partition lock makes the earlier releases' chain the longest.
# The two partition runs with mutants take turns under the partition lock of
# make signoff, so that the proofs of at most one partition and one top-level
# run share the memory.
.PHONY: ci ci-layout ci-grade-beside ci-eco3-beside
ci:
	$(MAKE) --no-print-directory eco3-source
	$(MAKE) --no-print-directory -j 7 ci-eco3-top ci-eco3-bench ci-eco2-bank ci-layout top-early ci-grade-beside \
	  ci-eco3-beside

ci-grade-beside:
	$(MAKE) --no-print-directory ci-grade THREADS=2

ci-eco3-beside:
	$(MAKE) --no-print-directory ci-eco3 THREADS=2

ci-layout:
	$(MAKE) --no-print-directory bank-ci
	$(MAKE) --no-print-directory ci-released
	$(MAKE) --no-print-directory ci-eco1
	$(MAKE) --no-print-directory ci-spares

# Lock and design checks of release 1.2. Its bench, coverage and mutants
# read the same sources and bench as the ECO 1 configurations, which CI runs
# above, so they run in make signoff alone.
.PHONY: ci-spares ci-spares-bank ci-spares-top
ci-spares:
	$(MAKE) --no-print-directory -j 2 ci-spares-bank ci-spares-top

ci-spares-bank: eco1-source
	signoff run signoff/$(BANK)_spares.toml --only lock,design -j 1 --out build/signoff/$(BANK)_spares.function

ci-spares-top: eco1-source
	signoff run signoff/$(TOP)_spares.toml --only lock,design -j 1 --out build/signoff/$(TOP)_spares.function

# Checks of the 1 GHz grade: lock and design of both configurations, the
# grade's bank placed through global placement and held to the floorplan and
# scan targets, and sign-off's early checks on that placement and on the
# grade's synthesized top. The grade's sources and bench are release 1.3's,
# whose bench, coverage and mutants CI runs above on the ECO 2
# configurations, so the grade's run in make signoff alone.
.PHONY: ci-grade
ci-grade: eco2-source
	@start=$$(date +%s); \
	signoff run signoff/$(BANK)_1ghz.toml --only lock,design -j 1 --out build/signoff/$(BANK)_1ghz.function && \
	signoff run signoff/$(TOP)_1ghz.toml --only lock,design -j 1 --out build/signoff/$(TOP)_1ghz.function && \
	$(MAKE) --no-print-directory grade-bank-place-global grade-bank-check-ci && \
	signoff run signoff/$(BANK)_1ghz.toml --early $(GRADE_BANK_BUILD)/3_2_global.def --out build/signoff/$(BANK)_1ghz.early && \
	$(MAKE) --no-print-directory grade-top-synth && \
	signoff run signoff/$(TOP)_1ghz.toml --early $(GRADE_TOP_BUILD)/1_synth.v --out build/signoff/$(TOP)_1ghz.early && \
	echo "ci-grade: passed in $$(( $$(date +%s) - start )) s"

# Checks of release 1.4.1's layouts: lock and design of the 1 GHz top, whose
# function checks are those of ci-eco3-top, and sign-off's early checks on
# both synthesized tops
.PHONY: ci-eco3
ci-eco3: eco3-source
	@start=$$(date +%s); \
	signoff run signoff/$(TOP)_1ghz_eco3.toml --only lock,design -j 1 --out build/signoff/$(TOP)_1ghz_eco3.function && \
	$(MAKE) --no-print-directory eco3-top-synth && \
	signoff run signoff/$(TOP)_eco3.toml --early $(ECO3_TOP_BUILD)/1_synth.v --out build/signoff/$(TOP)_eco3.early && \
	$(MAKE) --no-print-directory eco3-1ghz-top-synth && \
	signoff run signoff/$(TOP)_1ghz_eco3.toml --early $(ECO3_GRADE_TOP_BUILD)/1_synth.v --out build/signoff/$(TOP)_1ghz_eco3.early && \
	echo "ci-eco3: passed in $$(( $$(date +%s) - start )) s"

# ---------------------------------------------------------------------------
# Project checks
# ---------------------------------------------------------------------------

# Targets of the specification that sign-off does not measure. Each check
# reads the latest layout of each level: the routed one once it exists,
# else the placed one.
CHECK_DIR           := build/checks
CHECK_BANK_DEF      ?= $(lastword $(wildcard $(BANK_BUILD)/3_4_detail.def $(BANK_BUILD)/6_final.def))
CHECK_TOP_DEF       ?= $(lastword $(wildcard $(TOP_BUILD)/3_3_detail.def $(TOP_BUILD)/6_final.def))
CHECK_BANK_SCAN_DEF ?= $(BANK_BUILD)/3_1_scan.def
CHECK_BANK_REPORT   ?= build/signoff/$(BANK)/report.json
CHECK_TOP_REPORT    ?= build/signoff/$(TOP)/report.json

CHECKS := check-vt check-utilization check-channels check-pins check-layers check-macros check-ir

.PHONY: checks checks-bad $(CHECKS) $(CHECKS:%=%-bad)
checks:
	@failed=""; \
	for check in $(CHECKS); do \
	  echo "== $$check"; $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: failed:$$failed"; exit 1; fi; \
	echo "checks: all $(words $(CHECKS)) passed"

check-vt:
	scripts/vt_share.tcl $(CHECK_BANK_DEF)
	scripts/vt_share.tcl $(CHECK_TOP_DEF)

check-utilization:
	scripts/check_utilization.tcl flow/$(BANK)/settings.tcl $(CHECK_BANK_SCAN_DEF) $(CHECK_BANK_DEF)

check-channels:
	scripts/check_channels.tcl $(CHECK_BANK_DEF) $(CHECK_TOP_DEF)

check-pins:
	scripts/check_pins.tcl $(CHECK_BANK_DEF) $(CHECK_TOP_DEF)

check-layers:
	scripts/check_layers.tcl flow/$(BANK)/settings.tcl $(CHECK_BANK_DEF) flow/$(TOP)/settings.tcl $(CHECK_TOP_DEF)

check-macros:
	scripts/check_macros.tcl $(CHECK_BANK_DEF) $(CHECK_TOP_DEF)

check-ir:
	scripts/check_ir.tcl $(CHECK_BANK_REPORT) $(CHECK_TOP_REPORT)

# Each check must fail on its faulty case, with the message that names the fault
expect_failure = @mkdir -p $(CHECK_DIR); \
	if $(1) > $(CHECK_DIR)/$@.log 2>&1; then echo "$@: the check passed its faulty case"; exit 1; fi; \
	grep '^FAIL' $(CHECK_DIR)/$@.log; \
	grep -q '$(2)' $(CHECK_DIR)/$@.log || { echo "$@: the check failed for another reason"; exit 1; }; \
	echo "$@: the check failed on its faulty case, as it must"

checks-bad: $(CHECKS:%=%-bad)

check-vt-bad:
	$(call expect_failure,scripts/vt_share.tcl tests/cases/vt_share_bad.def,SLVT share 30.0% is over)

check-utilization-bad:
	$(call expect_failure,scripts/check_utilization.tcl flow/$(BANK)/settings.tcl \
	  tests/cases/$(BANK)_bad_utilization.def tests/cases/$(BANK)_bad_utilization.def,is off the target)

check-channels-bad:
	$(call expect_failure,scripts/check_channels.tcl $(CHECK_BANK_DEF) tests/cases/$(TOP)_bad_channels.def,channel u_bank2 to u_bank3)

check-pins-bad:
	$(call expect_failure,scripts/check_pins.tcl $(CHECK_BANK_DEF) tests/cases/$(TOP)_bad_pins.def,hot_valid is on the north edge)

check-layers-bad:
	$(call expect_failure,scripts/check_layers.tcl flow/$(BANK)/settings.tcl $(CHECK_BANK_DEF) \
	  flow/$(TOP)/settings.tcl tests/cases/$(TOP)_bad_layers.def,top VDD has no wires on M9)

check-macros-bad:
	$(call expect_failure,scripts/check_macros.tcl $(CHECK_BANK_DEF) tests/cases/$(TOP)_bad_macros.def,u_bank5 is R0)

check-ir-bad:
	$(call expect_failure,scripts/check_ir.tcl tests/cases/ir_drop_bad/$(BANK).json tests/cases/ir_drop_bad/$(TOP).json,over the limit of 3.0%)

# Flat timing across both levels at each corner and mode, which also holds
# every bank instance to the partition budgets. It reads a level's netlist and
# parasitics from its finished sign-off run, and otherwise writes them here
# from the level's latest database: extracted where it is routed, estimated
# where it is only placed. Clocks stay ideal until both levels have trees.
FLAT_DIR     := $(CHECK_DIR)/flat
FLAT_THREADS ?= 2
FLAT_CORNERS ?= SS FF
FLAT_MODES   ?= func shift
FLAT_BUDGETS ?=
FLAT_FUNC_SDC ?= $(TOP_SDC)
FLAT_BANK_DB ?= $(lastword $(wildcard $(BANK_BUILD)/3_4_detail.odb $(BANK_BUILD)/6_final.odb))
FLAT_TOP_DB  ?= $(lastword $(wildcard $(TOP_BUILD)/3_3_detail.odb $(TOP_BUILD)/6_final.odb))

# A sign-off run counts once it has finished on the level's latest database
FLAT_BANK_SIGNOFF ?= build/signoff/$(BANK)
FLAT_TOP_SIGNOFF  ?= build/signoff/$(TOP)
flat_db      = $(if $(filter $(BANK),$(1)),$(FLAT_BANK_DB),$(FLAT_TOP_DB))
flat_run_dir = $(if $(filter $(BANK),$(1)),$(FLAT_BANK_SIGNOFF),$(FLAT_TOP_SIGNOFF))
flat_signed  = $(and $(wildcard $(call flat_run_dir,$(1))/report.json),$(wildcard $(call flat_run_dir,$(1))/parasitics/*.spef), \
                 $(shell [ $(call flat_run_dir,$(1))/layout/final.v -nt $(call flat_db,$(1)) ] && echo yes))
flat_netlist = $(if $(call flat_signed,$(1)),$(call flat_run_dir,$(1))/layout/final.v,$(FLAT_DIR)/$(1)/final.v)
flat_spef    = $(if $(call flat_signed,$(1)),$(call flat_run_dir,$(1))/parasitics/$(2).spef,$(FLAT_DIR)/$(1)/parasitics.spef)
flat_note    = $(if $(call flat_signed,$(1)),extracted by sign-off,$$(cat $(FLAT_DIR)/$(1)/parasitics.txt))
flat_tree    = $(or $(call flat_signed,$(1)),$(filter %6_final.odb,$(call flat_db,$(1))))
FLAT_CLOCKS  = $(if $(and $(call flat_tree,$(BANK)),$(call flat_tree,$(TOP))),propagated,ideal)

# Write a level's netlist and parasitics again when its database is newer.
# The databases belong to the layout targets, so they are no prerequisites
# here: make would otherwise run layout stages under the flow's own runs.
flat_inputs = if [ ! -f $(FLAT_DIR)/$(1)/final.v ] || [ $(2) -nt $(FLAT_DIR)/$(1)/final.v ] || \
	    [ scripts/flat_parasitics.tcl -nt $(FLAT_DIR)/$(1)/final.v ]; then \
	  mkdir -p $(FLAT_DIR)/$(1); \
	  FLAT_DB=$(2) FLAT_OUT=$(FLAT_DIR)/$(1) FLAT_LIBS="$(SS_LIBS)" \
	    $(PNR_RUN) -log $(FLAT_DIR)/$(1)/parasitics.log scripts/flat_parasitics.tcl > /dev/null; \
	fi; \
	echo "flat: $(1) parasitics $$(cat $(FLAT_DIR)/$(1)/parasitics.txt)"

.PHONY: flat-inputs
flat-inputs: THREADS = $(FLAT_THREADS)
flat-inputs:
	@$(if $(call flat_signed,$(BANK)),echo "flat: $(BANK) from sign-off",$(call flat_inputs,$(BANK),$(FLAT_BANK_DB)))
	@$(if $(call flat_signed,$(TOP)),echo "flat: $(TOP) from sign-off",$(call flat_inputs,$(TOP),$(FLAT_TOP_DB)))

flat_run = FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_LIBS="$(call TOP_CORNER_LIBS,$(1))" \
	FLAT_SDC=$(if $(filter func,$(2)),$(FLAT_FUNC_SDC),constraints/$(TOP).$(2).sdc) FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_BUDGETS="$(FLAT_BUDGETS)" \
	FLAT_BANK_NETLIST=$(call flat_netlist,$(BANK)) FLAT_TOP_NETLIST=$(call flat_netlist,$(TOP)) \
	FLAT_BANK_SPEF=$(call flat_spef,$(BANK),$(1)) FLAT_TOP_SPEF=$(call flat_spef,$(TOP),$(1)) \
	FLAT_BANK_PARASITICS="$(call flat_note,$(BANK),$(1))" FLAT_TOP_PARASITICS="$(call flat_note,$(TOP),$(1))" \
	FLAT_REPORT=$(FLAT_DIR)/$(2)_$(1) $(PNR_RUN) scripts/flat_timing.tcl 2>&1 | tee $(FLAT_DIR)/$(2)_$(1).log \
	| grep -E '^(flat|FIGURE|FAIL|  )'

.PHONY: flat-timing
flat-timing: THREADS = $(FLAT_THREADS)
flat-timing: flat-inputs
	@mkdir -p $(FLAT_DIR); failed=""; \
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES), \
	  echo "== flat timing, $(mode) mode at $(corner)"; \
	  $(call flat_run,$(corner),$(mode)) || failed="$$failed $(mode)/$(corner)";)) \
	if [ -n "$$failed" ]; then echo "flat-timing: failed:$$failed"; exit 1; fi; \
	echo "flat-timing: passed at $(FLAT_CORNERS) in $(FLAT_MODES) mode"

# ---------------------------------------------------------------------------
# Verification
# ---------------------------------------------------------------------------

VERIF_BUILD ?= build/verif
VERIF_RTL := $(wildcard rtl/mem/*.sv) $(wildcard rtl/bank/*.sv) rtl/top/hpt_top_pkg.sv \
             $(filter-out rtl/top/hpt_top_pkg.sv,$(wildcard rtl/top/*.sv))
VERIF_MODELS := sim/models/ICGx1_ASAP7_75t_R.v $(foreach m,$(MACRO_NAMES),sim/models/$(m).v)

# Testbench cases, written by the reference model
.PHONY: cases
cases:
	python3 model/gen_cases.py

# The ECO patches of the model and bench, written again over the base bench.
# Their case files come from each patched generator.
.PHONY: eco-rebase
eco-rebase:
	python3 scripts/rebase_eco.py . build/eco_rebase
	cp build/eco_rebase/eco1/model.patch build/eco_rebase/eco1/bench.patch eco/eco1/
	cp build/eco_rebase/eco2/model.patch build/eco_rebase/eco2/bench.patch eco/eco2/

# Testbench runs that stay out of sign-off's list: the reset openings from
# random two-state starts, eight seeds each, and the long counter runs
BENCH_HAND_FILES := $(VERIF_MODELS) $(VERIF_RTL) tb/hpt_tb.sv
BENCH_RANDOM_RUNS := +test=reset_core,+test=reset_axil,+test=push_stall
BENCH_RANDOM_SEEDS ?= 8
BENCH_LONG_RUNS := +test=drops_carry,+test=curve_carry,+test=writes_carry

.PHONY: bench-random bench-long
bench-random:
	$(BENCH_HAND_RUN) $(VERIF_BUILD)/bench_random $(BENCH_RANDOM_SEEDS) "$(BENCH_RANDOM_RUNS)" $(BENCH_HAND_FILES)

bench-long:
	$(BENCH_HAND_RUN) $(VERIF_BUILD)/bench_long 0 "$(BENCH_LONG_RUNS)" $(BENCH_HAND_FILES)

# Four-state runs from an unknown start, both resets at their minimum length
# in each clk_core phase: no control output may be unknown after the reset
FOURSTATE_TB   := tests/fourstate/hpt_fourstate_tb.sv
FOURSTATE_RUNS := +phase=0,+phase=1

.PHONY: fourstate fourstate-bad
fourstate:
	$(FOURSTATE_RUN) $(VERIF_BUILD)/fourstate hpt_fourstate_tb "$(FOURSTATE_RUNS)" \
	  $(VERIF_MODELS) $(VERIF_RTL) $(FOURSTATE_TB)

# The runs must fail on a copy of the RTL whose push unit loses one reset
FOURSTATE_BAD := $(VERIF_BUILD)/fourstate_bad

fourstate-bad:
	@rm -rf $(FOURSTATE_BAD) && mkdir -p $(FOURSTATE_BAD) && cp -r rtl $(FOURSTATE_BAD)/
	@patch -s -d $(FOURSTATE_BAD) -p1 < tests/cases/fourstate_lost_reset.patch
	@if $(FOURSTATE_RUN) $(FOURSTATE_BAD)/run hpt_fourstate_tb "+phase=0" \
	  $(VERIF_MODELS) $(addprefix $(FOURSTATE_BAD)/,$(VERIF_RTL)) $(FOURSTATE_TB) > $(FOURSTATE_BAD)/check.log 2>&1; then \
	  echo "fourstate-bad: the runs passed a lost reset"; exit 1; fi
	@grep -m3 'ERROR' $(FOURSTATE_BAD)/check.log
	@grep -q 'unknown control output: hot_valid x' $(FOURSTATE_BAD)/check.log
	@echo "fourstate-bad: the runs failed on the lost reset, as they must"

# Scan shift through every chain of the top at 10 ns, on the netlists of the
# latest layout databases, with the kit's cell models. The models have no
# LVT or SLVT copies, so those are written from the RVT ones.
SCAN_BUILD   := $(VERIF_BUILD)/scan
SCAN_STDCELL := $(PLATFORM_DIR)/verilog/stdcell
SCAN_CELLS   := asap7sc7p5t_AO_RVT_TT_201020 asap7sc7p5t_INVBUF_RVT_TT_201020 asap7sc7p5t_OA_RVT_TT_201020 \
                asap7sc7p5t_SEQ_RVT_TT_220101 asap7sc7p5t_SIMPLE_RVT_TT_201020 empty
SCAN_CELL_FILES := $(foreach f,$(SCAN_CELLS),$(SCAN_STDCELL)/$(f).v $(SCAN_BUILD)/cells/$(f)_L.v \
                     $(SCAN_BUILD)/cells/$(f)_SL.v)
SCAN_BANK_DB ?= $(lastword $(wildcard $(BANK_BUILD)/3_4_detail.odb $(BANK_BUILD)/6_final.odb))
SCAN_TOP_DB  ?= $(lastword $(wildcard $(TOP_BUILD)/3_3_detail.odb $(TOP_BUILD)/4_1_cts.odb \
                  $(TOP_BUILD)/4_2_repair.odb $(TOP_BUILD)/6_final.odb))
SCAN_FILES = $(SCAN_CELL_FILES) $(foreach m,$(MACRO_NAMES),sim/models/$(m).v) $(SCAN_BUILD)/$(1).v \
             $(SCAN_BUILD)/hpt_top.v tests/scan/hpt_scan_tb.sv

.PHONY: scan-netlists scan-sim scan-sim-bad
scan-netlists: THREADS = 3
scan-netlists:
	@test -n "$(SCAN_BANK_DB)" -a -n "$(SCAN_TOP_DB)" || { echo "scan-sim: no placed database of both levels"; exit 1; }
	@mkdir -p $(SCAN_BUILD)/cells
	@$(foreach f,$(SCAN_CELLS),$(foreach vt,L SL, \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$(vt)/g' $(SCAN_STDCELL)/$(f).v > $(SCAN_BUILD)/cells/$(f)_$(vt).v;))
	NETLIST_DB=$(SCAN_BANK_DB) NETLIST_FILE=$(SCAN_BUILD)/hpt_bank.v $(PNR_RUN) scripts/write_netlist.tcl | grep '^netlist'
	NETLIST_DB=$(SCAN_TOP_DB) NETLIST_FILE=$(SCAN_BUILD)/hpt_top.v $(PNR_RUN) scripts/write_netlist.tcl | grep '^netlist'
	python3 tests/scan/scan_chains.py --top $(SCAN_BUILD)/hpt_top.v --bank $(SCAN_BUILD)/hpt_bank.v \
	  --plusargs $(SCAN_BUILD)/chains.txt

scan-sim: scan-netlists
	$(SCAN_RUN) $(SCAN_BUILD)/run hpt_scan_tb $(SCAN_BUILD)/chains.txt $(call SCAN_FILES,hpt_bank)

# Both the chain trace and the shift must fail on a bank whose chain 1 skips a flop
scan-sim-bad: scan-netlists
	python3 tests/cases/scan_broken_chain.py $(SCAN_BUILD)/hpt_bank.v $(SCAN_BUILD)/hpt_bank_broken.v
	@if python3 tests/scan/scan_chains.py --top $(SCAN_BUILD)/hpt_top.v --bank $(SCAN_BUILD)/hpt_bank_broken.v \
	  --plusargs $(SCAN_BUILD)/broken_chains.txt; then echo "scan-sim-bad: the trace passed a broken chain"; exit 1; fi
	@if $(SCAN_RUN) $(SCAN_BUILD)/broken hpt_scan_tb $(SCAN_BUILD)/chains.txt $(call SCAN_FILES,hpt_bank_broken) \
	  > $(SCAN_BUILD)/broken.log 2>&1; then echo "scan-sim-bad: the shift passed a broken chain"; exit 1; fi
	@grep -E '^\[hpt_scan_tb\] chain|SCAN' $(SCAN_BUILD)/broken.log
	@grep -q '^SCAN FAIL: 8 chains' $(SCAN_BUILD)/broken.log
	@echo "scan-sim-bad: the trace and the shift failed on the broken chain, as they must"

# ---------------------------------------------------------------------------
# ECO 1: DROPS stops at 2^40 - 1 (release 1.1)
# ---------------------------------------------------------------------------

# The released sources stay as they are. The ECO's patches apply to a copy,
# in this order, and the copy is made again when a source or a patch changes.
ECO1          := eco/eco1
ECO1_BUILD    ?= build/eco1
ECO1_SRC      := $(ECO1_BUILD)/src
ECO1_PATCHES  := $(wildcard $(addprefix $(ECO1)/,rtl.patch model.patch bench.patch))
ECO1_SOURCES  := $(shell find rtl tb model tests sim -type f 2>/dev/null)

.PHONY: eco1-source
eco1-source: $(ECO1_SRC)/applied.txt

$(ECO1_SRC)/applied.txt: $(ECO1_PATCHES) $(ECO1_SOURCES)
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	@cp -r rtl tb model tests sim $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
	  echo "eco1-source: applying $$patch"; \
	  patch -s -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < $$patch; \
	done
	@printf '%s\n' $(ECO1_PATCHES) > $@

# Testbench runs of the patched copy outside sign-off's list
include $(ECO1)/bench.mk

# Synthesis of the patched bank with the released script
ECO1_BANK_BUILD ?= build/$(BANK)_eco1
ECO1_BANK_RTL   := $(addprefix $(ECO1_SRC)/,$(BANK_RTL))
ECO1_BANK_NETLIST := $(ECO1_BANK_BUILD)/1_synth.v

.PHONY: eco1-bank-synth
eco1-bank-synth: $(ECO1_BANK_NETLIST)

$(ECO1_BANK_NETLIST): $(ECO1_SRC)/applied.txt $(BANK_SDC) tools/synth.tcl
	@mkdir -p $(ECO1_BANK_BUILD)/synth
	DESIGN=$(BANK) SYNTH_DIR=$(ECO1_BANK_BUILD)/synth SYNTH_NETLIST=$@ SYNTH_SDC=$(BANK_SDC) \
	  RTL_FILES="$(ECO1_BANK_RTL)" $(SYNTH_RUN) 2>&1 | tee $(ECO1_BANK_BUILD)/synth/synth.log

# The patch: the logic of the patched synthesis that the released layout
# lacks, found by simulating both netlists from the same register values
ECO1_PATCH := $(ECO1_BANK_BUILD)/eco/edits.tcl
ECO1_LEFS  := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)

.PHONY: eco1-bank-patch
eco1-bank-patch: $(ECO1_PATCH)

$(ECO1_PATCH): $(ECO1_BANK_NETLIST) $(BANK_BUILD)/6_final.odb scripts/eco_patch.py
	@mkdir -p $(@D)
	python3 scripts/eco_patch.py --new $(ECO1_BANK_NETLIST) --layout $(BANK_BUILD)/6_final.v --top $(BANK) \
	  --lef $(ECO1_LEFS) --lib $(SS_LIBS) --ignore-port 'scan_out*' --prefix eco1_ \
	  --tcl $@.tmp --report $(@D)/patch.rpt
	mv $@.tmp $@

# The ECO stage on the routed bank of release 1.0, then the released fill
# and final scripts in the ECO's own folder
eco1_bank_layout = @mkdir -p $(ECO1_BANK_BUILD)/logs; \
	$(BANK_STAGE_ENV) BUILD_DIR=$(ECO1_BANK_BUILD) FAST_LIBS="$(FF_LIBS)" $(2) \
	  $(PNR_RUN) -log $(ECO1_BANK_BUILD)/logs/$(1).log flow/$(BANK)/$(1).tcl > /dev/null; \
	$(LOG_CHECK) $(ECO1_BANK_BUILD)/logs/$(1).log

.PHONY: eco1-bank-eco eco1-bank-final
eco1-bank-eco: $(ECO1_BANK_BUILD)/5_3_eco.odb
eco1-bank-final: $(ECO1_BANK_BUILD)/6_final.odb

$(ECO1_BANK_BUILD)/5_3_eco.odb: $(ECO1_PATCH) flow/$(BANK)/functional_eco.tcl $(BANK_CORNERS_FLOW)
	$(call eco1_bank_layout,functional_eco,ECO_START_DB=$(BANK_BUILD)/6_final.odb ECO_EDITS=$(ECO1_PATCH))

$(ECO1_BANK_BUILD)/5_4_fill.odb: $(ECO1_BANK_BUILD)/5_3_eco.odb flow/$(BANK)/fill.tcl
	$(call eco1_bank_layout,fill)

$(ECO1_BANK_BUILD)/6_final.odb: $(ECO1_BANK_BUILD)/5_4_fill.odb flow/$(BANK)/final.tcl
	$(call eco1_bank_layout,final)

# GDS and views of the changed bank, as for release 1.0
ECO1_BANK_GDS     := $(ECO1_BANK_BUILD)/6_final.gds
ECO1_ABSTRACT_DIR := $(ECO1_BANK_BUILD)/abstract

.PHONY: eco1-bank-gds eco1-bank-views
eco1-bank-gds: $(ECO1_BANK_GDS)
eco1-bank-views: $(ECO1_BANK_BUILD)/VIEWS_READY

$(ECO1_BANK_BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(BANK_LEFS) --reference-dir $(ECO1_BANK_BUILD)

$(ECO1_BANK_GDS): $(ECO1_BANK_BUILD)/6_final.odb $(ECO1_BANK_BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(BANK) -rd in_def=$(ECO1_BANK_BUILD)/6_final.def \
	  -rd in_files="$(BANK_CELL_GDS)" -rd seal_file="" -rd out_file=$(ECO1_BANK_BUILD)/6_final.tmp.gds \
	  -rd tech_file=$(ECO1_BANK_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO1_BANK_BUILD)/logs/gds.log
	mv $(ECO1_BANK_BUILD)/6_final.tmp.gds $@

$(ECO1_BANK_BUILD)/VIEWS_READY: $(ECO1_BANK_GDS) $(BANK_SDC) flow/common/abstract.tcl
	rm -rf $(ECO1_ABSTRACT_DIR)
	$(MAKE) --no-print-directory bank-abstract ABSTRACT_DIR=$(ECO1_ABSTRACT_DIR) \
	  BANK_ABSTRACT_DB=$(ECO1_BANK_BUILD)/6_final.odb
	echo "$$(date -u '+%Y-%m-%d %H:%M:%S UTC') hpt_bank ECO 1 views from 6_final.odb of $$(git rev-parse --short HEAD)" > $@

# Picture of the changed bank, its new and removed cells marked
include $(ECO1)/picture.mk

# The top keeps its release 1.0 netlist, placement and clock tree. Its ECO
# stage checks the released wires against the changed bank's abstract and
# routes again the nets that break a rule, then the released final script
# writes the database.
ECO1_TOP_BUILD  ?= build/$(TOP)_eco1
ECO1_TOP_GDS    := $(ECO1_TOP_BUILD)/6_final.gds
ECO1_TOP_FILES  := $(ECO1_TOP_BUILD)/6_final.odb
ECO1_BUDGET_DIR := $(ECO1_TOP_BUILD)/bank_budget

.PHONY: eco1-top eco1-top-gds
eco1-top: $(ECO1_TOP_FILES)
eco1-top-gds: $(ECO1_TOP_GDS)

$(ECO1_BUDGET_DIR)/$(BANK)_%.lib: $(ECO1_BANK_BUILD)/VIEWS_READY scripts/budget_view.py
	@mkdir -p $(@D)
	python3 scripts/budget_view.py $(ECO1_ABSTRACT_DIR)/$(BANK)_$*.lib $@ $(BANK_BUDGET_ARGS)

eco1_top_layout = @mkdir -p $(ECO1_TOP_BUILD)/logs; \
	$(TOP_STAGE_ENV) $(TOP_CORNER_ENV) BUILD_DIR=$(ECO1_TOP_BUILD) BANK_LEF=$(ECO1_ABSTRACT_DIR)/$(BANK).lef \
	  BANK_LIB=$(ECO1_BUDGET_DIR)/$(BANK)_SS.lib BANK_FAST_LIB=$(ECO1_BUDGET_DIR)/$(BANK)_FF.lib $(2) \
	  $(PNR_RUN) -log $(ECO1_TOP_BUILD)/logs/$(1).log flow/$(TOP)/$(1).tcl > /dev/null; \
	$(LOG_CHECK) $(ECO1_TOP_BUILD)/logs/$(1).log

# The top's nets near shapes that the changed bank's abstract has and
# release 1.0's has not
ECO1_TOP_NETS := $(ECO1_TOP_BUILD)/eco/edge_nets.txt

$(ECO1_TOP_NETS): $(TOP_BUILD)/6_final.odb $(ECO1_BANK_BUILD)/VIEWS_READY scripts/edge_nets.py
	@mkdir -p $(@D)
	python3 scripts/edge_nets.py --old-lef $(BANK_LEF) --new-lef $(ECO1_ABSTRACT_DIR)/$(BANK).lef \
	  --master $(BANK) --def $(TOP_BUILD)/6_final.def > $@.tmp
	mv $@.tmp $@

$(ECO1_TOP_BUILD)/5_4_fill.odb: THREADS = $(TOP_THREADS)
$(ECO1_TOP_BUILD)/5_4_fill.odb: $(TOP_BUILD)/6_final.odb $(ECO1_TOP_NETS) \
    $(ECO1_BUDGET_DIR)/$(BANK)_SS.lib $(ECO1_BUDGET_DIR)/$(BANK)_FF.lib flow/$(TOP)/functional_eco.tcl
	$(call eco1_top_layout,functional_eco,ECO_START_DB=$(TOP_BUILD)/6_final.odb ECO_NETS=$(ECO1_TOP_NETS))

$(ECO1_TOP_BUILD)/6_final.odb: THREADS = $(TOP_THREADS)
$(ECO1_TOP_BUILD)/6_final.odb: $(ECO1_TOP_BUILD)/5_4_fill.odb flow/$(TOP)/final.tcl
	$(call eco1_top_layout,final)

$(ECO1_TOP_BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(ECO1_BANK_BUILD)/VIEWS_READY
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(filter-out $(TOP_BANK_LEF),$(TOP_LEFS)) $(ECO1_ABSTRACT_DIR)/$(BANK).lef --reference-dir $(ECO1_TOP_BUILD)

$(ECO1_TOP_GDS): $(ECO1_TOP_FILES) $(ECO1_TOP_BUILD)/klayout.lyt $(ECO1_BANK_GDS) flow/$(TOP)/gds_merge.py
	@mkdir -p $(ECO1_TOP_BUILD)/logs
	python3 flow/$(TOP)/gds_merge.py $(ECO1_TOP_BUILD)/klayout.lyt $(TOP) $(ECO1_TOP_BUILD)/6_final.def \
	  $(ECO1_TOP_BUILD)/6_final.tmp.gds $(ECO1_BANK_GDS) $(TOP_CELL_GDS) 2>&1 | tee $(ECO1_TOP_BUILD)/logs/gds.log
	mv $(ECO1_TOP_BUILD)/6_final.tmp.gds $@

# Equivalence of the ECO's routed bank with the patched RTL, scan held off
.PHONY: eco1-equiv
eco1-equiv: $(ECO1_BANK_BUILD)/6_final.odb
	RTL_FILES="$(ECO1_BANK_RTL)" SLOW_LIBS="$(SS_LIBS)" $(EQUIV_RUN) $(BANK) \
	  $(ECO1_BANK_BUILD)/6_final.v $(ECO1_BANK_BUILD)/synth/stages $(ECO1_BANK_BUILD)/equiv

# The project's scripts on the pair after the ECO: the targets not measured
# by sign-off, flat timing with sign-off's parasitics of both changed
# levels, the scan shift and the four-state runs on their netlists, and the
# four-state run of the patched RTL
ECO1_PAIR_VARS = CHECK_DIR=build/checks/eco1 VERIF_BUILD=build/verif/eco1 \
  CHECK_BANK_DEF=$(ECO1_BANK_BUILD)/6_final.def CHECK_TOP_DEF=$(ECO1_TOP_BUILD)/6_final.def \
  CHECK_BANK_REPORT=build/signoff/$(BANK)_eco1/report.json CHECK_TOP_REPORT=build/signoff/$(TOP)_eco1/report.json \
  FLAT_BANK_DB=$(ECO1_BANK_BUILD)/6_final.odb FLAT_TOP_DB=$(ECO1_TOP_BUILD)/6_final.odb \
  FLAT_BANK_SIGNOFF=build/signoff/$(BANK)_eco1 FLAT_TOP_SIGNOFF=build/signoff/$(TOP)_eco1 \
  SCAN_BANK_DB=$(ECO1_BANK_BUILD)/6_final.odb SCAN_TOP_DB=$(ECO1_TOP_BUILD)/6_final.odb \
  FOURSTATE_BANK_NETLIST=$(ECO1_BANK_BUILD)/6_final.v FOURSTATE_TOP_NETLIST=$(ECO1_TOP_BUILD)/6_final.v \
  FOURSTATE_NETLIST_BUILD=build/verif/eco1/fourstate_netlist

.PHONY: eco1-scripts
eco1-scripts: $(ECO1_SRC)/applied.txt
	@failed=""; \
	$(MAKE) --no-print-directory -k checks flat-timing scan-sim fourstate-netlist $(ECO1_PAIR_VARS) || failed="$$failed pair"; \
	$(MAKE) --no-print-directory fourstate VERIF_BUILD=build/verif/eco1 \
	  VERIF_RTL="$(addprefix $(ECO1_SRC)/,$(VERIF_RTL))" || failed="$$failed fourstate"; \
	if [ -n "$$failed" ]; then echo "eco1-scripts: failed:$$failed"; exit 1; fi; \
	echo "eco1-scripts: the project's scripts passed on the pair after ECO 1"

# Four-state runs on the netlists of a pair
include tests/fourstate/netlist.mk

# ---------------------------------------------------------------------------
# Release 1.2: both levels laid out again with spare cells and blocked pin
# strips
# ---------------------------------------------------------------------------

# The released flow of each level runs in a build folder of its own, with
# the settings of release 1.2 over the level's own. The bank is synthesized
# from the sources with ECO 1's patch, as release 1.1's are. The top's RTL
# is that of every release, and its floorplan reads the new bank's views.
SPARES_BANK_BUILD ?= build/$(BANK)_spares
SPARES_TOP_BUILD  ?= build/$(TOP)_spares
SPARES_BANK_VARS = BANK_BUILD=$(SPARES_BANK_BUILD) BANK_RTL="$(ECO1_BANK_RTL)" \
  RELEASE_SETTINGS=flow/$(BANK)/settings_spares.tcl
SPARES_TOP_VARS = TOP_BUILD=$(SPARES_TOP_BUILD) BANK_BUILD=$(SPARES_BANK_BUILD) \
  RELEASE_SETTINGS=flow/$(TOP)/settings_spares.tcl

.PHONY: spares-bank spares-bank-views spares-top spares-top-gds
spares-bank: $(ECO1_SRC)/applied.txt
	$(MAKE) --no-print-directory $(SPARES_BANK_VARS) bank-final

spares-bank-views: $(ECO1_SRC)/applied.txt
	$(MAKE) --no-print-directory $(SPARES_BANK_VARS) bank-views

spares-top:
	$(MAKE) --no-print-directory $(SPARES_TOP_VARS) top-final

spares-top-gds:
	$(MAKE) --no-print-directory $(SPARES_TOP_VARS) top-gds

# Pictures of both levels of release 1.2 with the spare groups marked. They
# take the DEFs as they are, so that no picture lays a level out again.
.PHONY: spares-pictures
spares-pictures: runs/$(BANK)_spares.png runs/$(TOP)_spares.png

runs/$(BANK)_spares.png: $(SPARES_BANK_BUILD)/6_final.def flow/common/spares_picture.tcl
	PICTURE_DEF=$< PICTURE_LEFS="$(BANK_LEFS)" PICTURE_PNG=$@ PICTURE_RESOLUTION=0.12 \
	  $(VIEW_RUN) flow/common/spares_picture.tcl 2>&1 | grep '^spares picture'

runs/$(TOP)_spares.png: $(SPARES_TOP_BUILD)/6_final.def flow/common/spares_picture.tcl
	PICTURE_DEF=$< PICTURE_LEFS="$(filter-out $(TOP_BANK_LEF),$(TOP_LEFS)) $(SPARES_BANK_BUILD)/abstract/$(BANK).lef" \
	  PICTURE_PNG=$@ PICTURE_RESOLUTION=0.6 $(VIEW_RUN) flow/common/spares_picture.tcl 2>&1 | grep '^spares picture'

# Spare cells of both levels against the specification's plan: counts by
# kind, none in a pin strip, and every logic cell within the stated
# distance of a group. The check must fail on a faulty group.
SPARES_BANK_DEF ?= $(SPARES_BANK_BUILD)/6_final.def
SPARES_TOP_DEF  ?= $(SPARES_TOP_BUILD)/6_final.def
SPARES_BANK_PLAN := 32 32 22 north
SPARES_TOP_PLAN  := 24 18 35 "north south"

.PHONY: check-spares check-spares-bad
check-spares:
	scripts/check_spares.tcl flow/$(BANK)/settings_spares.tcl $(SPARES_BANK_DEF) $(SPARES_BANK_PLAN)
	scripts/check_spares.tcl flow/$(TOP)/settings_spares.tcl $(SPARES_TOP_DEF) $(SPARES_TOP_PLAN)

check-spares-bad:
	$(call expect_failure,scripts/check_spares.tcl flow/$(BANK)/settings_spares.tcl \
	  tests/cases/spares_bad/spares_bad.def 1 1 10 north,stands in a pin strip)
	$(call expect_failure,scripts/check_spares.tcl flow/$(BANK)/settings_spares.tcl \
	  tests/cases/spares_bad/spares_used_bad.def 1 1 30 north,input B of spare_00_and2 is open)

# Equivalence of the routed bank of release 1.2 with the patched RTL, scan
# held off
.PHONY: spares-equiv
spares-equiv:
	RTL_FILES="$(ECO1_BANK_RTL)" SLOW_LIBS="$(SS_LIBS)" $(EQUIV_RUN) $(BANK) \
	  $(SPARES_BANK_BUILD)/6_final.v $(SPARES_BANK_BUILD)/synth/stages $(SPARES_BANK_BUILD)/equiv

# The project's scripts on the pair of release 1.2: the targets not measured
# by sign-off, the spare cells, flat timing with sign-off's parasitics of
# both levels, and the scan shift and four-state runs on their netlists. The
# four-state run of the patched RTL is that of release 1.1.
SPARES_PAIR_VARS = CHECK_DIR=build/checks/spares VERIF_BUILD=build/verif/spares \
  CHECK_BANK_DEF=$(SPARES_BANK_BUILD)/6_final.def CHECK_TOP_DEF=$(SPARES_TOP_BUILD)/6_final.def \
  CHECK_BANK_SCAN_DEF=$(SPARES_BANK_BUILD)/3_1_scan.def \
  CHECK_BANK_REPORT=build/signoff/$(BANK)_spares/report.json CHECK_TOP_REPORT=build/signoff/$(TOP)_spares/report.json \
  FLAT_BANK_DB=$(SPARES_BANK_BUILD)/6_final.odb FLAT_TOP_DB=$(SPARES_TOP_BUILD)/6_final.odb \
  FLAT_BANK_SIGNOFF=build/signoff/$(BANK)_spares FLAT_TOP_SIGNOFF=build/signoff/$(TOP)_spares \
  SCAN_BANK_DB=$(SPARES_BANK_BUILD)/6_final.odb SCAN_TOP_DB=$(SPARES_TOP_BUILD)/6_final.odb \
  FOURSTATE_BANK_NETLIST=$(SPARES_BANK_BUILD)/6_final.v FOURSTATE_TOP_NETLIST=$(SPARES_TOP_BUILD)/6_final.v \
  FOURSTATE_NETLIST_BUILD=build/verif/spares/fourstate_netlist

.PHONY: spares-scripts
spares-scripts:
	@$(MAKE) --no-print-directory -k checks check-spares check-spares-bad flat-timing scan-sim fourstate-netlist \
	  $(SPARES_PAIR_VARS) || { echo "spares-scripts: failed"; exit 1; }
	@echo "spares-scripts: the project's scripts passed on the pair of release 1.2"

# ---------------------------------------------------------------------------
# ECO 2: DROPS follows the epoch and counter indices 5 to 7 are unmapped
# (release 1.3), in metal alone on the layouts of release 1.2
# ---------------------------------------------------------------------------

# ECO 2's patches apply to a copy of the sources with ECO 1's patch
ECO2          := eco/eco2
ECO2_BUILD    ?= build/eco2
ECO2_SRC      := $(ECO2_BUILD)/src
ECO2_PATCHES  := $(wildcard $(addprefix $(ECO2)/,rtl.patch model.patch bench.patch))

.PHONY: eco2-source
eco2-source: $(ECO2_SRC)/applied.txt

$(ECO2_SRC)/applied.txt: $(ECO1_SRC)/applied.txt $(ECO2_PATCHES)
	@rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	@cp -r $(addprefix $(ECO1_SRC)/,rtl tb model tests sim) $(ECO2_SRC)/
	@for patch in $(ECO2_PATCHES); do \
	  echo "eco2-source: applying $$patch"; \
	  patch -s -d $(ECO2_SRC) -p1 --no-backup-if-mismatch < $$patch; \
	done
	@printf '%s\n' $(ECO1_PATCHES) $(ECO2_PATCHES) > $@

ECO2_BANK_RTL := $(addprefix $(ECO2_SRC)/,$(BANK_RTL))

# Testbench runs of the patched copy outside sign-off's list
include $(ECO2)/bench.mk

ECO2_TOP_RTL  := $(addprefix $(ECO2_SRC)/,$(filter-out $(TOP_BANK_HEADER),$(TOP_RTL))) $(TOP_BANK_HEADER)

# Synthesis of the patched sources with the released script. Sign-off
# proves each changed layout against it, and no layout is made from it.
ECO2_BANK_BUILD   ?= build/$(BANK)_eco2
ECO2_TOP_BUILD    ?= build/$(TOP)_eco2
ECO2_BANK_NETLIST := $(ECO2_BANK_BUILD)/1_synth.v
ECO2_TOP_NETLIST  := $(ECO2_TOP_BUILD)/1_synth.v

.PHONY: eco2-synth
eco2-synth: $(ECO2_BANK_NETLIST) $(ECO2_TOP_NETLIST)

$(ECO2_BANK_NETLIST): $(ECO2_SRC)/applied.txt $(BANK_SDC) tools/synth.tcl
	@mkdir -p $(ECO2_BANK_BUILD)/synth
	DESIGN=$(BANK) SYNTH_DIR=$(ECO2_BANK_BUILD)/synth SYNTH_NETLIST=$@ SYNTH_SDC=$(BANK_SDC) \
	  RTL_FILES="$(ECO2_BANK_RTL)" $(SYNTH_RUN) 2>&1 | tee $(ECO2_BANK_BUILD)/synth/synth.log

$(ECO2_TOP_NETLIST): THREADS = $(TOP_THREADS)
$(ECO2_TOP_NETLIST): $(ECO2_SRC)/applied.txt $(TOP_SDC) tools/synth.tcl
	@mkdir -p $(ECO2_TOP_BUILD)/synth
	DESIGN=$(TOP) SYNTH_DIR=$(ECO2_TOP_BUILD)/synth SYNTH_NETLIST=$@ SYNTH_SDC=$(TOP_SDC) \
	  SYNTH_BLACKBOXES=hpt_bank RTL_FILES="$(ECO2_TOP_RTL)" $(SYNTH_RUN) 2>&1 | tee $(ECO2_TOP_BUILD)/synth/synth.log

# The bank's stage on the routed bank of release 1.2: the gates of
# eco/eco2 on spare cells and the changed nets routed again, then the
# released fill and final scripts in the ECO's own folder
ECO2_BANK_GATES := $(ECO2)/hpt_bank_gates.tcl

eco2_bank_layout = @mkdir -p $(ECO2_BANK_BUILD)/logs; \
	$(BANK_STAGE_ENV) BUILD_DIR=$(ECO2_BANK_BUILD) FAST_LIBS="$(FF_LIBS)" RELEASE_SETTINGS=flow/$(BANK)/settings_spares.tcl $(2) \
	  $(PNR_RUN) -log $(ECO2_BANK_BUILD)/logs/$(1).log flow/$(BANK)/$(1).tcl > /dev/null; \
	$(LOG_CHECK) $(ECO2_BANK_BUILD)/logs/$(1).log

.PHONY: eco2-bank-eco eco2-bank-final eco2-bank-gds eco2-bank-views
eco2-bank-eco: $(ECO2_BANK_BUILD)/5_3_eco.odb
eco2-bank-final: $(ECO2_BANK_BUILD)/6_final.odb
eco2-bank-gds: $(ECO2_BANK_BUILD)/6_final.gds
eco2-bank-views: $(ECO2_BANK_BUILD)/VIEWS_READY

$(ECO2_BANK_BUILD)/5_3_eco.odb: $(SPARES_BANK_BUILD)/6_final.odb $(ECO2_BANK_GATES) flow/common/metal_eco.tcl \
  flow/$(BANK)/metal_eco.tcl $(BANK_CORNERS_FLOW) flow/$(BANK)/settings_spares.tcl
	$(call eco2_bank_layout,metal_eco,ECO_START_DB=$(SPARES_BANK_BUILD)/6_final.odb ECO_GATES=$(ECO2_BANK_GATES))

$(ECO2_BANK_BUILD)/5_4_fill.odb: $(ECO2_BANK_BUILD)/5_3_eco.odb flow/$(BANK)/fill.tcl
	$(call eco2_bank_layout,fill)

$(ECO2_BANK_BUILD)/6_final.odb: $(ECO2_BANK_BUILD)/5_4_fill.odb flow/$(BANK)/final.tcl
	$(call eco2_bank_layout,final)

$(ECO2_BANK_BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(BANK_LEFS) --reference-dir $(ECO2_BANK_BUILD)

$(ECO2_BANK_BUILD)/6_final.gds: $(ECO2_BANK_BUILD)/6_final.odb $(ECO2_BANK_BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(BANK) -rd in_def=$(ECO2_BANK_BUILD)/6_final.def \
	  -rd in_files="$(BANK_CELL_GDS)" -rd seal_file="" -rd out_file=$(ECO2_BANK_BUILD)/6_final.tmp.gds \
	  -rd tech_file=$(ECO2_BANK_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO2_BANK_BUILD)/logs/gds.log
	mv $(ECO2_BANK_BUILD)/6_final.tmp.gds $@

$(ECO2_BANK_BUILD)/VIEWS_READY: $(ECO2_BANK_BUILD)/6_final.gds $(BANK_SDC) flow/common/abstract.tcl
	rm -rf $(ECO2_BANK_BUILD)/abstract
	$(MAKE) --no-print-directory bank-abstract ABSTRACT_DIR=$(ECO2_BANK_BUILD)/abstract \
	  BANK_ABSTRACT_DB=$(ECO2_BANK_BUILD)/6_final.odb
	echo "$$(date -u '+%Y-%m-%d %H:%M:%S UTC') hpt_bank ECO 2 views from 6_final.odb of $$(git rev-parse --short HEAD)" > $@

# The top's stage on the routed top of release 1.2, timed through the
# changed bank's views, whose abstract equals release 1.2's, then the
# released fill and final scripts, and the GDS with the changed bank
ECO2_TOP_GATES  := $(ECO2)/hpt_top_gates.tcl
ECO2_BUDGET_DIR := $(ECO2_TOP_BUILD)/bank_budget

$(ECO2_BUDGET_DIR)/$(BANK)_%.lib: $(ECO2_BANK_BUILD)/VIEWS_READY scripts/budget_view.py
	@mkdir -p $(@D)
	python3 scripts/budget_view.py $(ECO2_BANK_BUILD)/abstract/$(BANK)_$*.lib $@ $(BANK_BUDGET_ARGS)

eco2_top_layout = @mkdir -p $(ECO2_TOP_BUILD)/logs; \
	$(TOP_STAGE_ENV) $(TOP_CORNER_ENV) BUILD_DIR=$(ECO2_TOP_BUILD) BANK_LEF=$(ECO2_BANK_BUILD)/abstract/$(BANK).lef \
	  BANK_LIB=$(ECO2_BUDGET_DIR)/$(BANK)_SS.lib BANK_FAST_LIB=$(ECO2_BUDGET_DIR)/$(BANK)_FF.lib \
	  RELEASE_SETTINGS=flow/$(TOP)/settings_spares.tcl $(2) \
	  $(PNR_RUN) -log $(ECO2_TOP_BUILD)/logs/$(1).log flow/$(TOP)/$(1).tcl > /dev/null; \
	$(LOG_CHECK) $(ECO2_TOP_BUILD)/logs/$(1).log

.PHONY: eco2-top-eco eco2-top eco2-top-gds
eco2-top-eco: $(ECO2_TOP_BUILD)/5_3_eco.odb
eco2-top: $(ECO2_TOP_BUILD)/6_final.odb
eco2-top-gds: $(ECO2_TOP_BUILD)/6_final.gds

$(ECO2_TOP_BUILD)/5_3_eco.odb: THREADS = $(TOP_THREADS)
$(ECO2_TOP_BUILD)/5_3_eco.odb: $(SPARES_TOP_BUILD)/6_final.odb $(ECO2_TOP_GATES) flow/common/metal_eco.tcl \
  flow/$(TOP)/metal_eco.tcl $(TOP_FLOW) flow/$(TOP)/settings_spares.tcl \
  $(ECO2_BUDGET_DIR)/$(BANK)_SS.lib $(ECO2_BUDGET_DIR)/$(BANK)_FF.lib
	$(call eco2_top_layout,metal_eco,ECO_START_DB=$(SPARES_TOP_BUILD)/6_final.odb ECO_GATES=$(ECO2_TOP_GATES))

$(ECO2_TOP_BUILD)/5_4_fill.odb: THREADS = $(TOP_THREADS)
$(ECO2_TOP_BUILD)/5_4_fill.odb: $(ECO2_TOP_BUILD)/5_3_eco.odb flow/$(TOP)/fill.tcl
	$(call eco2_top_layout,fill)

$(ECO2_TOP_BUILD)/6_final.odb: THREADS = $(TOP_THREADS)
$(ECO2_TOP_BUILD)/6_final.odb: $(ECO2_TOP_BUILD)/5_4_fill.odb flow/$(TOP)/final.tcl
	$(call eco2_top_layout,final)

$(ECO2_TOP_BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(ECO2_BANK_BUILD)/VIEWS_READY
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(filter-out $(TOP_BANK_LEF),$(TOP_LEFS)) $(ECO2_BANK_BUILD)/abstract/$(BANK).lef --reference-dir $(ECO2_TOP_BUILD)

$(ECO2_TOP_BUILD)/6_final.gds: $(ECO2_TOP_BUILD)/6_final.odb $(ECO2_TOP_BUILD)/klayout.lyt $(ECO2_BANK_BUILD)/6_final.gds \
  flow/$(TOP)/gds_merge.py
	@mkdir -p $(ECO2_TOP_BUILD)/logs
	python3 flow/$(TOP)/gds_merge.py $(ECO2_TOP_BUILD)/klayout.lyt $(TOP) $(ECO2_TOP_BUILD)/6_final.def \
	  $(ECO2_TOP_BUILD)/6_final.tmp.gds $(ECO2_BANK_BUILD)/6_final.gds $(TOP_CELL_GDS) 2>&1 | tee $(ECO2_TOP_BUILD)/logs/gds.log
	mv $(ECO2_TOP_BUILD)/6_final.tmp.gds $@

# Equivalence of the changed bank with the patched RTL, scan held off. The
# held flag of DROPS is a spare flop, which the checker relates to its
# register of the RTL only from a reset, so both sides start from one.
.PHONY: eco2-equiv
eco2-equiv: $(ECO2_BANK_BUILD)/6_final.odb $(ECO2_BANK_NETLIST)
	EQUIV_RESET=rst_core_n RTL_FILES="$(ECO2_BANK_RTL)" SLOW_LIBS="$(SS_LIBS)" $(EQUIV_RUN) $(BANK) \
	  $(ECO2_BANK_BUILD)/6_final.v $(ECO2_BANK_BUILD)/synth/stages $(ECO2_BANK_BUILD)/equiv

# The project's scripts on the pair of release 1.3: the targets not
# measured by sign-off, the spare cells with those the change used, flat
# timing with sign-off's parasitics of both changed levels, the scan shift
# and the four-state runs on their netlists, and the four-state run of the
# patched RTL
ECO2_PAIR_VARS = CHECK_DIR=build/checks/eco2 VERIF_BUILD=build/verif/eco2 \
  CHECK_BANK_DEF=$(ECO2_BANK_BUILD)/6_final.def CHECK_TOP_DEF=$(ECO2_TOP_BUILD)/6_final.def \
  CHECK_BANK_SCAN_DEF=$(SPARES_BANK_BUILD)/3_1_scan.def \
  CHECK_BANK_REPORT=build/signoff/$(BANK)_eco2/report.json CHECK_TOP_REPORT=build/signoff/$(TOP)_eco2/report.json \
  SPARES_BANK_DEF=$(ECO2_BANK_BUILD)/6_final.def SPARES_TOP_DEF=$(ECO2_TOP_BUILD)/6_final.def \
  FLAT_BANK_DB=$(ECO2_BANK_BUILD)/6_final.odb FLAT_TOP_DB=$(ECO2_TOP_BUILD)/6_final.odb \
  FLAT_BANK_SIGNOFF=build/signoff/$(BANK)_eco2 FLAT_TOP_SIGNOFF=build/signoff/$(TOP)_eco2 \
  SCAN_BANK_DB=$(ECO2_BANK_BUILD)/6_final.odb SCAN_TOP_DB=$(ECO2_TOP_BUILD)/6_final.odb \
  FOURSTATE_BANK_NETLIST=$(ECO2_BANK_BUILD)/6_final.v FOURSTATE_TOP_NETLIST=$(ECO2_TOP_BUILD)/6_final.v \
  FOURSTATE_NETLIST_BUILD=build/verif/eco2/fourstate_netlist

.PHONY: eco2-scripts
eco2-scripts: $(ECO2_SRC)/applied.txt
	@failed=""; \
	$(MAKE) --no-print-directory -k checks check-spares check-spares-bad flat-timing scan-sim fourstate-netlist \
	  $(ECO2_PAIR_VARS) || failed="$$failed pair"; \
	$(MAKE) --no-print-directory fourstate VERIF_BUILD=build/verif/eco2 \
	  VERIF_RTL="$(addprefix $(ECO2_SRC)/,$(VERIF_RTL))" || failed="$$failed fourstate"; \
	if [ -n "$$failed" ]; then echo "eco2-scripts: failed:$$failed"; exit 1; fi; \
	echo "eco2-scripts: the project's scripts passed on the pair of release 1.3"

# Pictures of both levels with the spare cells that ECO 2 used and the nets
# that it routed again, the top's around the register slave
ECO2_TOP_PICTURE_AREA := 380 0 430 32

.PHONY: eco2-pictures
eco2-pictures: runs/$(BANK)_eco2.png runs/$(TOP)_eco2.png

runs/$(BANK)_eco2.png: $(ECO2_BANK_BUILD)/6_final.def flow/common/eco_picture.tcl
	PICTURE_DEF=$< PICTURE_LEFS="$(BANK_LEFS)" PICTURE_GATES=$(ECO2_BANK_BUILD)/reports/5_3_eco_gates.rpt \
	  PICTURE_PNG=$@ PICTURE_RESOLUTION=0.12 $(VIEW_RUN) flow/common/eco_picture.tcl 2>&1 | grep '^eco picture'

runs/$(TOP)_eco2.png: $(ECO2_TOP_BUILD)/6_final.def flow/common/eco_picture.tcl
	PICTURE_DEF=$< PICTURE_LEFS="$(filter-out $(TOP_BANK_LEF),$(TOP_LEFS)) $(ECO2_BANK_BUILD)/abstract/$(BANK).lef" \
	  PICTURE_GATES=$(ECO2_TOP_BUILD)/reports/5_3_eco_gates.rpt PICTURE_AREA="$(ECO2_TOP_PICTURE_AREA)" \
	  PICTURE_PNG=$@ PICTURE_RESOLUTION=0.1 $(VIEW_RUN) flow/common/eco_picture.tcl 2>&1 | grep '^eco picture'

# Release 1.3 against release 1.2: the bank's LEF must be equal byte for
# byte, its Liberty views are compared arc by arc, and the routed wires of
# both levels net by net and layer by layer, which gives the masks that
# change. The top's LEF is compared in the hand-offs.
.PHONY: eco2-views-compare
eco2-views-compare: $(ECO2_BANK_BUILD)/VIEWS_READY $(ECO2_TOP_BUILD)/6_final.odb
	cmp $(SPARES_BANK_BUILD)/abstract/$(BANK).lef $(ECO2_BANK_BUILD)/abstract/$(BANK).lef
	@echo "eco2-views-compare: the bank's LEF equals release 1.2's"
	python3 scripts/compare_liberty.py $(foreach c,SS TT FF,$(SPARES_BANK_BUILD)/abstract/$(BANK)_$(c).lib \
	  $(ECO2_BANK_BUILD)/abstract/$(BANK)_$(c).lib) > $(ECO2_BANK_BUILD)/reports/liberty_against_1.2.rpt
	grep -v '^compare:   capacitance' $(ECO2_BANK_BUILD)/reports/liberty_against_1.2.rpt | grep -v ' up to 0.0[0-9][0-9] ps'
	python3 scripts/compare_wires.py $(SPARES_BANK_BUILD)/6_final.def $(ECO2_BANK_BUILD)/6_final.def \
	  > $(ECO2_BANK_BUILD)/reports/wires_against_1.2.rpt
	python3 scripts/compare_wires.py $(SPARES_TOP_BUILD)/6_final.def $(ECO2_TOP_BUILD)/6_final.def \
	  > $(ECO2_TOP_BUILD)/reports/wires_against_1.2.rpt
	grep -v '^compare:   net' $(ECO2_BANK_BUILD)/reports/wires_against_1.2.rpt $(ECO2_TOP_BUILD)/reports/wires_against_1.2.rpt

# The top's LEF and both levels' pin orders in the hand-off of release 1.3
# against those of release 1.2, after both hand-offs
.PHONY: handoff-compare
handoff-compare:
	@for file in $(BANK).lef $(TOP).lef $(BANK).pins $(TOP).pins; do \
	  cmp build/handoff-1.2/$$file build/handoff/$$file || { echo "handoff-compare: $$file differs"; exit 1; }; \
	  echo "handoff-compare: $$file of release 1.3 equals release 1.2's"; \
	done

# The grade's hand-off against release 1.3's, after both hand-offs: both
# LEFs and pin orders must be equal byte for byte, the Liberty views are
# compared arc by arc, and the constraints line by line
GRADE_HANDOFF := build/handoff-1.4

.PHONY: handoff-grade-compare
handoff-grade-compare:
	@mkdir -p $(GRADE_COMPARE)
	@for file in $(BANK).lef $(TOP).lef $(BANK).pins $(TOP).pins; do \
	  cmp build/handoff/$$file $(GRADE_HANDOFF)/$$file || { echo "handoff-grade-compare: $$file differs"; exit 1; }; \
	  echo "handoff-grade-compare: $$file of the grade equals release 1.3's"; \
	done
	@python3 scripts/compare_liberty.py $(foreach level,$(BANK) $(TOP),$(foreach corner,$(HANDOFF_CORNERS), \
	  build/handoff/$(level)_$(corner).lib $(GRADE_HANDOFF)/$(level)_$(corner).lib)) > $(GRADE_COMPARE)/handoff_liberty.rpt
	@grep -E '^compare: [^ ]' $(GRADE_COMPARE)/handoff_liberty.rpt | sed 's/^compare:/handoff-grade-compare:/'
	@for file in $(TOP).func.sdc $(TOP).shift.sdc $(BANK).func.sdc $(BANK).shift.sdc $(BANK).budgets.sdc; do \
	  diff build/handoff/$$file $(GRADE_HANDOFF)/$$file > $(GRADE_COMPARE)/$$file.diff && \
	    echo "handoff-grade-compare: $$file is equal" || \
	    echo "handoff-grade-compare: $$file differs in $$(grep -c '^>' $(GRADE_COMPARE)/$$file.diff) lines"; \
	done

# Release 1.4.1's hand-offs against those of releases 1.3 and 1.4, after all
# four: every bank view, both LEFs and both pin orders must be equal byte for
# byte, the top's Liberty views are compared arc by arc, and its constraints
# line by line
ECO3_HANDOFF_COMPARE := build/checks/eco3/handoff
ECO3_HANDOFF_EQUAL = $(BANK).lef $(BANK)_SS.lib $(BANK)_TT.lib $(BANK)_FF.lib $(BANK).gds $(BANK).v \
  $(BANK).$(HANDOFF_SPEF_SUFFIX) $(BANK).budgets.sdc $(BANK).func.sdc $(BANK).shift.sdc $(BANK).pins $(TOP).lef $(TOP).pins

.PHONY: handoff-eco3-compare
handoff-eco3-compare:
	@mkdir -p $(ECO3_HANDOFF_COMPARE)
	@for pair in "build/handoff build/handoff-1.4.1 1.3" "build/handoff-1.4 build/handoff-1.4.1-1ghz 1.4"; do \
	  set -- $$pair; \
	  for file in $(ECO3_HANDOFF_EQUAL); do \
	    cmp $$1/$$file $$2/$$file || { echo "handoff-eco3-compare: $$2/$$file differs from release $$3's"; exit 1; }; \
	  done; \
	  echo "handoff-eco3-compare: $$2 keeps release $$3's bank views, LEFs and pin orders byte for byte"; \
	  python3 scripts/compare_liberty.py $$(for corner in $(HANDOFF_CORNERS); do echo $$1/$(TOP)_$$corner.lib $$2/$(TOP)_$$corner.lib; done) \
	    > $(ECO3_HANDOFF_COMPARE)/$(TOP)_liberty_against_$$3.rpt || exit 1; \
	  grep -E '^compare: [^ ]' $(ECO3_HANDOFF_COMPARE)/$(TOP)_liberty_against_$$3.rpt | sed "s/^compare:/handoff-eco3-compare: against $$3:/"; \
	  for file in $(TOP).func.sdc $(TOP).shift.sdc; do \
	    cmp $$1/$$file $$2/$$file || { echo "handoff-eco3-compare: $$2/$$file differs from release $$3's"; exit 1; }; \
	  done; \
	  echo "handoff-eco3-compare: the top's constraints equal release $$3's"; \
	done

# Every view of build/handoff against the hand-off folder of an earlier run,
# given as HANDOFF_BASE, a GDS apart from its stream dates
.PHONY: handoff-equal
handoff-equal:
	@test -n "$(HANDOFF_BASE)" || { echo "handoff-equal: set HANDOFF_BASE to the earlier hand-off folder"; exit 1; }
	python3 scripts/compare_handoff.py $(HANDOFF_BASE) $(HANDOFF)

# ---------------------------------------------------------------------------
# Release 1.4: the 1 GHz grade of both levels
# ---------------------------------------------------------------------------

# The released flow of each level runs in a build folder of its own, on the
# sources of release 1.3 (ECO 1's and ECO 2's patches), with the grade's
# constraints and the settings of release 1.2 over the level's own. The
# top's floorplan reads the grade's bank views, and its layout holds each
# bank to the partition budgets at the grade's period.
GRADE_BANK_BUILD ?= build/$(BANK)_1ghz
GRADE_TOP_BUILD  ?= build/$(TOP)_1ghz
GRADE_BANK_SDC   := constraints/$(BANK)_1ghz.func.sdc
GRADE_TOP_SDC    := constraints/$(TOP)_1ghz.func.sdc
GRADE_BANK_VARS = BANK_BUILD=$(GRADE_BANK_BUILD) BANK_RTL="$(ECO2_BANK_RTL)" BANK_SDC=$(GRADE_BANK_SDC) \
  RELEASE_SETTINGS=flow/$(BANK)/settings_1ghz.tcl
GRADE_TOP_VARS = TOP_BUILD=$(GRADE_TOP_BUILD) BANK_BUILD=$(GRADE_BANK_BUILD) TOP_SDC=$(GRADE_TOP_SDC) \
  TOP_RTL="$(ECO2_TOP_RTL)" BANK_SDC=$(GRADE_BANK_SDC) BANK_BUDGET_ARGS="--period 1000 --input-min 30 --input-max 450" \
  RELEASE_SETTINGS=flow/$(TOP)/settings_1ghz.tcl

.PHONY: grade-bank grade-bank-views grade-top grade-top-gds grade-layouts
grade-bank: $(ECO2_SRC)/applied.txt
	$(MAKE) --no-print-directory $(GRADE_BANK_VARS) bank-final

grade-bank-views: $(ECO2_SRC)/applied.txt
	$(MAKE) --no-print-directory $(GRADE_BANK_VARS) bank-views

grade-top: $(ECO2_SRC)/applied.txt
	$(MAKE) --no-print-directory $(GRADE_TOP_VARS) top-final

grade-top-gds: $(ECO2_SRC)/applied.txt
	$(MAKE) --no-print-directory $(GRADE_TOP_VARS) top-gds

# Any stage of either level, such as grade-bank-place-detail or
# grade-top-global-route
grade-bank-%: $(ECO2_SRC)/applied.txt
	$(MAKE) --no-print-directory $(GRADE_BANK_VARS) bank-$*

grade-top-%: $(ECO2_SRC)/applied.txt
	$(MAKE) --no-print-directory $(GRADE_TOP_VARS) top-$*

# Both levels of the grade, the top's after the bank's views
grade-layouts:
	$(MAKE) --no-print-directory grade-bank-views
	$(MAKE) --no-print-directory grade-top-gds

# Release 1.3's routed layouts timed at the grade's periods (run
# grade_timing_1), from the netlists and parasitics of the finished sign-off
# runs of hpt_bank_eco2 and hpt_top_eco2: the bank alone and the top with the
# bank's view in OpenROAD, and the top flat in the timer alone, whose link
# annotates the nets at the bank pins. GRADE_TIMING_SUFFIX= (empty) times them
# at release 1.3's own periods for comparison.
GRADE_TIMING_DIR    ?= build/grade_timing
GRADE_TIMING_SUFFIX ?= _1ghz
GRADE_TIMING_SIGNOFF ?= build/signoff
GRADE_TIMING_RUNS := $(GRADE_TIMING_SIGNOFF)/$(BANK)_eco2 $(GRADE_TIMING_SIGNOFF)/$(TOP)_eco2
grade_timing = PLATFORM_DIR=$(PLATFORM_DIR) MACRO_NAMES="$(MACRO_NAMES)" GRADE_CORNER=$(1) \
	GRADE_LIBS="$(call TOP_CORNER_LIBS,$(1))" \
	GRADE_BANK_NETLIST=$(GRADE_TIMING_SIGNOFF)/$(BANK)_eco2/layout/final.v \
	GRADE_BANK_SPEF=$(GRADE_TIMING_SIGNOFF)/$(BANK)_eco2/parasitics/$(1).spef \
	GRADE_TOP_NETLIST=$(GRADE_TIMING_SIGNOFF)/$(TOP)_eco2/layout/final.v \
	GRADE_TOP_SPEF=$(GRADE_TIMING_SIGNOFF)/$(TOP)_eco2/parasitics/$(1).spef \
	GRADE_LEVEL=$(patsubst hpt_%,%,$(2)) GRADE_SDC=constraints/$(2)$(GRADE_TIMING_SUFFIX).func.sdc GRADE_REPORT=$(GRADE_TIMING_DIR)/$(3)_$(1) $(4)

.PHONY: grade-timing
grade-timing:
	@for run in $(GRADE_TIMING_RUNS); do test -s $$run/report.json || { echo "grade-timing: no sign-off run in $$run"; exit 1; }; done
	@mkdir -p $(GRADE_TIMING_DIR)
	@$(foreach corner,SS FF, \
	  $(call grade_timing,$(corner),$(BANK),bank,$(OPENROAD_RUN) scripts/grade_timing.tcl) > $(GRADE_TIMING_DIR)/bank_$(corner).log 2>&1; \
	  $(call grade_timing,$(corner),$(TOP),top_view,GRADE_BANK_VIEW=$(ECO2_BANK_BUILD)/abstract/$(BANK)_$(corner).lib \
	    GRADE_BANK_LEF=$(ECO2_BANK_BUILD)/abstract/$(BANK).lef $(OPENROAD_RUN) scripts/grade_timing.tcl) \
	    > $(GRADE_TIMING_DIR)/top_view_$(corner).log 2>&1; \
	  $(call grade_timing,$(corner),$(TOP),top,sta -no_splash -exit -threads $(THREADS) scripts/grade_timing.tcl) \
	    > $(GRADE_TIMING_DIR)/top_$(corner).log 2>&1;)
	@grep -h '^grade: .* \(setup_wns_ps\|hold_wns_ps\|setup_failing_endpoints\)' $(GRADE_TIMING_DIR)/*.log
	@! grep -h '^FAIL' $(GRADE_TIMING_DIR)/*.log

# Pictures of both levels of the grade. They take the DEFs as they are, so
# that no picture lays a level out again.
.PHONY: grade-pictures
grade-pictures: runs/$(BANK)_1ghz.png runs/$(TOP)_1ghz.png

runs/$(BANK)_1ghz.png: $(GRADE_BANK_BUILD)/6_final.def flow/$(BANK)/picture.tcl
	PICTURE_DEF=$< PICTURE_LEFS="$(BANK_LEFS)" PICTURE_PNG=$@ PICTURE_RESOLUTION=0.12 \
	  $(VIEW_RUN) flow/$(BANK)/picture.tcl

runs/$(TOP)_1ghz.png: $(GRADE_TOP_BUILD)/6_final.def flow/$(TOP)/picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ BANK_LEF=$(GRADE_BANK_BUILD)/abstract/$(BANK).lef \
	  PICTURE_HIDDEN="M1 V1 M7 V7 M8 V8 M9" PICTURE_RESOLUTION=0.6 $(VIEW_RUN) flow/$(TOP)/picture.tcl

# Equivalence of the grade's routed bank with the sources of release 1.3,
# scan held off
.PHONY: grade-equiv
grade-equiv: $(ECO2_SRC)/applied.txt
	RTL_FILES="$(ECO2_BANK_RTL)" SLOW_LIBS="$(SS_LIBS)" $(EQUIV_RUN) $(BANK) \
	  $(GRADE_BANK_BUILD)/6_final.v $(GRADE_BANK_BUILD)/synth/stages $(GRADE_BANK_BUILD)/equiv

# The grade against release 1.3: the bank's LEF and both levels' pin orders
# must be equal byte for byte, and the scan chains equal in length and
# inversion. The bank's Liberty views are compared arc by arc, since the
# grade's are timed at its own period and layout, and the differences are
# listed in the report.
GRADE_COMPARE := build/checks/1ghz/compare

# The grade's constraints may differ from release 1.3's in the title and the
# clock periods alone: $(1) release 1.3's SDC, $(2) the grade's
grade_sdc_compare = changed=$$(diff $(1) $(2) | grep '^[<>]' | grep -v '^[<>] \# .*functional mode' \
	  | grep -v '^[<>] create_clock ' || true); \
	if [ -n "$$changed" ]; then echo "FAIL: $(2) differs from $(1) beyond the clock periods:"; echo "$$changed"; exit 1; fi; \
	echo "grade-compare: $(2) differs from $(1) in its clock periods alone"

.PHONY: grade-compare
grade-compare:
	@mkdir -p $(GRADE_COMPARE)
	cmp $(ECO2_BANK_BUILD)/abstract/$(BANK).lef $(GRADE_BANK_BUILD)/abstract/$(BANK).lef
	@echo "grade-compare: the bank's LEF equals release 1.3's"
	python3 scripts/pin_order.py $(ECO2_BANK_BUILD)/6_final.def > $(GRADE_COMPARE)/$(BANK)_1.3.pins
	python3 scripts/pin_order.py $(GRADE_BANK_BUILD)/6_final.def > $(GRADE_COMPARE)/$(BANK)_1ghz.pins
	python3 scripts/pin_order.py $(ECO2_TOP_BUILD)/6_final.def > $(GRADE_COMPARE)/$(TOP)_1.3.pins
	python3 scripts/pin_order.py $(GRADE_TOP_BUILD)/6_final.def > $(GRADE_COMPARE)/$(TOP)_1ghz.pins
	cmp $(GRADE_COMPARE)/$(BANK)_1.3.pins $(GRADE_COMPARE)/$(BANK)_1ghz.pins
	cmp $(GRADE_COMPARE)/$(TOP)_1.3.pins $(GRADE_COMPARE)/$(TOP)_1ghz.pins
	@echo "grade-compare: the pin order of both levels equals release 1.3's"
	$(MAKE) --no-print-directory scan-netlists SCAN_BUILD=$(GRADE_COMPARE)/scan_1.3 \
	  SCAN_BANK_DB=$(ECO2_BANK_BUILD)/6_final.odb SCAN_TOP_DB=$(ECO2_TOP_BUILD)/6_final.odb
	$(MAKE) --no-print-directory scan-netlists SCAN_BUILD=$(GRADE_COMPARE)/scan_1ghz \
	  SCAN_BANK_DB=$(GRADE_BANK_BUILD)/6_final.odb SCAN_TOP_DB=$(GRADE_TOP_BUILD)/6_final.odb
	cmp $(GRADE_COMPARE)/scan_1.3/chains.txt $(GRADE_COMPARE)/scan_1ghz/chains.txt
	@echo "grade-compare: every scan chain keeps release 1.3's length and inversion"
	@$(call grade_sdc_compare,constraints/$(BANK).func.sdc,$(GRADE_BANK_SDC))
	@$(call grade_sdc_compare,constraints/$(TOP).func.sdc,$(GRADE_TOP_SDC))
	python3 scripts/compare_liberty.py $(foreach c,SS TT FF,$(ECO2_BANK_BUILD)/abstract/$(BANK)_$(c).lib \
	  $(GRADE_BANK_BUILD)/abstract/$(BANK)_$(c).lib) > $(GRADE_COMPARE)/liberty_against_1.3.rpt
	grep -E '^compare: [^ ]' $(GRADE_COMPARE)/liberty_against_1.3.rpt

# The constraint comparison must fail on a grade SDC with a changed budget
.PHONY: grade-compare-bad
grade-compare-bad:
	@mkdir -p $(GRADE_COMPARE)
	sed 's/-max 450 /-max 400 /' $(GRADE_BANK_SDC) > $(GRADE_COMPARE)/budget_bad.sdc
	$(call expect_failure,( $(call grade_sdc_compare,constraints/$(BANK).func.sdc,$(GRADE_COMPARE)/budget_bad.sdc) ),beyond the clock periods)

# The project's scripts on the grade's pair: the targets not measured by
# sign-off, the spare cells (group 29 without its flop), flat timing at the
# grade's periods with sign-off's parasitics of both levels, the scan shift
# and the four-state runs on their netlists, and the comparison with release
# 1.3. The four-state run of the RTL is release 1.3's, on the same sources.
GRADE_PAIR_VARS = CHECK_DIR=build/checks/1ghz VERIF_BUILD=build/verif/1ghz \
  CHECK_BANK_DEF=$(GRADE_BANK_BUILD)/6_final.def CHECK_TOP_DEF=$(GRADE_TOP_BUILD)/6_final.def \
  CHECK_BANK_SCAN_DEF=$(GRADE_BANK_BUILD)/3_1_scan.def \
  CHECK_BANK_REPORT=build/signoff/$(BANK)_1ghz/report.json CHECK_TOP_REPORT=build/signoff/$(TOP)_1ghz/report.json \
  SPARES_BANK_DEF=$(GRADE_BANK_BUILD)/6_final.def SPARES_TOP_DEF=$(GRADE_TOP_BUILD)/6_final.def \
  SPARES_BANK_PLAN="32 31 22 north" \
  FLAT_BANK_DB=$(GRADE_BANK_BUILD)/6_final.odb FLAT_TOP_DB=$(GRADE_TOP_BUILD)/6_final.odb \
  FLAT_BANK_SIGNOFF=build/signoff/$(BANK)_1ghz FLAT_TOP_SIGNOFF=build/signoff/$(TOP)_1ghz FLAT_FUNC_SDC=$(GRADE_TOP_SDC) \
  SCAN_BANK_DB=$(GRADE_BANK_BUILD)/6_final.odb SCAN_TOP_DB=$(GRADE_TOP_BUILD)/6_final.odb \
  FOURSTATE_BANK_NETLIST=$(GRADE_BANK_BUILD)/6_final.v FOURSTATE_TOP_NETLIST=$(GRADE_TOP_BUILD)/6_final.v \
  FOURSTATE_NETLIST_BUILD=build/verif/1ghz/fourstate_netlist

.PHONY: grade-scripts
grade-scripts: $(ECO2_SRC)/applied.txt
	@$(MAKE) --no-print-directory -k checks check-spares check-spares-bad flat-timing scan-sim fourstate-netlist \
	  grade-compare grade-compare-bad $(GRADE_PAIR_VARS) || { echo "grade-scripts: failed"; exit 1; }
	@echo "grade-scripts: the project's scripts passed on the pair of the 1 GHz grade"

# ---------------------------------------------------------------------------
# Release 1.4.1: the register slave at a register reset, at both grades
# ---------------------------------------------------------------------------

# The patches of eco/eco3 apply to a copy of release 1.3's sources (ECO 1's
# and ECO 2's patches) and change the top alone
ECO3          := eco/eco3
ECO3_BUILD    ?= build/eco3
ECO3_SRC      := $(ECO3_BUILD)/src
ECO3_PATCHES  := $(wildcard $(addprefix $(ECO3)/,rtl.patch model.patch bench.patch))

.PHONY: eco3-source
eco3-source: $(ECO3_SRC)/applied.txt

$(ECO3_SRC)/applied.txt: $(ECO2_SRC)/applied.txt $(ECO3_PATCHES)
	@rm -rf $(ECO3_SRC) && mkdir -p $(ECO3_SRC)
	@cp -r $(addprefix $(ECO2_SRC)/,rtl tb model tests sim) $(ECO3_SRC)/
	@for patch in $(ECO3_PATCHES); do \
	  echo "eco3-source: applying $$patch"; \
	  patch -s -d $(ECO3_SRC) -p1 --no-backup-if-mismatch < $$patch; \
	done
	@printf '%s\n' $(ECO1_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES) > $@

ECO3_TOP_RTL := $(addprefix $(ECO3_SRC)/,$(filter-out $(TOP_BANK_HEADER),$(TOP_RTL))) $(TOP_BANK_HEADER)

# Testbench runs of the patched copy outside sign-off's list
include $(ECO3)/bench.mk

# The top of each grade is laid out again from the patched sources by the
# released flow, on release 1.2's floorplan with its spare groups and pin
# strips, against the released banks of its grade: hpt_bank_eco2 at 900 MHz
# and hpt_bank_1ghz at 1 GHz
ECO3_TOP_BUILD       ?= build/$(TOP)_eco3
ECO3_GRADE_TOP_BUILD ?= build/$(TOP)_1ghz_eco3
ECO3_TOP_VARS = TOP_BUILD=$(ECO3_TOP_BUILD) BANK_BUILD=$(ECO2_BANK_BUILD) TOP_RTL="$(ECO3_TOP_RTL)" \
  RELEASE_SETTINGS=flow/$(TOP)/settings_spares.tcl
ECO3_GRADE_TOP_VARS = TOP_BUILD=$(ECO3_GRADE_TOP_BUILD) BANK_BUILD=$(GRADE_BANK_BUILD) TOP_SDC=$(GRADE_TOP_SDC) \
  TOP_RTL="$(ECO3_TOP_RTL)" BANK_SDC=$(GRADE_BANK_SDC) BANK_BUDGET_ARGS="--period 1000 --input-min 30 --input-max 450" \
  RELEASE_SETTINGS=flow/$(TOP)/settings_1ghz.tcl

# Any stage of either top, such as eco3-top-global-route or
# eco3-1ghz-top-gds. The banks' views must stand first (eco2-bank-views,
# grade-bank-views), since a top stage never lays a bank out.
eco3-top-%: $(ECO3_SRC)/applied.txt
	$(MAKE) --no-print-directory $(ECO3_TOP_VARS) top-$*

eco3-1ghz-top-%: $(ECO3_SRC)/applied.txt
	$(MAKE) --no-print-directory $(ECO3_GRADE_TOP_VARS) top-$*

.PHONY: eco3-layouts
eco3-layouts:
	$(MAKE) --no-print-directory eco3-top-gds
	$(MAKE) --no-print-directory eco3-1ghz-top-gds

# Pictures of both tops. They take the DEFs as they are.
.PHONY: eco3-pictures
eco3-pictures: runs/$(TOP)_eco3.png runs/$(TOP)_1ghz_eco3.png

runs/$(TOP)_eco3.png: $(ECO3_TOP_BUILD)/6_final.def flow/$(TOP)/picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ BANK_LEF=$(ECO2_BANK_BUILD)/abstract/$(BANK).lef \
	  PICTURE_HIDDEN="M1 V1 M7 V7 M8 V8 M9" PICTURE_RESOLUTION=0.6 $(VIEW_RUN) flow/$(TOP)/picture.tcl

runs/$(TOP)_1ghz_eco3.png: $(ECO3_GRADE_TOP_BUILD)/6_final.def flow/$(TOP)/picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ BANK_LEF=$(GRADE_BANK_BUILD)/abstract/$(BANK).lef \
	  PICTURE_HIDDEN="M1 V1 M7 V7 M8 V8 M9" PICTURE_RESOLUTION=0.6 $(VIEW_RUN) flow/$(TOP)/picture.tcl

# Each new top against the released top of its grade: the pin order must be
# equal byte for byte and every scan chain equal in length and inversion.
# The LEFs and Liberty views are compared in the hand-offs.
ECO3_COMPARE := build/checks/eco3/compare

# $(1) name, $(2) released top build, $(3) new top build, $(4) bank build
eco3_compare = python3 scripts/pin_order.py $(2)/6_final.def > $(ECO3_COMPARE)/$(1)_released.pins && \
	python3 scripts/pin_order.py $(3)/6_final.def > $(ECO3_COMPARE)/$(1)_new.pins && \
	cmp $(ECO3_COMPARE)/$(1)_released.pins $(ECO3_COMPARE)/$(1)_new.pins && \
	echo "eco3-compare: $(1): the top's pin order equals the released top's" && \
	$(MAKE) --no-print-directory scan-netlists SCAN_BUILD=$(ECO3_COMPARE)/scan_$(1)_released \
	  SCAN_BANK_DB=$(4)/6_final.odb SCAN_TOP_DB=$(2)/6_final.odb && \
	$(MAKE) --no-print-directory scan-netlists SCAN_BUILD=$(ECO3_COMPARE)/scan_$(1)_new \
	  SCAN_BANK_DB=$(4)/6_final.odb SCAN_TOP_DB=$(3)/6_final.odb && \
	cmp $(ECO3_COMPARE)/scan_$(1)_released/chains.txt $(ECO3_COMPARE)/scan_$(1)_new/chains.txt && \
	echo "eco3-compare: $(1): every scan chain keeps the released length and inversion"

.PHONY: eco3-compare
eco3-compare:
	@mkdir -p $(ECO3_COMPARE)
	@$(call eco3_compare,900mhz,$(ECO2_TOP_BUILD),$(ECO3_TOP_BUILD),$(ECO2_BANK_BUILD))
	@$(call eco3_compare,1ghz,$(GRADE_TOP_BUILD),$(ECO3_GRADE_TOP_BUILD),$(GRADE_BANK_BUILD))

# The project's scripts on the two pairs of release 1.4.1: the targets not
# measured by sign-off, the spare cells, flat timing with sign-off's
# parasitics of both levels, the scan shift and the four-state runs on their
# netlists, and the four-state run of the patched RTL
ECO3_PAIR_VARS = CHECK_DIR=build/checks/eco3 VERIF_BUILD=build/verif/eco3 \
  CHECK_BANK_DEF=$(ECO2_BANK_BUILD)/6_final.def CHECK_TOP_DEF=$(ECO3_TOP_BUILD)/6_final.def \
  CHECK_BANK_SCAN_DEF=$(SPARES_BANK_BUILD)/3_1_scan.def \
  CHECK_BANK_REPORT=build/signoff/$(BANK)_eco2/report.json CHECK_TOP_REPORT=build/signoff/$(TOP)_eco3/report.json \
  SPARES_BANK_DEF=$(ECO2_BANK_BUILD)/6_final.def SPARES_TOP_DEF=$(ECO3_TOP_BUILD)/6_final.def \
  FLAT_BANK_DB=$(ECO2_BANK_BUILD)/6_final.odb FLAT_TOP_DB=$(ECO3_TOP_BUILD)/6_final.odb \
  FLAT_BANK_SIGNOFF=build/signoff/$(BANK)_eco2 FLAT_TOP_SIGNOFF=build/signoff/$(TOP)_eco3 \
  SCAN_BANK_DB=$(ECO2_BANK_BUILD)/6_final.odb SCAN_TOP_DB=$(ECO3_TOP_BUILD)/6_final.odb \
  FOURSTATE_BANK_NETLIST=$(ECO2_BANK_BUILD)/6_final.v FOURSTATE_TOP_NETLIST=$(ECO3_TOP_BUILD)/6_final.v \
  FOURSTATE_NETLIST_BUILD=build/verif/eco3/fourstate_netlist

ECO3_GRADE_PAIR_VARS = CHECK_DIR=build/checks/eco3_1ghz VERIF_BUILD=build/verif/eco3_1ghz \
  CHECK_BANK_DEF=$(GRADE_BANK_BUILD)/6_final.def CHECK_TOP_DEF=$(ECO3_GRADE_TOP_BUILD)/6_final.def \
  CHECK_BANK_SCAN_DEF=$(GRADE_BANK_BUILD)/3_1_scan.def \
  CHECK_BANK_REPORT=build/signoff/$(BANK)_1ghz/report.json CHECK_TOP_REPORT=build/signoff/$(TOP)_1ghz_eco3/report.json \
  SPARES_BANK_DEF=$(GRADE_BANK_BUILD)/6_final.def SPARES_TOP_DEF=$(ECO3_GRADE_TOP_BUILD)/6_final.def \
  SPARES_BANK_PLAN="32 31 22 north" \
  FLAT_BANK_DB=$(GRADE_BANK_BUILD)/6_final.odb FLAT_TOP_DB=$(ECO3_GRADE_TOP_BUILD)/6_final.odb \
  FLAT_BANK_SIGNOFF=build/signoff/$(BANK)_1ghz FLAT_TOP_SIGNOFF=build/signoff/$(TOP)_1ghz_eco3 FLAT_FUNC_SDC=$(GRADE_TOP_SDC) \
  SCAN_BANK_DB=$(GRADE_BANK_BUILD)/6_final.odb SCAN_TOP_DB=$(ECO3_GRADE_TOP_BUILD)/6_final.odb \
  FOURSTATE_BANK_NETLIST=$(GRADE_BANK_BUILD)/6_final.v FOURSTATE_TOP_NETLIST=$(ECO3_GRADE_TOP_BUILD)/6_final.v \
  FOURSTATE_NETLIST_BUILD=build/verif/eco3_1ghz/fourstate_netlist

.PHONY: eco3-scripts eco3-grade-scripts
eco3-scripts: $(ECO3_SRC)/applied.txt
	@failed=""; \
	$(MAKE) --no-print-directory -k checks check-spares check-spares-bad flat-timing scan-sim fourstate-netlist \
	  $(ECO3_PAIR_VARS) || failed="$$failed pair"; \
	$(MAKE) --no-print-directory fourstate VERIF_BUILD=build/verif/eco3 \
	  VERIF_RTL="$(addprefix $(ECO3_SRC)/,$(VERIF_RTL))" || failed="$$failed fourstate"; \
	if [ -n "$$failed" ]; then echo "eco3-scripts: failed:$$failed"; exit 1; fi; \
	echo "eco3-scripts: the project's scripts passed on the 900 MHz pair of release 1.4.1"

eco3-grade-scripts: $(ECO3_SRC)/applied.txt
	@$(MAKE) --no-print-directory -k checks check-spares check-spares-bad flat-timing scan-sim fourstate-netlist \
	  $(ECO3_GRADE_PAIR_VARS) || { echo "eco3-grade-scripts: failed"; exit 1; }
	@echo "eco3-grade-scripts: the project's scripts passed on the 1 GHz pair of release 1.4.1"

# Release 1.4.1 alone, from a clean checkout: the released banks of both
# grades and the new tops, with the layouts that their frozen checks start
# from, the sign-off command on all four, and the project's scripts on both
# pairs. The bank runs are signed off again because the pairs' scripts read
# their reports and parasitics. Locks and memory as in make signoff.
ECO3_RELEASE_SCRIPTS := eco3-scripts eco3-bench eco3-bench-bad
ECO3_GRADE_RELEASE_SCRIPTS := eco3-grade-scripts eco3-compare

.PHONY: signoff-eco3 eco3-signoff-graph eco3-layouts-900 eco3-layouts-1ghz
.PHONY: eco3-run-bank eco3-run-top eco3-run-bank-1ghz eco3-run-top-1ghz eco3-run-scripts eco3-run-grade-scripts
signoff-eco3:
	@failed=""; \
	$(MAKE) --no-print-directory eco3-source || failed="$$failed sources"; \
	$(MAKE) --no-print-directory -k -j 2 spares-bank-views grade-bank-views || failed="$$failed partition-layouts"; \
	$(MAKE) --no-print-directory -k -j 3 eco3-signoff-graph TOP_THREADS=4 || failed="$$failed runs-or-scripts"; \
	if [ -n "$$failed" ]; then echo "signoff-eco3: failed:$$failed"; exit 1; fi; \
	echo "signoff-eco3: no part failed; each configuration's verdict is the last line of its run"

eco3-signoff-graph: eco3-run-scripts eco3-run-grade-scripts

eco3-layouts-900:
	$(MAKE) --no-print-directory spares-top-gds
	$(MAKE) --no-print-directory eco2-layouts
	$(MAKE) --no-print-directory eco3-top-gds

eco3-layouts-1ghz:
	$(MAKE) --no-print-directory grade-top-gds
	$(MAKE) --no-print-directory eco3-1ghz-top-gds

eco3-run-bank: eco3-layouts-900
	$(call signoff_bank,$(BANK)_eco2)

# A top's levels check needs its banks' verdict, so each top waits for the
# run of its banks
eco3-run-top: eco3-layouts-900 eco3-run-bank
	$(call signoff_top,$(TOP)_eco3)

# The grade bank's frozen checks start from release 1.3's bank
eco3-run-bank-1ghz: eco3-layouts-900 eco3-layouts-1ghz eco3-run-bank
	$(call signoff_bank,$(BANK)_1ghz)

eco3-run-top-1ghz: eco3-layouts-1ghz eco3-run-top eco3-run-bank-1ghz
	$(call signoff_top,$(TOP)_1ghz_eco3)

eco3-run-scripts: eco3-run-bank eco3-run-top
	$(MAKE) --no-print-directory -k $(ECO3_RELEASE_SCRIPTS)

eco3-run-grade-scripts: eco3-run-bank-1ghz eco3-run-top-1ghz
	$(MAKE) --no-print-directory -k $(ECO3_GRADE_RELEASE_SCRIPTS)

# Single runs, under the same locks
.PHONY: signoff-top-eco3-run signoff-top-1ghz-eco3-run
signoff-top-eco3-run:
	$(call signoff_top,$(TOP)_eco3)

signoff-top-1ghz-eco3-run:
	$(call signoff_top,$(TOP)_1ghz_eco3)

# ---------------------------------------------------------------------------
# Release
# ---------------------------------------------------------------------------

# Both levels of release 1.0 from the RTL to GDS and the sign-off command
# on each, the ECO 1 stages on those layouts and the sign-off command on both
# changed levels, both levels of release 1.2 and the ECO 2 stages on them with
# the sign-off command on each level, both levels of the 1 GHz grade with the
# sign-off command on each, the tops of release 1.4.1 at both grades with
# the sign-off command on each, then the project's scripts on each pair. The
# partition layouts of 1.0, 1.2 and the grade come first. The rest is one
# graph of sign-off runs, layouts and scripts, in which a top-level run
# waits for its partition's run, and a run of release 1.2, 1.3 or the grade
# for the layouts that its frozen checks start from. A part whose prerequisite failed
# does not run, every other part runs, and the target fails if any part did.
#
# A top-level run's mutant check proves its survivors in two processes of
# about 9 GB each beside a run that holds about 5 GB, and a partition run's
# in two of about 5.4 GB. Two top-level runs side by side therefore exceed
# the machine's 47 GB: in the release run of 1.3 the kernel ended a proof
# of hpt_top_eco2 for lack of memory. Each level's runs therefore wait for
# their own lock, so that at most one top-level and one partition run go
# side by side, and the layouts and scripts take the cores that are left.
# SIGNOFF_OPTIONS=--release applies the release bars to every run.
RELEASE_SCRIPTS := checks flat-timing scan-sim fourstate fourstate-netlist bench-random bench-long
ECO1_RELEASE_SCRIPTS := eco1-scripts eco1-equiv eco1-bench eco1-bench-bad eco1-bench-random eco1-bench-long
SPARES_RELEASE_SCRIPTS := spares-scripts spares-equiv
ECO2_RELEASE_SCRIPTS := eco2-scripts eco2-equiv eco2-views-compare eco2-bench eco2-bench-bad eco2-bench-random eco2-bench-long
GRADE_RELEASE_SCRIPTS := grade-scripts grade-equiv

SIGNOFF_TOP_CORES  ?= 7
SIGNOFF_BANK_CORES ?= 5
SIGNOFF_OPTIONS    ?=
SIGNOFF_LOCKS      := build/signoff/locks
signoff_top  = mkdir -p $(SIGNOFF_LOCKS) && flock $(SIGNOFF_LOCKS)/top \
  signoff run signoff/$(1).toml -j $(SIGNOFF_TOP_CORES) $(SIGNOFF_OPTIONS)
signoff_bank = mkdir -p $(SIGNOFF_LOCKS) && flock $(SIGNOFF_LOCKS)/bank \
  signoff run signoff/$(1).toml -j $(SIGNOFF_BANK_CORES) $(SIGNOFF_OPTIONS)

.PHONY: signoff signoff-graph
signoff:
	@failed=""; \
	$(MAKE) --no-print-directory eco2-source || failed="$$failed eco2-source"; \
	$(MAKE) --no-print-directory -k -j 3 bank-views spares-bank-views grade-bank-views || failed="$$failed partition-layouts"; \
	$(MAKE) --no-print-directory -k -j 3 signoff-graph TOP_THREADS=4 || failed="$$failed runs-or-scripts"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: no part failed; each configuration's verdict is the last line of its run"

signoff-graph: release-scripts release-eco1-scripts release-spares-scripts release-eco2-scripts \
  release-grade-scripts release-eco3-scripts

# Layouts beside the runs
.PHONY: release-top-gds release-spares-top-gds release-eco1-layouts release-eco2-layouts release-grade-layouts \
  release-eco3-layouts
release-top-gds:
	$(MAKE) --no-print-directory top-gds

release-spares-top-gds:
	$(MAKE) --no-print-directory spares-top-gds

release-eco1-layouts: release-top-gds
	$(MAKE) --no-print-directory eco1-bank-views
	$(MAKE) --no-print-directory eco1-top-gds

release-eco2-layouts: release-spares-top-gds
	$(MAKE) --no-print-directory eco2-layouts

release-grade-layouts:
	$(MAKE) --no-print-directory grade-top-gds

release-eco3-layouts: release-eco2-layouts release-grade-layouts
	$(MAKE) --no-print-directory eco3-layouts

# Sign-off runs, each level in the order of its releases
.PHONY: release-bank release-bank-eco1 release-bank-spares release-bank-eco2 release-bank-1ghz
.PHONY: release-top release-top-eco1 release-top-spares release-top-eco2 release-top-1ghz
release-bank:
	$(call signoff_bank,$(BANK))

release-bank-eco1: release-bank release-eco1-layouts
	$(call signoff_bank,$(BANK)_eco1)

release-bank-spares: release-bank-eco1
	$(call signoff_bank,$(BANK)_spares)

release-bank-eco2: release-bank-spares release-eco2-layouts
	$(call signoff_bank,$(BANK)_eco2)

release-top: release-bank release-top-gds
	$(call signoff_top,$(TOP))

release-top-eco1: release-top release-bank-eco1
	$(call signoff_top,$(TOP)_eco1)

release-top-spares: release-top-eco1 release-bank-spares release-spares-top-gds
	$(call signoff_top,$(TOP)_spares)

release-top-eco2: release-top-spares release-bank-eco2
	$(call signoff_top,$(TOP)_eco2)

# The grade's frozen checks start from release 1.3's layouts
release-bank-1ghz: release-bank-eco2
	$(call signoff_bank,$(BANK)_1ghz)

release-top-1ghz: release-top-eco2 release-bank-1ghz release-grade-layouts
	$(call signoff_top,$(TOP)_1ghz)

# Release 1.4.1's tops start from release 1.3's and 1.4's
.PHONY: release-top-eco3 release-top-1ghz-eco3
release-top-eco3: release-top-1ghz release-bank-eco2 release-eco3-layouts
	$(call signoff_top,$(TOP)_eco3)

release-top-1ghz-eco3: release-top-eco3 release-bank-1ghz
	$(call signoff_top,$(TOP)_1ghz_eco3)

# The project's scripts on each pair after its runs
.PHONY: release-scripts release-eco1-scripts release-spares-scripts release-eco2-scripts release-grade-scripts \
  release-eco3-scripts
release-scripts: release-top
	$(MAKE) --no-print-directory -k $(RELEASE_SCRIPTS)

release-eco1-scripts: release-top-eco1
	$(MAKE) --no-print-directory -k $(ECO1_RELEASE_SCRIPTS)

release-spares-scripts: release-top-spares
	$(MAKE) --no-print-directory -k $(SPARES_RELEASE_SCRIPTS)

release-eco2-scripts: release-top-eco2
	$(MAKE) --no-print-directory -k $(ECO2_RELEASE_SCRIPTS)

release-grade-scripts: release-top-1ghz
	$(MAKE) --no-print-directory -k $(GRADE_RELEASE_SCRIPTS)

release-eco3-scripts: release-top-1ghz-eco3
	$(MAKE) --no-print-directory -k $(ECO3_RELEASE_SCRIPTS) $(ECO3_GRADE_RELEASE_SCRIPTS)

# Release 1.2 alone, with the ECO 1 layouts that its frozen checks start from
.PHONY: signoff-spares signoff-bank-spares-run signoff-top-spares-run
signoff-spares:
	@failed=""; \
	$(MAKE) --no-print-directory -k -j 2 spares-bank-views eco1-top-gds TOP_THREADS=4 || failed="$$failed layouts"; \
	$(MAKE) --no-print-directory spares-top-gds || failed="$$failed spares-top-gds"; \
	$(MAKE) --no-print-directory signoff-bank-spares-run || failed="$$failed signoff-bank"; \
	$(MAKE) --no-print-directory signoff-top-spares-run || failed="$$failed signoff-top"; \
	$(MAKE) --no-print-directory -k $(SPARES_RELEASE_SCRIPTS) || failed="$$failed spares-scripts"; \
	if [ -n "$$failed" ]; then echo "signoff-spares: failed:$$failed"; exit 1; fi; \
	echo "signoff-spares: no part failed; each configuration's verdict is the last line of its run"

# Release 1.3 alone, with the release 1.2 layouts that its ECO starts from
.PHONY: signoff-eco2 eco2-layouts signoff-bank-eco2-run signoff-top-eco2-run
signoff-eco2:
	@failed=""; \
	$(MAKE) --no-print-directory spares-bank-views || failed="$$failed layouts"; \
	$(MAKE) --no-print-directory spares-top-gds || failed="$$failed layouts"; \
	$(MAKE) --no-print-directory eco2-layouts || failed="$$failed eco2-layouts"; \
	$(MAKE) --no-print-directory signoff-bank-eco2-run || failed="$$failed signoff-bank"; \
	$(MAKE) --no-print-directory -k -j 2 signoff-top-eco2-run $(ECO2_RELEASE_SCRIPTS) || failed="$$failed signoff-top/eco2-scripts"; \
	if [ -n "$$failed" ]; then echo "signoff-eco2: failed:$$failed"; exit 1; fi; \
	echo "signoff-eco2: no part failed; each configuration's verdict is the last line of its run"

# ECO 2's stages at both levels, the top's after the bank's views, and the
# synthesis of the patched sources that sign-off proves them against
eco2-layouts:
	$(MAKE) --no-print-directory eco2-synth
	$(MAKE) --no-print-directory eco2-bank-views
	$(MAKE) --no-print-directory eco2-top-gds

# Single runs, under the same locks
.PHONY: signoff-bank signoff-top signoff-bank-run signoff-top-run
.PHONY: signoff-bank-eco1-run signoff-top-eco1-run signoff-bank-1ghz-run signoff-top-1ghz-run
signoff-bank-eco2-run:
	$(call signoff_bank,$(BANK)_eco2)

signoff-bank-1ghz-run:
	$(call signoff_bank,$(BANK)_1ghz)

signoff-top-1ghz-run:
	$(call signoff_top,$(TOP)_1ghz)

signoff-top-eco2-run:
	$(call signoff_top,$(TOP)_eco2)

signoff-bank-spares-run:
	$(call signoff_bank,$(BANK)_spares)

signoff-top-spares-run:
	$(call signoff_top,$(TOP)_spares)

signoff-bank: bank-views
	$(MAKE) --no-print-directory signoff-bank-run

signoff-top: top-gds
	$(MAKE) --no-print-directory signoff-top-run

signoff-bank-run:
	$(call signoff_bank,$(BANK))

signoff-top-run:
	$(call signoff_top,$(TOP))

signoff-bank-eco1-run:
	$(call signoff_bank,$(BANK)_eco1)

signoff-top-eco1-run:
	$(call signoff_top,$(TOP)_eco1)

# Hand-off views for chip integration
#
# The views are written from the signed-off layouts of both levels as they
# stand. No layout file is a prerequisite here, so the hand-off never lays a
# level out again, and it stops when one is missing. Every file goes into a
# staging folder, which takes the place of build/handoff only once each LEF
# and Liberty view has been read back against its routed DEF and each GDS
# against its DEF. HANDOFF_RELEASE=1.2, 1.1 or 1.0 writes the views of that
# release into build/handoff-1.2, build/handoff-1.1 or build/handoff-1.0, and
# HANDOFF_RELEASE=1.4 those of the 1 GHz grade into build/handoff-1.4.
# Release 1.4.1 has a folder for each grade: HANDOFF_RELEASE=1.4.1 writes
# the 900 MHz grade into build/handoff-1.4.1 and HANDOFF_RELEASE=1.4.1-1ghz
# the 1 GHz grade into build/handoff-1.4.1-1ghz.
HANDOFF_RELEASE  ?= 1.3
HANDOFF          ?= build/handoff$(if $(filter-out 1.3,$(HANDOFF_RELEASE)),-$(HANDOFF_RELEASE))
HANDOFF_STAGING  := $(HANDOFF).staging
HANDOFF_THREADS  ?= 4
HANDOFF_CORNERS  := SS TT FF
HANDOFF_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
HANDOFF_LOGS     := $(HANDOFF_STAGING)/logs
# Release 1.3 comes from ECO 2's databases, release 1.2 from its own
# layouts, release 1.1 from ECO 1's databases, release 1.0 from the layouts
# that the released flow builds, the grade from its own layouts, and
# release 1.4.1 from its new tops with the banks of 1.3 and 1.4
handoff_level = $(or $(if $(filter 1.0,$(HANDOFF_RELEASE)),$(1)),$(if $(filter 1.1,$(HANDOFF_RELEASE)),$(2)),$(if $(filter 1.2,$(HANDOFF_RELEASE)),$(3)),$(if $(filter 1.4,$(HANDOFF_RELEASE)),$(5)),$(if $(filter 1.4.1,$(HANDOFF_RELEASE)),$(6)),$(if $(filter 1.4.1-1ghz,$(HANDOFF_RELEASE)),$(7)),$(4))
HANDOFF_BANK     := $(call handoff_level,$(BANK_BUILD),$(ECO1_BANK_BUILD),$(SPARES_BANK_BUILD),$(ECO2_BANK_BUILD),$(GRADE_BANK_BUILD),$(ECO2_BANK_BUILD),$(GRADE_BANK_BUILD))
HANDOFF_TOP      := $(call handoff_level,$(TOP_BUILD),$(ECO1_TOP_BUILD),$(SPARES_TOP_BUILD),$(ECO2_TOP_BUILD),$(GRADE_TOP_BUILD),$(ECO3_TOP_BUILD),$(ECO3_GRADE_TOP_BUILD))
# The grade's views are timed with its own functional constraints, which
# the folder holds under the names of every release
HANDOFF_GRADE     := $(filter 1.4 1.4.1-1ghz,$(HANDOFF_RELEASE))
HANDOFF_BANK_SDC  := $(if $(HANDOFF_GRADE),$(GRADE_BANK_SDC),$(BANK_SDC))
HANDOFF_TOP_SDC   := $(if $(HANDOFF_GRADE),$(GRADE_TOP_SDC),$(TOP_SDC))
HANDOFF_BANK_TOML := signoff/$(BANK)$(if $(HANDOFF_GRADE),_1ghz).toml
HANDOFF_SOURCES  := $(foreach dir,$(HANDOFF_BANK) $(HANDOFF_TOP),$(foreach kind,odb def v spef gds,$(dir)/6_final.$(kind)))

# One extraction corner serves every timing corner
HANDOFF_SPEF_SUFFIX := $(subst $(eval) ,_,$(HANDOFF_CORNERS)).spef

# Read-back of one level's LEF and Liberty views against its routed DEF
handoff_read_back = VIEWS_TECH_LEF=$(HANDOFF_TECH_LEF) VIEWS_DEF=$(2) VIEWS_LEF=$(HANDOFF_STAGING)/$(1).lef \
	VIEWS_LIBS="$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_STAGING)/$(1)_$(corner).lib)" \
	$(OPENROAD_RUN) scripts/check_views.tcl > $(HANDOFF_LOGS)/check_views_$(1).log 2>&1

.PHONY: handoff handoff-bad
handoff: THREADS = $(HANDOFF_THREADS)
handoff:
	@for file in $(HANDOFF_SOURCES); do \
	  test -s $$file || { echo "handoff: $$file is missing, run make signoff first"; exit 1; }; \
	done
	@rm -rf $(HANDOFF_STAGING) && mkdir -p $(HANDOFF_LOGS) && date +%s > $(HANDOFF_LOGS)/started
# Bank abstract from the bank's final database and extracted parasitics
	@echo "handoff: release $(HANDOFF_RELEASE) from $(HANDOFF_BANK) and $(HANDOFF_TOP)"
	@echo "handoff: $(BANK) LEF and Liberty at $(HANDOFF_CORNERS)"
	@$(MAKE) --no-print-directory -o $(HANDOFF_BANK)/6_final.odb bank-abstract TOP_THREADS=$(HANDOFF_THREADS) \
	  ABSTRACT_DIR=$(HANDOFF_LOGS)/$(BANK)_abstract BANK_ABSTRACT_DB=$(HANDOFF_BANK)/6_final.odb BANK_SDC=$(HANDOFF_BANK_SDC) \
	  > $(HANDOFF_LOGS)/$(BANK)_abstract.log 2>&1 || { tail -5 $(HANDOFF_LOGS)/$(BANK)_abstract.log; exit 1; }
	@grep -H '^worst slack' $(HANDOFF_LOGS)/$(BANK)_abstract/logs/*.log | sed 's|^.*/|handoff:   |'
	@mv $(HANDOFF_LOGS)/$(BANK)_abstract/$(BANK).lef $(HANDOFF_LOGS)/$(BANK)_abstract/$(BANK)_*.lib $(HANDOFF_STAGING)/
# Top abstract, one corner a session, with the bank's view of that corner
	@for corner in $(HANDOFF_CORNERS); do \
	  echo "handoff: $(TOP) $$([ $$corner = SS ] && echo 'LEF and ')Liberty at $$corner"; \
	  log=$(HANDOFF_LOGS)/$(TOP)_abstract/logs/$$corner.log; mkdir -p $$(dirname $$log); \
	  ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(HANDOFF_LOGS)/$(TOP)_abstract ABSTRACT_LEF=$$([ $$corner = SS ] && echo 1 || echo 0) \
	    ABSTRACT_DB=$(HANDOFF_TOP)/6_final.odb ABSTRACT_SPEF=$(HANDOFF_TOP)/6_final.spef ABSTRACT_SDC=$(HANDOFF_TOP_SDC) \
	    ABSTRACT_LIBS="$(call TOP_CORNER_LIBS,$${corner})" \
	    BANK_LEF=$(HANDOFF_STAGING)/$(BANK).lef BANK_LIB=$(HANDOFF_STAGING)/$(BANK)_$${corner}.lib \
	    $(PNR_RUN) -log $$log flow/$(TOP)/abstract.tcl > /dev/null && $(LOG_CHECK) $$log > /dev/null || \
	    { echo "handoff: the $(TOP) views at $$corner failed, see $$log"; exit 1; }; \
	  grep '^worst slack' $$log | sed "s/^/handoff:   $$corner.log:/"; \
	done
	@mv $(HANDOFF_LOGS)/$(TOP)_abstract/$(TOP).lef $(HANDOFF_LOGS)/$(TOP)_abstract/$(TOP)_*.lib $(HANDOFF_STAGING)/
# Layouts, netlists, parasitics and constraints as signed off
	@echo "handoff: GDS, netlists, parasitics and constraints"
	@cp $(HANDOFF_TOP)/6_final.gds $(HANDOFF_STAGING)/$(TOP).gds
	@cp $(HANDOFF_BANK)/6_final.gds $(HANDOFF_STAGING)/$(BANK).gds
	@cp $(HANDOFF_TOP)/6_final.v $(HANDOFF_STAGING)/$(TOP).v
	@cp $(HANDOFF_BANK)/6_final.v $(HANDOFF_STAGING)/$(BANK).v
	@cp $(HANDOFF_TOP)/6_final.spef $(HANDOFF_STAGING)/$(TOP).$(HANDOFF_SPEF_SUFFIX)
	@cp $(HANDOFF_BANK)/6_final.spef $(HANDOFF_STAGING)/$(BANK).$(HANDOFF_SPEF_SUFFIX)
	@cp $(TOP_SDCS) constraints/$(BANK).*.sdc $(HANDOFF_STAGING)/
	@$(if $(HANDOFF_GRADE),cp $(GRADE_TOP_SDC) $(HANDOFF_STAGING)/$(TOP).func.sdc)
	@$(if $(HANDOFF_GRADE),cp $(GRADE_BANK_SDC) $(HANDOFF_STAGING)/$(BANK).func.sdc)
# Partition budgets against the bank's mean clock arrival
	@echo "handoff: $(BANK) budgets"
	@MACRO_NAMES="$(MACRO_NAMES)" ARRIVAL_CORNERS="$(HANDOFF_CORNERS)" ARRIVAL_CLOCK=clk_core \
	  $(foreach corner,$(HANDOFF_CORNERS),ARRIVAL_LIBS_$(corner)="$(call TOP_CORNER_LIBS,$(corner))") \
	  ARRIVAL_DB=$(HANDOFF_BANK)/6_final.odb ARRIVAL_SPEF=$(HANDOFF_BANK)/6_final.spef ARRIVAL_SDC=$(HANDOFF_BANK_SDC) \
	  ARRIVAL_OUT=$(HANDOFF_LOGS)/$(BANK)_arrival.txt \
	  $(PNR_RUN) -log $(HANDOFF_LOGS)/$(BANK)_arrival.log scripts/mean_arrival.tcl | grep '^arrival' | sed 's/^/handoff:   /'
	@python3 scripts/partition_budgets.py --config $(HANDOFF_BANK_TOML) --sdc $(HANDOFF_BANK_SDC) \
	  --arrival $(HANDOFF_LOGS)/$(BANK)_arrival.txt --source $(HANDOFF_BANK)/6_final.odb \
	  > $(HANDOFF_STAGING)/$(BANK).budgets.sdc
# Pin order of both levels
	@python3 scripts/pin_order.py $(HANDOFF_TOP)/6_final.def > $(HANDOFF_STAGING)/$(TOP).pins
	@python3 scripts/pin_order.py $(HANDOFF_BANK)/6_final.def > $(HANDOFF_STAGING)/$(BANK).pins
# Read every view back, and each GDS against its DEF, before failing on any
	@failed=""; \
	echo "handoff: reading back the $(BANK) views"; \
	$(call handoff_read_back,$(BANK),$(HANDOFF_BANK)/6_final.def) || failed="$$failed $(BANK)-views"; \
	grep -E '^(check|FAIL|PASS)' $(HANDOFF_LOGS)/check_views_$(BANK).log | sed 's/^/handoff:   /' || true; \
	echo "handoff: reading back the $(TOP) views"; \
	$(call handoff_read_back,$(TOP),$(HANDOFF_TOP)/6_final.def) || failed="$$failed $(TOP)-views"; \
	grep -E '^(check|FAIL|PASS)' $(HANDOFF_LOGS)/check_views_$(TOP).log | sed 's/^/handoff:   /' || true; \
	echo "handoff: checking each GDS against its DEF"; \
	python3 scripts/check_gds.py $(HANDOFF_STAGING)/$(BANK).gds $(HANDOFF_BANK)/6_final.def \
	  > $(HANDOFF_LOGS)/check_gds_$(BANK).log 2>&1 || failed="$$failed $(BANK)-gds"; \
	python3 scripts/check_gds.py $(HANDOFF_STAGING)/$(TOP).gds $(HANDOFF_TOP)/6_final.def --block $(HANDOFF_STAGING)/$(BANK).gds \
	  > $(HANDOFF_LOGS)/check_gds_$(TOP).log 2>&1 || failed="$$failed $(TOP)-gds"; \
	grep -hE '^(FAIL|PASS)' $(HANDOFF_LOGS)/check_gds_*.log | sed 's/^/handoff:   /' || true; \
	if [ -n "$$failed" ]; then \
	  echo "handoff: failed:$$failed after $$(( $$(date +%s) - $$(cat $(HANDOFF_LOGS)/started) )) s; the views stay in $(HANDOFF_STAGING)"; \
	  exit 1; \
	fi
# Describe the folder and put it in place
	@python3 scripts/handoff_readme.py $(HANDOFF_STAGING) --release $(HANDOFF_RELEASE) --commit $$(git describe --always --dirty) --sources $(HANDOFF_SOURCES)
	@seconds=$$(( $$(date +%s) - $$(cat $(HANDOFF_LOGS)/started) )); rm $(HANDOFF_LOGS)/started; \
	rm -rf $(HANDOFF) && mv $(HANDOFF_STAGING) $(HANDOFF); \
	echo "handoff: $$(ls $(HANDOFF) | wc -l) files in $(HANDOFF), written in $$seconds s"

# The read-back must fail on a small view whose LEF lacks a pin and has one
# on the wrong layer, whose Liberty turns an output into an input, and whose
# second Liberty does not read
HANDOFF_BAD := tests/cases/handoff_views_bad

handoff-bad:
	@mkdir -p $(CHECK_DIR)
	@if VIEWS_TECH_LEF=$(HANDOFF_TECH_LEF) VIEWS_DEF=$(HANDOFF_BAD)/views_bad.def VIEWS_LEF=$(HANDOFF_BAD)/views_bad.lef \
	  VIEWS_LIBS="$(HANDOFF_BAD)/views_bad_SS.lib $(HANDOFF_BAD)/views_bad_FF.lib" \
	  $(OPENROAD_RUN) scripts/check_views.tcl > $(CHECK_DIR)/$@.log 2>&1; then \
	  echo "$@: the read-back passed faulty views"; exit 1; fi
	@grep '^FAIL' $(CHECK_DIR)/$@.log
	@grep -q 'views_bad.lef has no pin data_in\[1\]' $(CHECK_DIR)/$@.log
	@grep -q 'views_bad.lef pin data_in\[0\] has shapes on M4' $(CHECK_DIR)/$@.log
	@grep -q 'pin data_out is input, the DEF.s is output' $(CHECK_DIR)/$@.log
	@grep -q 'views_bad_FF.lib does not read' $(CHECK_DIR)/$@.log
	@echo "$@: the read-back failed on the faulty views, as it must"

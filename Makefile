DESIGN := dargaville_me
FLOW_HOME ?= /opt/orfs/flow
# Placement and routing repeat exactly only at one thread count, so every stage runs at eight
# and detailed routing, which takes most of the run, at twelve.
NUM_CORES ?= 8
ROUTE_CORES ?= 12
BUILD_DIR := build
STAMPS := $(BUILD_DIR)/stamps

export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export BUILD_DIR
export SDC_FILE := constraints/func.sdc
# The constraints take the clk period in ps from here in the flow, and from each sign-off configuration's
# modes. The layout is closed at the base clock.
export CLK_PERIOD_PS ?= 941

# floorplan and placement settings
export MACRO_HALO := 2
export PLACE_DENSITY := 0.60
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_CORES)
ROUTER := openroad -no_init -no_splash -exit -threads $(ROUTE_CORES)

.PHONY: all synth synth-units floorplan pdn scan global_place place stitch cts shift_hold groute droute eco final gds ir \
  check-floorplan check-constraints ci-flow early picture bench ci-signoff ci clean scan-shift reset-xcheck \
  report-targets views signoff
.DELETE_ON_ERROR:

all: gds

synth: $(BUILD_DIR)/synth/$(DESIGN).odb
floorplan: $(BUILD_DIR)/floorplan/$(DESIGN).odb
pdn: $(BUILD_DIR)/pdn/$(DESIGN).odb
scan: $(BUILD_DIR)/scan/$(DESIGN).odb
global_place: $(BUILD_DIR)/global_place/$(DESIGN).odb
place: $(BUILD_DIR)/place/$(DESIGN).odb
stitch: $(BUILD_DIR)/stitch/$(DESIGN).odb
cts: $(BUILD_DIR)/cts/$(DESIGN).odb
shift_hold: $(BUILD_DIR)/shift_hold/$(DESIGN).odb
groute: $(BUILD_DIR)/groute/$(DESIGN).odb
droute: $(BUILD_DIR)/droute/$(DESIGN).odb
eco: $(BUILD_DIR)/eco/$(DESIGN).odb
final: $(BUILD_DIR)/final/$(DESIGN).odb
gds: $(BUILD_DIR)/final/$(DESIGN).gds

# Content stamps
# A stamp is rewritten only when the hash of its inputs and settings changes, so a stage is redone on a
# change of content and never on a date alone. Each make writes the new hash to a temporary file of its
# own and renames it into place, so two makes on one build folder never read each other's half-written
# file (run 022 reran the floorplan when two shared one temporary name).
define stamp
$(STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $(STAMPS)
	@tmp=$$$$(mktemp $$@.XXXXXX) && { sha256sum $(2); echo '$(3)'; } > $$$$tmp && \
	  if cmp -s $$$$tmp $$@; then rm $$$$tmp; else mv $$$$tmp $$@; echo "$(1): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# synthesis in OpenROAD-flow-scripts
RTL := $(sort $(wildcard rtl/*.sv))
ORFS_WORK := $(CURDIR)/$(BUILD_DIR)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN)/base
# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS itself, so the list is given here in full.
# The router reaches OAI22x1's inner pins across the gap between its M1 stubs, which left M1 spacing
# markers that took seven passes to clear.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* OAI22x1_ASAP7*
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)'

$(eval $(call stamp,synth,$(RTL) flow/config.mk flow/synth_names.tcl flow/clock_gate_icg.v constraints/func.sdc,$(DONT_USE_CELLS) $(CLK_PERIOD_PS)))
$(BUILD_DIR)/synth/$(DESIGN).odb: $(STAMPS)/synth.sha
	@mkdir -p $(@D)
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(@D)/$(DESIGN).v
	cp $(ORFS_WORK)/reports/asap7/$(DESIGN)/base/synth_stat.txt $(@D)/synth_stat.txt
	cp $(ORFS_RESULTS)/1_synth.odb $@

# Cell counts by unit come from a second synthesis that keeps the hierarchy. It is for reports only.
synth-units: $(BUILD_DIR)/synth/synth_units.txt
$(BUILD_DIR)/synth/synth_units.txt: $(STAMPS)/synth.sha
	@mkdir -p $(@D)
	$(ORFS) FLOW_VARIANT=units SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 clean_synth
	$(ORFS) FLOW_VARIANT=units SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 $(ORFS_WORK)/results/asap7/$(DESIGN)/units/1_2_yosys.v
	cp $(ORFS_WORK)/reports/asap7/$(DESIGN)/units/synth_stat.txt $@

# own stages in OpenROAD, one database each
SDC_FILES := constraints/func.sdc constraints/shift.sdc
STAGE_SETTINGS := $(MACRO_HALO) $(PLACE_DENSITY) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(CLK_PERIOD_PS)
define stage
$(eval $(call stamp,$(1),$(BUILD_DIR)/$(2)/$(DESIGN).odb flow/$(1).tcl flow/setup.tcl $(3) $(SDC_FILES),$(STAGE_SETTINGS)))
$(BUILD_DIR)/$(1)/$(DESIGN).odb: $(STAMPS)/$(1).sha
	@mkdir -p $$(@D)
	$(OPENROAD) flow/$(1).tcl 2>&1 | tee $$(@D)/$(1).log
endef

# Route check of a routed stage in a session of its own, and at most three repairs, each in a session
# of its own and followed by the check (flow/route_check.sh). The check writes the stage's database only
# when it finds no violation.
ROUTE_CHECK_SCRIPTS := flow/route_check.sh flow/route_check.tcl flow/route_repair.tcl

$(eval $(call stage,floorplan,synth))
$(eval $(call stage,pdn,floorplan))
$(eval $(call stage,scan,pdn))
$(eval $(call stage,global_place,scan,flow/pins.tsv flow/eco_common.tcl))
$(eval $(call stage,place,global_place,flow/spares.tcl))
$(eval $(call stage,stitch,place))
# The chain tables come with their stage's database.
$(BUILD_DIR)/stitch/scan_chains.tsv: $(BUILD_DIR)/stitch/$(DESIGN).odb ;
$(BUILD_DIR)/cts/scan_chains.tsv: $(BUILD_DIR)/cts/$(DESIGN).odb ;
$(eval $(call stage,cts,stitch,flow/scan_order.tcl $(BUILD_DIR)/stitch/scan_chains.tsv))
$(eval $(call stage,shift_hold,cts))
$(eval $(call stage,groute,shift_hold))
$(eval $(call stamp,droute,$(BUILD_DIR)/groute/$(DESIGN).odb flow/droute.tcl flow/setup.tcl flow/eco_common.tcl \
  $(ROUTE_CHECK_SCRIPTS) $(SDC_FILES),$(STAGE_SETTINGS)))
$(BUILD_DIR)/droute/$(DESIGN).odb: $(STAMPS)/droute.sha
	@mkdir -p $(@D)
	rm -f $@
	$(ROUTER) flow/droute.tcl 2>&1 | tee $(@D)/droute.log
	flow/route_check.sh droute $(ROUTER)
# An ECO round starts from the routed database and parasitics of the stage before it and runs in five
# sessions: functional repair (eco.tcl), the scan_en tree and hold in the shift mode (eco_shift.tcl),
# detailed routing of the changed cells' nets and their neighbours' (eco_reroute.tcl), and a timing
# report of each mode on the new parasitics. A further round is one more eco_round line, reading the
# round before it.
# An untouched pin without access point (DRT-1231) stops the router; the route then starts again from
# the placed database with that pin's net taken up too, and with every wire taken up if it stops again.
ECO_SCRIPTS := flow/eco.tcl flow/eco_shift.tcl flow/eco_common.tcl flow/eco_reroute.tcl flow/eco_report.tcl \
  $(ROUTE_CHECK_SCRIPTS)
ECO_RADIUS ?= 0.3
define eco_round
$(BUILD_DIR)/$(2)/$(DESIGN).spef: $(BUILD_DIR)/$(2)/$(DESIGN).odb ;
$(eval $(call stamp,$(1),$(addprefix $(BUILD_DIR)/$(2)/$(DESIGN).,odb spef) $(ECO_SCRIPTS) flow/setup.tcl $(SDC_FILES),$(STAGE_SETTINGS) $(ECO_RADIUS)))
$(BUILD_DIR)/$(1)/$(DESIGN).odb: $(STAMPS)/$(1).sha
	@mkdir -p $$(@D)
	rm -f $$@
	ECO_FROM=$(2) ECO_STAGE=$(1) $(OPENROAD) flow/eco.tcl 2>&1 | tee $$(@D)/eco.log
	ECO_FROM=$(2) ECO_STAGE=$(1) $(OPENROAD) flow/eco_shift.tcl 2>&1 | tee $$(@D)/eco_shift.log
	ECO_STAGE=$(1) ECO_RADIUS=$(ECO_RADIUS) $(ROUTER) flow/eco_reroute.tcl 2>&1 | tee $$(@D)/eco_reroute.log || \
	  ECO_STAGE=$(1) ECO_RADIUS=$(ECO_RADIUS) ECO_ACCESS_LOG=$$(@D)/eco_reroute.log $(ROUTER) flow/eco_reroute.tcl 2>&1 \
	    | tee $$(@D)/eco_reroute_access.log || \
	  ECO_STAGE=$(1) ECO_RADIUS=-1 $(ROUTER) flow/eco_reroute.tcl 2>&1 | tee $$(@D)/eco_reroute_all.log
	flow/route_check.sh $(1) $(ROUTER)
	ECO_STAGE=$(1) $(OPENROAD) flow/eco_report.tcl 2>&1 | tee $$(@D)/timing_func.rpt
	ECO_STAGE=$(1) SDC_FILE=constraints/shift.sdc $(OPENROAD) flow/eco_report.tcl 2>&1 | tee $$(@D)/timing_shift.rpt
endef

$(eval $(call eco_round,eco,droute))

# FINAL_FROM names the stage that the final stage takes: droute leaves out the ECO's repair.
export FINAL_FROM ?= eco
$(eval $(call stage,final,$(FINAL_FROM)))

# GDS from the final DEF, with the kit's cell layouts and its layer map. The SRAM model has no layout,
# so its cells stay empty.
PYTHON_EXE ?= python3
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef
KIT_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# The DEF comes with the final database, so its stamp is taken only once the final stage has run.
$(BUILD_DIR)/final/$(DESIGN).def: $(BUILD_DIR)/final/$(DESIGN).odb ;
$(eval $(call stamp,gds,$(BUILD_DIR)/final/$(DESIGN).def))
$(BUILD_DIR)/final/$(DESIGN).gds: $(STAMPS)/gds.sha
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(@D)/klayout.lyt --lef-files $(KIT_LEFS) --reference-dir $(@D)
	GDS_ALLOW_EMPTY=fakeram_256x64 klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(@D)/$(DESIGN).def \
	  -rd in_files="$(KIT_GDS)" -rd seal_file="" -rd layer_map="" -rd out_file=$@ -rd tech_file=$(@D)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(@D)/gds.log

ir: $(BUILD_DIR)/place/$(DESIGN).odb
	$(OPENROAD) flow/ir_estimate.tcl 2>&1 | tee $(BUILD_DIR)/place/ir_estimate.log

# checks
# FAULT names a fault that check-floorplan plants in its own copy of the database, to show that it fails.
CHECK_DB ?= $(BUILD_DIR)/global_place/$(DESIGN).odb
FLOORPLAN_DB ?= $(BUILD_DIR)/scan/$(DESIGN).odb
check-floorplan: $(CHECK_DB) $(FLOORPLAN_DB)
	CHECK_DB=$(CHECK_DB) FLOORPLAN_DB=$(FLOORPLAN_DB) FAULT=$(FAULT) REQUIRE_CHAINS=$(REQUIRE_CHAINS) \
	  $(OPENROAD) scripts/check_floorplan.tcl

check-constraints: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) SDC_FILE=constraints/func.sdc $(OPENROAD) scripts/check_constraints.tcl
	CHECK_DB=$(CHECK_DB) SDC_FILE=constraints/shift.sdc $(OPENROAD) scripts/check_constraints.tcl

ci-flow: check-floorplan check-constraints

early: $(CHECK_DB)
	signoff run signoff/$(DESIGN).toml -j $(NUM_CORES) --out $(BUILD_DIR)/signoff/early --early $(CHECK_DB)

# own checks in simulation
# FAULT plants a fault in the check's own copy to show that it fails: break or reorder for scan-shift,
# sync_x, short_reset or gate_x for reset-xcheck.
# CHECKS is the checks' work folder, the ECO's own for its database.
CHECKS ?= $(BUILD_DIR)/checks
SCAN_NETLIST ?= $(BUILD_DIR)/final/$(DESIGN).v
SCAN_CHAINS ?= $(BUILD_DIR)/cts/scan_chains.tsv
scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS)
	NETLIST=$(SCAN_NETLIST) CHAINS=$(SCAN_CHAINS) FAULT=$(FAULT) WORK_DIR=$(CHECKS)/scan_shift \
	  tclsh scripts/scan_shift_sim.tcl

# Registers that loaded every cycle before they were gated must be read only after a load: the bench
# runs again with those registers scrambled whenever their gate held them, and every new gate must hold
# at least once. FAULT=held_queue scrambles a queue entry too, FAULT=open_gate holds a gate open.
.PHONY: gate-scramble
GATE_DESIGN ?= design.json
gate-scramble:
	PLATFORM_DIR=$(PLATFORM_DIR) WORK_DIR=$(CHECKS)/gate_scramble FAULT=$(FAULT) JOBS=$(NUM_CORES) \
	  DESIGN_FILE=$(GATE_DESIGN) tclsh scripts/gate_scramble.tcl

XCHECK_NETLIST ?= $(BUILD_DIR)/final/$(DESIGN).v
XCHECK_RTL ?= rtl
reset-xcheck: $(XCHECK_NETLIST)
	RTL_DIR=$(XCHECK_RTL) FAULT=$(FAULT) WORK_DIR=$(CHECKS)/reset_xcheck_rtl tclsh scripts/reset_xcheck.tcl
	NETLIST=$(XCHECK_NETLIST) FAULT=$(FAULT) WORK_DIR=$(CHECKS)/reset_xcheck tclsh scripts/reset_xcheck.tcl

# targets that sign-off does not measure
# FAULT names a fault that report-targets plants in its own session, to show that it fails.
REPORT_DB ?= $(BUILD_DIR)/final/$(DESIGN).odb
REPORT_SPEF ?= $(BUILD_DIR)/final/$(DESIGN).spef
REPORT_FILE ?= $(BUILD_DIR)/final/targets.rpt
report-targets: $(REPORT_DB) $(FLOORPLAN_DB)
	REPORT_DB=$(REPORT_DB) SPEF_FILE=$(REPORT_SPEF) REPORT_FILE=$(REPORT_FILE) FAULT=$(FAULT) \
	  FLOORPLAN_DB=$(FLOORPLAN_DB) SDC_FILE=constraints/func.sdc $(OPENROAD) scripts/report_targets.tcl

# spare cell islands: contents, reach and ties (SPARE_DB names another database)
SPARE_DB ?= $(BUILD_DIR)/final/$(DESIGN).odb
.PHONY: spare-report sync-check scan-en-check check-faults
spare-report: $(SPARE_DB)
	@mkdir -p $(CHECKS)
	SPARE_DB=$(SPARE_DB) SPARE_REPORT=$(CHECKS)/spares$(if $(FAULT),_$(FAULT)).rpt FAULT=$(FAULT) \
	  $(OPENROAD) scripts/spare_report.tcl

# no cell but flops on a synchronizer's first-stage output, and one buffer behind the scan_en port
sync-check: $(REPORT_DB)
	CHECK_DB=$(REPORT_DB) FAULT=$(FAULT) $(OPENROAD) scripts/sync_first_stage_check.tcl
scan-en-check: $(REPORT_DB)
	CHECK_DB=$(REPORT_DB) FAULT=$(FAULT) $(OPENROAD) scripts/scan_en_port_check.tcl

# markers of the router's own checker on a routed database, by rule and layer, with those that stay when the
# checker's tiles are moved (scripts/route_markers.tcl), into build/checks/route_markers.rpt. FAULT=unparsed
# plants a marker that cannot be read in the check's own report.
ROUTE_DB ?= $(BUILD_DIR)/final/$(DESIGN).odb
.PHONY: route-markers
route-markers: $(ROUTE_DB)
	@mkdir -p $(CHECKS)
	ROUTE_DB=$(ROUTE_DB) ROUTE_MARKERS=$(CHECKS)/route_markers$(if $(FAULT),_$(FAULT)) FAULT=$(FAULT) \
	  $(OPENROAD) scripts/route_markers.tcl 2>&1 | tee $(CHECKS)/route_markers$(if $(FAULT),_$(FAULT)).log

# The planted faults of the layout checks above, each of which must make its check fail on its own
# rule: the check ends with an error and prints a FAIL line, and the fault was one that it knows.
CHECK_FAULTS := spare-report:far spare-report:no_spares spare-report:loose_input spare-report:driven_output \
  spare-report:touchable spare-report:clock sync-check:planted_buffer scan-en-check:second_buffer \
  clock-report:far_root clock-report:weak_leaf
check-faults:
	@mkdir -p $(CHECKS)
	@status=0; \
	for entry in $(CHECK_FAULTS); do \
	  target=$${entry%%:*}; fault=$${entry#*:}; log=$(CHECKS)/fault_$$fault.log; \
	  if $(MAKE) --no-print-directory $$target FAULT=$$fault > $$log 2>&1 || ! grep -q FAIL $$log \
	     || grep -q 'unknown fault' $$log; then \
	    echo "check faults: FAIL, $$target does not fail on its rule with $$fault planted"; status=1; \
	  else \
	    echo "check faults: $$target fails with $$fault planted: $$(grep -m1 FAIL $$log)"; \
	  fi; \
	done; \
	exit $$status

# hand-off views, one openroad session a corner and a mode
# The slow session extracts the SPEF and writes the views that have no corner. The fast one reads that
# SPEF, and the shift session writes only its constraints.
VIEWS := $(BUILD_DIR)/views
CORNER_FREE_VIEWS := $(addprefix $(VIEWS)/$(DESIGN),.spef _func.sdc .v .lef)
$(eval $(call stamp,views,$(BUILD_DIR)/final/$(DESIGN).odb flow/views.tcl flow/setup.tcl $(SDC_FILES),$(CLK_PERIOD_PS)))
SLOW_MODELS := $(VIEWS)/$(DESIGN)_SS.lib $(VIEWS)/$(DESIGN)_SS_min.lib
FAST_MODELS := $(VIEWS)/$(DESIGN)_FF.lib $(VIEWS)/$(DESIGN)_FF_min.lib
views: gds $(CORNER_FREE_VIEWS) $(SLOW_MODELS) $(FAST_MODELS) $(VIEWS)/$(DESIGN)_shift.sdc
$(CORNER_FREE_VIEWS) $(SLOW_MODELS) &: $(STAMPS)/views.sha
	@mkdir -p $(VIEWS)
	VIEW_CORNER=slow SDC_FILE=constraints/func.sdc $(OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS)/views_slow.log
$(FAST_MODELS) &: $(VIEWS)/$(DESIGN).spef
	VIEW_CORNER=fast SDC_FILE=constraints/func.sdc $(OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS)/views_fast.log
$(VIEWS)/$(DESIGN)_shift.sdc: $(STAMPS)/views.sha
	@mkdir -p $(VIEWS)
	VIEW_CORNER=slow SDC_FILE=constraints/shift.sdc $(OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS)/views_shift.log

# full sign-off: the GDS and views, then the command's full run in each configuration beside the own
# checks. Every part runs even when an earlier one fails, and the target fails if any did. Configurations
# named in CONFIGS run one after the other, because each renews its own rows of runs/signoff.csv. The
# speed grade's configuration, $(DESIGN)_1188, is not in the default list, because the layout is closed at
# the base clock. The checks call make again on the same build folder, which is safe since each make
# writes its stamps through a file of its own (scripts/two_makes.sh).
SIGNOFF_JOBS ?= 8
CONFIGS ?= $(DESIGN)
.PHONY: signoff-run checks
signoff-run: gds views
	@status=0; \
	for config in $(CONFIGS); do \
	  signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff/full$${config#$(DESIGN)} \
	    $(SIGNOFF_ARGS) || status=1; \
	done; \
	exit $$status

signoff:
	@status=0; \
	$(MAKE) --no-print-directory gds views || status=1; \
	$(MAKE) --no-print-directory -k -j 2 signoff-run checks || status=1; \
	exit $$status

# own checks on the final database, the RTL and the bench, each part running even when one fails
# The simulations and the OpenROAD checks run side by side. The OpenROAD checks stay in one sequence,
# because each session writes its mended Liberty copies into the one build folder.
SIMULATION_CHECKS := scan-shift reset-xcheck gate-scramble line-mutants status-order
LAYOUT_CHECKS := report-targets clock-report spare-report sync-check scan-en-check check-faults trial-top trial-faults
.PHONY: checks simulation-checks layout-checks
checks:
	$(MAKE) --no-print-directory -k -j 2 simulation-checks layout-checks

simulation-checks layout-checks:
	@status=0; \
	for target in $(if $(filter simulation-checks,$@),$(SIMULATION_CHECKS),$(LAYOUT_CHECKS)); do \
	  $(MAKE) --no-print-directory $$target || { echo "checks: $$target FAILED"; status=1; }; \
	done; \
	exit $$status

# layout picture of a stage, the final one unless PICTURE_STAGE names another
PICTURE_STAGE ?= final
picture: $(BUILD_DIR)/$(PICTURE_STAGE)/$(DESIGN).odb
	PICTURE_DB=$< PICTURE_CSV=$(BUILD_DIR)/$(PICTURE_STAGE)/picture.csv $(OPENROAD) scripts/layout_dump.tcl
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $(BUILD_DIR)/$(PICTURE_STAGE)/picture.csv \
	  $(BUILD_DIR)/$(PICTURE_STAGE)/picture.png

# sign-off of the sources: bench, coverage and mutants
SIGNOFF := signoff run signoff/$(DESIGN).toml
bench:
	$(SIGNOFF) --only lock,design,bench --out $(BUILD_DIR)/signoff/bench

ci-signoff:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff/ci

# continuous integration: the sources, the flow through global placement and its constraints
ci: ci-signoff ci-flow early gate-scramble line-mutants status-order

# clk tree limits, structure, arrival and slew by sink class, SRAM clocks against their bank registers
# and hold buffers by endpoint class, at each corner in a session of its own; the final stage reads its
# extracted SPEF. The reports go to CLOCK_REPORTS, in this build folder even when CLOCK_DB names another
# build's database. FAULT plants far_root or weak_leaf in the session's own copy, at the slow corner alone.
CLOCK_STAGE ?= final
CLOCK_SPEF ?= $(if $(filter final,$(CLOCK_STAGE)),$(BUILD_DIR)/final/$(DESIGN).spef)
CLOCK_DB ?= $(BUILD_DIR)/$(CLOCK_STAGE)/$(DESIGN).odb
CLOCK_REPORTS ?= $(BUILD_DIR)/$(CLOCK_STAGE)
CLOCK_SKEW_TABLE := flow/clock_skew_intended.tsv
.PHONY: clock-report
clock-report: $(CLOCK_DB) $(CLOCK_SKEW_TABLE)
	@mkdir -p $(CLOCK_REPORTS)
	@status=0; \
	for corner in $(if $(FAULT),slow,slow fast typical); do \
	  report=$(CLOCK_REPORTS)/clock_$${corner}$(if $(FAULT),_$(FAULT)); \
	  CLOCK_CORNER=$$corner CLOCK_DB=$< CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_REPORT=$$report.rpt \
	    CLOCK_SKEW_TABLE=$(CLOCK_SKEW_TABLE) FAULT=$(FAULT) $(OPENROAD) scripts/clock_report.tcl > $$report.log 2>&1 || status=1; \
	  grep -E '^clock report (PASS|FAIL)' $$report.log || { echo "clock report FAIL at the $$corner corner: no verdict in $$report.log"; status=1; }; \
	done; \
	exit $$status

# worst setup, hold and window_read paths of a full sign-off run, for its record; RUN names the run
.PHONY: path-excerpts
path-excerpts:
	python3 scripts/path_excerpts.py --run $(or $(RUN),$(error path-excerpts needs RUN)) $(BUILD_DIR)/signoff/full \
	  runs/$(RUN)-paths.txt

.PHONY: views-commit trial-top

# committed views: the abstract and the timing models, copied from the last make views
COMMITTED_VIEWS := $(DESIGN).lef $(foreach corner,SS FF,$(DESIGN)_$(corner).lib $(DESIGN)_$(corner)_min.lib)
views-commit: views
	cp $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS)) views/

# Trial top: the committed views in a small top that places the block as a fixed macro, joins its grid
# on M9, routes its pins and times it at each corner against the block's own timing of the final
# database, and holds the clock pins apart. VIEW_DIR names the views to read, the committed ones unless
# told. FAULT plants a bad view in the check's own copy: min_as_max, hidden_pin or clock_neighbours.
# TRIAL_BUILD is the build folder whose final database the block's own timing reads.
VIEW_DIR ?= views
TRIAL ?= $(BUILD_DIR)/checks/trial_top
TRIAL_SPEF ?= $(VIEWS)/$(DESIGN).spef
TRIAL_BUILD ?= $(BUILD_DIR)
TRIAL_INPUTS := scripts/trial_top.tcl scripts/check_lines.tcl tests/cases/trial_top.sdc
$(TRIAL)/block_%.tsv: $(TRIAL_SPEF) $(VIEW_DIR)/$(DESIGN)_%.lib $(TRIAL_INPUTS) flow/setup.tcl
	@mkdir -p $(@D)
	BUILD_DIR=$(TRIAL_BUILD) TRIAL_STEP=block TRIAL_CORNER=$(if $(filter SS,$*),slow,fast) WORK_DIR=$(@D) \
	  VIEW_DIR=$(VIEW_DIR) SPEF_FILE=$< $(OPENROAD) scripts/trial_top.tcl 2>&1 | tee $(@D)/block_$*.log
trial-top: $(TRIAL)/block_SS.tsv $(TRIAL)/block_FF.tsv
	@status=0; \
	TRIAL_STEP=layout WORK_DIR=$(TRIAL) VIEW_DIR=$(VIEW_DIR) FAULT=$(FAULT) $(OPENROAD) scripts/trial_top.tcl \
	  > $(TRIAL)/layout.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL)' $(TRIAL)/layout.log; \
	for corner in slow fast; do \
	  TRIAL_STEP=timing TRIAL_CORNER=$$corner WORK_DIR=$(TRIAL) VIEW_DIR=$(VIEW_DIR) FAULT=$(FAULT) \
	    $(OPENROAD) scripts/trial_top.tcl > $(TRIAL)/timing_$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|budgets|data|clock|input|output|the top)' $(TRIAL)/timing_$$corner.log; \
	done; \
	exit $$status

# The trial top's planted faults, each of which must fail its own item.
.PHONY: trial-faults line-mutants status-order
TRIAL_FAULTS := min_as_max:timing hidden_pin:route clock_neighbours:clock_spacing
trial-faults:
	@mkdir -p $(CHECKS)
	@status=0; \
	for planted in $(TRIAL_FAULTS); do \
	  fault=$${planted%%:*}; item=$${planted#*:}; \
	  if $(MAKE) --no-print-directory trial-top TRIAL=$(CHECKS)/trial_$$fault FAULT=$$fault \
	       > $(CHECKS)/trial_$$fault.log 2>&1; then \
	    echo "trial faults: FAIL, trial-top passes with $$fault planted"; status=1; \
	  elif grep -qE "^FAIL $$item " $(CHECKS)/trial_$$fault.log; then \
	    echo "trial faults: trial-top fails with $$fault planted:"; grep -E '^FAIL' $(CHECKS)/trial_$$fault.log | head -3; \
	  else \
	    echo "trial faults: FAIL, $$fault planted but $$item did not fail"; status=1; \
	  fi; \
	done; \
	exit $$status

# Mutants of listed lines (the centre tie lines and the ID revision merged in release 1.3, the held start
# and the busy return of the crossing), each of which the main bench or the status order bench must catch,
# after both have passed on the unchanged RTL. FAULT=none leaves one line unchanged, so that it survives
# and the check fails.
line-mutants:
	WORK_DIR=$(CHECKS)/line_mutants FAULT=$(FAULT) tclsh scripts/changed_line_mutants.tcl

# STATUS read back to back while jobs end at every phase of cfg_clk, none of which may read neither busy
# nor done
status-order:
	WORK_DIR=$(CHECKS)/status_order tclsh scripts/status_order.tcl

clean:
	rm -rf $(STAMPS) $(ORFS_WORK) $(foreach stage,synth floorplan pdn scan global_place place stitch cts shift_hold groute \
	  droute eco final views,$(BUILD_DIR)/$(stage))

# Navigatrix-PRF build: views, synthesis, floorplan, scan, placement, clock tree, routing, GDS, hand-off views and checks.
# Every output lands in build/. A stage runs again only when the content of its inputs changes.

include tools/tools.mk
include eco/eco.mk
include eco/bench.mk
include flow/eco.mk
include flow/handoff.mk

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACRO_VIEWS := $(KIT_LIB_DIR)/fakeregfile_64x64.lib $(KIT_LIB_DIR)/fakeram7_64x256.lib
RTL := $(sort $(wildcard rtl/*.sv))
LANE_MODULES := prf_pkg prf_lane prf_bank prf_regfile_ram prf_wb_pipe prf_write_buffer prf_crossbar prf_clock_gate
LANE_RTL := $(patsubst %,rtl/%.sv,$(LANE_MODULES))
FLOW_COMMON := flow/common/kit.tcl flow/common/setup.tcl flow/common/checks.tcl flow/common/figures.tcl /opt/signoff/sdc.tcl
STAMP := python3 flow/stamp.py
VIEW_CORNERS := SS TT FF

# Repair sees setup and hold together from the clock tree on
REPAIR_CORNERS := CORNERS="SS FF"

# GDS merge: the kit's layer map, LEF and cell layouts
KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_CELL_LEFS := $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_CELL_GDS := $(foreach vt,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MERGE_GDS := python3 flow/merge_gds.py --tech $(KIT_DIR)/KLayout/asap7.lyt --cells $(KIT_CELL_GDS)

# Runs a command with its log in build/, and shows the log's end if it fails
logged = $(1) > $(2) 2>&1 || { tail -n 40 $(2); exit 1; }

.PHONY: ci ci-bench ci-abstract-lane ci-synth-top ci-early-top bench bench-power bench-power-fails views synth-lane floorplan-lane scan-lane place-lane picture-lane \
        cts-lane route-lane final-lane gds-lane abstract-lane views-lane signoff-lane \
        synth-top floorplan-top scan-top place-top picture-top \
        cts-top route-top final-top gds-top views-top signoff-top \
        check-floorplan-lane check-floorplan-top check-floorplan-fails check-flow-fails early-lane early-top \
        ci-flow eq-lane model signoff clean

# Extra options for every whole sign-off run, such as --record or --release
SIGNOFF_FLAGS ?=

# Cores of each whole sign-off run. make signoff runs the lane beside the own
# checks (4 threads), then the top revisions two at a time beside them, so
# that 11 + 4 and 4 + 4 + 4 keep to the 15 cores. Three top runs at once do
# not fit in memory: each holds about 10 GiB in sign-off's own process
# alone (measured peaks in runs/release-1.0.rst)
SIGNOFF_JOBS_prf_lane ?= 11
SIGNOFF_JOBS_prf_top ?= 4
SIGNOFF_JOBS_prf_top_eco1 ?= 4
SIGNOFF_JOBS_prf_top_eco2 ?= 3

# One whole sign-off run: its output in build/signoff/NAME.log, the peak
# memory of its processes in build/signoff/NAME.memory, and its verdict and
# any failing line printed at the end
whole_signoff = mkdir -p build/signoff && \
  python3 scripts/peak_memory.py --name $(1) --out build/signoff/$(1).memory -- \
    signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS_$(1)) $(SIGNOFF_FLAGS) > build/signoff/$(1).log 2>&1; \
  status=$$?; grep -h '^FAIL\|^OPEN\|^ERROR\|^SIGNOFF' build/signoff/$(1).log; cat build/signoff/$(1).memory; exit $$status

# The same without its layout's prerequisites, for make signoff
.PHONY: whole-prf_lane whole-prf_top whole-prf_top_eco1 whole-prf_top_eco2

whole-prf_lane whole-prf_top whole-prf_top_eco1 whole-prf_top_eco2: whole-%:
	$(call whole_signoff,$*)

# Macro views without internal power
views:
	$(STAMP) build/stamps/views flow/make_views.py $(MACRO_VIEWS) -- \
	  'python3 flow/make_views.py --out build/views $(MACRO_VIEWS)'

# Lane partition

synth-lane: views
	mkdir -p build/lane/synth
	$(STAMP) build/stamps/synth-lane $(LANE_RTL) tools/synth.tcl flow/common/kit.tcl flow/lane.cfg.tcl \
	  constraints/prf_lane.func.sdc build/views -- \
	  '$(call logged,$(SYNTHESIS) lane build/lane/synth $(LANE_RTL),build/lane/synth.log)'

floorplan-lane: synth-lane
	$(STAMP) build/stamps/floorplan-lane build/lane/synth/prf_lane.v $(FLOW_COMMON) flow/common/floorplan.tcl \
	  flow/lane/floorplan.tcl flow/lane.cfg.tcl constraints/prf_lane.func.sdc build/views -- \
	  '$(call logged,LEVEL=lane $(LAYOUT) flow/lane/floorplan.tcl,build/lane/floorplan.log)'

scan-lane: floorplan-lane
	$(STAMP) build/stamps/scan-lane build/lane/floorplan.odb $(FLOW_COMMON) flow/common/scan.tcl \
	  flow/lane.cfg.tcl constraints/prf_lane.func.sdc build/views -- \
	  '$(call logged,LEVEL=lane $(LAYOUT) flow/common/scan.tcl,build/lane/scan.log)'

place-lane: scan-lane
	$(STAMP) build/stamps/place-lane build/lane/scan.odb $(FLOW_COMMON) flow/common/place.tcl \
	  flow/lane.cfg.tcl constraints/prf_lane.func.sdc build/views -- \
	  '$(call logged,LEVEL=lane $(LAYOUT) flow/common/place.tcl,build/lane/place.log)'
	$(MAKE) picture-lane

picture-lane:
	$(STAMP) build/stamps/picture-lane build/lane/place.def flow/common/picture.tcl flow/lane.cfg.tcl -- \
	  '$(call logged,QT_QPA_PLATFORM=offscreen LEVEL=lane STAGE=place openroad -no_splash -exit flow/common/picture.tcl,build/lane/picture.log)'

cts-lane: place-lane
	$(STAMP) build/stamps/cts-lane build/lane/place.odb $(FLOW_COMMON) flow/common/cts.tcl \
	  flow/lane.cfg.tcl constraints/prf_lane.func.sdc build/views -- \
	  '$(call logged,$(REPAIR_CORNERS) LEVEL=lane $(LAYOUT) flow/common/cts.tcl,build/lane/cts.log)'

route-lane: cts-lane
	$(STAMP) build/stamps/route-lane build/lane/cts.odb $(FLOW_COMMON) flow/common/route.tcl \
	  flow/lane.cfg.tcl constraints/prf_lane.func.sdc build/views -- \
	  '$(call logged,$(REPAIR_CORNERS) LEVEL=lane $(LAYOUT) flow/common/route.tcl,build/lane/route.log)'

final-lane: route-lane
	$(STAMP) build/stamps/final-lane build/lane/route.odb $(FLOW_COMMON) flow/common/final.tcl \
	  flow/lane.cfg.tcl constraints/prf_lane.func.sdc build/views -- \
	  '$(call logged,SPEF_CORNERS="$(VIEW_CORNERS)" $(REPAIR_CORNERS) LEVEL=lane $(LAYOUT) flow/common/final.tcl,build/lane/final.log)'
	$(STAMP) build/stamps/picture-lane-final build/lane/final.def flow/common/picture.tcl flow/lane.cfg.tcl -- \
	  '$(call logged,QT_QPA_PLATFORM=offscreen LEVEL=lane STAGE=final openroad -no_splash -exit flow/common/picture.tcl,build/lane/picture_final.log)'

gds-lane: final-lane
	$(STAMP) build/stamps/gds-lane build/lane/final.def flow/merge_gds.py -- \
	  '$(call logged,$(MERGE_GDS) --def build/lane/final.def --top prf_lane \
	    --lef $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(KIT_CELL_LEFS) $(KIT_DIR)/lef/fakeregfile_64x64.lef \
	    --allow-empty "fakeregfile_64x64" --out build/lane/final.gds,build/lane/gds.log)'

# Views for the top, each corner's timing model in a session of its own
abstract-lane: final-lane
	$(STAMP) build/stamps/abstract-lane build/lane/final.odb $(foreach corner,$(VIEW_CORNERS),build/lane/final_$(corner).spef) \
	  $(FLOW_COMMON) flow/common/abstract.tcl flow/lane.cfg.tcl constraints/prf_lane.func.sdc build/views -- \
	  '$(foreach corner,$(VIEW_CORNERS),$(call logged,CORNER=$(corner) LEVEL=lane $(LAYOUT) flow/common/abstract.tcl,build/lane/abstract.$(corner).log) && ) true'

# Hand-off: LEF, Liberty by corner, netlist, SPEF by corner and GDS
views-lane: abstract-lane gds-lane
	ls -l build/abstract/prf_lane.lef $(foreach corner,$(VIEW_CORNERS),build/abstract/prf_lane_$(corner).lib build/lane/final_$(corner).spef) \
	  build/lane/final.v build/lane/final.gds

signoff-lane: gds-lane
	$(call whole_signoff,prf_lane)

# Top level, with the lanes as hardened blocks

synth-top: views abstract-lane
	mkdir -p build/top/synth
	$(STAMP) build/stamps/synth-top $(RTL) tools/synth.tcl flow/common/kit.tcl flow/top.cfg.tcl \
	  constraints/prf_top.func.sdc build/views build/abstract -- \
	  '$(call logged,$(SYNTHESIS) top build/top/synth $(RTL),build/top/synth.log)'

floorplan-top: synth-top
	$(STAMP) build/stamps/floorplan-top build/top/synth/prf_top.v $(FLOW_COMMON) flow/common/floorplan.tcl \
	  flow/top/floorplan.tcl flow/top.cfg.tcl constraints/prf_top.func.sdc build/views build/abstract -- \
	  '$(call logged,LEVEL=top $(LAYOUT) flow/top/floorplan.tcl,build/top/floorplan.log)'

scan-top: floorplan-top
	$(STAMP) build/stamps/scan-top build/top/floorplan.odb $(FLOW_COMMON) flow/common/scan.tcl \
	  flow/top.cfg.tcl constraints/prf_top.func.sdc build/views build/abstract -- \
	  '$(call logged,LEVEL=top $(LAYOUT) flow/common/scan.tcl,build/top/scan.log)'

place-top: scan-top
	$(STAMP) build/stamps/place-top build/top/scan.odb $(FLOW_COMMON) flow/common/place.tcl \
	  flow/top.cfg.tcl constraints/prf_top.func.sdc build/views build/abstract -- \
	  '$(call logged,LEVEL=top $(LAYOUT) flow/common/place.tcl,build/top/place.log)'
	$(MAKE) picture-top

picture-top:
	$(STAMP) build/stamps/picture-top build/top/place.def flow/common/picture.tcl flow/top.cfg.tcl build/abstract -- \
	  '$(call logged,QT_QPA_PLATFORM=offscreen LEVEL=top STAGE=place openroad -no_splash -exit flow/common/picture.tcl,build/top/picture.log)'

cts-top: place-top
	$(STAMP) build/stamps/cts-top build/top/place.odb $(FLOW_COMMON) flow/common/cts.tcl \
	  flow/top.cfg.tcl constraints/prf_top.func.sdc build/views build/abstract -- \
	  '$(call logged,$(REPAIR_CORNERS) LEVEL=top $(LAYOUT) flow/common/cts.tcl,build/top/cts.log)'

route-top: cts-top
	$(STAMP) build/stamps/route-top build/top/cts.odb $(FLOW_COMMON) flow/common/route.tcl \
	  flow/top.cfg.tcl constraints/prf_top.func.sdc build/views build/abstract -- \
	  '$(call logged,$(REPAIR_CORNERS) LEVEL=top $(LAYOUT) flow/common/route.tcl,build/top/route.log)'

final-top: route-top
	$(STAMP) build/stamps/final-top build/top/route.odb $(FLOW_COMMON) flow/common/final.tcl \
	  flow/top.cfg.tcl constraints/prf_top.func.sdc build/views build/abstract -- \
	  '$(call logged,SPEF_CORNERS="$(VIEW_CORNERS)" $(REPAIR_CORNERS) LEVEL=top $(LAYOUT) flow/common/final.tcl,build/top/final.log)'
	$(STAMP) build/stamps/picture-top-final build/top/final.def flow/common/picture.tcl flow/top.cfg.tcl build/abstract -- \
	  '$(call logged,QT_QPA_PLATFORM=offscreen LEVEL=top STAGE=final openroad -no_splash -exit flow/common/picture.tcl,build/top/picture_final.log)'

# The lanes go in as hardened blocks, with their own routed GDS
gds-top: final-top gds-lane
	$(STAMP) build/stamps/gds-top build/top/final.def build/lane/final.gds flow/merge_gds.py -- \
	  '$(call logged,$(MERGE_GDS) --def build/top/final.def --top prf_top \
	    --lef $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(KIT_CELL_LEFS) $(KIT_DIR)/lef/fakeram7_64x256.lef \
	    build/abstract/prf_lane.lef --blocks build/lane/final.gds \
	    --allow-empty "fakeram7_64x256|fakeregfile_64x64" --out build/top/final.gds,build/top/gds.log)'

# Hand-off: netlist, SPEF by corner and GDS
views-top: gds-top
	ls -l $(foreach corner,$(VIEW_CORNERS),build/top/final_$(corner).spef) build/top/final.v build/top/final.gds

signoff-top: gds-top
	$(call whole_signoff,prf_top)

# Checks

check-floorplan-lane: place-lane
	python3 scripts/check_floorplan.py --level lane

check-floorplan-top: place-top
	python3 scripts/check_floorplan.py --level top

# The floorplan check must reject a layout and settings that break its targets
check-floorplan-fails: place-lane
	! python3 scripts/check_floorplan.py --level lane --def tests/cases/floorplan_faults.def \
	  --chains tests/cases/chains_faults.txt --figures tests/cases/figures_faults.json
	! python3 scripts/check_floorplan.py --level lane --settings tests/cases/lane_faults.cfg.tcl

# The flow's own checks must stop on an unconstrained endpoint, a constraint
# that matches nothing, an illegal macro and an unconnected supply
check-flow-fails: place-lane
	! SDC=tests/cases/lane_unconstrained.sdc LEVEL=lane $(LAYOUT) flow/common/check_sdc.tcl > build/lane/fails_unconstrained.log 2>&1
	! SDC=tests/cases/lane_no_match.sdc LEVEL=lane $(LAYOUT) flow/common/check_sdc.tcl > build/lane/fails_no_match.log 2>&1
	! LEVEL=lane $(LAYOUT) tests/cases/macro_overlap.tcl > build/lane/fails_macro.log 2>&1
	! LEVEL=lane $(LAYOUT) tests/cases/supply_open.tcl > build/lane/fails_supply.log 2>&1

early-lane: place-lane
	signoff run signoff/prf_lane.toml --early build/lane/place.def

early-top: place-top
	signoff run signoff/prf_top.toml --early build/top/place.def

ci-flow: place-lane check-floorplan-lane check-floorplan-fails check-flow-fails early-lane

eq-lane: place-lane
	$(EQUIVALENCE) lane

model:
	sh model/run_models.sh

# Continuous integration: bench and mutants at both levels, the lane through
# global placement with its checks and equivalence, early sign-off of both levels
ci: ci-bench ci-flow eq-lane ci-early-top

ci-bench:
	signoff run signoff/prf_lane.toml -j 8 --only lock,design,bench,mutants,coverage --out build/signoff/ci-lane-bench
	signoff run signoff/prf_top.toml -j 8 --only lock,design,bench,mutants,coverage --out build/signoff/ci-top-bench

bench:
	$(BENCH)

# Power bench beside the locked one, for information: idle and half-rate
# runs in both simulators, and its bad inputs, each of which must fail
bench-power:
	$(POWER_BENCH)

bench-power-fails:
	$(POWER_BENCH) fails

# The top in CI: synthesized on views of the placed lane, since CI does not
# route the lane
CI_ABSTRACT := build/ci/abstract

ci-abstract-lane: place-lane
	mkdir -p build/ci
	$(STAMP) build/stamps/ci-abstract-lane build/lane/place.odb $(FLOW_COMMON) flow/common/abstract_placed.tcl \
	  flow/lane.cfg.tcl constraints/prf_lane.func.sdc build/views -- \
	  '$(foreach corner,$(VIEW_CORNERS),$(call logged,ABSTRACT_DIR=$(CI_ABSTRACT) CORNER=$(corner) LEVEL=lane $(LAYOUT) flow/common/abstract_placed.tcl,build/ci/abstract.$(corner).log) && ) true'

ci-synth-top: views ci-abstract-lane
	mkdir -p build/ci/top/synth
	$(STAMP) build/stamps/ci-synth-top $(RTL) tools/synth.tcl flow/common/kit.tcl flow/top.cfg.tcl \
	  constraints/prf_top.func.sdc build/views $(CI_ABSTRACT) -- \
	  '$(call logged,ABSTRACT_DIR=$(CI_ABSTRACT) $(SYNTHESIS) top build/ci/top/synth $(RTL),build/ci/synth-top.log)'

ci-early-top: ci-synth-top
	signoff run signoff/prf_top.toml -D abstract=$(CI_ABSTRACT) --early build/ci/top/synth/prf_top.v --out build/signoff/ci-top-early

# Every configuration and every own check, the base and both ECO revisions;
# each runs even when one before it fails, and make fails if any did. The
# layouts are built first. The lane is signed off next, because the top's
# levels check reads its passing run. The top revisions follow two at a
# time: ECO 1 and ECO 2 start together, and the base takes ECO 2's place
# when it ends, which is the pairing whose memory was measured. The own
# checks run
# beside them all, with their log in build/own/checks.log and their peak
# memory in build/own/checks.memory.
signoff:
	$(MAKE) --no-print-directory gds-lane gds-top gds-eco1 gds-eco2 eq-layout-eco1 eq-layout-eco2
	mkdir -p $(OWN_DIR)
	python3 scripts/peak_memory.py --name own-checks --out $(OWN_DIR)/checks.memory -- \
	  $(MAKE) --no-print-directory -k own-checks own-checks-eco1 own-checks-eco2 > $(OWN_DIR)/checks.log 2>&1 & own=$$!; \
	$(MAKE) --no-print-directory whole-prf_lane; status=$$?; \
	$(MAKE) --no-print-directory -k -j 2 --output-sync=target whole-prf_top_eco1 whole-prf_top_eco2 whole-prf_top || status=1; \
	wait $$own || status=1; \
	grep -h '^scan_shift\|^FOUR STATE\|^flat_timing\|^level_targets' $(OWN_DIR)/checks.log; \
	cat $(OWN_DIR)/checks.memory; \
	exit $$status

clean:
	rm -rf build/views build/lane build/top build/abstract build/stamps

# Project checks beside sign-off, on the latest stage of each level: scan
# shift through every chain, the four-state reset run, flat timing across the
# hierarchy and the targets that sign-off does not measure. Each group runs
# even when one before it fails.

OWN_DIR := build/own
FLAT_TIMING := sta -no_splash -threads 4 -exit scripts/flat_timing.tcl
FLAT_RUNS := func_SS shift_SS func_FF shift_FF

.PHONY: own-checks own-checks-fail own-scan own-four-state own-flat own-targets path-search-time arrival-counts

own-checks:
	$(MAKE) --no-print-directory -k own-scan own-four-state own-flat own-targets

own-scan:
	python3 scripts/scan_shift.py --level lane
	python3 scripts/scan_shift.py --level top

own-four-state:
	python3 scripts/four_state.py
	python3 scripts/four_state.py --netlist

# One session for each mode and corner, with its log in build/own/flat
own-flat:
	mkdir -p $(OWN_DIR)/flat
	failures=0; \
	for run in $(FLAT_RUNS); do \
	  log=$(OWN_DIR)/flat/$$run.log; \
	  MODE=$${run%_*} CORNER=$${run#*_} $(FLAT_TIMING) > $$log 2>&1 || failures=$$((failures + 1)); \
	  grep -h '^flat_timing' $$log || tail -n 20 $$log; \
	done; \
	test $$failures -eq 0

# Times the path searches of each top revision (explains the sign-off audits'
# run times; judges nothing), one log a revision in build/own/paths
path-search-time:
	mkdir -p $(OWN_DIR)/paths
	for dir in build/top build/eco1 build/eco2; do \
	  DIR=$$dir sta -no_splash -threads 1 -exit scripts/path_search_time.tcl > $(OWN_DIR)/paths/$$(basename $$dir).log 2>&1 || exit 1; \
	  grep '^path_search_time' $(OWN_DIR)/paths/$$(basename $$dir).log; \
	done

# Counts the arrivals kept at every pin of each top revision, and where the
# base and ECO 1 keep more than ECO 2; explains run times, judges nothing
ARRIVAL_PINS := _31503_/Y _31503_/A2 _31503_/B2 _31492_/Y
arrival-counts:
	mkdir -p $(OWN_DIR)/arrivals
	for dir in build/top build/eco1 build/eco2; do \
	  name=$$(basename $$dir); \
	  DIR=$$dir OUT=$(OWN_DIR)/arrivals/$$name.txt PINS="$(ARRIVAL_PINS)" sta -no_splash -threads 1 -exit scripts/arrival_counts.tcl \
	    > $(OWN_DIR)/arrivals/$$name.log 2>&1 || { tail -n 5 $(OWN_DIR)/arrivals/$$name.log; exit 1; }; \
	  grep '^arrival_counts' $(OWN_DIR)/arrivals/$$name.log; \
	done
	python3 scripts/arrival_compare.py $(OWN_DIR)/arrivals/top.txt $(OWN_DIR)/arrivals/eco2.txt
	python3 scripts/arrival_compare.py $(OWN_DIR)/arrivals/eco1.txt $(OWN_DIR)/arrivals/eco2.txt

# Reads the register clock arrivals of the flat run at SS
own-targets:
	python3 scripts/level_targets.py

# Each check must reject its bad input, and for the stated reason
own-checks-fail:
	mkdir -p $(OWN_DIR)/cases
	python3 tests/cases/cut_scan_link.py build/lane/place.v build/lane/scan/chains.txt $(OWN_DIR)/cases/lane_place_cut.v
	! python3 scripts/scan_shift.py --level lane --stage place --netlist $(OWN_DIR)/cases/lane_place_cut.v \
	  --out $(OWN_DIR)/cases/scan_cut > $(OWN_DIR)/cases/scan_cut.log 2>&1
	grep '^chain  1 .*FAIL' $(OWN_DIR)/cases/scan_cut.log
	! python3 scripts/four_state.py --drive tests/cases/four_state_unknown_input.txt \
	  --out $(OWN_DIR)/cases/four_state > $(OWN_DIR)/cases/four_state.log 2>&1
	grep 'FOUR STATE FAIL' $(OWN_DIR)/cases/four_state.log
	! SDC=tests/cases/flat_period_cut.sdc MODE=func CORNER=SS OUT=$(OWN_DIR)/cases/flat \
	  $(FLAT_TIMING) > $(OWN_DIR)/cases/flat_period_cut.log 2>&1
	grep '^flat_timing .*FAIL, setup' $(OWN_DIR)/cases/flat_period_cut.log
	! python3 scripts/level_targets.py --level top --stage final --def tests/cases/top_targets_faults.def \
	  --clock tests/cases/clock_skew_faults.txt --out $(OWN_DIR)/cases/targets > $(OWN_DIR)/cases/targets.log 2>&1
	grep 'MISS top: channel' $(OWN_DIR)/cases/targets.log
	! python3 scripts/level_targets.py --level lane --stage final --def tests/cases/lane_old_outline.def \
	  --out $(OWN_DIR)/cases/targets_lane > $(OWN_DIR)/cases/targets_lane.log 2>&1
	grep 'MISS lane: utilization 51.2%' $(OWN_DIR)/cases/targets_lane.log
	grep 'MISS clock clk' $(OWN_DIR)/cases/targets.log

# Power by class and unit (scripts/power_report.py). The report must read its
# small case, and stop on a line it cannot parse, an instance that the
# netlist lacks and a missing netlist, each for that reason.
POWER_CASES := build/power/cases
POWER_REPORT := python3 scripts/power_report.py

.PHONY: power-report-fails

power-report-fails:
	mkdir -p $(POWER_CASES)
	$(POWER_REPORT) --table tests/cases/power_small.tsv --netlist tests/cases/power_small.v > $(POWER_CASES)/small.log
	grep '^level total' $(POWER_CASES)/small.log
	! $(POWER_REPORT) --table tests/cases/power_bad_line.tsv --netlist tests/cases/power_small.v > $(POWER_CASES)/bad_line.log 2>&1
	grep 'FAIL, tests/cases/power_bad_line.tsv:7: cannot parse' $(POWER_CASES)/bad_line.log
	! $(POWER_REPORT) --table tests/cases/power_absent.tsv --netlist tests/cases/power_small.v > $(POWER_CASES)/absent.log 2>&1
	grep 'FAIL, 1 instances of the table are absent from the netlist .* u_c.extra' $(POWER_CASES)/absent.log
	! $(POWER_REPORT) --table tests/cases/power_small.tsv --netlist tests/cases/power_missing.v > $(POWER_CASES)/missing.log 2>&1
	grep 'FAIL, tests/cases/power_missing.v is missing' $(POWER_CASES)/missing.log

# The flow's own power report of a layout stage on a bench's activity
# (scripts/power_stage.py): the stage's netlist simulated under the bench in
# Verilator, gate level (the lane in the top's bench at dut.u_lane0, the top
# with its lanes as RTL), that activity on the stage's layout in openroad at
# TT with parasitics from a global route of its own (PARASITICS=placement
# for the placement estimate; the final stage's SPEF where there is one),
# and the report by class and unit with the macros' analysis power and, at
# the top, the lane's total for each lane (from power-lane at the same
# stage, or LANE_MW). Output in build/power/LEVEL_STAGE[TAG]; runs/power.rst
# gives each stage's offset from sign-off. For example
#   make power-lane STAGE=cts
#   make power-top STAGE=cts                  (after power-lane at that stage, or LANE_MW=)
#   make power-lane STAGE=final POWER_FROM=/var/cache/navigatrix/rel2-build POWER_TAG=_rel10
#   make power-lane BENCH_FILES=tb/power.f BENCH_TOP=prf_power_tb PLUSARGS=+test=idle POWER_TAG=_idle
STAGE ?= cts
POWER_FROM ?= build
POWER_TAG ?=
REVISION ?= top
BENCH_FILES ?= tb/bench.f
BENCH_TOP ?= prf_tb
BENCH_DUT ?= dut
PLUSARGS ?= +test=workload
BENCH_ROOT ?= .
PARASITICS ?= global_route
LANE_MW ?=
POWER_THREADS ?= 4
power_stage = python3 scripts/power_stage.py --level $(1) --stage $(STAGE) --from $(POWER_FROM) --tag "$(POWER_TAG)" \
  --bench-files $(BENCH_FILES) --bench-top $(BENCH_TOP) --dut $(BENCH_DUT) --plusargs "$(PLUSARGS)" --bench-root $(BENCH_ROOT) \
  --parasitics $(PARASITICS) --threads $(POWER_THREADS) $(if $(LANE_MW),--lane-mw $(LANE_MW)) --revision $(REVISION)

.PHONY: power-lane power-top

power-lane power-top: power-%: views
	$(call power_stage,$*)

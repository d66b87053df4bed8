# Navigatrix-PRF build: views, synthesis, floorplan, scan, placement, abstracts and checks.
# Every output lands in build/. A stage runs again only when the content of its inputs changes.

include tools/tools.mk

SHELL := /bin/bash
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACRO_VIEWS := $(KIT_LIB_DIR)/fakeregfile_64x64.lib $(KIT_LIB_DIR)/fakeram7_64x256.lib
RTL := $(sort $(wildcard rtl/*.sv))
FLOW_COMMON := flow/common/kit.tcl flow/common/setup.tcl flow/common/checks.tcl /opt/signoff/sdc.tcl
STAMP := python3 flow/stamp.py
CORNERS := SS TT FF

# Runs a command with its log in build/, and shows the log's end if it fails
logged = $(1) > $(2) 2>&1 || { tail -n 40 $(2); exit 1; }

.PHONY: views synth-lane floorplan-lane scan-lane place-lane picture-lane abstract-lane \
        synth-top floorplan-top scan-top place-top picture-top \
        check-floorplan-lane check-floorplan-top check-floorplan-fails check-flow-fails early-lane early-top \
        ci-flow eq-lane model signoff clean

# Macro views without internal power
views:
	$(STAMP) build/stamps/views flow/make_views.py $(MACRO_VIEWS) -- \
	  'python3 flow/make_views.py --out build/views $(MACRO_VIEWS)'

# Lane partition

synth-lane: views
	mkdir -p build/lane/synth
	$(STAMP) build/stamps/synth-lane $(RTL) tools/synth.tcl flow/common/kit.tcl flow/lane.cfg.tcl \
	  constraints/prf_lane.func.sdc build/views -- \
	  '$(call logged,$(SYNTHESIS) lane build/lane/synth $(RTL),build/lane/synth.log)'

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

abstract-lane: place-lane
	$(STAMP) build/stamps/abstract-lane build/lane/place.odb $(FLOW_COMMON) flow/common/abstract.tcl \
	  flow/lane.cfg.tcl constraints/prf_lane.func.sdc build/views -- \
	  '$(foreach corner,$(CORNERS),$(call logged,CORNER=$(corner) LEVEL=lane $(LAYOUT) flow/common/abstract.tcl,build/lane/abstract.$(corner).log) && ) true'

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

signoff: abstract-lane place-top
	signoff run signoff/prf_lane.toml
	signoff run signoff/prf_top.toml

clean:
	rm -rf build/views build/lane build/top build/abstract build/stamps

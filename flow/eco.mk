# ECO layout: each ECO as a script on the routed base top database, and its hand-off

.PHONY: signoff-eco1 signoff-eco2 patch-eco1 patch-eco2 final-eco1 final-eco2 gds-eco1 gds-eco2 eco1 eco2 eq-layout-eco1 eq-layout-eco2 eq-layout-fails

# Liberty for the patch's simulation, one threshold voltage: the functions
# are the same in every flavour
ECO_LIBERTY = $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $(foreach group,INVBUF_RVT_SS_nldm_220122 AO_RVT_SS_nldm_211120 OA_RVT_SS_nldm_211120 SIMPLE_RVT_SS_nldm_211120,$(KIT_LIB_DIR)/asap7sc7p5t_$(group).lib.gz)

# Liberty of every cell that the routed base holds, the macros and the lane
# view, for the register-by-register proofs
ECO_PROOF_LIBERTY = $(foreach vt,LVT RVT SLVT,$(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(foreach group,AO OA SIMPLE,$(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz)) \
  build/views/fakeram7_64x256.lib build/abstract/prf_lane_SS.lib

# Proof of the routed ECO netlist against the ECO's synthesized netlist,
# register by register: the layout added nothing that changes a function
eco_layout_proof = $(REGISTER_PROOF) --golden build/$(1)/synth/prf_top.v --candidate build/$(1)/final.v \
  --liberty $(ECO_PROOF_LIBERTY) --threads 4 --work build/$(1)/layout_proof

# Layout ECO on the routed base, to the final database, DEF, netlist and SPEF
ECO_SPREAD_eco1 := wirelength
ECO_SPREAD_eco2 := timing
ECO_REPAIR_eco1 := lean
ECO_REPAIR_eco2 := size
eco_layout = $(call logged,ECO=$(1) ECO_SPREAD=$(ECO_SPREAD_$(1)) ECO_REPAIR=$(ECO_REPAIR_$(1)) SPEF_CORNERS="$(VIEW_CORNERS)" $(REPAIR_CORNERS) LEVEL=top $(LAYOUT) flow/top/eco.tcl,build/$(1)/final.log)

# GDS with the lanes' own routed GDS, as for the base
eco_gds = $(call logged,$(MERGE_GDS) --def build/$(1)/final.def --top prf_top \
  --lef $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(KIT_CELL_LEFS) $(KIT_DIR)/lef/fakeram7_64x256.lef \
  build/abstract/prf_lane.lef --blocks build/lane/final.gds \
  --allow-empty "fakeram7_64x256|fakeregfile_64x64" --out build/$(1)/final.gds,build/$(1)/gds.log)

ECO_BASE = build/top/synth/prf_top.v build/top/final.odb build/top/final.v build/top/scan/chains.txt \
  $(foreach corner,$(VIEW_CORNERS),build/top/final_$(corner).spef)

# ECO 1's patch is a gate netlist that eco/eco1/arb_gates.py writes for the
# routed base, with its cut: the base's arbitration is fed the ports that
# still contend under the new order (runs/eco.rst, E5)
.PHONY: gates-eco1

gates-eco1: final-top
	mkdir -p build/eco1/gates
	$(STAMP) build/eco1/stamps/gates build/top/final.v eco/eco1/arb_gates.py flow/eco_netlist.py -- \
	  '$(call logged,python3 eco/eco1/arb_gates.py --base build/top/final.v --liberty $(ECO_LIBERTY) \
	    --netlist build/eco1/gates/prf_eco1_arb.v --cut build/eco1/gates/cut.txt,build/eco1/gates/gates.log)'

patch-eco1: synth-eco1 final-top gates-eco1
	$(STAMP) build/eco1/stamps/patch build/eco1/synth/prf_top.v build/eco1/gates/prf_eco1_arb.v build/eco1/gates/cut.txt \
	  $(ECO_BASE) flow/eco_gates.py flow/eco_netlist.py $(REGISTER_PROOF_SCRIPT) -- \
	  '$(call logged,python3 flow/eco_gates.py --base build/top/final.v --gates build/eco1/gates/prf_eco1_arb.v \
	    --cut build/eco1/gates/cut.txt --eco build/eco1/synth/prf_top.v --liberty $(ECO_LIBERTY) \
	    --proof-liberty $(ECO_PROOF_LIBERTY) --prove "$(REGISTER_PROOF)" --threads 4 --prefix eco1 \
	    --out build/eco1/patch.txt,build/eco1/patch.log)'

# ECO 2's patch is its own gate module (eco/eco2/floor.sv), synthesized
# alone, cut into the base where eco/eco2/cut.txt says and proved as above
eco_gates_patch = $(call logged,python3 flow/eco_gates.py --base build/top/final.v --gates build/$(1)/gates/$(2).v \
  --cut eco/$(1)/cut.txt --eco build/$(1)/synth/prf_top.v --liberty $(ECO_LIBERTY) --proof-liberty $(ECO_PROOF_LIBERTY) \
  --prove "$(REGISTER_PROOF)" --threads 4 --prefix $(1) --out build/$(1)/patch.txt,build/$(1)/patch.log)

.PHONY: gates-eco2

gates-eco2:
	mkdir -p build/eco2/gates
	$(STAMP) build/eco2/stamps/gates eco/eco2/floor.sv $(GATE_SYNTHESIS_SCRIPT) flow/common/kit.tcl -- \
	  '$(call logged,$(GATE_SYNTHESIS) prf_eco2_floor build/eco2/gates eco/eco2/floor.sv,build/eco2/gates/gates.log)'

patch-eco2: synth-eco2 final-top gates-eco2
	$(STAMP) build/eco2/stamps/patch build/eco2/synth/prf_top.v build/eco2/gates/prf_eco2_floor.v eco/eco2/cut.txt \
	  $(ECO_BASE) flow/eco_gates.py flow/eco_netlist.py $(REGISTER_PROOF_SCRIPT) -- '$(call eco_gates_patch,eco2,prf_eco2_floor)'

final-eco1: patch-eco1
	$(STAMP) build/eco1/stamps/final build/eco1/patch.txt $(ECO_BASE) $(FLOW_COMMON) flow/top/eco.tcl \
	  flow/top.cfg.tcl constraints/prf_top.func.sdc build/views build/abstract -- '$(call eco_layout,eco1)'

final-eco2: patch-eco2
	$(STAMP) build/eco2/stamps/final build/eco2/patch.txt $(ECO_BASE) $(FLOW_COMMON) flow/top/eco.tcl \
	  flow/top.cfg.tcl constraints/prf_top.func.sdc build/views build/abstract -- '$(call eco_layout,eco2)'

gds-eco1: final-eco1 gds-lane
	$(STAMP) build/eco1/stamps/gds build/eco1/final.def build/lane/final.gds flow/merge_gds.py -- '$(call eco_gds,eco1)'

gds-eco2: final-eco2 gds-lane
	$(STAMP) build/eco2/stamps/gds build/eco2/final.def build/lane/final.gds flow/merge_gds.py -- '$(call eco_gds,eco2)'

eq-layout-eco1 eq-layout-eco2: eq-layout-eco%: final-eco%
	$(call eco_layout_proof,eco$*)

# The proof must find the routed base unequal to the ECO 1 netlist, and must
# not pass it against the ECO 2 netlist, whose new registers have no partner
eq-layout-fails: final-top synth-eco1 synth-eco2
	! $(REGISTER_PROOF) --golden build/eco1/synth/prf_top.v --candidate build/top/final.v \
	  --liberty $(ECO_PROOF_LIBERTY) --threads 4 --work build/eco1/base_proof > build/eco1/base_proof.log 2>&1
	grep -E '^register proof: ([1-9][0-9]* registers|0 registers and [1-9][0-9]* ports)' build/eco1/base_proof.log
	! $(REGISTER_PROOF) --golden build/eco2/synth/prf_top.v --candidate build/top/final.v \
	  --liberty $(ECO_PROOF_LIBERTY) --threads 4 --work build/eco2/base_proof > build/eco2/base_proof.log 2>&1
	grep -E '^register proof: (([1-9][0-9]* registers|0 registers and [1-9][0-9]* ports)|no answer)' build/eco2/base_proof.log

# Hand-off: netlist, SPEF by corner, GDS and the lengthened scan chains
eco1 eco2: eco%: gds-eco%
	ls -l $(foreach corner,$(VIEW_CORNERS),build/$@/final_$(corner).spef) build/$@/final.v build/$@/final.gds \
	  build/$@/scan/chains.txt

# Own checks of each ECO revision, as of the base: scan shift through every
# chain with the lengthened one, the four-state run of the patched RTL and of
# its synthesized netlist, flat timing with the four lanes in both modes at
# SS and FF, and the level targets. Each group runs even when one fails.
.PHONY: own-checks-eco1 own-checks-eco2

own-checks-eco1 own-checks-eco2: own-checks-eco%:
	$(MAKE) --no-print-directory -k own-scan-eco$* own-four-state-eco$* own-flat-eco$* own-targets-eco$*

own-scan-eco%:
	python3 scripts/scan_shift.py --level top --stage final --netlist build/eco$*/final.v \
	  --chains build/eco$*/scan/chains.txt --out build/own/eco$*/scan

own-four-state-eco%:
	python3 scripts/four_state.py --rtl-dir build/eco$*/src/rtl --out build/own/eco$*/four_state
	python3 scripts/four_state.py --netlist --top-netlist build/eco$*/synth/prf_top.v --out build/own/eco$*/four_state_netlist

own-flat-eco%:
	mkdir -p build/own/eco$*/flat
	failures=0; \
	for run in $(FLAT_RUNS); do \
	  log=build/own/eco$*/flat/$$run.log; \
	  MODE=$${run%_*} CORNER=$${run#*_} STAGE=final TOP_NETLIST=build/eco$*/final.v \
	    TOP_SPEF=build/eco$*/final_$${run#*_}.spef OUT=build/own/eco$*/flat \
	    $(FLAT_TIMING) > $$log 2>&1 || failures=$$((failures + 1)); \
	  grep -h '^flat_timing' $$log || tail -n 20 $$log; \
	done; \
	test $$failures -eq 0

own-targets-eco%:
	python3 scripts/level_targets.py --level top --stage final --def build/eco$*/final.def \
	  --clock build/own/eco$*/flat/clock_final_SS.txt --clock build/own/eco$*/flat/clock_final_FF.txt \
	  --out build/own/eco$*/targets

# Whole sign-off of each ECO revision, after its routed proof
signoff-eco1 signoff-eco2: signoff-eco%: gds-eco% eq-layout-eco%
	$(call whole_signoff,prf_top_eco$*)

# The gate patch's proof must fail on a wrong gate module: ECO 2's floor at
# 41 instead of 40, and ECO 1 with its first order gate an AND in place of a
# NOR (port 0's count at 2 no longer ignores the reversed order)
.PHONY: eco-gates-fails

eco-gates-fails: synth-eco2 final-top synth-eco1 gates-eco1
	mkdir -p build/eco2/gates_wrong build/eco2/wrong
	sed 's/CAP_FLOOR = 40/CAP_FLOOR = 41/' eco/eco2/floor.sv > build/eco2/gates_wrong/floor_41.sv
	$(GATE_SYNTHESIS) prf_eco2_floor build/eco2/gates_wrong build/eco2/gates_wrong/floor_41.sv > build/eco2/gates_wrong/gates.log 2>&1
	! python3 flow/eco_gates.py --base build/top/final.v --gates build/eco2/gates_wrong/prf_eco2_floor.v \
	  --cut eco/eco2/cut.txt --eco build/eco2/synth/prf_top.v --liberty $(ECO_LIBERTY) --proof-liberty $(ECO_PROOF_LIBERTY) \
	  --prove "$(REGISTER_PROOF)" --threads 4 --prefix eco2 --out build/eco2/wrong/patch.txt > build/eco2/wrong/patch.log 2>&1
	grep -E '^eco_gates: proof: [1-9][0-9]* registers' build/eco2/wrong/patch.log
	test ! -e build/eco2/wrong/patch.txt
	mkdir -p build/eco1/wrong
	sed '0,/NOR2x2_ASAP7_75t_R/s//AND2x2_ASAP7_75t_R/' build/eco1/gates/prf_eco1_arb.v > build/eco1/wrong/prf_eco1_arb.v
	! python3 flow/eco_gates.py --base build/top/final.v --gates build/eco1/wrong/prf_eco1_arb.v \
	  --cut build/eco1/gates/cut.txt --eco build/eco1/synth/prf_top.v --liberty $(ECO_LIBERTY) --proof-liberty $(ECO_PROOF_LIBERTY) \
	  --prove "$(REGISTER_PROOF)" --threads 4 --prefix eco1 --out build/eco1/wrong/patch.txt > build/eco1/wrong/patch.log 2>&1
	grep -E '^eco_gates: proof: [1-9][0-9]* registers' build/eco1/wrong/patch.log
	test ! -e build/eco1/wrong/patch.txt

# Layout pictures of each ECO revision from its routed DEF: the whole top and
# the patch's region, with the added, resized and moved cells marked
.PHONY: picture-eco1 picture-eco2

ECO_PICTURE_LEFS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(KIT_CELL_LEFS) $(KIT_DIR)/lef/fakeram7_64x256.lef \
  build/abstract/prf_lane.lef

picture-eco1 picture-eco2: picture-eco%: final-eco%
	$(STAMP) build/eco$*/stamps/picture build/eco$*/final.def build/eco$*/final/changes.txt build/eco$*/patch.txt \
	  flow/eco_picture.py $(ECO_PICTURE_LEFS) -- \
	  '$(call logged,python3 flow/eco_picture.py --eco eco$* --def build/eco$*/final.def \
	    --changes build/eco$*/final/changes.txt --patch build/eco$*/patch.txt --lef $(ECO_PICTURE_LEFS) \
	    --out-whole build/eco$*/final.png --out-zoom build/eco$*/final_zoom.png,build/eco$*/picture.log)'
	cat build/eco$*/picture.log

# ECO layout: each ECO as a script on the routed base top database, and its hand-off

.PHONY: patch-eco1 patch-eco2 final-eco1 final-eco2 gds-eco1 gds-eco2 eco1 eco2

# Liberty for the patch's simulation, one threshold voltage: the functions
# are the same in every flavour
ECO_LIBERTY = $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $(foreach group,INVBUF_RVT_SS_nldm_220122 AO_RVT_SS_nldm_211120 OA_RVT_SS_nldm_211120 SIMPLE_RVT_SS_nldm_211120,$(KIT_LIB_DIR)/asap7sc7p5t_$(group).lib.gz)

# Patch: the changed cones of the ECO netlist against the base netlist and
# the routed base database
eco_patch = $(call logged,python3 flow/eco_diff.py --base build/top/synth/prf_top.v --eco build/$(1)/synth/prf_top.v \
  --layout build/top/final.v --liberty $(ECO_LIBERTY) --prefix $(1) --out build/$(1)/patch.txt,build/$(1)/patch.log)

# Layout ECO on the routed base, to the final database, DEF, netlist and SPEF
eco_layout = $(call logged,ECO=$(1) SPEF_CORNERS="$(VIEW_CORNERS)" $(REPAIR_CORNERS) LEVEL=top $(LAYOUT) flow/top/eco.tcl,build/$(1)/final.log)

# GDS with the lanes' own routed GDS, as for the base
eco_gds = $(call logged,$(MERGE_GDS) --def build/$(1)/final.def --top prf_top \
  --lef $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(KIT_CELL_LEFS) $(KIT_DIR)/lef/fakeram7_64x256.lef \
  build/abstract/prf_lane.lef --blocks build/lane/final.gds \
  --allow-empty "fakeram7_64x256|fakeregfile_64x64" --out build/$(1)/final.gds,build/$(1)/gds.log)

ECO_BASE = build/top/synth/prf_top.v build/top/final.odb build/top/final.v build/top/scan/chains.txt \
  $(foreach corner,$(VIEW_CORNERS),build/top/final_$(corner).spef)

patch-eco1: synth-eco1 final-top
	$(STAMP) build/eco1/stamps/patch build/eco1/synth/prf_top.v $(ECO_BASE) flow/eco_diff.py -- '$(call eco_patch,eco1)'

patch-eco2: synth-eco2 final-top
	$(STAMP) build/eco2/stamps/patch build/eco2/synth/prf_top.v $(ECO_BASE) flow/eco_diff.py -- '$(call eco_patch,eco2)'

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

# Hand-off: netlist, SPEF by corner, GDS and the lengthened scan chains
eco1 eco2: eco%: gds-eco%
	ls -l $(foreach corner,$(VIEW_CORNERS),build/$@/final_$(corner).spef) build/$@/final.v build/$@/final.gds \
	  build/$@/scan/chains.txt

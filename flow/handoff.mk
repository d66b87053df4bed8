# Hand-off for chip integration: for the lane and each top revision, GDS,
# LEF, Liberty by corner, netlist, SPEF by corner, SDC by mode and the routed
# database, with the scan chains' order, under build/handoff

HANDOFF := build/handoff
MODES := func shift

.PHONY: handoff handoff-lane handoff-base handoff-eco1 handoff-eco2

handoff: handoff-lane handoff-base handoff-eco1 handoff-eco2
	find $(HANDOFF) -mindepth 2 -type f | sort

# Copies a level's routed files and constraints: $(1) source folder, $(2) target, $(3) design
handoff_copy = mkdir -p $(2) && cp $(1)/final.gds $(2)/$(3).gds && cp $(1)/final.v $(2)/$(3).v && \
  cp $(1)/final.odb $(2)/$(3).odb && cp $(1)/scan/chains.txt $(2)/chains.txt && \
  $(foreach corner,$(VIEW_CORNERS),cp $(1)/final_$(corner).spef $(2)/$(3)_$(corner).spef && ) \
  $(foreach mode,$(MODES),cp constraints/$(3).$(mode).sdc $(2)/$(3).$(mode).sdc && ) true

# Views of a top revision, one corner a session: $(1) source folder, $(2) target
top_views = $(foreach corner,$(VIEW_CORNERS),$(call logged,SOURCE_DIR=$(1) ABSTRACT_DIR=$(2) CORNER=$(corner) LEVEL=top \
  $(LAYOUT) flow/common/abstract.tcl,$(2)/abstract.$(corner).log) && ) true

handoff-lane: abstract-lane gds-lane
	$(STAMP) build/stamps/handoff-lane build/lane/final.gds build/lane/final.odb build/lane/scan/chains.txt build/abstract \
	  $(foreach mode,$(MODES),constraints/prf_lane.$(mode).sdc) -- \
	  '$(call handoff_copy,build/lane,$(HANDOFF)/lane,prf_lane) && cp build/abstract/prf_lane.lef \
	    $(foreach corner,$(VIEW_CORNERS),build/abstract/prf_lane_$(corner).lib) $(HANDOFF)/lane/'

handoff-base: gds-top
	mkdir -p $(HANDOFF)/base
	$(STAMP) build/stamps/handoff-base build/top/final.gds build/top/final.odb build/top/scan/chains.txt flow/common/abstract.tcl \
	  $(foreach mode,$(MODES),constraints/prf_top.$(mode).sdc) -- \
	  '$(call handoff_copy,build/top,$(HANDOFF)/base,prf_top) && $(call top_views,build/top,$(HANDOFF)/base)'

handoff-eco1 handoff-eco2: handoff-eco%: gds-eco%
	mkdir -p $(HANDOFF)/eco$*
	$(STAMP) build/stamps/handoff-eco$* build/eco$*/final.gds build/eco$*/final.odb build/eco$*/scan/chains.txt flow/common/abstract.tcl \
	  $(foreach mode,$(MODES),constraints/prf_top.$(mode).sdc) -- \
	  '$(call handoff_copy,build/eco$*,$(HANDOFF)/eco$*,prf_top) && $(call top_views,build/eco$*,$(HANDOFF)/eco$*)'

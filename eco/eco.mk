# ECO sources: the frozen tree copied and patched, synthesis and equivalence of each ECO revision

.PHONY: eco-src-eco1 eco-src-eco2 synth-eco1 synth-eco2 eq-top eq-eco1 eq-eco2 eq-fails

# What the bench needs from the frozen tree
ECO_TREE := rtl tb model

# Patches of each revision, applied in this order. A listed patch that is
# missing stops the build.
ECO1_PATCHES := eco/eco1/rtl.patch eco/eco1/bench.patch
ECO2_PATCHES := eco/eco2/rtl.patch eco/eco2/bench.patch

# The frozen sources under a revision's copy, in the base synthesis order
eco_rtl = $(patsubst rtl/%,build/$(1)/src/rtl/%,$(sort $(wildcard rtl/*.sv)))

# The copy is made afresh every time, so each patch meets the frozen text
# and none of it may be fuzzy
eco_source = rm -rf build/$(1)/src && mkdir -p build/$(1)/src && cp -R $(ECO_TREE) build/$(1)/src/ && \
  for patch in $(2); do patch -p1 -F0 --batch --no-backup-if-mismatch -d build/$(1)/src < $$patch || exit 1; done

# Same script, settings, views and lane abstract as the base top
eco_synthesis = $(call logged,$(SYNTHESIS) top build/$(1)/synth $(call eco_rtl,$(1)),build/$(1)/synth/synth.log)

# Sources

eco-src-eco1:
	$(STAMP) build/stamps/eco1-src $(ECO_TREE) $(ECO1_PATCHES) -- '$(call eco_source,eco1,$(ECO1_PATCHES))'

eco-src-eco2:
	$(STAMP) build/stamps/eco2-src $(ECO_TREE) $(ECO2_PATCHES) -- '$(call eco_source,eco2,$(ECO2_PATCHES))'

# Synthesis

synth-eco1: eco-src-eco1 views abstract-lane
	mkdir -p build/eco1/synth
	$(STAMP) build/stamps/eco1-synth build/eco1/src/rtl tools/synth.tcl flow/common/kit.tcl flow/top.cfg.tcl \
	  constraints/prf_top.func.sdc build/views build/abstract -- '$(call eco_synthesis,eco1)'

synth-eco2: eco-src-eco2 views abstract-lane
	mkdir -p build/eco2/synth
	$(STAMP) build/stamps/eco2-synth build/eco2/src/rtl tools/synth.tcl flow/common/kit.tcl flow/top.cfg.tcl \
	  constraints/prf_top.func.sdc build/views build/abstract -- '$(call eco_synthesis,eco2)'

# Equivalence of each synthesized top with its own RTL

eq-top: synth-top
	$(EQUIVALENCE) top --threads 4

eq-eco1: synth-eco1
	$(EQUIVALENCE) top --threads 4 --rtl $(call eco_rtl,eco1) --netlist build/eco1/synth/prf_top.v \
	  --hints build/eco1/synth/stages --work build/eco1/equivalence

eq-eco2: synth-eco2
	$(EQUIVALENCE) top --threads 4 --rtl $(call eco_rtl,eco2) --netlist build/eco2/synth/prf_top.v \
	  --hints build/eco2/synth/stages --work build/eco2/equivalence

# The check must find the base netlist unequal to the RTL of each ECO, with
# a proof of the difference and not for want of an answer
eco_base_netlist = ! $(EQUIVALENCE) top --threads 4 --rtl $(call eco_rtl,$(1)) --netlist build/top/synth/prf_top.v \
  --hints build/top/synth/stages --work build/$(1)/equivalence/base_netlist > build/$(1)/equivalence/base_netlist.log 2>&1
eco_refuted = grep '^equivalence of prf_top: NOT-EQUIVALENT, exit 1$$' build/$(1)/equivalence/base_netlist.log

eq-fails: synth-top eco-src-eco1 eco-src-eco2
	mkdir -p build/eco1/equivalence build/eco2/equivalence
	$(call eco_base_netlist,eco1)
	$(call eco_refuted,eco1)
	$(call eco_base_netlist,eco2)
	$(call eco_refuted,eco2)

# The first target above must not become the default goal of the Makefile
.DEFAULT_GOAL :=

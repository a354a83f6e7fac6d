# Boundary timing of a new tile against the tile of release 1.0.1 in the frozen top of release 1.1

.PHONY: boundary-compare boundary-compare-bad boundary-slacks

BOUNDARY := $(BUILD)/boundary
BOUNDARY_BAD_DIR := $(BUILD)/boundary_bad

# Views compared: the functional Liberty of each folder, which the top's
# sign-off reads in both modes, and the hand-off's shift Liberty
BOUNDARY_OLD ?= $(BUILD)/eps_tile/views
BOUNDARY_NEW ?= $(BUILD)/eps_tile_1_2/views
BOUNDARY_OLD_SHIFT ?= $(HANDOFF)/eps_tile
BOUNDARY_NEW_SHIFT ?= $(BUILD)/handoff_1_2/eps_tile
BOUNDARY_SHARE ?= 0.4

# The top as signed off: release 1.1's netlist and extraction, with the tile
# views that its sign-off configuration names
BOUNDARY_SIGNOFF := $(BUILD)/signoff/eps_top_ring_eco
BOUNDARY_SIGNED_VIEWS := $(BUILD)/eps_tile/views
BOUNDARY_SLACKS := $(BOUNDARY)/top_pin_slacks.txt
BOUNDARY_SESSIONS := func_SS func_FF shift_SS shift_FF

BOUNDARY_COMPARE = python3 scripts/boundary_compare.py

boundary-slacks: $(BOUNDARY_SLACKS)

# One session a mode and corner
# The LEFs go in too, since the SDC's search for the mean clock arrival
# leaves out the clock pins of blocks only where it can see the masters.
boundary_mode = $(firstword $(subst _, ,$(1)))
boundary_corner = $(lastword $(subst _, ,$(1)))

$(BOUNDARY)/slacks/%.txt: $(BOUNDARY_SIGNOFF)/layout/final.v $(BOUNDARY_SIGNOFF)/parasitics/SS.spef \
    $(BOUNDARY_SIGNOFF)/parasitics/FF.spef $(BOUNDARY_SIGNED_VIEWS)/eps_tile.lef $(BOUNDARY_SIGNED_VIEWS)/eps_tile_SS.lib \
    $(BOUNDARY_SIGNED_VIEWS)/eps_tile_FF.lib $(TOP_SDC) $(TOP_SHIFT_SDC) scripts/boundary_slacks.tcl
	@mkdir -p $(@D)
	@echo "top pin slacks: $*"
	@BOUNDARY_MODE=$(call boundary_mode,$*) BOUNDARY_CORNER=$(call boundary_corner,$*) \
	  BOUNDARY_TOP=eps_top BOUNDARY_BLOCK=eps_tile BOUNDARY_INSTANCES=8 \
	  BOUNDARY_LEFS="$(TECH_LEF) $(SC_LEF) $(SRAM_LEFS) $(BOUNDARY_SIGNED_VIEWS)/eps_tile.lef" \
	  BOUNDARY_LIBS="$(LIB_FILES_$(call boundary_corner,$*)) $(SRAM_LIBS) $(BOUNDARY_SIGNED_VIEWS)/eps_tile_$(call boundary_corner,$*).lib" \
	  BOUNDARY_NETLIST=$(BOUNDARY_SIGNOFF)/layout/final.v BOUNDARY_SPEF=$(BOUNDARY_SIGNOFF)/parasitics/$(call boundary_corner,$*).spef \
	  BOUNDARY_SDC=$(if $(filter func,$(call boundary_mode,$*)),$(TOP_SDC),$(TOP_SHIFT_SDC)) \
	  BOUNDARY_GATES='$(CLOCK_GATE_CELLS)' BOUNDARY_OUT=$@.next \
	  openroad -no_init -no_splash -threads 1 -exit scripts/boundary_slacks.tcl > $(@D)/$*.log 2>&1 \
	  || { grep -v '^Warning' $(@D)/$*.log | tail -20; rm -f $@.next; exit 1; }
	@mv $@.next $@

$(BOUNDARY_SLACKS): $(foreach session,$(BOUNDARY_SESSIONS),$(BOUNDARY)/slacks/$(session).txt)
	@{ echo "# Worst slack in ps of the top's paths through each tile pin, over the eight instances:"; \
	  echo "# pin MODE CORNER PIN DIRECTION SETUP INSTANCE HOLD INSTANCE"; cat $^; } > $@
	@grep '^session' $@

# $(call boundary_run,OLD,NEW,OLD_SHIFT,NEW_SHIFT,WORK)
boundary_run = $(BOUNDARY_COMPARE) compare --old $(1) --new $(2) --old-shift $(3) --new-shift $(4) \
  --slacks $(BOUNDARY_SLACKS) --share $(BOUNDARY_SHARE) --work $(5)

# The shift views come from the hand-off of each tile, which make builds
# first (make handoff-tile and handoff-tile-1-2).
boundary-compare: $(BOUNDARY_SLACKS)
	@$(call boundary_run,$(BOUNDARY_OLD),$(BOUNDARY_NEW),$(BOUNDARY_OLD_SHIFT),$(BOUNDARY_NEW_SHIFT),$(BOUNDARY)/compare)

# Planted faults in copies of the old views, each of which must fail on
# exactly its own arcs: arcs moved past their allowance (and others moved
# within it, which must pass), an arc and a pin taken out, and a view cut short
BOUNDARY_CASES := tests/cases/boundary_planted.txt

boundary-compare-bad: $(BOUNDARY_SLACKS)
	@rm -rf $(BOUNDARY_BAD_DIR) && mkdir -p $(BOUNDARY_BAD_DIR)
	@$(BOUNDARY_COMPARE) plant --old $(BOUNDARY_OLD) --old-shift $(BOUNDARY_OLD_SHIFT) --slacks $(BOUNDARY_SLACKS) \
	  --share $(BOUNDARY_SHARE) --case $(BOUNDARY_CASES) --out $(BOUNDARY_BAD_DIR)/planted
	@cases=$$(awk '!/^#/ && NF {print $$1}' $(BOUNDARY_CASES) | sort -u); [ -n "$$cases" ] || exit 1; \
	for case in $$cases; do \
	  folder=$(BOUNDARY_BAD_DIR)/planted/$$case; \
	  if $(call boundary_run,$(BOUNDARY_OLD),$$folder/views,$(BOUNDARY_OLD_SHIFT),$$folder/shift,$$folder/compare) \
	      > $$folder/compare.log 2>&1; then \
	    cat $$folder/compare.log; echo "the boundary comparison passed the $$case views"; exit 1; fi; \
	  diff $$folder/expected.txt $$folder/compare/failures.txt \
	    || { echo "the $$case views did not fail on exactly their planted arcs"; exit 1; }; \
	  sed 's/^/  /' $$folder/compare/failures.txt; \
	  echo "the boundary comparison failed the $$case views on exactly their planted arcs, as it must"; done

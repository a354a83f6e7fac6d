# Hold inside the tile at FF, flat against alone, and the scan paths' hold buffers

.PHONY: hold-compare hold-compare-bad hold-inputs scan-hold-count scan-hold-count-bad

# The tile measured and its sign-off. Until the 1.2 tile exists,
# HOLD_TILE=build/eps_tile takes release 1.0.1's.
HOLD_TILE ?= $(or $(TILE12),$(BUILD)/eps_tile_1_2)
HOLD_TILE_CONFIG ?= $(notdir $(HOLD_TILE))
HOLD_TILE_SIGNOFF = $(BUILD)/signoff/$(HOLD_TILE_CONFIG)
HOLD_TOP_SIGNOFF ?= $(BUILD)/signoff/eps_top_ring_eco
HOLD_COMPARE ?= $(BUILD)/hold_compare
HOLD_TIMER ?= sta -no_splash -exit
HOLD_MODES := func shift
HOLD_TILES := 8

# Libraries at FF, every flavour sign-off reads
# The kit's clock gates carry a condition on their clock arc that OpenSTA
# takes as false once scan_en is held at 1, so the clock would stop at every
# gate in shift mode. Sign-off's copies drop that condition and are taken
# wherever sign-off wrote one, on both sides alike.
HOLD_KIT_LIBS = $(foreach vt,LVT SLVT RVT,\
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz) $(SRAM_LIBS)
HOLD_LIBS = $(foreach lib,$(HOLD_KIT_LIBS),$(firstword $(wildcard $(HOLD_TILE_SIGNOFF)/liberty$(lib)) $(lib)))

# Inputs, all from sign-off: final netlists, extraction at FF, and the
# tile's mode constraints as sign-off wrote them (in ns)
HOLD_BLOCK_NETLIST = $(HOLD_TILE_SIGNOFF)/layout/final.v
HOLD_BLOCK_SPEF = $(HOLD_TILE_SIGNOFF)/parasitics/FF.spef
HOLD_TOP_NETLIST = $(HOLD_TOP_SIGNOFF)/layout/final.v
HOLD_TOP_SPEF = $(HOLD_TOP_SIGNOFF)/parasitics/FF.spef
hold_block_sdc = $(HOLD_TILE_SIGNOFF)/timing/$(1)/FF/effective.sdc
hold_top_sdc = $(if $(filter shift,$(1)),$(TOP_SHIFT_SDC),$(TOP_SDC))
HOLD_INPUTS = $(HOLD_BLOCK_NETLIST) $(HOLD_BLOCK_SPEF) $(HOLD_TOP_NETLIST) $(HOLD_TOP_SPEF) \
  $(foreach mode,$(HOLD_MODES),$(call hold_block_sdc,$(mode)) $(call hold_top_sdc,$(mode))) \
  $(filter-out $(LIB_DIR)/%,$(HOLD_LIBS))

HOLD_ENV = HOLD_BLOCK=eps_tile HOLD_TOP=eps_top HOLD_CORNER=FF HOLD_LIBS="$(HOLD_LIBS)" \
  HOLD_BLOCK_NETLIST=$(HOLD_BLOCK_NETLIST) HOLD_BLOCK_SPEF=$(HOLD_BLOCK_SPEF) \
  HOLD_TOP_NETLIST=$(HOLD_TOP_NETLIST) HOLD_TOP_SPEF=$(HOLD_TOP_SPEF)

# A repaired endpoint sits at the repair margin alone and must stay at or
# above zero flat. The join lists what margin the drops call for, with half
# a picosecond for the gap between sign-off's timer and the flow's.
HOLD_JOIN = python3 scripts/hold_compare.py --margin $(TILE_HOLD_MARGIN) --timer-difference 0.5

hold-inputs:
	@missing=""; for file in $(HOLD_INPUTS); do [ -s $$file ] || missing="$$missing $$file"; done; \
	  [ -z "$$missing" ] || { echo "hold compare: missing inputs:$$missing"; exit 1; }
	@[ ! $(HOLD_TILE)/final.def -nt $(HOLD_BLOCK_NETLIST) ] \
	  || { echo "hold compare: $(HOLD_BLOCK_NETLIST) is older than $(HOLD_TILE)/final.def"; exit 1; }

# One timer session per side and mode, four at a time
# $(call hold_session,SIDE) in a rule whose stem is the mode
define hold_session
	@mkdir -p $(HOLD_COMPARE)
	@rm -f $(HOLD_COMPARE)/$(1)_$*.tsv
	@$(HOLD_ENV) HOLD_SIDE=$(1) HOLD_MODE=$* HOLD_OUT=$(HOLD_COMPARE)/$(1)_$*.tsv \
	  HOLD_BLOCK_SDC=$(call hold_block_sdc,$*) HOLD_TOP_SDC=$(call hold_top_sdc,$*) \
	  $(HOLD_TIMER) scripts/hold_flat_vs_alone.tcl > $(HOLD_COMPARE)/$(1)_$*.log 2>&1 \
	  || { grep -v '^Warning' $(HOLD_COMPARE)/$(1)_$*.log | tail -20; exit 1; }
	@tail -1 $(HOLD_COMPARE)/$(1)_$*.log
endef

hold-timing-alone-%: hold-inputs
	$(call hold_session,alone)

hold-timing-flat-%: hold-inputs
	$(call hold_session,flat)

hold-compare:
	@$(MAKE) --no-print-directory -j$(THREADS) \
	  $(foreach mode,$(HOLD_MODES),hold-timing-alone-$(mode) hold-timing-flat-$(mode))
	@$(HOLD_JOIN) --tiles $(HOLD_TILES) $(foreach mode,$(HOLD_MODES),--pair $(mode) $(HOLD_COMPARE)/alone_$(mode).tsv \
	  $(HOLD_COMPARE)/flat_$(mode).tsv) --summary $(HOLD_COMPARE)/summary.txt \
	  --table $(HOLD_COMPARE)/endpoints.tsv

# Planted tables: a tile of the flat side lacks one endpoint of the tile
# alone, and another holds a slack that is no number. Each join must fail
# and say why.
HOLD_BAD_CASES := missing:'endpoints missing in flat timing' unparsed:'cannot parse'

hold-compare-bad:
	@mkdir -p $(HOLD_COMPARE)/bad
	@for case in $(HOLD_BAD_CASES); do name=$${case%%:*}; reason=$${case#*:}; \
	  if $(HOLD_JOIN) --tiles 2 --pair func tests/cases/hold_compare_alone.tsv \
	      tests/cases/hold_compare_flat_$$name.tsv --summary $(HOLD_COMPARE)/bad/$$name.txt \
	      --table $(HOLD_COMPARE)/bad/$$name.tsv > $(HOLD_COMPARE)/bad/$$name.log 2>&1; then \
	    cat $(HOLD_COMPARE)/bad/$$name.log; echo "hold compare joined the planted $$name table"; exit 1; fi; \
	  cat $(HOLD_COMPARE)/bad/$$name.log; \
	  grep -q "$$reason" $(HOLD_COMPARE)/bad/$$name.log \
	    || { echo "hold compare failed the planted $$name table for another reason"; exit 1; }; done
	@echo "hold compare failed both planted tables, as it must"

# Scan paths
# Every QN to the next SI of the tile's chains, timed with zero wire, zero
# buffer and zero skew against the hold uncertainty, with the buffers each
# would need and those the final tile carries. Power comes from sign-off and,
# where it was run, from the bench's sustained window. That table must be of
# the same tile (HOLD_WINDOW_POWER= leaves it out), since a cell without
# power fails the count.
HOLD_WINDOW_POWER ?= $(BUILD)/signoff_baseline/power/instances.tsv
HOLD_BUFFERS := BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L \
  HB4xp67_ASAP7_75t_L
SCAN_HOLD = python3 scripts/scan_hold_count.py --netlist $(HOLD_BLOCK_NETLIST) --spef $(HOLD_BLOCK_SPEF) \
  --sdc $(call hold_block_sdc,shift) --libs "$(HOLD_LIBS)" --timer "$(HOLD_TIMER)" \
  --margin $(TILE_HOLD_MARGIN) $(addprefix --buffer ,$(HOLD_BUFFERS))

scan-hold-count:
	@mkdir -p $(HOLD_COMPARE)
	@$(SCAN_HOLD) --chains $(HOLD_TILE)/scan_chains.txt \
	  --power sign-off $(HOLD_TILE_SIGNOFF)/power/instances.tsv \
	  $(if $(wildcard $(HOLD_WINDOW_POWER)),--power "sustained window" $(HOLD_WINDOW_POWER)) \
	  --work $(HOLD_COMPARE)/scan --summary $(HOLD_COMPARE)/scan_hold.txt \
	  --table $(HOLD_COMPARE)/scan_paths.tsv

# A chain file that names a flip-flop the netlist lacks must fail.
scan-hold-count-bad:
	@mkdir -p $(HOLD_COMPARE)/bad
	@if $(SCAN_HOLD) --chains tests/cases/hold_compare_chains.txt --work $(HOLD_COMPARE)/bad/scan \
	    --summary $(HOLD_COMPARE)/bad/scan_hold.txt --table $(HOLD_COMPARE)/bad/scan_paths.tsv \
	    > $(HOLD_COMPARE)/bad/scan.log 2>&1; then \
	  cat $(HOLD_COMPARE)/bad/scan.log; echo "scan hold count passed a chain through a missing flip-flop"; exit 1; fi
	@cat $(HOLD_COMPARE)/bad/scan.log
	@grep -q 'is not in the netlist' $(HOLD_COMPARE)/bad/scan.log \
	  || { echo "scan hold count failed the planted chains for another reason"; exit 1; }
	@echo "scan hold count failed the planted chains, as it must"

# Release 2.2: hand-off views of the derivative's top and their read-back

.PHONY: g2x4-handoff g2x4-handoff-readback g2x4-handoff-bad g2x4-handoff-readback-bad

# The grade's hand-off rules, run in the derivative's make on its routed top,
# with constraints by corner as in releases 2.0 and 2.1
G2X4_HANDOFF := $(BUILD)/handoff_2_2
G2X4_HANDOFF_SIGNOFF := $(BUILD)/handoff_signoff_2_2

# Tiles in tile order. Column c holds tile 2c and tile 2c + 1, so each x
# stands twice (specification, section Release 2.2).
G2X4_TILE_ORIGINS := 2.16 2.16 58.32 58.32 143.856 143.856 200.016 200.016

G2X4_HANDOFF_VARIABLES = $(GRADE_HANDOFF_VARIABLES) G2X4_HANDOFF_BUILD=1 HANDOFF=$(G2X4_HANDOFF) \
  HANDOFF_SIGNOFF=$(G2X4_HANDOFF_SIGNOFF) HANDOFF_READBACK=$(BUILD)/handoff_readback_2_2 \
  HANDOFF_TOP=$(G2X4_TOP) HANDOFF_TOP_CONFIG=eps_top_1100_2x4 HANDOFF_TOP_LIMITS=signoff/eps_top_1100_2x4.limits.toml \
  HANDOFF_FEED_POINTS=signoff/eps_top_1100_2x4.toml HANDOFF_TILE_ORIGINS="$(G2X4_TILE_ORIGINS)"
G2X4_HANDOFF_MAKE = $(G2X4_MAKE) $(G2X4_HANDOFF_VARIABLES)

# Tile
# The tile's views are release 2.0's hand-off of the same tile, which
# release 2.1 made again byte for byte but for the date line of its SPEF
# files. The tile's rules keep one input hash in the tile's folder, and that
# hash holds the name of the sign-off folder, so each release that ran them
# would rebuild the others' tile views. The derivative copies release 2.0's
# tile views and their sign-off extraction instead, again whenever their
# content changes, and its own makes take the copy as made (make -o).
# Release 2.0's rules run here only when its tile views are missing.
G2X4_TILE_SOURCE := $(GRADE_HANDOFF)/eps_tile
G2X4_TILE_SIGNOFF_SOURCE := $(GRADE_HANDOFF_SIGNOFF)/eps_tile
G2X4_TILE_HANDOFF := $(G2X4_HANDOFF)/eps_tile/MANIFEST.txt
G2X4_HANDOFF_TILE_MADE = -o $(G2X4_TILE_HANDOFF)

ifndef GRADE_BUILD
$(G2X4_TILE_SOURCE)/MANIFEST.txt:
	@$(GRADE_HANDOFF_MAKE) handoff-tile

$(G2X4_TOP)/handoff_tile.hash: FORCE | $(G2X4_TILE_SOURCE)/MANIFEST.txt
	@test -f $(G2X4_TILE_SOURCE)/MANIFEST.txt -a -f $(G2X4_TILE_SIGNOFF_SOURCE)/report.json \
	  || { echo "no tile hand-off of release 2.0: run make grade-handoff first"; exit 1; }
	@made=$$(sed -n 's/^Made from: final.def, SHA-256 \([0-9a-f]*\)$$/\1/p' $(G2X4_TILE_SOURCE)/MANIFEST.txt); \
	  [ "$$made" = "$$(sha256sum < $(GRADE_TILE)/final.def | cut -d' ' -f1)" ] \
	  || { echo "release 2.0's tile hand-off is not made from the tile's final.def: run make grade-handoff"; exit 1; }
	$(call inputs_hash,$(sort $(wildcard $(G2X4_TILE_SOURCE)/eps_tile*)) $(G2X4_TILE_SIGNOFF_SOURCE)/report.json \
	  $(sort $(wildcard $(G2X4_TILE_SIGNOFF_SOURCE)/parasitics/*.spef)),)

$(G2X4_TILE_HANDOFF): $(G2X4_TOP)/handoff_tile.hash
	@echo "eps_tile: release 2.0's hand-off, copied"
	@rm -rf $(@D) $(G2X4_HANDOFF_SIGNOFF)/eps_tile
	@mkdir -p $(@D) $(G2X4_HANDOFF_SIGNOFF)/eps_tile/parasitics
	@cp $(G2X4_TILE_SOURCE)/eps_tile* $(@D)/
	@cp $(G2X4_TILE_SIGNOFF_SOURCE)/report.json $(G2X4_HANDOFF_SIGNOFF)/eps_tile/
	@cp $(G2X4_TILE_SIGNOFF_SOURCE)/parasitics/*.spef $(G2X4_HANDOFF_SIGNOFF)/eps_tile/parasitics/
	@cp $(G2X4_TILE_SOURCE)/MANIFEST.txt $@
endif

# Top
g2x4-handoff: drop-eco-source g2x4-tile-fingerprint $(G2X4_TILE_HANDOFF)
	@$(G2X4_HANDOFF_MAKE) tools-preflight handoff-top

g2x4-handoff-readback: g2x4-handoff
	@$(G2X4_HANDOFF_MAKE) $(G2X4_HANDOFF_TILE_MADE) handoff-readback

# The read-back with its one listed miss (signoff/pending,
# handoff_readback_2_2): the top's FF Liberty, which the layout tool's timer
# writes, asks more hold at desc_data[29] than OpenSTA's flat paths, since
# the two timers give one AO221x1 arc on that path 2.4 ps apart. The target
# passes when the read-back passes outright, or when its one failing row is
# the FF hold of desc_data with one arc over the tolerance, desc_data[29]
# rising, asking at most 2.6 ps more than the flat paths.
.PHONY: g2x4-handoff-readback-listed g2x4-handoff-readback-listed-bad
G2X4_READBACK_LOG := $(BUILD)/handoff_readback_2_2.log
G2X4_READBACK_LISTED = python3 scripts/readback_listed.py --row eps_top func FF desc_data hold \
  --arc 'desc_data[29] rise' --most 2.6

g2x4-handoff-readback-listed: g2x4-handoff
	@$(G2X4_HANDOFF_MAKE) $(G2X4_HANDOFF_TILE_MADE) handoff-readback > $(G2X4_READBACK_LOG) 2>&1; \
	  grep -E '^Hand-off read-back: |^  note: eps_top func FF: | FAIL$$' $(G2X4_READBACK_LOG); \
	  $(G2X4_READBACK_LISTED) $(G2X4_READBACK_LOG) && echo "(signoff/pending, handoff_readback_2_2)"

# Planted logs, each written from the real one by a sed program of the case
# file, must each fail the check.
G2X4_READBACK_LISTED_BAD := $(BUILD)/handoff_readback_2_2_bad

g2x4-handoff-readback-listed-bad:
	@test -f $(G2X4_READBACK_LOG) || { echo "no read-back log: run make g2x4-handoff-readback-listed first"; exit 1; }
	@$(G2X4_READBACK_LISTED) $(G2X4_READBACK_LOG) > /dev/null \
	  || { echo "the real read-back does not pass the check, so the plants would prove nothing"; exit 1; }
	@rm -rf $(G2X4_READBACK_LISTED_BAD) && mkdir -p $(G2X4_READBACK_LISTED_BAD)
	@status=0; cases=0; while IFS=$$'\t' read -r name program; do \
	  case "$$name" in '#'*|'') continue;; esac; cases=$$((cases + 1)); \
	  sed "$$program" $(G2X4_READBACK_LOG) > $(G2X4_READBACK_LISTED_BAD)/$$name.log; \
	  if cmp -s $(G2X4_READBACK_LISTED_BAD)/$$name.log $(G2X4_READBACK_LOG); then \
	    echo "$$name: the plant changed nothing"; status=1; \
	  elif $(G2X4_READBACK_LISTED) $(G2X4_READBACK_LISTED_BAD)/$$name.log > $(G2X4_READBACK_LISTED_BAD)/$$name.check; then \
	    echo "$$name: the check passed a planted log"; status=1; \
	  else echo "$$name: $$(head -1 $(G2X4_READBACK_LISTED_BAD)/$$name.check)"; fi; \
	  done < tests/cases/g2x4_readback_listed_bad.txt; \
	  [ $$cases -gt 0 ] || { echo "no planted case read"; exit 1; }; \
	  [ $$status -eq 0 ] && echo "the listed read-back check failed all $$cases planted logs, as it must"; exit $$status

# Planted faults of the constraints check: the grade's on the tile's views,
# and the same three on the top's
G2X4_HANDOFF_BAD := $(BUILD)/handoff_bad_2_2

g2x4-handoff-bad: g2x4-handoff
	@$(G2X4_HANDOFF_MAKE) $(G2X4_HANDOFF_TILE_MADE) HANDOFF_BAD=$(G2X4_HANDOFF_BAD)/eps_tile handoff-bad
	@$(G2X4_HANDOFF_MAKE) HANDOFF_BAD=$(G2X4_HANDOFF_BAD)/eps_top g2x4-handoff-bad-top

# Planted faults of the read-back as in release 2.0, and then a DAC port
# under the wrong column, which only the lane check may fail. Release 2.1's
# further plant, the top's constraints written with SS and FF loaded
# together, is not made here: on the closure's layout their one reference
# register reads SS within 0.13 ps and FF within 0.4 ps of the sign-off, so
# the 1 ps tolerance cannot see it (on the first pass's layout SS hold was
# 1.3 ps off). Release 2.1's planted case keeps it.
G2X4_HANDOFF_READBACK_BAD := $(BUILD)/handoff_readback_bad_2_2

g2x4-handoff-readback-bad: g2x4-handoff
	@$(G2X4_HANDOFF_MAKE) $(G2X4_HANDOFF_TILE_MADE) HANDOFF_READBACK_BAD=$(G2X4_HANDOFF_READBACK_BAD) \
	  HANDOFF_READBACK_BAD_CASES=tests/cases/g2x4_handoff_readback_bad.expected \
	  handoff-readback-bad
	@$(G2X4_HANDOFF_MAKE) $(G2X4_HANDOFF_TILE_MADE) HANDOFF_READBACK_BAD=$(G2X4_HANDOFF_READBACK_BAD) \
	  g2x4-handoff-lanes-bad

# Rules of the derivative's hand-off make
ifdef G2X4_HANDOFF_BUILD

.PHONY: g2x4-handoff-bad-top g2x4-handoff-lanes-bad

# The DAC ports lie under their columns, not under their tiles' lanes.
READBACK += --lanes-under-columns

g2x4-handoff-bad-top: private override THREADS := $(HANDOFF_THREADS)

g2x4-handoff-bad-top: $(HANDOFF)/eps_top/MANIFEST.txt
	@mkdir -p $(HANDOFF_BAD)
	@grep -v '^set_propagated_clock' $(HANDOFF)/eps_top/$(call handoff_sdc,eps_top,func,SS) > $(HANDOFF_BAD)/unpropagated.sdc
	@for case in $(TOP_SDC):procedures $(HANDOFF_BAD)/unpropagated.sdc:differ; do \
	  sdc=$${case%%:*}; name=$$(basename $$sdc .sdc); \
	  $(HANDOFF_TOP_ENV) $(call handoff_corner_env,SS,$(HANDOFF)/eps_top/eps_top)HANDOFF_SDC=$$sdc \
	    HANDOFF_SLACKS=$(HANDOFF_TOP)/reports/handoff_$(call handoff_name,func,SS)_slacks.txt \
	    HANDOFF_REPORT=$(HANDOFF_BAD)/$$name.txt $(PNR) $(HANDOFF_SDC_FLOW)/handoff_check.tcl > $(HANDOFF_BAD)/$$name.log 2>&1 \
	    && { echo "the constraints check passed $$sdc"; exit 1; }; \
	  grep -q "$${case##*:}" $(HANDOFF_BAD)/$$name.log || { tail -5 $(HANDOFF_BAD)/$$name.log; exit 1; }; \
	  echo "the constraints check failed $$sdc, as it must"; done
	@{ cat $(HANDOFF)/eps_top/$(call handoff_sdc,eps_top,shift,SS); \
	  echo 'set_disable_timing -from CLK -to GCLK [get_cells -hierarchical -filter "ref_name =~ $(CLOCK_GATE_CELLS)"]'; \
	  } > $(HANDOFF_BAD)/gates_stopped.sdc
	@$(HANDOFF_TOP_ENV) CORNERS=SS HANDOFF_SDC=$(HANDOFF_BAD)/gates_stopped.sdc HANDOFF_RELEASE=scan_en \
	    HANDOFF_CLOCK_GATES='$(CLOCK_GATE_CELLS)' HANDOFF_SPEF=$(HANDOFF)/eps_top/eps_top_SS.spef \
	    HANDOFF_LIB=$(HANDOFF_BAD)/gates_stopped.lib $(PNR) flow/common/handoff_lib.tcl > $(HANDOFF_BAD)/gates_stopped.log 2>&1 \
	  && { echo "the shift view's writer passed $(HANDOFF_BAD)/gates_stopped.sdc"; exit 1; }; \
	  grep -q "without a timed register" $(HANDOFF_BAD)/gates_stopped.log || { tail -5 $(HANDOFF_BAD)/gates_stopped.log; exit 1; }
	@echo "the shift view's writer failed $(HANDOFF_BAD)/gates_stopped.sdc, as it must"

# A copy of the top's LEF with dac_data[60] (column 1) moved by the pitch
# between columns 1 and 2 must fail the lane check and nothing else.
G2X4_LANES_BAD = $(HANDOFF_READBACK_BAD)/lanes
G2X4_LANES_MOVED := 60
G2X4_LANES_SHIFT := 85.536

g2x4-handoff-lanes-bad: $(HANDOFF)/eps_top/MANIFEST.txt
	@rm -rf $(G2X4_LANES_BAD) && mkdir -p $(G2X4_LANES_BAD)
	@awk '/^  PIN dac_data\[$(G2X4_LANES_MOVED)\]$$/ {pin = 1} pin && /^ +RECT / {$$2 += $(G2X4_LANES_SHIFT); $$4 += $(G2X4_LANES_SHIFT); pin = 0} 1' \
	  $(HANDOFF)/eps_top/eps_top.lef > $(G2X4_LANES_BAD)/eps_top.lef
	@! cmp -s $(HANDOFF)/eps_top/eps_top.lef $(G2X4_LANES_BAD)/eps_top.lef || { echo "no DAC port was moved"; exit 1; }
	@if openroad -python -no_splash -exit scripts/handoff_readback_lef.py --kit-lef $(TECH_LEF) $(SC_LEF) \
	    --tile-lef $(HANDOFF)/eps_tile/eps_tile.lef --top-lef $(G2X4_LANES_BAD)/eps_top.lef \
	    --tile-netlist $(HANDOFF)/eps_tile/eps_tile.v --top-netlist $(HANDOFF)/eps_top/eps_top.v --power $(HANDOFF_FEED_POINTS) \
	    --tile-origins $(HANDOFF_TILE_ORIGINS) --tile-width $(HANDOFF_TILE_WIDTH) --lanes-under-columns \
	    > $(G2X4_LANES_BAD)/lef.log 2>&1; then \
	  cat $(G2X4_LANES_BAD)/lef.log; echo "the LEF read-back passed a DAC port under the wrong column"; exit 1; fi
	@grep -E '^dac_data bits .* under column c .*FAIL$$' $(G2X4_LANES_BAD)/lef.log \
	  || { tail -5 $(G2X4_LANES_BAD)/lef.log; echo "the lane check did not fail"; exit 1; }
	@grep -E '^  note: dac_data\[$(G2X4_LANES_MOVED)\] ' $(G2X4_LANES_BAD)/lef.log
	@grep -q '^LEF read-back: 1 failed$$' $(G2X4_LANES_BAD)/lef.log \
	  || { grep 'FAIL$$' $(G2X4_LANES_BAD)/lef.log; echo "the LEF read-back failed more than the lane check"; exit 1; }
	@echo "the LEF read-back failed the DAC port under the wrong column, as it must"

endif

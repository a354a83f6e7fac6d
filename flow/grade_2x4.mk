# Release 2.2: the grade in two rows of four tiles
#
# The derivative's top runs the grade's stage rules in a make of its own, on
# release 2.1's patched sources and release 2.0's tile as built. Its
# floorplan, pins, scan chains and clock trunk have scripts of their own in
# flow/grade_2x4/, and its settings stand below.

.PHONY: g2x4-synth g2x4-place g2x4-grt g2x4-top g2x4-early g2x4-image-place g2x4-image-routed \
  g2x4-tile-fingerprint g2x4-rows

G2X4_TOP := $(BUILD)/eps_top_1100_2x4

G2X4_VARIABLES = GRADE_BUILD=1 GRADE_2X4_BUILD=1 THREADS=$(GRADE_THREADS) STAGE_SETTINGS=threads=$(GRADE_THREADS) \
  SRAM_LIBS="$(GRADE_SRAM_LIBS)" TILE=$(GRADE_TILE) TOP=$(G2X4_TOP) RTL="$(GRADE_RTL)" TOP_RTL="$(DROP_RTL)" \
  TILE_SDC=constraints/eps_tile_1100_func.sdc TOP_SDC=constraints/eps_top_1100_func.sdc \
  TILE_DIE_HEIGHT=$(GRADE_TILE_DIE_HEIGHT)
G2X4_MAKE = $(MAKE) --no-print-directory $(G2X4_VARIABLES)

# The tile is release 2.0's, as built and signed off
g2x4-tile-fingerprint:
	@python3 scripts/layout_fingerprint.py $(GRADE_TILE)/final.def --expect eco/dropped_change/tile.fingerprint

g2x4-synth: drop-eco-source
	@$(G2X4_MAKE) synth-top

g2x4-place: drop-eco-source g2x4-tile-fingerprint
	@$(G2X4_MAKE) place-top

g2x4-grt: drop-eco-source g2x4-tile-fingerprint
	@$(G2X4_MAKE) $(G2X4_TOP)/5_1_grt.odb

g2x4-top: drop-eco-source g2x4-tile-fingerprint
	@$(G2X4_MAKE) top

g2x4-early: drop-eco-source
	@$(G2X4_MAKE) $(G2X4_TOP)/3_2_place_scan.odb
	signoff run signoff/eps_top_1100_2x4.toml --early $(G2X4_TOP)/3_2_place_scan.def --out $(BUILD)/signoff_early/eps_top_1100_2x4

g2x4-image-place:
	@$(G2X4_MAKE) image-top

g2x4-image-routed:
	@$(G2X4_MAKE) image-top-routed

# Broadcast and DAC slack by row at a saved stage (G2X4_ROWS_STAGE)
G2X4_ROWS_STAGE ?= 3_place
g2x4-rows:
	@$(G2X4_MAKE) G2X4_ROWS_STAGE=$(G2X4_ROWS_STAGE) g2x4-rows-inner

# Whole sign-off, in both modes, into its own folder
G2X4_SIGNOFF := $(BUILD)/signoff/eps_top_1100_2x4
.PHONY: g2x4-signoff
g2x4-signoff: g2x4-top
	$(WHOLE_SIGNOFF) signoff/eps_top_1100_2x4.toml -j $(GRADE_THREADS) --out $(G2X4_SIGNOFF)

# Release 2.2: the derivative's top from the sources on the tile of release
# 2.0 as built, its whole sign-off with the release bars, its own checks with
# their failing cases, two DRC draws beside them, the hand-off and its
# read-back
.PHONY: signoff-2-2
G2X4_RELEASE_DRC_SEEDS := 1 2

signoff-2-2: g2x4-top
	$(WHOLE_SIGNOFF) signoff/eps_top_1100_2x4.toml --release
	$(MAKE) --no-print-directory --keep-going g2x4-drc-draws G2X4_DRC_SEEDS="$(G2X4_RELEASE_DRC_SEEDS)" \
	  g2x4-own-checks g2x4-handoff
	$(MAKE) --no-print-directory --keep-going g2x4-drc-coverage g2x4-floorplan g2x4-floorplan-bad g2x4-vt-share \
	  g2x4-equiv g2x4-equiv-bad g2x4-feed-points g2x4-feed-points-bad \
	  g2x4-handoff-readback-listed g2x4-handoff-readback-listed-bad g2x4-handoff-bad g2x4-handoff-readback-bad

# Own checks: the four-state reset of release 2.1's sources, scan shift
# through every chain, and flat timing at 0.909 ns with the rows of tiles
G2X4_OWN_CHECKS := $(BUILD)/own_checks_2_2
G2X4_ROWS := south=0,2,4,6 north=1,3,5,7
G2X4_CHECK_VARIABLES = CHECK_TOP=$(G2X4_TOP) CHECK_TOP_CONFIG=eps_top_1100_2x4 CHECK_DESIGN=$(DROP_DESIGN) \
  CHECK_RESET_TB=$(DROP_SOURCE)/tb/eps_reset_tb.sv OWN_CHECKS=$(G2X4_OWN_CHECKS) FLAT_ROWS="$(G2X4_ROWS)"

.PHONY: g2x4-own-checks g2x4-flat-timing-SS g2x4-flat-timing-FF g2x4-record-loop-slack
g2x4-own-checks: drop-eco-source
	@$(G2X4_MAKE) $(G2X4_CHECK_VARIABLES) own-checks

g2x4-flat-timing-SS g2x4-flat-timing-FF: g2x4-%: drop-eco-source
	@$(G2X4_MAKE) $(G2X4_CHECK_VARIABLES) $*

g2x4-record-loop-slack:
	@test -f $(G2X4_OWN_CHECKS)/loop_slack.rst || { echo "no loop table: run make g2x4-flat-timing-SS first"; exit 1; }
	cp $(G2X4_OWN_CHECKS)/loop_slack.rst runs/loop_slack_2_2.rst

# Release 2.1's top in the same rows report of flat timing, its eight tiles
# as one row, for the release record's comparison of the two releases
.PHONY: g2x4-compare-rows-2-1
G2X4_ROWS_2_1 := $(BUILD)/own_checks_2_1_rows

g2x4-compare-rows-2-1: drop-eco
	@$(GRADE_MAKE) $(DROP_CHECK_VARIABLES) OWN_CHECKS=$(G2X4_ROWS_2_1) FLAT_ROWS="all=0,1,2,3,4,5,6,7" flat-timing

# SLVT share over the hierarchy, the top and eight tiles
.PHONY: g2x4-vt-share
g2x4-vt-share:
	@python3 scripts/vt_share_def.py $(G2X4_TOP)/final.def '$(GRADE_TILE)/final.def*8'

# The final netlist against release 2.1's sources, and against release
# 2.0's, which must fail in the logic that release 2.1 changed only
.PHONY: g2x4-equiv g2x4-equiv-bad
g2x4-equiv: drop-eco-source
	@$(G2X4_MAKE) g2x4-equiv-inner

g2x4-equiv-bad: drop-eco-source
	@$(G2X4_MAKE) g2x4-equiv-bad-inner

# The sign-off's feed points must be those that the grid stage wrote
.PHONY: g2x4-feed-points
g2x4-feed-points:
	@python3 -c 'import sys, tomllib; \
	  a = tomllib.load(open(sys.argv[1], "rb"))["power"]; b = tomllib.load(open(sys.argv[2], "rb"))["power"]; \
	  sys.exit(0 if all(a["sources"][n] == b["sources"][n] for n in ("VDD", "VSS")) else "feed points differ from the grid stage")' \
	  signoff/eps_top_1100_2x4.toml $(G2X4_TOP)/power_sources.toml
	@echo "the sign-off's feed points are the grid stage's"

# A grid stage's list with its first VSS point gone must fail the comparison.
.PHONY: g2x4-feed-points-bad
g2x4-feed-points-bad:
	@mkdir -p $(BUILD)/feed_points_bad
	@awk '/^sources.VSS/ {vss = 1} vss && !done && /\["M9"/ {sub(/\["M9", [0-9.]+, [0-9.]+\], /, ""); done = 1} 1' \
	  $(G2X4_TOP)/power_sources.toml > $(BUILD)/feed_points_bad/power_sources.toml
	@! cmp -s $(G2X4_TOP)/power_sources.toml $(BUILD)/feed_points_bad/power_sources.toml || { echo "no point was taken out"; exit 1; }
	@if $(MAKE) --no-print-directory g2x4-feed-points G2X4_TOP=$(BUILD)/feed_points_bad > /dev/null 2>&1; then \
	  echo "the feed point comparison passed a list with a point missing"; exit 1; fi
	@echo "the feed point comparison failed a list with a point missing, as it must"

# Stages of the derivative's own make
ifdef GRADE_2X4_BUILD

TOP_FLOORPLAN_SCRIPT := flow/grade_2x4/floorplan.tcl
TOP_PINS_SCRIPT := flow/grade_2x4/pins.tcl
TOP_SCAN_STITCH_SCRIPT := flow/grade_2x4/scan_stitch.tcl
TOP_TRUNK_SCRIPT := flow/grade_2x4/trunk.tcl
TOP_PDN_SCRIPT := flow/grade_2x4/pdn.tcl
TOP_PLACE_SCRIPT := flow/grade_2x4/place.tcl

# Floorplan
# Four pad rows at the grade's 50 um pitch need a die of at least 166 um,
# which sets the middle channel (specification, section Release 2.2).
G2X4_PAD_ROWS := 4
G2X4_MIDDLE_CHANNEL_MIN := 4.32
# The ring node's region holds its 179 um2 of cells at about half density.
G2X4_RING_AREA := 370

TOP_FLOORPLAN_ENV = $(TOP_ENV) CENTRAL_UTILIZATION=$(TOP_UTILIZATION) \
  CHANNEL_MIN=$(TOP_CHANNEL_MIN) CHANNEL_MAX=$(TOP_CHANNEL_MAX) \
  NORTH_STRIP=$(TOP_NORTH_STRIP) SOUTH_STRIP=$(TOP_SOUTH_STRIP) NORTH_CLEARANCE=$(TOP_NORTH_CLEARANCE) \
  MIDDLE_CHANNEL_MIN=$(G2X4_MIDDLE_CHANNEL_MIN) PAD_ROWS=$(G2X4_PAD_ROWS) \
  BUMP_PITCH=$(TOP_BUMP_PITCH) BUMP_SIZE=$(TOP_BUMP_SIZE) RING_AREA=$(G2X4_RING_AREA) \
  STEP_X=$(TOP_STEP_X) STEP_Y=$(TOP_STEP_Y) TAP_DISTANCE=$(TOP_TAP_DISTANCE) \
  CORE_MARGIN_X=$(TOP_CORE_MARGIN_X) CORE_MARGIN_Y=$(TOP_CORE_MARGIN_Y)

# Spare groups by the grade's rule, fixed once placed
# The region is the column's logic west of the SRAMs, as the floorplan
# writes it.
TOP_AFTER_GP_SCRIPT := flow/grade_2x4/spares.tcl
TOP_AFTER_GP_ENV = SPARE_SHARE=$(GRADE_SPARE_SHARE) SPARE_REGION="$$(cat $(TOP)/spare_region.txt)"
$(TOP)/3_1_place_gp.hash: private STAGE_FILES = $(SRAM_LIBS) flow/grade/spares.tcl

# Pins
# The descriptor link stands over the column at the grade's least spacing
# or more, and the ring and scan pins west of it over the north strip.
G2X4_DESC_PIN_SPACING := 0.227
G2X4_RING_PIN_SPACING := 0.48
TOP_PINS_ENV = $(TOP_ENV) DESC_PIN_SPACING=$(G2X4_DESC_PIN_SPACING) RING_PIN_SPACING=$(G2X4_RING_PIN_SPACING)


# Clock trunk
# The branch point stands in the column's logic, west of the SRAMs, and the
# column's tap has as many buffers after it as a tile's path.
G2X4_BRANCH_X := 6.0
G2X4_CENTRAL_STAGES := 2
TOP_TRUNK_ENV = $(TOP_ENV) TRUNK_ROOT_BUFFER=$(TOP_TRUNK_ROOT_BUFFER) TRUNK_BUFFER=$(TOP_TRUNK_BUFFER) \
  TRUNK_ROW=$(TOP_TRUNK_ROW) BRANCH_X=$(G2X4_BRANCH_X) CENTRAL_STAGES=$(G2X4_CENTRAL_STAGES)

.PHONY: g2x4-equiv-inner g2x4-equiv-bad-inner
g2x4-equiv-inner:
	@test -f $(TOP)/final.v || { echo "no $(TOP)/final.v: run make g2x4-top first"; exit 1; }
	@echo "equivalence of the derivative's final.v with release 2.1's sources"
	@EQ_DIR=$(TOP)/equivalence_final EQ_NETLIST=$(TOP)/final.v $(DROP_EQUIV_ENV) $(EQUIV)

g2x4-equiv-bad-inner:
	@test -f $(TOP)/final.v || { echo "no $(TOP)/final.v: run make g2x4-top first"; exit 1; }
	@mkdir -p $(TOP)/equivalence_bad
	@EQ_DIR=$(TOP)/equivalence_bad/proof EQ_NETLIST=$(TOP)/final.v EQ_DIFFERENCES=$(TOP)/equivalence_bad/differences.txt \
	    $(EQUIV_TOP_ENV) $(EQUIV) > $(TOP)/equivalence_bad/check.log 2>&1; status=$$?; tail -1 $(TOP)/equivalence_bad/check.log; \
	  if [ $$status -eq 0 ]; then echo "equivalence passed the derivative against release 2.0's sources"; exit 1; fi; \
	  if [ $$status -ne 1 ] || ! tail -1 $(TOP)/equivalence_bad/check.log | grep -q '^different:'; then \
	    tail -20 $(TOP)/equivalence_bad/check.log; echo "equivalence gave no answer"; exit 1; fi
	@outside=$$(grep -Evc '$(DROP_CHANGED_PATTERN)' $(TOP)/equivalence_bad/differences.txt); \
	  echo "$$(wc -l < $(TOP)/equivalence_bad/differences.txt) differing points, $$outside outside release 2.1's change"; \
	  if [ $$outside -ne 0 ]; then grep -Ev '$(DROP_CHANGED_PATTERN)' $(TOP)/equivalence_bad/differences.txt | head; exit 1; fi
	@echo "equivalence failed the derivative against release 2.0's sources, in release 2.1's change only, as it must"

.PHONY: g2x4-rows-inner
g2x4-rows-inner: $(TOP)/$(G2X4_ROWS_STAGE).odb
	$(call layout_stage,flow/grade_2x4/rows.tcl,$(TOP_ENV) REPORT_STAGE=$(G2X4_ROWS_STAGE),$(G2X4_ROWS_STAGE)_rows)
	@cat $(TOP)/reports/$(G2X4_ROWS_STAGE)_rows.txt

endif

-include flow/grade_2x4_checks.mk

-include flow/grade_2x4_handoff.mk

# Hand-off views of the grade's tile and top, and their read-back

.PHONY: grade-handoff grade-handoff-readback grade-handoff-bad grade-handoff-readback-bad

# The hand-off rules of release 1.1, run in the grade's make on the grade's
# layouts, constraints and sign-off configurations. The grade's top is its
# routed top, with no ECO after it.
GRADE_HANDOFF := $(BUILD)/handoff_1100
GRADE_HANDOFF_SIGNOFF := $(BUILD)/handoff_signoff_1100

# Tiles in the grade's top (integration notes, section Release 2.0, the
# 1.1 GHz grade)
GRADE_TILE_ORIGINS := 2.16 58.32 114.48 170.64 286.848 343.008 399.168 455.328
GRADE_TILE_WIDTH := 54

# The grade's make runs its layout at a fixed thread count, which the
# hand-off takes no part in, so the hand-off gets this make's own. The
# constraints are written a corner at a time, as the sign-off picks each
# corner's reference register (flow/handoff.mk, HANDOFF_SDC_CORNERS).
GRADE_HANDOFF_VARIABLES = HANDOFF=$(GRADE_HANDOFF) HANDOFF_SIGNOFF=$(GRADE_HANDOFF_SIGNOFF) \
  HANDOFF_READBACK=$(BUILD)/handoff_readback_1100 HANDOFF_THREADS=$(THREADS) HANDOFF_SDC_CORNERS="SS FF TT" \
  HANDOFF_TILE_CONFIG=eps_tile_1100 HANDOFF_TILE_LIMITS=signoff/eps_tile_1100.limits.toml \
  HANDOFF_TOP=$(GRADE_TOP) HANDOFF_TOP_CONFIG=eps_top_1100 HANDOFF_TOP_LIMITS=signoff/eps_top_1100.limits.toml \
  HANDOFF_SHIFT_CORNERS="SS FF TT" HANDOFF_FEED_POINTS=signoff/eps_top_1100.toml \
  HANDOFF_TILE_ORIGINS="$(GRADE_TILE_ORIGINS)" HANDOFF_TILE_WIDTH=$(GRADE_TILE_WIDTH)
GRADE_HANDOFF_MAKE = $(GRADE_MAKE) $(GRADE_HANDOFF_VARIABLES)

grade-handoff:
	@$(GRADE_HANDOFF_MAKE) handoff

grade-handoff-readback: grade-handoff
	@$(GRADE_HANDOFF_MAKE) handoff-readback

# Planted faults of the constraints check and of the read-back, as in
# release 1.1, with the SS shift view of the top under the TT name too
grade-handoff-bad: grade-handoff
	@$(GRADE_HANDOFF_MAKE) HANDOFF_BAD=$(BUILD)/handoff_bad_1100 handoff-bad

grade-handoff-readback-bad: grade-handoff
	@$(GRADE_HANDOFF_MAKE) HANDOFF_READBACK_BAD=$(BUILD)/handoff_readback_bad_1100 \
	  HANDOFF_READBACK_BAD_CASES=tests/cases/grade_handoff_readback_bad.expected handoff-readback-bad

# Release 2.0: the 1.1 GHz grade, both levels laid out anew from its RTL
#
# The grade runs the stage rules of release 1.x in a make of its own, with
# its sources, constraints, outline and build folders given on the command
# line. The 1.x stage scripts are used as they stand, and the grade's own
# stages are added below for that make only.

.PHONY: grade-synth grade-tile grade-place-tile grade-place-top grade-top grade-diff grade-signoff \
  grade-own-checks grade-equiv-final grade-vt-share grade-floorplan grade-sync-slack \
  grade-record-loop-slack grade-phase-compare grade-images

GRADE_TILE := $(BUILD)/eps_tile_1100
GRADE_TOP := $(BUILD)/eps_top_1100

# Sources: the released RTL with the grade's changed modules in place of
# their release 1.1 versions
GRADE_RTL := $(foreach file,$(RTL),$(or $(wildcard grade/rtl/$(notdir $(file))),$(file)))

# Outline
# The tile's height comes from the grade's synthesis areas, so that the top
# is about 6:1 (scripts/grade_outline.py).
GRADE_TILE_DIE_HEIGHT := 75.6

GRADE_VARIABLES = GRADE_BUILD=1 THREADS=$(THREADS) TILE=$(GRADE_TILE) TOP=$(GRADE_TOP) RTL="$(GRADE_RTL)" \
  TILE_SDC=constraints/eps_tile_1100_func.sdc TOP_SDC=constraints/eps_top_1100_func.sdc \
  TILE_DIE_HEIGHT=$(GRADE_TILE_DIE_HEIGHT)
GRADE_MAKE = $(MAKE) --no-print-directory $(GRADE_VARIABLES)

grade-synth:
	@$(GRADE_MAKE) synth-tile synth-top

grade-place-tile:
	@$(GRADE_MAKE) place-tile

grade-tile:
	@$(GRADE_MAKE) tile

grade-place-top: grade-tile
	@$(GRADE_MAKE) place-top

grade-top: grade-tile
	@$(GRADE_MAKE) top

# Sign-off of both levels, the tile's whole run first, since the top's
# levels check reads it
grade-signoff: grade-top
	signoff run signoff/eps_tile_1100.toml
	signoff run signoff/eps_top_1100.toml

# Own checks: scan shift, the four-state reset, flat timing at 0.909 ns
GRADE_OWN_CHECKS := $(BUILD)/own_checks_1100
GRADE_CHECK_VARIABLES = CHECK_TOP=$(GRADE_TOP) CHECK_TOP_CONFIG=eps_top_1100 CHECK_DESIGN=grade/design.json \
  CHECK_RESET_TB=grade/tb/eps_reset_tb.sv OWN_CHECKS=$(GRADE_OWN_CHECKS)

grade-own-checks:
	@$(GRADE_MAKE) $(GRADE_CHECK_VARIABLES) own-checks

grade-scan-shift grade-flat-timing-SS grade-flat-timing-FF: grade-%:
	@$(GRADE_MAKE) $(GRADE_CHECK_VARIABLES) $*

# Four-state reset of the grade's RTL, in a folder of its own. With either
# reset held off the check must fail on unknown outputs, not on any other
# error.
GRADE_RESET_XCHECK = BUILD=$(BUILD)/grade_reset SIM=$(SIM) DESIGN_JSON=grade/design.json \
  RESET_TB=grade/tb/eps_reset_tb.sv scripts/reset_xcheck.sh

.PHONY: grade-reset-xcheck grade-reset-xcheck-bad
grade-reset-xcheck:
	@$(GRADE_RESET_XCHECK)

grade-reset-xcheck-bad:
	@for hold in sample ring; do \
	  if $(GRADE_RESET_XCHECK) +hold_off=$$hold > /dev/null 2>&1; then \
	    echo "reset check passed with the $$hold reset held off"; exit 1; fi; \
	  grep -q '^RESET XCHECK FAIL' $(BUILD)/grade_reset/reset_xcheck/sim.log \
	    || { echo "reset check with the $$hold reset held off ended without its verdict"; exit 1; }; \
	  echo "reset check failed with the $$hold reset held off, as it must"; done

# Mutant 13 of the top's sign-off draw (u_clear_grant_sync's first stage
# stuck at 0) survives the testbench, since only a power-up state that a
# two-state bench cannot present at the ports needs the clear. The
# four-state reset check must fail it, on unknown outputs.
GRADE_MUTANT13 := $(BUILD)/grade_reset_mutant13
.PHONY: grade-reset-xcheck-mutant13
grade-reset-xcheck-mutant13:
	@mkdir -p $(GRADE_MUTANT13)
	@sed 's/\.async_in(clear_grant),/.async_in(1'"'"'b0),/' grade/rtl/eps_ring_node.sv > $(GRADE_MUTANT13)/eps_ring_node.sv
	@! cmp -s grade/rtl/eps_ring_node.sv $(GRADE_MUTANT13)/eps_ring_node.sv || { echo "mutant 13 not applied"; exit 1; }
	@python3 -c 'import json, sys; d = json.load(open("grade/design.json")); \
	  d["files"] = [sys.argv[1] if f.endswith("/eps_ring_node.sv") else f for f in d["files"]]; \
	  json.dump(d, open(sys.argv[2], "w"), indent=1)' $(GRADE_MUTANT13)/eps_ring_node.sv $(GRADE_MUTANT13)/design.json
	@if BUILD=$(GRADE_MUTANT13) SIM=$(SIM) DESIGN_JSON=$(GRADE_MUTANT13)/design.json \
	  RESET_TB=grade/tb/eps_reset_tb.sv scripts/reset_xcheck.sh > /dev/null 2>&1; then \
	  echo "reset check passed with mutant 13"; exit 1; fi
	@grep '^RESET XCHECK FAIL' $(GRADE_MUTANT13)/reset_xcheck/sim.log \
	  || { echo "reset check of mutant 13 ended without its verdict"; exit 1; }
	@echo "reset check failed mutant 13, as it must"

# Both final netlists against the grade's RTL
grade-equiv-final:
	@$(GRADE_MAKE) equiv-final

# SLVT share over the hierarchy, the top and eight tiles
grade-vt-share:
	@python3 scripts/vt_share_def.py $(GRADE_TOP)/final.def '$(GRADE_TILE)/final.def*8'

# Floorplan and scan targets of both placed levels, and the outline against
# the one that the grade's synthesis areas give
grade-floorplan:
	@$(GRADE_MAKE) grade-check-floorplan-tile grade-check-floorplan-top
	@python3 scripts/grade_outline.py --tile $(GRADE_TILE) --top $(GRADE_TOP) \
	  --check-tile $(GRADE_TILE)/3_place.def --check-top $(GRADE_TOP)/3_place.def

# Stage-to-stage slack of every synchronizer of the handshake at SS and FF, on
# the sign-off's extraction
GRADE_SYNC_INSTANCES := u_reg_bank.u_request_sync u_reg_bank.u_clear_request_sync \
  u_ring_node.u_acknowledge_sync u_ring_node.u_sample_reset_sync u_ring_node.u_clear_grant_sync

grade-sync-slack:
	@$(GRADE_MAKE) sync-slack ECO_SIGNOFF=$(BUILD)/signoff/eps_top_1100 SYNC_SLACK=$(BUILD)/sync_slack_1100 \
	  SYNC_SLACK_INSTANCES="$(GRADE_SYNC_INSTANCES)"

# The loop table of every tile, from the run of flat timing at SS
grade-record-loop-slack:
	@test -f $(GRADE_OWN_CHECKS)/loop_slack.rst || { echo "no loop table: run make grade-flat-timing-SS first"; exit 1; }
	cp $(GRADE_OWN_CHECKS)/loop_slack.rst runs/loop_slack_1100.rst

# The split loop against the released one through the lanes, then a planted
# loop without the pending carry, which the script passes only if the
# comparison fails it
grade-phase-compare:
	@scripts/phase_compare.sh
	@scripts/phase_compare.sh --planted | tail -1

# Pictures of both routed levels
grade-images:
	@$(GRADE_MAKE) image-top-routed image-tile-routed

# The grade's difference from release 1.1, as one diff
grade-diff: eco-source
	@for file in $(sort $(wildcard grade/rtl/*.sv grade/tb/*.sv grade/tb/*.svh)); do \
	  diff -u $(ECO_SOURCE)/$${file#grade/} $$file; done; true

# Stages of the grade's own make
# make warns that these recipes replace those of release 1.x. They do so only
# in the grade's make, whose build folders are the grade's own.
ifdef GRADE_BUILD

# Spare cells
# Groups of spare gates and a spare flip-flop, spread over the core after
# global placement, about 1% of the cells.
GRADE_SPARE_SHARE := 0.01
GRADE_TILE_SPARE_ENV = $(TILE_PLACE_ENV) SPARE_SHARE=$(GRADE_SPARE_SHARE)

$(TILE)/3_1_place_gp.hash: $(TILE)/2_3_scan_swap.odb FORCE
	$(call inputs_hash,$< $(TILE_SDC) flow/tile/place_global.tcl flow/grade/spares.tcl $(FLOW_COMMON),$(GRADE_TILE_SPARE_ENV))

$(TILE)/3_1_place_gp.odb: $(TILE)/3_1_place_gp.hash
	$(call layout_stage,flow/tile/place_global.tcl,$(TILE_PLACE_ENV),3_1_place_gp)
	$(call layout_stage,flow/grade/spares.tcl,$(GRADE_TILE_SPARE_ENV),3_1_spares)

GRADE_TOP_SPARE_ENV = $(TOP_PLACE_ENV) SPARE_SHARE=$(GRADE_SPARE_SHARE)

$(TOP)/3_1_place_gp.hash: $(TOP)/2_4_scan_swap.odb FORCE
	$(call inputs_hash,$< $(TILE_LIBS) $(TOP_SDC) flow/top/place_global.tcl flow/grade/spares.tcl $(FLOW_COMMON),$(GRADE_TOP_SPARE_ENV))

$(TOP)/3_1_place_gp.odb: $(TOP)/3_1_place_gp.hash
	$(call layout_stage,flow/top/place_global.tcl,$(TOP_PLACE_ENV),3_1_place_gp)
	$(call layout_stage,flow/grade/spares.tcl,$(GRADE_TOP_SPARE_ENV),3_1_spares)

# Post-route ECO of the top, with hold repaired below a floor of the ECO's
# hold margin rather than below 0 (flow/grade/top_eco.tcl says why)
GRADE_TOP_ECO_ENV = $(TOP_ECO_ENV) ECO_HOLD_FLOOR=$(TOP_ECO_HOLD_MARGIN)

$(TOP)/5_3_eco.hash: $(TOP)/5_2_route.odb FORCE
	$(call inputs_hash,$< $(TOP)/5_2_route.spef $(TILE_LIBS) $(TOP_SDC) $(TOP_SHIFT_SDC) flow/grade/top_eco.tcl flow/top/figures.tcl $(FLOW_ECO) $(FLOW_COMMON),$(GRADE_TOP_ECO_ENV))

$(TOP)/5_3_eco.odb: $(TOP)/5_3_eco.hash
	$(call layout_stage,flow/grade/top_eco.tcl,$(GRADE_TOP_ECO_ENV),5_3_eco)
	$(call layout_stage,flow/common/eco_check.tcl,$(GRADE_TOP_ECO_ENV),5_3_eco_check)
	@cat $(TOP)/reports/5_3_eco.txt

# Floorplan and scan check with the spare flip-flops, which stay off the chains
.PHONY: grade-check-floorplan-tile grade-check-floorplan-top
grade-check-floorplan-tile: $(TILE)/3_place.odb
	$(CHECK_FLOORPLAN) --level tile --def $(TILE)/3_place.def --netlist $(TILE)/synth.v --spares 'spare_*'

grade-check-floorplan-top: $(TOP)/3_place.odb $(TILE)/3_place.odb
	$(TOP_ENV) $(CHECK_FLOORPLAN) --level top --def $(TOP)/3_place.def --lef $(TILE_LEF) \
	  --tile-def $(TILE)/3_place.def --netlist $(TOP)/synth.v --spares 'spare_*'

endif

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

# Layout threads
# The router's and placer's results depend on the thread count, so the
# grade's layout always runs at this count, and every stage's hash holds it.
GRADE_THREADS := 8

# SRAM views marked as macros
# The SRAMs' Liberty files do not say that they are macros, which OpenROAD
# reads from their LEF. The layout tool reads it from Liberty, so its port
# budgets counted the SRAMs' clock pins as register sinks of the mean clock
# arrival and could take one of them as the reference, which the sign-off
# never does. The grade's steps read copies with is_macro_cell set.
GRADE_SRAM_VIEWS := $(GRADE_TOP)/sram_views
GRADE_SRAM_LIBS := $(foreach sram,$(SRAMS),$(GRADE_SRAM_VIEWS)/$(sram).lib)

$(GRADE_SRAM_VIEWS)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	@sed 's/^cell(\($*\)) {$$/&\n    is_macro_cell : true;/' $< > $@
	@grep -q 'is_macro_cell : true' $@ || { echo "$@: no cell($*) line to mark"; exit 1; }

GRADE_VARIABLES = GRADE_BUILD=1 THREADS=$(GRADE_THREADS) STAGE_SETTINGS=threads=$(GRADE_THREADS) SRAM_LIBS="$(GRADE_SRAM_LIBS)" TILE=$(GRADE_TILE) TOP=$(GRADE_TOP) RTL="$(GRADE_RTL)" \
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

# The placed tile's netlist against the grade's RTL
.PHONY: grade-equiv-tile
grade-equiv-tile:
	@$(GRADE_MAKE) equiv-tile

grade-top: grade-tile
	@$(GRADE_MAKE) top

# Sign-off of both levels, the tile's whole run first, since the top's
# levels check reads it
grade-signoff: grade-top
	signoff run signoff/eps_tile_1100.toml
	signoff run signoff/eps_top_1100.toml

# Release 2.0: both levels from the sources, their whole runs with the
# release bars, then the own checks with their failing cases, the DRC draws,
# the hand-off and its read-back
.PHONY: signoff-2-0
signoff-2-0: grade-top
	$(WHOLE_SIGNOFF) signoff/eps_tile_1100.toml --release
	$(WHOLE_SIGNOFF) signoff/eps_top_1100.toml --release
	$(MAKE) --no-print-directory --keep-going grade-drc-draws grade-own-checks grade-handoff
	$(MAKE) --no-print-directory --keep-going grade-drc-coverage grade-drc-coverage-bad grade-floorplan \
	  grade-floorplan-spares-bad grade-vt-share grade-sync-slack grade-equiv-final grade-reset-xcheck \
	  grade-reset-xcheck-bad grade-reset-xcheck-mutant13 grade-phase-compare grade-endpoints \
	  grade-handoff-readback grade-handoff-bad grade-handoff-readback-bad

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

# Worst endpoints of both levels in the flow's timing and the sign-off's
.PHONY: grade-endpoints
grade-endpoints:
	@$(GRADE_MAKE) grade-endpoints-tile grade-endpoints-top

# DRC over more of each layout
# The sign-off's drc check runs the kit's deck on a sample of the windows (36
# of the tile's 48, 94 of the top's 468), and --seed draws another sample.
# The tile's draws together with the whole run's must check every window.
# The top's draws take about as long as its whole sign-off, and the windows
# that no draw checked are listed as not checked.
.PHONY: grade-drc-draws grade-drc-coverage grade-drc-coverage-bad
GRADE_TILE_DRC_SEEDS := 1 2 3 5
GRADE_TOP_DRC_SEEDS := 1 2
GRADE_DRC_COVERAGE = $(PYTHON_EXE) scripts/drc_coverage.py

# $(call grade_drc_draw,LEVEL,FOLDER,SEEDS,THREADS)
define grade_drc_draw
	@for seed in $(3); do \
	  signoff run signoff/$(1).toml --only drc --seed $$seed -j $(4) --out $(2)/drc_draw_$$seed \
	    > $(2)/drc_draw_$$seed.log 2>&1 & done; \
	  status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	  for seed in $(3); do echo "$(1) seed $$seed: $$(grep -E '^(PASS|FAIL|ERROR) +drc' $(2)/drc_draw_$$seed.log)"; done; \
	  exit $$status
endef

grade-drc-draws:
	$(call grade_drc_draw,eps_tile_1100,$(GRADE_TILE),$(GRADE_TILE_DRC_SEEDS),3)
	$(call grade_drc_draw,eps_top_1100,$(GRADE_TOP),$(GRADE_TOP_DRC_SEEDS),6)

grade-drc-coverage:
	@$(GRADE_DRC_COVERAGE) --def $(GRADE_TILE)/final.def --grid 6x8 --drc default=$(BUILD)/signoff/eps_tile_1100/drc \
	  $(foreach seed,$(GRADE_TILE_DRC_SEEDS),seed_$(seed)=$(GRADE_TILE)/drc_draw_$(seed)/drc) --table $(GRADE_TILE)/drc_coverage.txt
	@$(GRADE_DRC_COVERAGE) --def $(GRADE_TOP)/final.def --grid 52x9 --drc default=$(BUILD)/signoff/eps_top_1100/drc \
	  $(foreach seed,$(GRADE_TOP_DRC_SEEDS),seed_$(seed)=$(GRADE_TOP)/drc_draw_$(seed)/drc) --table $(GRADE_TOP)/drc_coverage.txt \
	  --list-missed

# A draw of one tile window must leave the others unchecked.
grade-drc-coverage-bad:
	@rm -rf $(GRADE_TILE)/drc_coverage_bad && mkdir -p $(GRADE_TILE)/drc_coverage_bad
	@cp $(BUILD)/signoff/eps_tile_1100/drc/window0.gds $(GRADE_TILE)/drc_coverage_bad/
	@if $(GRADE_DRC_COVERAGE) --def $(GRADE_TILE)/final.def --grid 6x8 --drc one=$(GRADE_TILE)/drc_coverage_bad \
	  > $(GRADE_TILE)/drc_coverage_bad/check.log 2>&1; then \
	  cat $(GRADE_TILE)/drc_coverage_bad/check.log; echo "the coverage check passed a draw of one window"; exit 1; fi
	@grep 'checked by no draw$$' $(GRADE_TILE)/drc_coverage_bad/check.log | tail -1
	@echo "the coverage check failed a draw of one tile window, as it must"

# A changed SRAM view must rerun the top's stages and no stage of the tile,
# and an unchanged one no stage at all. Only hashes are made, in a scratch
# top whose floorplan database is a stand-in.
.PHONY: grade-sram-hash-bad grade-sram-hashes-top grade-sram-hashes-tile
GRADE_SRAM_HASH_BAD := $(BUILD)/grade_sram_hash_bad
GRADE_SRAM_HASH_MAKE = $(MAKE) --no-print-directory GRADE_TOP=$(GRADE_SRAM_HASH_BAD)/eps_top_1100 \
  GRADE_TILE=$(GRADE_SRAM_HASH_BAD)/eps_tile_1100
GRADE_SRAM_CHANGED := $(GRADE_SRAM_HASH_BAD)/eps_top_1100/sram_views/fakeram_32x46.lib

grade-sram-hashes-top:
	@$(GRADE_MAKE) -o $(GRADE_TOP)/2_1_floorplan.odb $(GRADE_TOP)/synth.hash $(GRADE_TOP)/2_2_pins.hash

grade-sram-hashes-tile:
	@$(GRADE_MAKE) $(GRADE_TILE)/synth.hash

grade-sram-hash-bad:
	@rm -rf $(GRADE_SRAM_HASH_BAD) && mkdir -p $(GRADE_SRAM_HASH_BAD)/eps_top_1100
	@echo "stand-in" > $(GRADE_SRAM_HASH_BAD)/eps_top_1100/2_1_floorplan.odb
	@for run in first same; do for level in top tile; do \
	  $(GRADE_SRAM_HASH_MAKE) grade-sram-hashes-$$level > $(GRADE_SRAM_HASH_BAD)/$$level.$$run.log || exit 1; done; done
	@grep -q '^2_2_pins.hash: inputs changed' $(GRADE_SRAM_HASH_BAD)/top.first.log \
	  || { echo "the scratch top's hashes were not written"; exit 1; }
	@! grep 'inputs changed' $(GRADE_SRAM_HASH_BAD)/top.same.log $(GRADE_SRAM_HASH_BAD)/tile.same.log \
	  || { echo "unchanged SRAM views reran the stages above"; exit 1; }
	@cp $(GRADE_SRAM_CHANGED) $(GRADE_SRAM_HASH_BAD)/unchanged.lib
	@sed -i '0,/is_macro_cell : true/s//is_macro_cell : True/' $(GRADE_SRAM_CHANGED)
	@test "$$(cmp -l $(GRADE_SRAM_HASH_BAD)/unchanged.lib $(GRADE_SRAM_CHANGED) | wc -l)" = 1 \
	  || { echo "$(GRADE_SRAM_CHANGED): not one character changed"; exit 1; }
	@for level in top tile; do \
	  $(GRADE_SRAM_HASH_MAKE) grade-sram-hashes-$$level > $(GRADE_SRAM_HASH_BAD)/$$level.changed.log || exit 1; done
	@! cmp -s $(GRADE_SRAM_HASH_BAD)/unchanged.lib $(GRADE_SRAM_CHANGED) \
	  || { echo "$(GRADE_SRAM_CHANGED) was made again from the platform's view"; exit 1; }
	@for stage in synth 2_2_pins; do grep "^$$stage.hash: inputs changed" $(GRADE_SRAM_HASH_BAD)/top.changed.log \
	  || { echo "a changed SRAM view left the top's $$stage hash as it was"; exit 1; }; done
	@! grep 'inputs changed' $(GRADE_SRAM_HASH_BAD)/tile.changed.log \
	  || { echo "a changed SRAM view reran the tile's synthesis"; exit 1; }
	@echo "the top's stage hashes took the changed SRAM view and only that, as they must"

# Stages of the grade's own make
ifdef GRADE_BUILD

# Spare cells
# Groups of spare gates and a spare flip-flop, spread over the core after
# global placement, about 1% of the cells.
GRADE_SPARE_SHARE := 0.01
TILE_AFTER_GP_SCRIPT := flow/grade/spares.tcl
TILE_AFTER_GP_ENV = SPARE_SHARE=$(GRADE_SPARE_SHARE)
TOP_AFTER_GP_SCRIPT := flow/grade/spares.tcl
TOP_AFTER_GP_ENV = SPARE_SHARE=$(GRADE_SPARE_SHARE)

# Post-route ECO of both levels on OpenROAD's extraction, the sign-off's, and
# at the top with hold repaired below a floor (flow/grade/top_eco.tcl)
TILE_ECO_SCRIPT := flow/grade/tile_eco.tcl
TILE_ECO_EXTRA_FILES := flow/grade/extraction.tcl flow/grade/extract.tcl
TOP_ECO_SCRIPT := flow/grade/top_eco.tcl
TOP_ECO_EXTRA_FILES := flow/grade/extraction.tcl flow/grade/extract.tcl
# On one layout and one extraction the flow still read hold at FF at the
# ring's input ports up to 0.59 ps better than the sign-off, because the
# flow's session picks the port budgets' reference register for both corners
# at once and the sign-off's session for the fast corner alone.
GRADE_TOP_ECO_HOLD_FLOOR := 0.6
TOP_ECO_EXTRA_ENV = ECO_HOLD_FLOOR=$(GRADE_TOP_ECO_HOLD_FLOOR)

# SRAM views in the stage hashes
# Every stage of the top and of its hand-off reads the SRAMs' Liberty and
# the tile's stages none, so only the top's hashes hold the copies' content.
# The setting is private, since a target's variables otherwise pass to its
# prerequisites, among them the tile's views.
GRADE_SRAM_STAGES := synth 2_1_floorplan 2_2_pins 2_3_pdn 2_4_scan_swap 3_1_place_gp 3_2_place_scan 3_place \
  4_1_trunk 4_cts 5_1_grt 5_2_route 5_3_eco final views/views handoff
GRADE_SRAM_HASHES := $(foreach stage,$(GRADE_SRAM_STAGES),$(TOP)/$(stage).hash)

$(GRADE_SRAM_HASHES): $(SRAM_LIBS)
$(GRADE_SRAM_HASHES): private STAGE_FILES = $(SRAM_LIBS)

# Worst endpoints of the routed levels in the flow's timing (the ECO's
# extraction and session), beside the sign-off's. The layouts are taken as
# they are, with no stage run again.
.PHONY: grade-endpoints-tile grade-endpoints-top
GRADE_ENDPOINTS := $(BUILD)/endpoints_1100
GRADE_ENDPOINT_COUNT := 20

grade-endpoints-tile:
	@mkdir -p $(GRADE_ENDPOINTS)
	@$(TILE_ECO_ENV) ENDPOINTS_STAGE=5_3_eco ENDPOINTS_SPEF=$(or $(ENDPOINTS_SPEF),$(TILE)/5_3_eco.spef) ENDPOINTS_COUNT=1000 \
	  ENDPOINTS_OUT=$(GRADE_ENDPOINTS)/eps_tile_1100.tsv $(PNR) $(or $(ENDPOINTS_SCRIPT),flow/grade/endpoints.tcl) > $(GRADE_ENDPOINTS)/eps_tile_1100.log 2>&1 \
	  || { tail -20 $(GRADE_ENDPOINTS)/eps_tile_1100.log; exit 1; }
	@python3 scripts/endpoint_compare.py --flow $(GRADE_ENDPOINTS)/eps_tile_1100.tsv --signoff $(BUILD)/signoff/eps_tile_1100 \
	  --count $(GRADE_ENDPOINT_COUNT) | tee $(GRADE_ENDPOINTS)/eps_tile_1100.txt

grade-endpoints-top:
	@mkdir -p $(GRADE_ENDPOINTS)
	@$(TOP_ECO_ENV) $(TOP_ECO_EXTRA_ENV) ENDPOINTS_STAGE=5_3_eco ENDPOINTS_SPEF=$(or $(ENDPOINTS_SPEF),$(TOP)/5_3_eco.spef) ENDPOINTS_COUNT=1000 \
	  ENDPOINTS_OUT=$(GRADE_ENDPOINTS)/eps_top_1100.tsv $(PNR) $(or $(ENDPOINTS_SCRIPT),flow/grade/endpoints.tcl) > $(GRADE_ENDPOINTS)/eps_top_1100.log 2>&1 \
	  || { tail -20 $(GRADE_ENDPOINTS)/eps_top_1100.log; exit 1; }
	@python3 scripts/endpoint_compare.py --flow $(GRADE_ENDPOINTS)/eps_top_1100.tsv --signoff $(BUILD)/signoff/eps_top_1100 \
	  --count $(GRADE_ENDPOINT_COUNT) | tee $(GRADE_ENDPOINTS)/eps_top_1100.txt

# Floorplan and scan check with the spare flip-flops, which stay off the chains
.PHONY: grade-check-floorplan-tile grade-check-floorplan-top
grade-check-floorplan-tile: $(TILE)/3_place.odb
	$(CHECK_FLOORPLAN) --level tile --def $(TILE)/3_place.def --netlist $(TILE)/synth.v --spares 'spare_*'

grade-check-floorplan-top: $(TOP)/3_place.odb $(TILE)/3_place.odb
	$(TOP_ENV) $(CHECK_FLOORPLAN) --level top --def $(TOP)/3_place.def --lef $(TILE_LEF) \
	  --tile-def $(TILE)/3_place.def --netlist $(TOP)/synth.v --spares 'spare_*'

endif

include flow/grade_handoff.mk
include flow/grade_spares.mk

# Release 1.2: the routed top of release 1.1 with the tile of release 1.2

.PHONY: gds-1-2 own-checks-1-2 scan-shift-1-2 scan-shift-tile-1-2 scan-shift-top-1-2 scan-shift-bad-1-2 \
  flat-timing-1-2 flat-timing-SS-1-2 flat-timing-FF-1-2 flat-timing-bad-1-2 power-1-2 \
  handoff-1-2 handoff-views-1-2 handoff-figures-1-2 handoff-readback-1-2

# The tile in the top's instances and its sign-off configuration. Until the
# tile of release 1.2 is built, TOP12_TILE=$(BUILD)/eps_tile with
# TOP12_TILE_CONFIG=eps_tile takes the tile of release 1.0.1 in its place.
# Never set TILE12 for that: the tile's own rules build into TILE12, and
# would then build into the tile of release 1.0.1.
TOP12_TILE ?= $(BUILD)/eps_tile_1_2
TOP12_TILE_CONFIG ?= eps_tile_1_2
TOP12_TILE_WHOLE_RUN_CONFIG ?= $(TOP12_TILE_CONFIG)_whole_run
TOP12_TILE_FILES := final.def final.odb final.gds final.v final.spef scan_chains.txt
TOP12_TILE_VIEW_FILES := $(addprefix views/,eps_tile.lef eps_tile_SS.lib eps_tile_TT.lib eps_tile_FF.lib)
TOP12_TILE_VIEWS := $(addprefix $(TOP12_TILE)/,$(TOP12_TILE_VIEW_FILES))

# The tile of release 1.2 keeps the synthesized netlist of release 1.0.1.
TOP12_TILE_SYNTH ?= $(TILE)/synth.v

TOP12 := $(BUILD)/eps_top_1_2
TOP12_CONFIG := eps_top_1_2
TOP12_VARS = tile=$(TOP12_TILE) tile_config=$(TOP12_TILE_CONFIG)

gds-1-2: $(TOP12)/final.gds

# Layout of release 1.1
# The top's DEF, database, netlists, parasitics and chain list are those of
# release 1.1, linked in place and never copied or written again. Each link
# must resolve to the file itself.
TOP12_FROM_ECO := final.def final.odb final.v final.spef synth.v scan_chains.txt

$(TOP12)/layout.linked: $(ECO)/final.odb
	@mkdir -p $(TOP12)
	@for file in $(TOP12_FROM_ECO); do \
	  ln -sfr $(ECO)/$$file $(TOP12)/$$file && [ $(TOP12)/$$file -ef $(ECO)/$$file ] \
	    || { echo "$(TOP12)/$$file is not $(ECO)/$$file"; exit 1; }; done
	@touch $@

# GDS
# The same DEF merged again by the script and settings of release 1.1, with
# the tile's GDS and LEF in place of those of release 1.0.1
TOP12_GDS_ENV = $(subst GDS_OUT=$(ECO)/,GDS_OUT=$(TOP12)/,$\
  $(subst $(TILE_LEF),$(TOP12_TILE)/views/eps_tile.lef,$(subst $(TILE_GDS),$(TOP12_TILE)/final.gds,$(ECO_GDS_ENV))))

$(TOP12)/final_gds.hash: $(TOP12)/layout.linked $(TOP12_TILE)/final.gds $(TOP12_TILE)/views/eps_tile.lef FORCE
	$(call inputs_hash,$(ECO)/final.def $(TOP12_TILE)/final.gds $(TOP12_TILE)/views/eps_tile.lef $(SRAM_GDS) \
	  flow/top/merge_gds.py,$(TOP12_GDS_ENV))

$(TOP12)/final.gds: $(TOP12)/final_gds.hash
	@mkdir -p $(TOP12)/logs
	@echo "final.gds: flow/top/merge_gds.py with $(TOP12_TILE)/final.gds"
	@$(TOP12_GDS_ENV) $(MERGE_GDS) > $(TOP12)/logs/final_gds.log 2>&1 || { tail -20 $(TOP12)/logs/final_gds.log; exit 1; }

# Own checks
# The checks of release 1.1 across the hierarchy, by a make of their own
# with the tile in every instance and results in their own folder. The top's
# parasitics are the sign-off's extraction of eps_top_1_2 once a run has
# made it, and that of release 1.1 until then, whose DEF is the same file.
OWN_CHECKS_12 := $(BUILD)/own_checks_1_2
OWN_CHECK_TARGETS_12 := scan-shift-tile scan-shift-top scan-shift-bad flat-timing-SS flat-timing-FF flat-timing-bad
TOP12_PARASITICS = $(if $(wildcard $(BUILD)/signoff/$(TOP12_CONFIG)/parasitics/SS.spef),$(TOP12_CONFIG),eps_top_ring_eco)
# The tile of release 1.2 holds RVT cells, so every timing session of the
# block reads their libraries too. They go in by a variable of their own:
# the cell libraries' variables are part of the settings that the stages of
# release 1.1 hash, and a sub-make that changed them would rebuild those.
TOP12_LIBS = $(foreach corner,SS FF TT,EXTRA_CELL_LIBS_$(corner)="$(strip $(foreach lib,$(call tile12_libs,$(corner)),$(if $(findstring _RVT_,$(lib)),$(lib))))")

CHECKS_12 = $(MAKE) --no-print-directory $(TOP12_LIBS) OWN_CHECKS=$(OWN_CHECKS_12) CHECK_TOP=$(TOP12) \
  CHECK_TOP_CONFIG=$(TOP12_PARASITICS) CHECK_TILE=$(TOP12_TILE) CHECK_TILE_CONFIG=$(TOP12_TILE_CONFIG)
CHECKS_12_INPUTS = $(TOP12)/layout.linked $(addprefix $(TOP12_TILE)/,$(TOP12_TILE_FILES))

own-checks-1-2: $(CHECKS_12_INPUTS)
	@$(CHECKS_12) own-checks OWN_CHECK_TARGETS="$(OWN_CHECK_TARGETS_12)"

scan-shift-1-2 scan-shift-tile-1-2 scan-shift-top-1-2 scan-shift-bad-1-2 \
flat-timing-1-2 flat-timing-SS-1-2 flat-timing-FF-1-2 flat-timing-bad-1-2: %-1-2: $(CHECKS_12_INPUTS)
	@$(CHECKS_12) $*

# Hand-off
# The hand-off targets of release 1.1 by a make of their own. The tile's
# part reads its files through links in a folder of its own, so that its
# logs, reports and stamps stay out of the tile's build.
HANDOFF12 := $(BUILD)/handoff_1_2
HANDOFF12_TILE := $(BUILD)/handoff_1_2_tile
HANDOFF12_SIGNOFF := $(BUILD)/handoff_1_2_signoff
HANDOFF12_READBACK := $(BUILD)/handoff_readback_1_2
HANDOFF_12 = $(MAKE) --no-print-directory $(TOP12_LIBS) HANDOFF=$(HANDOFF12) HANDOFF_SIGNOFF=$(HANDOFF12_SIGNOFF) \
  HANDOFF_READBACK=$(HANDOFF12_READBACK) HANDOFF_TOP=$(TOP12) HANDOFF_TOP_CONFIG=$(TOP12_CONFIG) \
  HANDOFF_TOP_VARS="$(TOP12_VARS)" HANDOFF_TILE=$(HANDOFF12_TILE) HANDOFF_TILE_CONFIG=$(TOP12_TILE_CONFIG) \
  HANDOFF_TILE_VIEWS=$(TOP12_TILE)/views HANDOFF_TILE_VIEWS_BUILT="$(TOP12_TILE_VIEWS)" HANDOFF_TILE_VIEWS_USE=signed

# The links follow the tile's path and content, so that another tile is
# never read through stale links.
$(HANDOFF12_TILE)/links.hash: FORCE
	$(call inputs_hash,$(addprefix $(TOP12_TILE)/,$(TOP12_TILE_FILES) $(TOP12_TILE_VIEW_FILES)) $(TOP12_TILE_SYNTH),$\
	  $(TOP12_TILE) $(TOP12_TILE_SYNTH))

$(HANDOFF12_TILE)/views/views.done: $(HANDOFF12_TILE)/links.hash
	@mkdir -p $(HANDOFF12_TILE)/views
	@for file in $(TOP12_TILE_FILES) $(TOP12_TILE_VIEW_FILES); do \
	  ln -sfr $(TOP12_TILE)/$$file $(HANDOFF12_TILE)/$$file || exit 1; done
	@ln -sfr $(TOP12_TILE_SYNTH) $(HANDOFF12_TILE)/synth.v
	@touch $@

handoff-1-2: handoff-views-1-2 handoff-figures-1-2

# The tile's hand-off alone, whose shift views the boundary comparison reads
.PHONY: handoff-tile-1-2
handoff-tile-1-2: $(HANDOFF12_TILE)/views/views.done $(TOP12_TILE_VIEWS)
	@$(HANDOFF_12) handoff-tile

handoff-views-1-2: $(TOP12)/final.gds $(HANDOFF12_TILE)/views/views.done $(TOP12_TILE_VIEWS)
	@$(HANDOFF_12) handoff

handoff-readback-1-2: handoff-views-1-2
	@$(HANDOFF_12) handoff-readback

# The planted faults of the hand-off and its read-back, on the 1.2 hand-off
.PHONY: handoff-bad-1-2 handoff-readback-bad-1-2
handoff-bad-1-2: handoff-views-1-2
	@$(HANDOFF_12) HANDOFF_BAD=$(BUILD)/handoff_bad_1_2 handoff-bad

handoff-readback-bad-1-2: handoff-views-1-2
	@$(HANDOFF_12) HANDOFF_READBACK_BAD=$(BUILD)/handoff_readback_bad_1_2 HANDOFF_TOP_VIEWS=$(ECO)/views handoff-readback-bad

# Power of the block
# The sign-off's power check over the testbench's sustained window, the
# basis of the tile's own run of release 1.2, where each tile counts at its
# whole sign-off's power. Over the whole run the tile has only a power run,
# which the top's check does not take for a tile's power, so the tiles count
# at nothing there and the figures add eight times the tile's whole-run
# power to it.
POWER12 := $(HANDOFF12_SIGNOFF)/power_$(TOP12_CONFIG) $(HANDOFF12_SIGNOFF)/power_$(TOP12_CONFIG)_whole_run

# $(call power_run,CONFIG,TILE_CONFIG)
power_run = signoff run signoff/$(1).toml -D tile=$(TOP12_TILE) -D tile_config=$(2) --only power -j $(THREADS) \
  --out $(HANDOFF12_SIGNOFF)/power_$(1) > $(HANDOFF12_SIGNOFF)/power_$(1).log 2>&1

power-1-2: $(TOP12)/final.gds $(TOP12_TILE_VIEWS)
	@mkdir -p $(HANDOFF12_SIGNOFF)
	@$(call power_run,$(TOP12_CONFIG),$(TOP12_TILE_CONFIG)) & \
	  $(call power_run,$(TOP12_CONFIG)_whole_run,$(TOP12_TILE_WHOLE_RUN_CONFIG)) & \
	  status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	  for run in $(POWER12); do echo "$$(basename $$run): $$(grep -E '^(PASS|FAIL|ERROR) +power' $$run.log)"; done; \
	  exit $$status

# Figures of the integration notes that depend on the tile: the clock's
# insertion and skew across the hierarchy, the flat slack, and the power
HANDOFF12_FIGURES := $(HANDOFF12)/integration_figures.txt
power_line = jq -er '.figures | select(.power_mw and .macro_power_mw) | [.power_mw, .macro_power_mw] | @tsv' $(1)/report.json \
  | awk '{printf "  %-30s %8.2f mW, of which macros %.2f mW\n", "$(2)", $$1, $$2}'

handoff-figures-1-2: power-1-2 flat-timing-1-2
	@mkdir -p $(HANDOFF12)
	@set -eo pipefail; commit=$$(git rev-parse HEAD); [ -z "$$(git status --porcelain --untracked-files=no)" ] || commit=$$commit-dirty; \
	{ echo "Integration figures of eps_top, release 1.2"; \
	  echo "Commit: $$commit"; \
	  echo "Tile: $(TOP12_TILE)"; \
	  for corner in SS FF; do echo; echo "Flat timing at $$corner ($(OWN_CHECKS_12)/flat/flat_timing_$$corner.log)"; \
	    sed -n '/^parasitics:/p; /^check /,/^$$/p' $(OWN_CHECKS_12)/flat/flat_timing_$$corner.log | sed '/^$$/d; s/^/  /'; done; \
	  echo; echo "Power at TT"; \
	  $(call power_line,$(word 1,$(POWER12)),block on the sustained window); \
	  $(call power_line,$(word 2,$(POWER12)),top and SRAMs on the whole run); \
	  jq -er '.figures.power_mw' $(word 2,$(POWER12))/report.json > $(HANDOFF12)/whole_run_top.txt; \
	  jq -er '.figures.power_mw' $(BUILD)/signoff/$(TOP12_TILE_WHOLE_RUN_CONFIG)/report.json \
	    | awk -v top=$$(cat $(HANDOFF12)/whole_run_top.txt) \
	      '{printf "  %-30s %8.2f mW, the line above and 8 x %.3f mW of the tile'"'"'s whole run\n", "block on the whole run", top + 8 * $$1, $$1}'; \
	  for config in $(TOP12_TILE_CONFIG) $(TOP12_TILE_WHOLE_RUN_CONFIG); do \
	    jq -er '.figures.power_mw' $(BUILD)/signoff/$$config/report.json \
	      | awk -v config=$$config '{printf "  %-30s %8.2f mW\n", "tile, " config, $$1}'; done; \
	  } > $(HANDOFF12_FIGURES).new
	@mv $(HANDOFF12_FIGURES).new $(HANDOFF12_FIGURES)
	@cat $(HANDOFF12_FIGURES)

# Threshold mix of the block of release 1.2: the top and eight 1.2 tiles
.PHONY: vt-share-final-1-2
vt-share-final-1-2: $(ECO)/final.def $(TOP12_TILE)/final.def
	@python3 scripts/vt_share_def.py $(ECO)/final.def '$(TOP12_TILE)/final.def*8'

# The loop table of the 1.2 block, copied into runs/ as for release 1.1
.PHONY: record-loop-slack-1-2
record-loop-slack-1-2:
	@test -f $(OWN_CHECKS_12)/loop_slack.rst || { echo "no loop table: run make flat-timing-SS-1-2 first"; exit 1; }
	cp $(OWN_CHECKS_12)/loop_slack.rst runs/loop_slack_1_2.rst

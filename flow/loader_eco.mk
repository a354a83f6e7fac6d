# Release 1.3: the loader's catch-up as a second ECO of the routed top of release 1.1

.PHONY: loader-eco-source

LOADER := $(BUILD)/eco_loader
$(LOADER)/%: RESULTS := $(LOADER)
LOADER_PATCH_DIR := eco/loader_catchup
LOADER_PATCHES := $(wildcard $(LOADER_PATCH_DIR)/rtl.patch $(LOADER_PATCH_DIR)/tb.patch $(LOADER_PATCH_DIR)/reset_tb.patch)

# Patched sources
# Release 1.1's copy (the released RTL and testbench with the ring handshake
# patches) with this ECO's patches applied on top.
LOADER_SOURCE := $(LOADER)/source
LOADER_RTL := $(subst $(ECO_SOURCE)/,$(LOADER_SOURCE)/,$(ECO_RTL))

loader-eco-source: $(LOADER_SOURCE)/applied

$(LOADER_SOURCE)/applied.hash: override STAGE_SETTINGS :=

$(LOADER_SOURCE)/applied.hash: $(ECO_SOURCE)/applied FORCE
	$(call inputs_hash,$(RTL) $(wildcard tb/*.sv tb/*.svh) $(ECO_PATCHES) $(LOADER_PATCHES),patch -p1)

$(LOADER_SOURCE)/applied: $(LOADER_SOURCE)/applied.hash
	@echo "loader eco source: $(LOADER_PATCHES)"
	@rm -rf $(LOADER_SOURCE)/rtl $(LOADER_SOURCE)/tb
	@cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(LOADER_SOURCE)/
	@for file in $(LOADER_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(LOADER_SOURCE) < $$file || exit 1; done
	@touch $@


# Synthesis of the patched RTL with the frozen script and settings of the top
LOADER_SYNTH_ENV = $(subst $(TOP)/,$(LOADER)/,$(subst SYNTH_RTL="$(RTL)",SYNTH_RTL="$(LOADER_RTL)",$(TOP_SYNTH_ENV)))

$(LOADER)/synth.hash: $(LOADER_SOURCE)/applied FORCE
	$(call inputs_hash,$(LOADER_RTL) $(TOP_SDC) tools/synth.tcl tools/tools.mk,$(LOADER_SYNTH_ENV))

$(LOADER)/synth.v: $(LOADER)/synth.hash
	@mkdir -p $(LOADER)/logs $(LOADER)/reports
	@echo "synth.v: synthesis of the patched eps_top"
	@$(LOADER_SYNTH_ENV) $(SYNTH) > $(LOADER)/logs/synth.log 2>&1 || { tail -30 $(LOADER)/logs/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(LOADER)/reports/synth_results.txt

# Start of the ECO
# Release 1.1's routed top before fill, as make rebuilds it. Its DEF must
# match the committed fingerprint, and the tile's final DEF release
# 1.0.1's, so that a changed frozen file or a run that does not repeat
# stops the ECO.
.PHONY: loader-eco-start loader-eco-fingerprint-record loader-eco-fingerprint-bad
LOADER_START := $(ECO)/6_timing
LOADER_FINGERPRINT := $(LOADER_PATCH_DIR)/start.fingerprint

loader-eco-start: $(LOADER)/start.checked

$(LOADER)/start.hash: $(LOADER_START).odb $(TILE)/final.odb FORCE
	$(call inputs_hash,$(LOADER_START).odb $(LOADER_START).def $(TILE)/final.def $(LOADER_FINGERPRINT) \
	  $(ECO_TILE_FINGERPRINT) scripts/layout_fingerprint.py,)

$(LOADER)/start.checked: $(LOADER)/start.hash
	@$(FINGERPRINT) $(LOADER_START).def --expect $(LOADER_FINGERPRINT)
	@$(FINGERPRINT) $(TILE)/final.def --expect $(ECO_TILE_FINGERPRINT)
	@touch $@

loader-eco-fingerprint-record: $(LOADER_START).odb
	$(FINGERPRINT) $(LOADER_START).def --write $(LOADER_FINGERPRINT)

# A copy of the start with one cell moved by one site must fail the check.
loader-eco-fingerprint-bad: $(LOADER_START).odb
	@mkdir -p $(LOADER)/fingerprint_bad
	@awk '/^COMPONENTS/ {inside = 1} inside && !done && /\+ PLACED \(/ { \
	  match($$0, /\( -?[0-9]+ /); x = substr($$0, RSTART + 2, RLENGTH - 3); \
	  sub(/\( -?[0-9]+ /, "( " x + 54 " "); done = 1} {print}' $(LOADER_START).def > $(LOADER)/fingerprint_bad/moved.def
	@if $(FINGERPRINT) $(LOADER)/fingerprint_bad/moved.def --expect $(LOADER_FINGERPRINT) > $(LOADER)/fingerprint_bad/check.log; then \
	  cat $(LOADER)/fingerprint_bad/check.log; echo "fingerprint check passed a moved cell"; exit 1; fi
	@grep '^differs: components' $(LOADER)/fingerprint_bad/check.log || { cat $(LOADER)/fingerprint_bad/check.log; exit 1; }
	@echo "fingerprint check failed the moved cell, as it must"

# Equivalence
# The ECO'd top against the patched RTL, with the tiles and SRAMs as black
# boxes. Release 1.1's top against the patched RTL must fail, with every
# differing point in the sequencer or the loader, or on the tile ports that
# they drive.
.PHONY: loader-eco-equiv loader-eco-equiv-bad
LOADER_CHANGED_PATTERN := ^(u_sequencer|u_shape_loader)[./]|^g_tile\[[0-9]+\]\.u_tile\.
EQUIV_LOADER_ENV = $(subst $(TOP)/synth_stages,$(LOADER)/synth_stages,$(subst EQ_RTL="$(RTL)",EQ_RTL="$(LOADER_RTL)",$(EQUIV_TOP_ENV)))

loader-eco-equiv: $(LOADER)/final.odb
	@echo "equivalence of the ECO'd final.v with the patched RTL"
	@EQ_DIR=$(LOADER)/equivalence_final EQ_NETLIST=$(LOADER)/final.v $(EQUIV_LOADER_ENV) $(EQUIV)

loader-eco-equiv-bad: $(ECO)/final.odb $(LOADER)/synth.v
	@mkdir -p $(LOADER)/equivalence_bad
	@EQ_DIR=$(LOADER)/equivalence_bad/proof EQ_NETLIST=$(ECO)/final.v EQ_DIFFERENCES=$(LOADER)/equivalence_bad/differences.txt \
	    $(EQUIV_LOADER_ENV) $(EQUIV) > $(LOADER)/equivalence_bad/check.log 2>&1; status=$$?; tail -1 $(LOADER)/equivalence_bad/check.log; \
	  if [ $$status -eq 0 ]; then echo "equivalence passed release 1.1's top against the patched RTL"; exit 1; fi; \
	  if [ $$status -ne 1 ] || ! tail -1 $(LOADER)/equivalence_bad/check.log | grep -q '^different:'; then \
	    tail -20 $(LOADER)/equivalence_bad/check.log; echo "equivalence gave no answer on release 1.1's top"; exit 1; fi
	@test -s $(LOADER)/equivalence_bad/differences.txt || { echo "no differing point listed"; exit 1; }
	@outside=$$(grep -Evc '$(LOADER_CHANGED_PATTERN)' $(LOADER)/equivalence_bad/differences.txt); \
	  echo "$$(wc -l < $(LOADER)/equivalence_bad/differences.txt) differing points, $$outside outside the sequencer and the loader"; \
	  if [ $$outside -ne 0 ]; then grep -Ev '$(LOADER_CHANGED_PATTERN)' $(LOADER)/equivalence_bad/differences.txt | head; exit 1; fi
	@echo "equivalence failed release 1.1's top against the patched RTL, in the changed logic only, as it must"

-include flow/loader_eco_layout.mk
-include flow/loader_eco_tests.mk

# Own checks of release 1.3
# Four-state reset on the patched sources, scan shift through every chain
# and flat timing at SS and FF, with their failing cases, by the targets of
# release 1.1 on this ECO's folder and sign-off.
.PHONY: loader-eco-own-checks loader-eco-vt-share
OWN_CHECKS_13 := $(BUILD)/own_checks_1_3
CHECKS_13 = $(MAKE) --no-print-directory OWN_CHECKS=$(OWN_CHECKS_13) CHECK_TOP=$(LOADER) \
  CHECK_TOP_CONFIG=eps_top_loader_eco CHECK_DESIGN=$(LOADER_PATCH_DIR)/design.json \
  CHECK_RESET_TB=$(LOADER_SOURCE)/tb/eps_reset_tb.sv LOOP_TABLE=$(OWN_CHECKS_13)/loop_slack.rst

loader-eco-own-checks: $(LOADER_SOURCE)/applied $(LOADER)/final.odb
	@$(CHECKS_13) own-checks

loader-eco-vt-share: $(LOADER)/final.odb $(TILE)/final.def
	@python3 scripts/vt_share_def.py $(LOADER)/final.def '$(TILE)/final.def*8'

# DRC windows of the ECO
# Other draws of the sign-off's windows (--seed), with the whole run's,
# must together check every window that holds a new cell or new wiring.
.PHONY: loader-eco-drc-draws loader-eco-drc-windows
LOADER_DRC_SEEDS := 1 2 3 4
LOADER_SIGNOFF := $(BUILD)/signoff/eps_top_loader_eco
LOADER_DRC_WINDOWS = $(PYTHON_EXE) scripts/eco_drc_windows.py --start $(LOADER_START).def --final $(LOADER)/final.def

loader-eco-drc-draws: $(LOADER)/final.gds
	@for seed in $(LOADER_DRC_SEEDS); do \
	  signoff run signoff/eps_top_loader_eco.toml --only drc --seed $$seed -j 3 --out $(LOADER)/drc_draw_$$seed \
	    > $(LOADER)/drc_draw_$$seed.log 2>&1 & done; \
	  status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	  for seed in $(LOADER_DRC_SEEDS); do echo "seed $$seed: $$(grep -E '^(PASS|FAIL|ERROR) +drc' $(LOADER)/drc_draw_$$seed.log)"; done; \
	  exit $$status

loader-eco-drc-windows:
	@$(LOADER_DRC_WINDOWS) --drc default=$(LOADER_SIGNOFF)/drc $(foreach seed,$(LOADER_DRC_SEEDS),seed_$(seed)=$(LOADER)/drc_draw_$(seed)/drc)

# Hand-off
# Both levels' views by the targets of release 1.1, with this ECO's top: the
# tile's are release 1.0.1's, and the top's come from this layout.
.PHONY: loader-eco-handoff loader-eco-handoff-readback loader-eco-handoff-readback-bad
HANDOFF_13 = $(MAKE) --no-print-directory HANDOFF=$(BUILD)/handoff_1_3 HANDOFF_SIGNOFF=$(BUILD)/handoff_1_3_signoff \
  HANDOFF_READBACK=$(BUILD)/handoff_readback_1_3 HANDOFF_TOP=$(LOADER) HANDOFF_TOP_CONFIG=eps_top_loader_eco

loader-eco-handoff: $(LOADER)/final.gds $(LOADER)/views/views.done
	@$(HANDOFF_13) handoff

loader-eco-handoff-readback: loader-eco-handoff
	@$(HANDOFF_13) handoff-readback

loader-eco-handoff-readback-bad: loader-eco-handoff
	@$(HANDOFF_13) HANDOFF_READBACK_BAD=$(BUILD)/handoff_readback_bad_1_3 handoff-readback-bad

# Release 1.3 with the tile of release 1.2
# The DEF of release 1.3 merged again by the same script with the GDS and
# LEF of release 1.2's tile, as release 1.2 does with release 1.1's top.
.PHONY: loader-eco-1-2-gds signoff-1-3-tile-1-2
LOADER12 := $(BUILD)/eco_loader_1_2
LOADER12_GDS_ENV = $(subst GDS_OUT=$(LOADER)/,GDS_OUT=$(LOADER12)/,$\
  $(subst $(TILE_LEF),$(TOP12_TILE)/views/eps_tile.lef,$(subst $(TILE_GDS),$(TOP12_TILE)/final.gds,$(LOADER_GDS_ENV))))

loader-eco-1-2-gds: $(LOADER12)/final.gds

$(LOADER12)/final_gds.hash: $(LOADER)/final.odb $(TOP12_TILE)/final.gds $(TOP12_TILE)/views/eps_tile.lef FORCE
	$(call inputs_hash,$(LOADER)/final.def $(TOP12_TILE)/final.gds $(TOP12_TILE)/views/eps_tile.lef $(SRAM_GDS) \
	  flow/top/merge_gds.py,$(LOADER12_GDS_ENV))

$(LOADER12)/final.gds: $(LOADER12)/final_gds.hash
	@mkdir -p $(LOADER12)/logs
	@echo "final.gds: flow/top/merge_gds.py with $(TOP12_TILE)/final.gds"
	@$(LOADER12_GDS_ENV) $(MERGE_GDS) > $(LOADER12)/logs/final_gds.log 2>&1 || { tail -20 $(LOADER12)/logs/final_gds.log; exit 1; }

# Its whole sign-off gives SIGNOFF OPEN, as release 1.2's does, while the
# tile's power goal stands in signoff/pending. It runs after signoff-1-2,
# whose whole run of the tile the top's levels check reads.
signoff-1-3-tile-1-2: loader-eco tile-1-2 loader-eco-1-2-gds
	$(WHOLE_SIGNOFF) signoff/eps_top_loader_eco_1_2.toml

# Release 1.3 from the sources: release 1.1's tile and ECO'd top, this ECO
# on it, its whole sign-off, two more DRC draws and the checks above. It runs
# after signoff-1-1, whose whole run of the tile the top's levels check reads.
.PHONY: signoff-1-3
signoff-1-3: tile eco-ring loader-eco
	$(MAKE) --no-print-directory eco-tile-unchanged loader-eco-fingerprint-bad loader-eco-prefix-bad
	$(WHOLE_SIGNOFF) signoff/eps_top_loader_eco.toml --release
	$(MAKE) --no-print-directory loader-eco-drc-draws
	$(MAKE) --no-print-directory --keep-going loader-eco-own-checks loader-eco-vt-share loader-eco-drc-windows \
	  loader-eco-tests loader-eco-tests-released loader-eco-far-start loader-eco-far-start-bad \
	  loader-eco-reset-xcheck loader-eco-reset-xcheck-bad \
	  loader-eco-equiv loader-eco-equiv-bad loader-eco-handoff-readback loader-eco-handoff-readback-bad

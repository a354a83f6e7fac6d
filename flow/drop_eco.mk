# Release 2.1: the dropped shape change as a metal-only ECO of the grade's top

.PHONY: drop-eco-source drop-eco-tests drop-eco-tests-released

DROP := $(BUILD)/drop_eco
DROP_PATCH_DIR := eco/dropped_change
DROP_PATCHES := $(wildcard $(DROP_PATCH_DIR)/rtl.patch $(DROP_PATCH_DIR)/tb.patch $(DROP_PATCH_DIR)/reset_tb.patch)

# Patched sources
# A copy of the grade's RTL and testbench (the released files with the
# grade's modules in their place) with the patches applied. The grade's own
# files stay as released, so that make still rebuilds release 2.0.
DROP_SOURCE := $(DROP)/source
DROP_RTL := $(addprefix $(DROP_SOURCE)/rtl/,$(notdir $(GRADE_RTL)))
DROP_TB_FILES := tb/eps_tb_model.sv $(sort $(wildcard grade/tb/*.sv grade/tb/*.svh))

drop-eco-source: $(DROP_SOURCE)/applied

# The copy is the same for every make that reads it, threads or not.
$(DROP_SOURCE)/applied.hash: override STAGE_SETTINGS :=

$(DROP_SOURCE)/applied.hash: FORCE
	$(call inputs_hash,$(GRADE_RTL) $(DROP_TB_FILES) $(DROP_PATCHES),patch -p1)

$(DROP_SOURCE)/applied: $(DROP_SOURCE)/applied.hash
	@echo "drop eco source: $(DROP_PATCHES)"
	@rm -rf $(DROP_SOURCE)/rtl $(DROP_SOURCE)/tb
	@mkdir -p $(DROP_SOURCE)/rtl $(DROP_SOURCE)/tb
	@cp $(GRADE_RTL) $(DROP_SOURCE)/rtl/
	@cp $(DROP_TB_FILES) $(DROP_SOURCE)/tb/
	@for file in $(DROP_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(DROP_SOURCE) < $$file || exit 1; done
	@touch $@

# Synthesis of the patched RTL with the frozen script and settings of the
# grade's top, in the grade's own make
.PHONY: drop-eco-synth

drop-eco-synth: drop-eco-source
	@$(GRADE_MAKE) $(DROP)/synth.v

ifdef GRADE_BUILD
DROP_SYNTH_ENV = $(subst SYNTH_RTL="$(RTL)",SYNTH_RTL="$(DROP_RTL)",$(filter-out SYNTH_STAGES=% SYNTH_REPORTS=% SYNTH_OUTPUT=%,$(TOP_SYNTH_ENV))) \
  SYNTH_STAGES=$(DROP)/synth_stages SYNTH_REPORTS=$(DROP)/reports SYNTH_OUTPUT=$(DROP)/synth.v

$(DROP)/synth.hash: $(DROP_SOURCE)/applied $(GRADE_SRAM_LIBS) FORCE
	$(call inputs_hash,$(DROP_RTL) $(TOP_SDC) tools/synth.tcl tools/tools.mk $(GRADE_SRAM_LIBS),$(DROP_SYNTH_ENV))

$(DROP)/synth.v: $(DROP)/synth.hash
	@mkdir -p $(DROP)/logs $(DROP)/reports
	@echo "synth.v: synthesis of the patched eps_top"
	@$(DROP_SYNTH_ENV) $(SYNTH) > $(DROP)/logs/synth.log 2>&1 || { tail -30 $(DROP)/logs/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(DROP)/reports/synth_results.txt
endif

# Start of the ECO
# The grade top's final routed database of release 2.0, as make rebuilds it
# from the frozen files. Its DEF must match the committed fingerprint, and
# the tile's final DEF its own, so that a changed frozen file or a run that
# does not repeat stops the ECO.
.PHONY: drop-eco-start drop-eco-fingerprint-record drop-eco-fingerprint-bad drop-eco-tile-unchanged
DROP_START_DB := $(GRADE_TOP)/final
DROP_START_FINGERPRINT := $(DROP_PATCH_DIR)/start.fingerprint
DROP_TILE_FINGERPRINT := $(DROP_PATCH_DIR)/tile.fingerprint

drop-eco-start: grade-top
	@$(FINGERPRINT) $(DROP_START_DB).def --expect $(DROP_START_FINGERPRINT)
	@$(FINGERPRINT) $(GRADE_TILE)/final.def --expect $(DROP_TILE_FINGERPRINT)

drop-eco-fingerprint-record:
	$(FINGERPRINT) $(DROP_START_DB).def --write $(DROP_START_FINGERPRINT)
	$(FINGERPRINT) $(GRADE_TILE)/final.def --write $(DROP_TILE_FINGERPRINT)

# A copy of the start with one cell moved by one site must fail the check.
drop-eco-fingerprint-bad:
	@mkdir -p $(DROP)/fingerprint_bad
	@awk '/^COMPONENTS/ {inside = 1} inside && !done && /\+ PLACED \(/ { \
	  match($$0, /\( -?[0-9]+ /); x = substr($$0, RSTART + 2, RLENGTH - 3); \
	  sub(/\( -?[0-9]+ /, "( " x + 54 " "); done = 1} {print}' $(DROP_START_DB).def > $(DROP)/fingerprint_bad/moved.def
	@if $(FINGERPRINT) $(DROP)/fingerprint_bad/moved.def --expect $(DROP_START_FINGERPRINT) > $(DROP)/fingerprint_bad/check.log; then \
	  cat $(DROP)/fingerprint_bad/check.log; echo "fingerprint check passed a moved cell"; exit 1; fi
	@grep '^differs: components' $(DROP)/fingerprint_bad/check.log || { cat $(DROP)/fingerprint_bad/check.log; exit 1; }
	@echo "fingerprint check failed the moved cell, as it must"

# The ECO's layout stages, in the grade's own make
.PHONY: drop-eco-connect drop-eco-route drop-eco-final drop-eco
drop-eco-connect: drop-eco-start drop-eco-synth
	@$(GRADE_MAKE) $(DROP)/1_connect.odb

drop-eco-route: drop-eco-connect
	@$(GRADE_MAKE) $(DROP)/2_route.odb

drop-eco-final: drop-eco-route
	@$(GRADE_MAKE) $(DROP)/final.odb $(DROP)/final.gds

ifdef GRADE_BUILD
$(DROP)/%: RESULTS := $(DROP)
DROP_ENV = $(filter-out RESULTS_DIR=% SYNTH_NETLIST=%,$(TOP_ENV)) RESULTS_DIR=$(DROP) \
  SYNTH_NETLIST=$(DROP)/synth.v ECO_START=$(DROP_START_DB).odb FILL_CELLS="$(TOP_FILL_CELLS)"

$(DROP)/1_connect.hash: $(DROP_START_DB).odb FORCE
	$(call inputs_hash,$(DROP_START_DB).odb $(DROP_START_FINGERPRINT) flow/drop_eco/connect.tcl $(FLOW_COMMON),$(DROP_ENV))

$(DROP)/1_connect.odb: $(DROP)/1_connect.hash
	$(call layout_stage,flow/drop_eco/connect.tcl,$(DROP_ENV),1_connect)
	@grep -E '^connect:' $(DROP)/logs/1_connect.log

# Routing of the changed nets on M2 to M5, with every layer above held
# (flow/drop_eco/route.tcl says how)
DROP_ROUTE_ENV = $(DROP_ENV) ECO_TOP_LAYER=M5
DROP_ROUTE_FILES := flow/drop_eco/route.tcl flow/drop_eco/route_scratch.tcl scripts/def_special_nets.py \
  scripts/def_wiring_compare.py

$(DROP)/2_route.hash: $(DROP)/1_connect.odb FORCE
	$(call inputs_hash,$(DROP)/1_connect.odb $(DROP)/1_connect_nets.txt $(DROP_START_DB).def $(DROP_ROUTE_FILES) $(FLOW_COMMON),$(DROP_ROUTE_ENV))

$(DROP)/2_route.odb: $(DROP)/2_route.hash
	$(call layout_stage,flow/drop_eco/route.tcl,$(DROP_ROUTE_ENV),2_route)
	@grep -E '^route:' $(DROP)/logs/2_route.log

# Timing on OpenROAD's extraction in both modes and at both corners, with
# the final database, netlist and parasitics. Nothing is repaired.
DROP_FINAL_ENV = $(DROP_ENV) SHIFT_SDC_FILE=$(TOP_SHIFT_SDC)

$(DROP)/final.hash: $(DROP)/2_route.odb FORCE
	$(call inputs_hash,$(DROP)/2_route.odb $(TILE_LIBS) $(TOP_SDC) $(TOP_SHIFT_SDC) flow/drop_eco/timing.tcl \
	  flow/grade/extraction.tcl flow/grade/extract.tcl $(FLOW_ECO) $(FLOW_COMMON),$(DROP_FINAL_ENV))

$(DROP)/final.odb: $(DROP)/final.hash
	$(call layout_stage,flow/drop_eco/timing.tcl,$(DROP_FINAL_ENV),final)
	@cat $(DROP)/reports/final.txt

# GDS, as the top's
DROP_GDS_ENV = $(subst $(TOP)/final.,$(DROP)/final.,$(TOP_GDS_ENV))

$(DROP)/final_gds.hash: $(DROP)/final.odb FORCE
	$(call inputs_hash,$(DROP)/final.def $(TILE_GDS) $(SRAM_GDS) flow/top/merge_gds.py,$(DROP_GDS_ENV))

$(DROP)/final.gds: $(DROP)/final_gds.hash
	@echo "final.gds: flow/top/merge_gds.py"
	@$(DROP_GDS_ENV) $(MERGE_GDS) > $(DROP)/logs/final_gds.log 2>&1 || { tail -20 $(DROP)/logs/final_gds.log; exit 1; }

# Equivalence with the patched RTL, the tiles and SRAMs black boxes as in the
# released top's proof
DROP_EQUIV_ENV = $(subst EQ_RTL="$(RTL)",EQ_RTL="$(DROP_RTL)",$(EQUIV_TOP_ENV))

.PHONY: drop-eco-equiv-connect-inner drop-eco-equiv-inner drop-eco-equiv-bad-inner
drop-eco-equiv-connect-inner: $(DROP)/1_connect.odb
	@echo "equivalence of 1_connect.v with the patched RTL"
	@EQ_DIR=$(DROP)/equivalence_connect EQ_NETLIST=$(DROP)/1_connect.v $(DROP_EQUIV_ENV) $(EQUIV)

drop-eco-equiv-inner:
	@test -f $(DROP)/final.v || { echo "no $(DROP)/final.v: run make drop-eco first"; exit 1; }
	@echo "equivalence of the ECO's final.v with the patched RTL"
	@EQ_DIR=$(DROP)/equivalence_final EQ_NETLIST=$(DROP)/final.v $(DROP_EQUIV_ENV) $(EQUIV)

# The released top against the patched RTL must fail, with every differing
# point in the sequencer, the loader, or the inputs that they drive: the
# banks sent to the tiles and the table SRAMs' read controls, which the
# loader owns while it loads. The checker lists the points that it finds
# different.
DROP_CHANGED_PATTERN := ^(u_sequencer|u_shape_loader)[./]|\.u_tile\.(edge_bank|load_bank)$$|^u_shape_table\.u_(coef|breakpoint_high|breakpoint_low)\.u_ram\.(addr_in|ce_in)

drop-eco-equiv-bad-inner: $(DROP_START_DB).odb
	@mkdir -p $(DROP)/equivalence_bad
	@EQ_DIR=$(DROP)/equivalence_bad/proof EQ_NETLIST=$(DROP_START_DB).v EQ_DIFFERENCES=$(DROP)/equivalence_bad/differences.txt \
	    $(DROP_EQUIV_ENV) $(EQUIV) > $(DROP)/equivalence_bad/check.log 2>&1; status=$$?; tail -1 $(DROP)/equivalence_bad/check.log; \
	  if [ $$status -eq 0 ]; then echo "equivalence passed the released top against the patched RTL"; exit 1; fi; \
	  if [ $$status -ne 1 ] || ! tail -1 $(DROP)/equivalence_bad/check.log | grep -q '^different:'; then \
	    tail -20 $(DROP)/equivalence_bad/check.log; echo "equivalence gave no answer on the released top"; exit 1; fi
	@test -s $(DROP)/equivalence_bad/differences.txt || { echo "no differing point listed"; exit 1; }
	@outside=$$(grep -Evc '$(DROP_CHANGED_PATTERN)' $(DROP)/equivalence_bad/differences.txt); \
	  echo "$$(wc -l < $(DROP)/equivalence_bad/differences.txt) differing points, $$outside outside the changed logic"; \
	  if [ $$outside -ne 0 ]; then grep -Ev '$(DROP_CHANGED_PATTERN)' $(DROP)/equivalence_bad/differences.txt | head; exit 1; fi
	@echo "equivalence failed the released top against the patched RTL, in the changed logic only, as it must"
endif

.PHONY: drop-eco-equiv-connect drop-eco-equiv drop-eco-equiv-bad
drop-eco-equiv-connect: drop-eco-connect
	@$(GRADE_MAKE) drop-eco-equiv-connect-inner

drop-eco-equiv: drop-eco-synth
	@$(GRADE_MAKE) drop-eco-equiv-inner

drop-eco-equiv-bad: drop-eco-synth
	@$(GRADE_MAKE) drop-eco-equiv-bad-inner

# Four-state reset of the patched RTL
# bank_flip has no scan and no reset branch, so it must be known after the
# sample reset through its data input alone. A copy whose data input does
# not take the reset must fail the check on bank_flip.
.PHONY: drop-eco-reset-xcheck drop-eco-reset-xcheck-bad
DROP_DESIGN := $(DROP_PATCH_DIR)/design.json
DROP_RESET_XCHECK = SIM=$(SIM) RESET_TB=$(DROP_SOURCE)/tb/eps_reset_tb.sv scripts/reset_xcheck.sh
DROP_NO_RESET := $(DROP)/reset_no_reset

drop-eco-reset-xcheck: drop-eco-source
	@BUILD=$(DROP)/reset DESIGN_JSON=$(DROP_DESIGN) $(DROP_RESET_XCHECK)

drop-eco-reset-xcheck-bad: drop-eco-source
	@mkdir -p $(DROP_NO_RESET)
	@sed 's/bank_flip <= !reset && (bank_flip ^ (drop && slot_change\[0\]));/bank_flip <= bank_flip ^ (drop \&\& slot_change[0]);/' \
	  $(DROP_SOURCE)/rtl/eps_sequencer.sv > $(DROP_NO_RESET)/eps_sequencer.sv
	@! cmp -s $(DROP_SOURCE)/rtl/eps_sequencer.sv $(DROP_NO_RESET)/eps_sequencer.sv || { echo "bank_flip's reset not taken out"; exit 1; }
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  d["files"] = [sys.argv[2] if f.endswith("/eps_sequencer.sv") else f for f in d["files"]]; \
	  json.dump(d, open(sys.argv[3], "w"), indent=1)' $(DROP_DESIGN) $(DROP_NO_RESET)/eps_sequencer.sv $(DROP_NO_RESET)/design.json
	@if BUILD=$(DROP_NO_RESET) DESIGN_JSON=$(DROP_NO_RESET)/design.json $(DROP_RESET_XCHECK) > /dev/null 2>&1; then \
	  echo "reset check passed with bank_flip not reset"; exit 1; fi
	@grep -q 'bank_flip unknown' $(DROP_NO_RESET)/reset_xcheck/sim.log \
	  || { echo "reset check of the unreset bank_flip failed on something else"; exit 1; }
	@echo "reset check failed bank_flip without its reset, as it must"

# Tests of the change, on the patched and the released sources
-include flow/drop_eco_tests.mk

# Masks changed and DRC draws of the ECO's layout
-include flow/drop_eco_checks.mk


# The clock-ratio sweep of the grade on the patched sources
.PHONY: ratio-sweep-drop-eco
ratio-sweep-drop-eco: drop-eco-source
	@$(RATIO_SWEEP) grade $(SWEEP)/2.1 --design $(DROP_DESIGN)

# The wiring comparison of the routing stage must fail on a copy of the
# start with one M6 segment of one net moved by 32 nm.
.PHONY: drop-eco-wiring-bad
DROP_WIRING_BAD := $(DROP)/wiring_bad

drop-eco-wiring-bad:
	@mkdir -p $(DROP_WIRING_BAD)
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  moved = re.sub(r"(NEW M6 \( )(\d+)( \d+ \) \( )(\d+)( \* \))", \
	    lambda m: f"{m[1]}{int(m[2]) + 32}{m[3]}{int(m[4]) + 32}{m[5]}", text, count=1); \
	  sys.exit("no M6 segment to move") if moved == text else open(sys.argv[2], "w").write(moved)' \
	  $(DROP_START_DB).def $(DROP_WIRING_BAD)/moved.def
	@if python3 scripts/def_wiring_compare.py --lef $(TECH_LEF) --allowed /dev/null \
	    $(DROP_START_DB).def $(DROP_WIRING_BAD)/moved.def --frozen M6,M7,M8,M9 > $(DROP_WIRING_BAD)/check.log 2>&1; then \
	  cat $(DROP_WIRING_BAD)/check.log; echo "the wiring comparison passed a moved M6 segment"; exit 1; fi
	@grep '^FAIL frozen layer M6 differs in 1 nets' $(DROP_WIRING_BAD)/check.log \
	  || { tail -5 $(DROP_WIRING_BAD)/check.log; echo "the wiring comparison failed, but not on M6"; exit 1; }
	@echo "the wiring comparison failed the moved M6 segment, as it must"

# The ECO's top for the own checks and the hand-off: the chains are those of
# release 2.0, since no flip-flop joined or left them.
$(DROP)/scan_chains.txt: $(GRADE_TOP)/scan_chains.txt
	cp $< $@

# The hand-off's rules take the top's files by its folder, the SRAM view
# copies among them.
DROP_SRAM_LIBS := $(foreach sram,$(SRAMS),$(DROP)/sram_views/$(sram).lib)

$(DROP)/sram_views/%.lib: $(GRADE_SRAM_VIEWS)/%.lib
	@mkdir -p $(@D)
	cp $< $@

drop-eco: drop-eco-final $(DROP)/scan_chains.txt $(DROP_SRAM_LIBS)

# Own checks of the ECO's top: scan shift through every chain, the
# four-state reset check of the patched RTL, flat timing at 0.909 ns with the
# loop table
.PHONY: drop-eco-own-checks drop-eco-record-loop-slack drop-eco-spare-list
DROP_OWN_CHECKS := $(BUILD)/own_checks_2_1
DROP_CHECK_VARIABLES = CHECK_TOP=$(DROP) CHECK_TOP_CONFIG=eps_top_1100_drop_eco CHECK_DESIGN=$(DROP_DESIGN) \
  CHECK_RESET_TB=$(DROP_SOURCE)/tb/eps_reset_tb.sv OWN_CHECKS=$(DROP_OWN_CHECKS)

drop-eco-own-checks: drop-eco
	@$(GRADE_MAKE) $(DROP_CHECK_VARIABLES) own-checks

drop-eco-record-loop-slack:
	@test -f $(DROP_OWN_CHECKS)/loop_slack.rst || { echo "no loop table: run make drop-eco-own-checks first"; exit 1; }
	cp $(DROP_OWN_CHECKS)/loop_slack.rst runs/loop_slack_2_1.rst

# Spare cells of release 2.1, used and free, from the tile's and the ECO's
# final DEFs
DROP_SPARE_LIST := doc/spares_2_1.rst

drop-eco-spare-list:
	@python3 scripts/spare_list.py --state --target $@ --out $(DROP_SPARE_LIST) \
	  eps_tile_1100=$(GRADE_TILE)/final.def eps_top_1100_drop_eco=$(DROP)/final.def
	@echo "spare list of release 2.1 in $(DROP_SPARE_LIST)"

# SLVT share over the hierarchy
.PHONY: drop-eco-vt-share
drop-eco-vt-share:
	@python3 scripts/vt_share_def.py $(DROP)/final.def '$(GRADE_TILE)/final.def*8'

# Hand-off of release 2.1: the rules of release 2.0 with the ECO's top
.PHONY: drop-eco-handoff drop-eco-handoff-readback drop-eco-handoff-bad drop-eco-handoff-readback-bad
DROP_HANDOFF_MAKE = $(GRADE_HANDOFF_MAKE) HANDOFF=$(BUILD)/handoff_2_1 HANDOFF_SIGNOFF=$(BUILD)/handoff_signoff_2_1 \
  HANDOFF_READBACK=$(BUILD)/handoff_readback_2_1 HANDOFF_TOP=$(DROP) HANDOFF_TOP_CONFIG=eps_top_1100_drop_eco

drop-eco-handoff: drop-eco
	@$(DROP_HANDOFF_MAKE) handoff

drop-eco-handoff-readback: drop-eco-handoff
	@$(DROP_HANDOFF_MAKE) handoff-readback

drop-eco-handoff-bad: drop-eco-handoff
	@$(DROP_HANDOFF_MAKE) HANDOFF_BAD=$(BUILD)/handoff_bad_2_1 handoff-bad

# The ECO's flow times the top on the sign-off's extraction, so its own views
# would equal the hand-off's. The planted view not made by the hand-off is
# release 2.0's flow view instead, from another layout and extraction. The
# top's FF constraints are release 2.1's first ones, written with SS and FF
# loaded together, whose one reference register put the FF setup 1.49 ps
# off the sign-off's.
drop-eco-handoff-readback-bad: drop-eco-handoff
	@$(DROP_HANDOFF_MAKE) HANDOFF_READBACK_BAD=$(BUILD)/handoff_readback_bad_2_1 HANDOFF_TOP_VIEWS=$(GRADE_TOP)/views \
	  HANDOFF_READBACK_BAD_SHARED=FF HANDOFF_READBACK_BAD_CASES=tests/cases/drop_eco_handoff_readback_bad.expected \
	  handoff-readback-bad

# Release 2.1: the ECO from the rebuilt top of release 2.0, its whole
# sign-off with the release bars, its own checks with their failing cases,
# the DRC draws of the changed windows, the hand-off and its read-back
.PHONY: signoff-2-1
signoff-2-1: drop-eco
	$(MAKE) --no-print-directory drop-eco-fingerprint-bad
	$(WHOLE_SIGNOFF) signoff/eps_top_1100_drop_eco.toml --release
	$(MAKE) --no-print-directory --keep-going drop-eco-drc-draws DROP_DRC_SEEDS="$(DROP_DRC_CHANGED_SEEDS)" \
	  drop-eco-own-checks drop-eco-handoff
	$(MAKE) --no-print-directory --keep-going drop-eco-drc-changed drop-eco-drc-changed-bad drop-eco-masks \
	  drop-eco-masks-bad drop-eco-equiv drop-eco-equiv-bad drop-eco-reset-xcheck drop-eco-reset-xcheck-bad \
	  drop-eco-tests drop-eco-tests-released drop-eco-tests-bad drop-eco-tests-released-bad drop-eco-far-start \
	  drop-eco-far-start-bad drop-eco-vt-share drop-eco-wiring-bad \
	  drop-eco-handoff-readback drop-eco-handoff-bad drop-eco-handoff-readback-bad

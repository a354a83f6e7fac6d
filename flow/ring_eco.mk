# Release 1.1: the ring handshake as a functional ECO of the routed top

.PHONY: eco-source

ECO := $(BUILD)/eco_ring
$(ECO)/%: RESULTS := $(ECO)
ECO_PATCH_DIR := eco/ring_handshake
ECO_PATCHES := $(wildcard $(ECO_PATCH_DIR)/rtl.patch $(ECO_PATCH_DIR)/tb.patch $(ECO_PATCH_DIR)/reset_tb.patch)

# Patched sources
# A copy of the released RTL and testbench with the patches applied. The
# released files stay as they are, so that make still rebuilds 1.0.1.
ECO_SOURCE := $(ECO)/source
ECO_RTL := $(ECO_SOURCE)/rtl/eps_pkg.sv $(filter-out $(ECO_SOURCE)/rtl/eps_pkg.sv,$(addprefix $(ECO_SOURCE)/,$(sort $(wildcard rtl/*.sv))))

eco-source: $(ECO_SOURCE)/applied

$(ECO_SOURCE)/applied.hash: FORCE
	$(call inputs_hash,$(RTL) $(wildcard tb/*.sv tb/*.svh) $(ECO_PATCHES),patch -p1)

$(ECO_SOURCE)/applied: $(ECO_SOURCE)/applied.hash
	@echo "eco source: $(ECO_PATCHES)"
	@rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb
	@cp -r rtl tb $(ECO_SOURCE)/
	@for file in $(ECO_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_SOURCE) < $$file || exit 1; done
	@touch $@

# Synthesis of the patched RTL with the frozen script and settings of the top
ECO_SYNTH_ENV = $(subst $(TOP)/,$(ECO)/,$(subst SYNTH_RTL="$(RTL)",SYNTH_RTL="$(ECO_RTL)",$(TOP_SYNTH_ENV)))

$(ECO)/synth.hash: $(ECO_SOURCE)/applied FORCE
	$(call inputs_hash,$(ECO_RTL) $(TOP_SDC) tools/synth.tcl tools/tools.mk,$(ECO_SYNTH_ENV))

$(ECO)/synth.v: $(ECO)/synth.hash
	@mkdir -p $(ECO)/logs $(ECO)/reports
	@echo "synth.v: synthesis of the patched eps_top"
	@$(ECO_SYNTH_ENV) $(SYNTH) > $(ECO)/logs/synth.log 2>&1 || { tail -30 $(ECO)/logs/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(ECO)/reports/synth_results.txt

# Start of the ECO
# The routed top of release 1.0.1 before fill, as make rebuilds it from the
# frozen files. Its DEF must match the committed fingerprint, so that a
# changed frozen file or a run that does not repeat stops the ECO.
.PHONY: eco-start eco-fingerprint-record eco-fingerprint-bad
ECO_START := $(TOP)/5_3_eco
ECO_FINGERPRINT := $(ECO_PATCH_DIR)/start.fingerprint
FINGERPRINT = python3 scripts/layout_fingerprint.py

eco-start: $(ECO)/start.checked

$(ECO)/start.hash: $(ECO_START).odb FORCE
	$(call inputs_hash,$(ECO_START).odb $(ECO_START).def $(ECO_FINGERPRINT) scripts/layout_fingerprint.py,)

$(ECO)/start.checked: $(ECO)/start.hash
	@$(FINGERPRINT) $(ECO_START).def --expect $(ECO_FINGERPRINT)
	@touch $@

eco-fingerprint-record: $(ECO_START).odb
	$(FINGERPRINT) $(ECO_START).def --write $(ECO_FINGERPRINT)

# A copy of the start with one cell moved by one site must fail the check.
eco-fingerprint-bad: $(ECO_START).odb
	@mkdir -p $(ECO)/fingerprint_bad
	@awk '/^COMPONENTS/ {inside = 1} inside && !done && /\+ PLACED \(/ { \
	  match($$0, /\( -?[0-9]+ /); x = substr($$0, RSTART + 2, RLENGTH - 3); \
	  sub(/\( -?[0-9]+ /, "( " x + 54 " "); done = 1} {print}' $(ECO_START).def > $(ECO)/fingerprint_bad/moved.def
	@if $(FINGERPRINT) $(ECO)/fingerprint_bad/moved.def --expect $(ECO_FINGERPRINT) > $(ECO)/fingerprint_bad/check.log; then \
	  cat $(ECO)/fingerprint_bad/check.log; echo "fingerprint check passed a moved cell"; exit 1; fi
	@grep '^differs: components' $(ECO)/fingerprint_bad/check.log || { cat $(ECO)/fingerprint_bad/check.log; exit 1; }
	@echo "fingerprint check failed the moved cell, as it must"

# Equivalence
# The ECO'd top against the patched RTL, with the tiles and SRAMs as black
# boxes as in the released top's proof. The released top against the
# patched RTL must fail, with every differing point in the two changed
# modules or on the ring's outputs, which only the ring node drives. The
# checker reports the first difference that it finds.
.PHONY: equiv-eco equiv-eco-bad
ECO_CHANGED_PATTERN := ^(u_ring_node|u_reg_bank)[./]|^ring_out_
EQUIV_ECO_ENV = $(subst $(TOP)/synth_stages,$(ECO)/synth_stages,$(subst EQ_RTL="$(RTL)",EQ_RTL="$(ECO_RTL)",$(EQUIV_TOP_ENV)))

equiv-eco: $(ECO)/final.v
	@echo "equivalence of the ECO'd final.v with the patched RTL"
	@EQ_DIR=$(ECO)/equivalence_final EQ_NETLIST=$< $(EQUIV_ECO_ENV) $(EQUIV)

equiv-eco-bad: $(TOP)/final.v $(ECO)/synth.v
	@mkdir -p $(ECO)/equivalence_bad
	@EQ_DIR=$(ECO)/equivalence_bad/proof EQ_NETLIST=$(TOP)/final.v EQ_DIFFERENCES=$(ECO)/equivalence_bad/differences.txt \
	    $(EQUIV_ECO_ENV) $(EQUIV) > $(ECO)/equivalence_bad/check.log 2>&1; status=$$?; tail -1 $(ECO)/equivalence_bad/check.log; \
	  if [ $$status -eq 0 ]; then echo "equivalence passed the released top against the patched RTL"; exit 1; fi; \
	  if [ $$status -ne 1 ] || ! tail -1 $(ECO)/equivalence_bad/check.log | grep -q '^different:'; then \
	    tail -20 $(ECO)/equivalence_bad/check.log; echo "equivalence gave no answer on the released top"; exit 1; fi
	@test -s $(ECO)/equivalence_bad/differences.txt || { echo "no differing point listed"; exit 1; }
	@outside=$$(grep -Evc '$(ECO_CHANGED_PATTERN)' $(ECO)/equivalence_bad/differences.txt); \
	  echo "$$(wc -l < $(ECO)/equivalence_bad/differences.txt) differing points, $$outside outside the ring node and the register bank"; \
	  if [ $$outside -ne 0 ]; then grep -Ev '$(ECO_CHANGED_PATTERN)' $(ECO)/equivalence_bad/differences.txt | head; exit 1; fi
	@echo "equivalence failed the released top against the patched RTL, in the changed modules only, as it must"

# The ECO's layout stages
-include flow/ring_eco_layout.mk

# DRC windows of the ECO
# The sign-off's DRC runs the deck on a draw of windows. Other draws of the
# ECO'd layout (--seed), with the whole run's, must together check every
# window that holds a new cell or new wiring. A draw list of one window
# must fail the check.
.PHONY: eco-drc-draws eco-drc-windows eco-drc-windows-bad
ECO_DRC_SEEDS := 1 2
ECO_SIGNOFF := $(BUILD)/signoff/eps_top_ring_eco
ECO_DRC_WINDOWS = $(PYTHON_EXE) scripts/eco_drc_windows.py --start $(ECO_START).def --final $(ECO)/final.def

eco-drc-draws: $(ECO)/final.gds
	@for seed in $(ECO_DRC_SEEDS); do \
	  signoff run signoff/eps_top_ring_eco.toml --only drc --seed $$seed -j 7 --out $(ECO)/drc_draw_$$seed \
	    > $(ECO)/drc_draw_$$seed.log 2>&1 & done; \
	  status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	  for seed in $(ECO_DRC_SEEDS); do echo "seed $$seed: $$(grep -E '^(PASS|FAIL|ERROR) +drc' $(ECO)/drc_draw_$$seed.log)"; done; \
	  exit $$status

eco-drc-windows:
	@$(ECO_DRC_WINDOWS) --drc default=$(ECO_SIGNOFF)/drc $(foreach seed,$(ECO_DRC_SEEDS),seed_$(seed)=$(ECO)/drc_draw_$(seed)/drc)

eco-drc-windows-bad:
	@rm -rf $(ECO)/drc_windows_bad && mkdir -p $(ECO)/drc_windows_bad
	@cp $(ECO_SIGNOFF)/drc/window0.gds $(ECO)/drc_windows_bad/
	@if $(ECO_DRC_WINDOWS) --drc one=$(ECO)/drc_windows_bad > $(ECO)/drc_windows_bad/check.log 2>&1; then \
	  cat $(ECO)/drc_windows_bad/check.log; echo "the window check passed a draw of one window"; exit 1; fi
	@grep 'checked by no draw$$' $(ECO)/drc_windows_bad/check.log | tail -1
	@echo "the window check failed a draw of one window, as it must"

# The tiles are not touched: the tile's final layout must still match the
# fingerprint of release 1.0.1.
.PHONY: eco-tile-unchanged
ECO_TILE_FINGERPRINT := $(ECO_PATCH_DIR)/tile.fingerprint

eco-tile-unchanged: $(TILE)/final.odb
	@$(FINGERPRINT) $(TILE)/final.def --expect $(ECO_TILE_FINGERPRINT)

# The patched testbench on the released RTL
# The handshake's tests must fail there, which shows that they catch the
# defect of release 1.0.1. ring_scan_access passes on both.
.PHONY: eco-tests-released
ECO_RELEASED_BENCH := $(ECO)/tests_released
ECO_FAILING_TESTS := ring_timeout ring_reset_sample ring_slot_race ring_reset_phase ring_clock_stop

eco-tests-released: eco-source
	@mkdir -p $(ECO_RELEASED_BENCH)
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module eps_tb \
	  --Mdir $(ECO_RELEASED_BENCH)/obj -o bench -I$(ECO_SOURCE)/tb -Irtl tb/models/*.v $(RTL) \
	  $(ECO_SOURCE)/tb/eps_tb_model.sv $(ECO_SOURCE)/tb/eps_tb.sv > $(ECO_RELEASED_BENCH)/build.log 2>&1 \
	  || { tail -20 $(ECO_RELEASED_BENCH)/build.log; exit 1; }
	@status=0; for test in $(ECO_FAILING_TESTS); do \
	  $(ECO_RELEASED_BENCH)/obj/bench +verilator+seed+1 +test=$$test +period_ns=1 > $(ECO_RELEASED_BENCH)/$$test.log 2>&1; \
	  if grep -qx 'BENCH PASS' $(ECO_RELEASED_BENCH)/$$test.log; then status=1; echo "$$test passes on the released RTL"; \
	  else echo "$$test fails on the released RTL, as it must"; fi; done; exit $$status

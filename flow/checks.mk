# Own checks across the hierarchy: scan shift through every chain, and flat timing


.PHONY: reset-xcheck reset-xcheck-bad
.PHONY: own-checks scan-shift scan-shift-tile scan-shift-top scan-shift-bad \
  flat-timing flat-timing-SS flat-timing-FF flat-parasitics flat-timing-bad

OWN_CHECKS ?= $(BUILD)/own_checks

# The top that the checks take: the ECO'd top of release 1.1, with its
# sign-off configuration and design file. CHECK_TOP=$(TOP) with
# CHECK_TOP_CONFIG=eps_top and CHECK_DESIGN=design.json takes release 1.0.1.
CHECK_TOP ?= $(ECO)
CHECK_TOP_CONFIG ?= eps_top_ring_eco
CHECK_DESIGN ?= $(ECO_PATCH_DIR)/design.json
CHECK_RESET_TB ?= $(ECO_SOURCE)/tb/eps_reset_tb.sv

# The tile in the top's instances, and the name of its sign-off
# configuration. Release 1.2 sets both to its own tile.
CHECK_TILE ?= $(TILE)
CHECK_TILE_CONFIG ?= $(notdir $(CHECK_TILE))

# Every check runs, and the target fails after the last if any failed.
OWN_CHECK_TARGETS := reset-xcheck reset-xcheck-bad scan-shift-tile scan-shift-top scan-shift-bad \
  flat-timing-SS flat-timing-FF flat-timing-bad

own-checks:
	@failed=""; for check in $(OWN_CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	  [ -z "$$failed" ] || { echo "own checks failed:$$failed"; exit 1; }

# Each check takes a level's final layout once the flow has written it, and
# its placed stage until then.
final_or = $(if $(wildcard $(1)/final.$(2)),$(1)/final.$(2),$(1)/$(3))

# Scan shift
# Every chain of a level shifts a walking one and a pseudo-random pattern
# with scan_en high and both clocks at 100 MHz. The top runs with the tile's
# gate netlist in each instance.
TILE_SCAN_NETLIST = $(call final_or,$(CHECK_TILE),v,3_2_place_scan.v)
TOP_SCAN_NETLIST = $(call final_or,$(CHECK_TOP),v,3_2_place_scan.v)
SCAN_SHIFT = python3 scripts/scan_shift.py --sim "$(SIM)" \
  --kit-models $(PLATFORM_DIR)/verilog/stdcell --own-models tb/models

scan-shift: scan-shift-tile scan-shift-top

scan-shift-tile:
	$(SCAN_SHIFT) --work $(OWN_CHECKS)/scan_tile --top eps_tile \
	  --netlist $(TILE_SCAN_NETLIST) --chains $(CHECK_TILE)/scan_chains.txt

scan-shift-top:
	$(SCAN_SHIFT) --work $(OWN_CHECKS)/scan_top --top eps_top \
	  --netlist $(TILE_SCAN_NETLIST) $(TOP_SCAN_NETLIST) \
	  --chains $(CHECK_TOP)/scan_chains.txt --block-chains $(CHECK_TILE)/scan_chains.txt

# A copy of the tile's netlist with the faults of the case file must fail
# on exactly the chains that the expected file lists.
scan-shift-bad:
	@mkdir -p $(OWN_CHECKS)/scan_bad
	@if $(SCAN_SHIFT) --work $(OWN_CHECKS)/scan_bad --top eps_tile \
	    --netlist $(TILE_SCAN_NETLIST) --chains $(CHECK_TILE)/scan_chains.txt \
	    --faults tests/cases/scan_shift_faults.txt > $(OWN_CHECKS)/scan_bad/result.log 2>&1; then \
	  cat $(OWN_CHECKS)/scan_bad/result.log; echo "scan shift passed a tile with broken chains"; exit 1; fi
	@cat $(OWN_CHECKS)/scan_bad/result.log
	@awk '$$1 ~ /^[0-9]+$$/ && $$NF ~ /^(PASS|FAIL)$$/ {print $$1, $$NF}' \
	  $(OWN_CHECKS)/scan_bad/result.log > $(OWN_CHECKS)/scan_bad/found.txt
	@diff tests/cases/scan_shift_faults.expected $(OWN_CHECKS)/scan_bad/found.txt
	@echo "scan shift failed the planted chains and passed the others"

# Flat timing
# A level's netlist and parasitics are taken, in this order, from sign-off's
# extraction of its final layout, from the flow's final netlist and SPEF, or
# else written here from its last DEF with parasitics estimated from
# placement. Files older than the final DEF are passed over.
FLAT := $(OWN_CHECKS)/flat

# OpenSTA times the flat hierarchy. The layout tool's own timer adds delay
# where it takes a gate's inputs to switch together, and that term grows
# with the constants tied to tile_index. It put tile 0's paths from
# tile_index_q up to 102 ps behind OpenSTA's, so its figures are not used.
FLAT_TIMER ?= sta -no_splash -exit

not_older = $(shell for file in $(1); do [ -f $$file ] && [ ! $(2) -nt $$file ] || exit 0; done; echo yes)
signoff_out = $(BUILD)/signoff/$(if $(filter $(CHECK_TOP),$(1)),$(CHECK_TOP_CONFIG),$(CHECK_TILE_CONFIG))
signoff_files = $(addprefix $(call signoff_out,$(1))/,layout/final.v parasitics/SS.spef parasitics/FF.spef)
flat_kind = $(if $(wildcard $(1)/final.def),$\
  $(if $(call not_older,$(call signoff_files,$(1)),$(1)/final.def),signoff,$\
  $(if $(call not_older,$(1)/final.v $(1)/final.spef,$(1)/final.def),flow,estimated)),estimated)
flat_def = $(firstword $(wildcard $(foreach stage,final 5_2_route 4_cts 3_place,$(1)/$(stage).def)))

# $(call flat_netlist,LEVEL_FOLDER,KIND) and $(call flat_spef,LEVEL_FOLDER,KIND,CORNER)
flat_netlist = $(if $(filter signoff,$(2)),$(call signoff_out,$(1))/layout/final.v,$\
  $(if $(filter flow,$(2)),$(1)/final.v,$(FLAT)/$(notdir $(1)).v))
flat_spef = $(if $(filter signoff,$(2)),$(call signoff_out,$(1))/parasitics/$(3).spef,$\
  $(if $(filter flow,$(2)),$(1)/final.spef,$(FLAT)/$(notdir $(1)).spef))
flat_source = $(if $(filter estimated,$(2)),estimated from placement in $(call flat_def,$(1)),$\
  extracted ($(call flat_spef,$(1),$(2),$(3))))

TILE_FLAT = $(call flat_kind,$(CHECK_TILE))
TOP_FLAT = $(call flat_kind,$(CHECK_TOP))

# $(call estimate,LEVEL_FOLDER,LEVEL_ENV)
define estimate
	@echo "$(notdir $(1)): parasitics estimated from $(call flat_def,$(1))"
	@$(2) CORNERS=SS PARASITICS_DEF=$(call flat_def,$(1)) PARASITICS_SPEF=$(FLAT)/$(notdir $(1)).spef \
	  PARASITICS_NETLIST=$(FLAT)/$(notdir $(1)).v $(PNR) scripts/estimate_parasitics.tcl \
	  > $(FLAT)/parasitics_$(notdir $(1)).log 2>&1 \
	  || { tail -20 $(FLAT)/parasitics_$(notdir $(1)).log; exit 1; }
endef

flat-parasitics:
	@mkdir -p $(FLAT)
	$(if $(filter estimated,$(TILE_FLAT)),$(call estimate,$(CHECK_TILE),$(subst $(TILE),$(CHECK_TILE),$(TILE_ENV))))
	$(if $(filter estimated,$(TOP_FLAT)),$(call estimate,$(CHECK_TOP),$(subst $(TOP),$(CHECK_TOP),$(TOP_ENV))))

# Limits of the targets, which a planted case tightens
FLAT_SKEW_LIMIT_PS := 100
FLAT_INSERTION_LIMIT_PS := 595
FLAT_PORT_OFFSET_LIMIT_PS := 50
FLAT_MIN_SLACK_PS := 0

# The run at SS writes the table of each tile's accumulator loop, with the
# commit that it was built from, once it has measured every check on
# extracted parasitics. The table goes under build/, since a build never
# changes a tracked file, and record-loop-slack copies it into runs/.
LOOP_TABLE ?= $(OWN_CHECKS)/loop_slack.rst
FLAT_COMMIT ?= $(shell commit=$$(git rev-parse --short HEAD 2>/dev/null) \
  && { git diff --quiet HEAD -- || commit=$$commit-dirty; echo $$commit; })

FLAT_ENV = FLAT_TOP=eps_top FLAT_BLOCK=eps_tile FLAT_SDC=$(TOP_SDC) FLAT_MACROS="$(SRAMS)" \
  LOOP_REGISTER="$(TILE_LOOP)" FLAT_SLOW_CORNER=SS FLAT_LOOP_TABLE=$(LOOP_TABLE) FLAT_COMMIT=$(FLAT_COMMIT) \
  FLAT_SKEW_LIMIT_PS=$(FLAT_SKEW_LIMIT_PS) FLAT_INSERTION_LIMIT_PS=$(FLAT_INSERTION_LIMIT_PS) \
  FLAT_PORT_OFFSET_LIMIT_PS=$(FLAT_PORT_OFFSET_LIMIT_PS) FLAT_MIN_SLACK_PS=$(FLAT_MIN_SLACK_PS)

FLAT_SOURCES = tile $(call flat_source,$(CHECK_TILE),$(TILE_FLAT),$*), top $(call flat_source,$(CHECK_TOP),$(TOP_FLAT),$*)

# Both corners run even when the first fails.
flat-timing:
	@status=0; for corner in SS FF; do \
	  $(MAKE) --no-print-directory flat-timing-$$corner || status=1; done; exit $$status

flat-timing-SS flat-timing-FF: flat-timing-%: flat-parasitics
	@$(FLAT_ENV) FLAT_CORNER=$* FLAT_LIBS="$(strip $(LIB_FILES_$*) $(EXTRA_CELL_LIBS_$*)) $(SRAM_LIBS)" \
	  FLAT_BLOCK_NETLIST=$(call flat_netlist,$(CHECK_TILE),$(TILE_FLAT)) \
	  FLAT_TOP_NETLIST=$(call flat_netlist,$(CHECK_TOP),$(TOP_FLAT)) \
	  FLAT_BLOCK_SPEF=$(call flat_spef,$(CHECK_TILE),$(TILE_FLAT),$*) \
	  FLAT_TOP_SPEF=$(call flat_spef,$(CHECK_TOP),$(TOP_FLAT),$*) \
	  FLAT_PARASITICS="$(FLAT_SOURCES)" FLAT_PARASITIC_KINDS="$(TILE_FLAT) $(TOP_FLAT)" \
	  $(FLAT_TIMER) scripts/flat_timing.tcl > $(FLAT)/flat_timing_$*.log 2>&1; \
	  status=$$?; sed -n '/^Flat timing of/,$$p' $(FLAT)/flat_timing_$*.log; \
	  [ $$status -eq 0 ] || { grep -q '^Flat timing of' $(FLAT)/flat_timing_$*.log \
	    || tail -20 $(FLAT)/flat_timing_$*.log; exit 1; }

.PHONY: record-loop-slack
record-loop-slack:
	@test -f $(LOOP_TABLE) || { echo "no loop table at $(LOOP_TABLE): run make flat-timing-SS first"; exit 1; }
	cp $(LOOP_TABLE) runs/loop_slack.rst

# Tightened limits must fail the checks that the case file names. Its loop
# table goes beside its log.
flat-timing-bad:
	@mkdir -p $(FLAT)
	@if $(MAKE) --no-print-directory flat-timing-SS LOOP_TABLE=$(FLAT)/loop_slack_tight.rst \
	    $$(grep -v '^#' tests/cases/flat_timing_tight.txt | grep '=') > $(FLAT)/flat_timing_bad.log 2>&1; then \
	  cat $(FLAT)/flat_timing_bad.log; echo "flat timing passed tightened limits"; exit 1; fi
	@cat $(FLAT)/flat_timing_bad.log
	@for check in $$(grep '^fails ' tests/cases/flat_timing_tight.txt | cut -d' ' -f2-); do \
	  grep -q "^$${check//_/ } .* FAIL" $(FLAT)/flat_timing_bad.log \
	    || { echo "no failure of $$check"; exit 1; }; done
	@echo "flat timing failed the tightened limits"

# Four-state reset
# From unknown values, both resets leave no control output unknown. With
# either reset held off the check must fail.
reset-xcheck: eco-source
	SIM=$(SIM) DESIGN_JSON=$(CHECK_DESIGN) RESET_TB=$(CHECK_RESET_TB) scripts/reset_xcheck.sh

reset-xcheck-bad: eco-source
	@for hold in sample ring; do \
	  if SIM=$(SIM) DESIGN_JSON=$(CHECK_DESIGN) RESET_TB=$(CHECK_RESET_TB) scripts/reset_xcheck.sh +hold_off=$$hold > /dev/null 2>&1; then \
	    echo "reset check passed with the $$hold reset held off"; exit 1; fi; \
	  echo "reset check failed with the $$hold reset held off, as it must"; done

# ECO stage on planted misses
# A copy of the tile's routed stage, timed under constraints whose hold
# uncertainty is raised, must be repaired and then pass. Another, with a
# setup miss that sizing cannot close, must stop the stage.
.PHONY: eco-planted eco-planted-hold eco-planted-bad
ECO_PLANTED := $(BUILD)/eco_planted

# $(call eco_copy,FOLDER,CONSTRAINTS) runs both steps of the stage on a copy
define eco_copy
rm -rf $(1) && mkdir -p $(1)/reports $(1)/logs && cp $(TILE)/5_2_route.odb $(TILE)/5_2_route.spef $(1)/ && \
  $(TILE_ECO_ENV) RESULTS_DIR=$(1) SDC_FILE=$(2) $(PNR) flow/tile/eco.tcl > $(1)/logs/5_3_eco.log 2>&1 && \
  $(TILE_ECO_ENV) RESULTS_DIR=$(1) SDC_FILE=$(2) $(PNR) flow/common/eco_check.tcl > $(1)/logs/5_3_eco_check.log 2>&1
endef

eco-planted: eco-planted-hold eco-planted-bad

eco-planted-hold: $(TILE)/5_2_route.odb
	@$(call eco_copy,$(ECO_PLANTED)/hold,tests/cases/eco_hold_tight.sdc) \
	  || { tail -20 $(ECO_PLANTED)/hold/logs/5_3_eco*.log; exit 1; }
	@cat $(ECO_PLANTED)/hold/reports/5_3_eco.txt
	@awk '/ hold / && $$(NF-1) < 0 {found = 1} END {exit !found}' $(ECO_PLANTED)/hold/reports/5_3_eco.txt \
	  || { echo "the planted constraints gave no hold miss"; exit 1; }
	@echo "the ECO stage repaired the planted hold misses"

eco-planted-bad: $(TILE)/5_2_route.odb
	@if $(call eco_copy,$(ECO_PLANTED)/bad,tests/cases/eco_setup_unreachable.sdc); then \
	  cat $(ECO_PLANTED)/bad/reports/5_3_eco.txt; echo "the ECO stage passed a miss that it cannot repair"; exit 1; fi
	@grep -h '^Error: .*ECO: misses left after repair' $(ECO_PLANTED)/bad/logs/5_3_eco_check.log \
	  || { tail -20 $(ECO_PLANTED)/bad/logs/5_3_eco*.log; exit 1; }
	@echo "the ECO stage stopped on the miss that it cannot repair, as it must"

# Equivalence on a planted netlist
# A copy of the tile's final netlist has the gate before the D pin of one
# sample register swapped for its dual (OAI21 for AOI21, OR2 for AND2 and so
# on), at the first bit whose gate has one. The proof must end in a
# difference, and a refused or undecided run fails the target too.
.PHONY: equiv-final-bad
EQUIV_BAD := $(TILE)/equivalence_bad
EQUIV_BAD_REGISTER := g_lane[0].u_lane.u_interp.sample

# Perl reads the swap as written here, since make leaves it unexpanded.
define equiv_swap
BEGIN { $register = shift; %dual = qw(AOI21 OAI21 OAI21 AOI21 AOI22 OAI22 OAI22 AOI22 AND2 OR2 OR2 AND2 XOR2 XNOR2 XNOR2 XOR2) }
@bits = /^ \S+ \\(\Q$register\E\[\d+\]\S*) +\([^;]*?\.D\(([^)]+)\)/mg;
while (my ($bit, $net) = splice @bits, 0, 2) {
  next unless s/^ (AOI21|OAI21|AOI22|OAI22|AND2|OR2|XOR2|XNOR2)(x\w+) (\S+) (\([^;]*?\.Y\(\Q$net\E\)\);)/ $dual{$1}$2 $3 $4/m;
  print STDERR "planted: $3 from $1$2 to $dual{$1}$2, before the D pin of $bit\n";
  $planted = 1;
  last;
}
$planted or die "no gate to swap before $register\n";
endef

equiv-final-bad: export EQUIV_SWAP := $(value equiv_swap)
equiv-final-bad: $(TILE)/final.v
	@rm -rf $(EQUIV_BAD) && mkdir -p $(EQUIV_BAD)
	@perl -0777 -pe "$$EQUIV_SWAP" '$(EQUIV_BAD_REGISTER)' $< > $(EQUIV_BAD)/planted.v
	@EQ_DIR=$(EQUIV_BAD)/proof EQ_NETLIST=$(EQUIV_BAD)/planted.v $(EQUIV_TILE_ENV) $(EQUIV) \
	    > $(EQUIV_BAD)/check.log 2>&1; status=$$?; tail -1 $(EQUIV_BAD)/check.log; \
	  if [ $$status -eq 0 ]; then echo "equivalence passed the planted netlist"; exit 1; fi; \
	  if [ $$status -ne 1 ] || ! tail -1 $(EQUIV_BAD)/check.log | grep -q '^different:'; then \
	    tail -20 $(EQUIV_BAD)/check.log; echo "equivalence gave no answer on the planted netlist"; exit 1; fi
	@echo "equivalence failed the planted netlist, as it must"

# Known misses
# Testbench runs that fail on the frozen RTL and stay out of the sign-off's
# run list until the RTL is changed. Each is listed in the design review.
# The target fails while any of them fails.
.PHONY: known-misses
KNOWN_MISSES := ring_timeout
MISSES := $(BUILD)/known_misses
MISSES_FILES := tb/models/*.v $(RTL) tb/eps_tb_model.sv tb/eps_tb.sv

known-misses:
	@mkdir -p $(MISSES)
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module eps_tb \
	  --Mdir $(MISSES)/obj -o bench -Itb -Irtl $(MISSES_FILES) > $(MISSES)/build.log 2>&1 \
	  || { tail -20 $(MISSES)/build.log; exit 1; }
	@status=0; for test in $(KNOWN_MISSES); do \
	  $(MISSES)/obj/bench +verilator+seed+1 +test=$$test +period_ns=1 > $(MISSES)/$$test.log 2>&1; \
	  if grep -qx 'BENCH PASS' $(MISSES)/$$test.log; then echo "known miss $$test: passes"; \
	  else status=1; echo "known miss $$test: fails"; grep "^$$test: " $(MISSES)/$$test.log; fi; done; \
	  exit $$status

# Synchronizer stages of the ECO'd top, on the sign-off's netlist and extraction
.PHONY: sync-slack sync-slack-bad
SYNC_SLACK := $(BUILD)/sync_slack
SYNC_SLACK_INSTANCES := u_ring_node.u_sample_busy_sync u_ring_node.u_sample_reset_sync
SYNC_SLACK_ENV = SYNC_TOP=eps_top SYNC_NETLIST=$(ECO_SIGNOFF)/layout/final.v \
  SYNC_SPEF_SS=$(ECO_SIGNOFF)/parasitics/SS.spef SYNC_SPEF_FF=$(ECO_SIGNOFF)/parasitics/FF.spef \
  SYNC_LIBS_SS="$(LIB_FILES_SS) $(SRAM_LIBS) $(TILE_VIEWS)/eps_tile_SS.lib" \
  SYNC_LIBS_FF="$(LIB_FILES_FF) $(SRAM_LIBS) $(TILE_VIEWS)/eps_tile_FF.lib" SYNC_SDC=$(TOP_SDC)
SYNC_TIMER = sta -no_splash -exit -threads $(THREADS) scripts/sync_slack.tcl

sync-slack:
	@mkdir -p $(SYNC_SLACK)
	@$(SYNC_SLACK_ENV) SYNC_INSTANCES="$(SYNC_SLACK_INSTANCES)" $(SYNC_TIMER) > $(SYNC_SLACK)/sync_slack.log 2>&1; \
	  status=$$?; sed -n '/^Synchronizer first/,$$p' $(SYNC_SLACK)/sync_slack.log; \
	  [ $$status -eq 0 ] && grep -q '^Synchronizer first' $(SYNC_SLACK)/sync_slack.log \
	    || { grep -E '^(FAIL|Error)' $(SYNC_SLACK)/sync_slack.log; exit 1; }

# A synchronizer that is not in the netlist must stop the script.
sync-slack-bad:
	@mkdir -p $(SYNC_SLACK)
	@if $(SYNC_SLACK_ENV) SYNC_INSTANCES="u_ring_node.u_sample_busy_sync u_ring_node.u_missing_sync" \
	    $(SYNC_TIMER) > $(SYNC_SLACK)/sync_slack_bad.log 2>&1; then \
	  echo "the synchronizer slack passed a synchronizer that is not there"; exit 1; fi
	@grep -x 'FAIL: 0 flip-flops match u_ring_node.u_missing_sync/stage1_q' $(SYNC_SLACK)/sync_slack_bad.log
	@echo "the synchronizer slack stopped on the missing synchronizer, as it must"

# Mutants that no port sees
# Mutant 103 of the ECO's draw must be proved to change no output of the ring
# node, and a mutant beside it that the testbench catches must fail the proof.
.PHONY: eco-mutant-proof eco-mutant-proof-bad
MUTANT_PROOF_DIR := $(ECO)/mutant_proof
MUTANT_PROOF = python3 scripts/mutant_proof.py --node $(ECO_SOURCE)/rtl/eps_ring_node.sv \
  --rtl $(addprefix $(ECO_SOURCE)/rtl/,eps_pkg.sv eps_sync.sv eps_clock_gate.sv) tb/models/ICGx2_ASAP7_75t_L.v

eco-mutant-proof: eco-source
	@$(MUTANT_PROOF) --case 103 --work $(MUTANT_PROOF_DIR)/103

eco-mutant-proof-bad: eco-source
	@mkdir -p $(MUTANT_PROOF_DIR)
	@if $(MUTANT_PROOF) --case planted --work $(MUTANT_PROOF_DIR)/planted > $(MUTANT_PROOF_DIR)/planted.log 2>&1; then \
	  cat $(MUTANT_PROOF_DIR)/planted.log; echo "the proof passed a mutant that the testbench catches"; exit 1; fi
	@grep -x 'mutant proof: FAIL: mutant planted not proved .*' $(MUTANT_PROOF_DIR)/planted.log \
	  || { cat $(MUTANT_PROOF_DIR)/planted.log; echo "the proof gave no answer on the planted mutant"; exit 1; }
	@echo "the proof failed the planted mutant, as it must"

# Known misses of release 1.1
# Testbench runs that fail on the patched RTL and stay out of the sign-off's
# run list. The target fails while any of them fails.
.PHONY: eco-known-misses
ECO_KNOWN_MISSES := ring_stop_cut_held
ECO_MISSES := $(ECO)/known_misses

eco-known-misses: eco-source
	@mkdir -p $(ECO_MISSES)
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module eps_tb \
	  --Mdir $(ECO_MISSES)/obj -o bench -I$(ECO_SOURCE)/tb -I$(ECO_SOURCE)/rtl tb/models/*.v $(ECO_RTL) \
	  tb/eps_tb_model.sv $(ECO_SOURCE)/tb/eps_tb.sv > $(ECO_MISSES)/build.log 2>&1 \
	  || { tail -20 $(ECO_MISSES)/build.log; exit 1; }
	@status=0; for test in $(ECO_KNOWN_MISSES); do \
	  $(ECO_MISSES)/obj/bench +verilator+seed+1 +test=$$test +period_ns=1 > $(ECO_MISSES)/$$test.log 2>&1; \
	  if grep -qx 'BENCH PASS' $(ECO_MISSES)/$$test.log; then echo "known miss $$test: passes"; \
	  else status=1; echo "known miss $$test: fails"; grep -m 4 '^ERROR' $(ECO_MISSES)/$$test.log; fi; done; exit $$status

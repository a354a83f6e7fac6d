# Tests of the loader's catch-up on the patched RTL and on release 1.1's

.PHONY: loader-eco-tests loader-eco-tests-released
LOADER_TESTS := $(LOADER)/tests
LOADER_TESTS_RELEASED := $(LOADER)/tests_released
LOADER_TESTED_RTL := $(LOADER_RTL)
LOADER_RELEASED_RTL := $(ECO_RTL)

# On release 1.1 these fail. Its loader still loads a change that has
# retired (dropped, or issued ahead of its load), so the loads behind it come
# late, and a load behind a drop goes into the bank that an earlier edge
# still plays.
LOADER_FAILING_TESTS := catch_up_spacing catch_up_three_drops drop_d1 drop_d2 drop_d3 drop_two drop_three \
  drop_passed drop_clear drop_queue_full drop_catch_up

# These pass on both releases, for the reasons given with the same tests of
# release 2.1: no load behind the drops reaches a bank that an edge still
# plays, or the sample reset clears the loader first.
LOADER_BOTH_TESTS := drop_d4 drop_same_shape drop_reset

LOADER_BENCH_OPTIONS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module eps_tb -j 2
LOADER_BENCH_SOURCES := $(LOADER_SOURCE)/tb/eps_tb_model.sv $(LOADER_SOURCE)/tb/eps_tb.sv

# Bench build: $(call loader_bench,FOLDER,RTL)
define loader_bench
	@mkdir -p $(1)
	@echo "bench: $(1)"
	@verilator $(LOADER_BENCH_OPTIONS) --Mdir $(1)/obj -o bench -I$(LOADER_SOURCE)/tb tb/models/*.v $(2) \
	  $(LOADER_BENCH_SOURCES) > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

# One run of each test at the period of release 1.1, alone so that each ends with its own verdict
# $(call loader_run,FOLDER) runs the test named by the shell variable test and sets log and wrong.
loader_run = log=$(1)/$$test.log; \
  $(1)/obj/bench +verilator+seed+1 +test=$$test +period_ns=1 > $$log 2>&1; \
  wrong=$$(sed -n "s/^$$test: \([0-9]*\) wrong samples.*/\1/p" $$log)

$(LOADER_TESTS)/bench.hash $(LOADER_TESTS_RELEASED)/bench.hash: override STAGE_SETTINGS :=

$(LOADER_TESTS)/bench.hash: $(LOADER_SOURCE)/applied FORCE
	$(call inputs_hash,$(LOADER_TESTED_RTL) $(LOADER_BENCH_SOURCES) $(LOADER_SOURCE)/tb/eps_tb_tests.svh,$(LOADER_BENCH_OPTIONS))

$(LOADER_TESTS)/obj/bench: $(LOADER_TESTS)/bench.hash
	$(call loader_bench,$(LOADER_TESTS),$(LOADER_TESTED_RTL))

$(LOADER_TESTS_RELEASED)/bench.hash: $(LOADER_SOURCE)/applied FORCE
	$(call inputs_hash,$(LOADER_RELEASED_RTL) $(LOADER_BENCH_SOURCES) $(LOADER_SOURCE)/tb/eps_tb_tests.svh,$(LOADER_BENCH_OPTIONS))

$(LOADER_TESTS_RELEASED)/obj/bench: $(LOADER_TESTS_RELEASED)/bench.hash
	$(call loader_bench,$(LOADER_TESTS_RELEASED),$(LOADER_RELEASED_RTL))

# Every test must pass on the patched RTL.
loader-eco-tests: $(LOADER_TESTS)/obj/bench
	@status=0; for test in $(LOADER_FAILING_TESTS) $(LOADER_BOTH_TESTS); do \
	  $(call loader_run,$(LOADER_TESTS)); \
	  if grep -qx 'BENCH PASS' $$log && [ -n "$$wrong" ]; then echo "$$test passes, $$wrong wrong samples"; \
	  elif [ -n "$$wrong" ]; then status=1; echo "$$test fails on the patched RTL: $$wrong wrong samples"; \
	    grep -m 3 '^ERROR' $$log; \
	  else status=1; echo "$$test fails on the patched RTL without a count of wrong samples"; \
	    grep -m 3 '^ERROR' $$log; fi; done; exit $$status

# The patched testbench on release 1.1's RTL
# The failing tests must fail there with wrong samples, which shows that they
# catch the defect. The others must pass there too.
loader-eco-tests-released: $(LOADER_TESTS_RELEASED)/obj/bench
	@status=0; for test in $(LOADER_FAILING_TESTS); do \
	  $(call loader_run,$(LOADER_TESTS_RELEASED)); \
	  if grep -qx 'BENCH PASS' $$log; then status=1; echo "$$test passes on the released RTL"; \
	  elif grep -qx 'BENCH FAIL' $$log && [ -n "$$wrong" ] && [ "$$wrong" -gt 0 ]; then \
	    echo "$$test fails on the released RTL, as it must: $$wrong wrong samples"; \
	  else status=1; echo "$$test fails on the released RTL without wrong samples"; grep -m 3 '^ERROR' $$log; fi; done; \
	for test in $(LOADER_BOTH_TESTS); do \
	  $(call loader_run,$(LOADER_TESTS_RELEASED)); \
	  if grep -qx 'BENCH PASS' $$log && [ -n "$$wrong" ]; then echo "$$test passes on both releases, $$wrong wrong samples"; \
	  else status=1; echo "$$test fails on the released RTL, where it must pass"; grep -m 3 '^ERROR' $$log; fi; done; \
	exit $$status

# Four-state reset of the patched RTL
# bank_flip takes the synchronous sample reset and must be known after it. A
# copy whose bank_flip keeps its value through the reset must fail the check
# on bank_flip.
.PHONY: loader-eco-reset-xcheck loader-eco-reset-xcheck-bad
LOADER_RESET := $(LOADER)/reset
LOADER_NO_RESET := $(LOADER)/reset_no_reset
LOADER_RESET_XCHECK = SIM=$(SIM) RESET_TB=$(LOADER_SOURCE)/tb/eps_reset_tb.sv scripts/reset_xcheck.sh

# $(call loader_design,SEQUENCER,FILE) writes the design file of release 1.1 with every RTL file
# taken from the patched copy and the sequencer from SEQUENCER.
loader_design = python3 -c 'import json, os, sys; d = json.load(open(sys.argv[1])); \
  d["files"] = [sys.argv[3] if f.endswith("/eps_sequencer.sv") else os.path.join(sys.argv[2], os.path.basename(f)) \
  for f in d["files"]]; json.dump(d, open(sys.argv[4], "w"), indent=1)' \
  $(ECO_PATCH_DIR)/design.json $(LOADER_SOURCE)/rtl $(1) $(2)

loader-eco-reset-xcheck: loader-eco-source
	@mkdir -p $(LOADER_RESET)
	@$(call loader_design,$(LOADER_SOURCE)/rtl/eps_sequencer.sv,$(LOADER_RESET)/design.json)
	@BUILD=$(LOADER_RESET) DESIGN_JSON=$(LOADER_RESET)/design.json $(LOADER_RESET_XCHECK)

loader-eco-reset-xcheck-bad: loader-eco-source
	@mkdir -p $(LOADER_NO_RESET)
	@sed "s/bank_flip <= 1'b0;/bank_flip <= bank_flip;/" $(LOADER_SOURCE)/rtl/eps_sequencer.sv > $(LOADER_NO_RESET)/eps_sequencer.sv
	@! cmp -s $(LOADER_SOURCE)/rtl/eps_sequencer.sv $(LOADER_NO_RESET)/eps_sequencer.sv || { echo "bank_flip's reset not taken out"; exit 1; }
	@$(call loader_design,$(LOADER_NO_RESET)/eps_sequencer.sv,$(LOADER_NO_RESET)/design.json)
	@if BUILD=$(LOADER_NO_RESET) DESIGN_JSON=$(LOADER_NO_RESET)/design.json $(LOADER_RESET_XCHECK) > /dev/null 2>&1; then \
	  echo "reset check passed with bank_flip not reset"; exit 1; fi
	@grep -q 'bank_flip unknown' $(LOADER_NO_RESET)/reset_xcheck/sim.log \
	  || { echo "reset check of the unreset bank_flip failed on something else"; exit 1; }
	@echo "reset check failed bank_flip without its reset, as it must"

# far_start sends starts with high bits set down the sequencer's queue. On a
# copy whose queue shift drops bit 26 of the start (a mutant that survived
# the sign-off's draw in the changed modules without this test), it must fail.
.PHONY: loader-eco-far-start loader-eco-far-start-bad
LOADER_FAR_START_BAD := $(LOADER)/far_start_bad

loader-eco-far-start: $(LOADER_TESTS)/obj/bench
	@test=far_start; $(call loader_run,$(LOADER_TESTS)); \
	  grep -qx 'BENCH PASS' $$log || { grep -m 3 '^ERROR' $$log; echo "far_start fails on the patched RTL"; exit 1; }
	@echo "far_start passes on the patched RTL"

loader-eco-far-start-bad: loader-eco-source
	@mkdir -p $(LOADER_FAR_START_BAD)/rtl
	@sed 's/slot_start\[slot\] <= slot_start\[slot + 1\];/slot_start[slot] <= slot_start[slot + 1] \& ~(48'"'"'d1 << 26);/' \
	  $(LOADER_SOURCE)/rtl/eps_sequencer.sv > $(LOADER_FAR_START_BAD)/rtl/eps_sequencer.sv
	@! cmp -s $(LOADER_SOURCE)/rtl/eps_sequencer.sv $(LOADER_FAR_START_BAD)/rtl/eps_sequencer.sv || { echo "bit 26 not taken out of the shift"; exit 1; }
	$(call loader_bench,$(LOADER_FAR_START_BAD),$(subst $(LOADER_SOURCE)/rtl/eps_sequencer.sv,$(LOADER_FAR_START_BAD)/rtl/eps_sequencer.sv,$(LOADER_TESTED_RTL)))
	@test=far_start; $(call loader_run,$(LOADER_FAR_START_BAD)); \
	  if grep -qx 'BENCH PASS' $$log; then echo "far_start passed with bit 26 dropped from the queue shift"; exit 1; fi; \
	  grep -m 1 '^far_start: ' $$log || { tail -5 $$log; echo "far_start failed without its own message"; exit 1; }
	@echo "far_start failed the queue shift without bit 26, as it must"

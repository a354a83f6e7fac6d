# Tests of the dropped shape change on the patched and the released RTL

.PHONY: drop-eco-tests drop-eco-tests-released drop-eco-tests-bad drop-eco-tests-released-bad
DROP_TESTS := $(DROP)/tests
DROP_TESTS_RELEASED := $(DROP)/tests_released
DROP_TESTED_RTL := $(DROP_RTL)
DROP_RELEASED_RTL := $(GRADE_RTL)

# On release 2.0 these fail, because a load behind the drop, of a dropped
# change or of one queued behind it, goes into the bank that an earlier edge
# still plays.
DROP_FAILING_TESTS := drop_d1 drop_d2 drop_d3 drop_two drop_three drop_passed drop_clear drop_queue_full drop_catch_up

# These pass on both releases. In drop_d4 no load behind the drops goes into
# the bank of the edge ahead of them, which reaches its level in a cycle, and
# release 2.0 already counts the drop of the edge that the held head loses. drop_same_shape drops only edges of
# the playing shape, which queue no load and leave the banks alternating.
# In drop_reset the reset clears the loader before the load behind the drop
# reaches a bank. They guard the fix against a bank or loader state that a
# drop leaves behind.
DROP_BOTH_TESTS := drop_d4 drop_same_shape drop_reset

DROP_BENCH_OPTIONS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module eps_tb -j 2
DROP_BENCH_SOURCES := $(DROP_SOURCE)/tb/eps_tb_model.sv $(DROP_SOURCE)/tb/eps_tb.sv

# Bench build: $(call drop_bench,FOLDER,RTL)
define drop_bench
	@mkdir -p $(1)
	@echo "bench: $(1)"
	@verilator $(DROP_BENCH_OPTIONS) --Mdir $(1)/obj -o bench -I$(DROP_SOURCE)/tb tb/models/*.v $(2) \
	  $(DROP_BENCH_SOURCES) > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

# One run of each test at the grade's period, alone so that each ends with its own verdict
# $(call drop_run,FOLDER) runs the test named by the shell variable test and sets log and wrong.
drop_run = log=$(1)/$$test.log; \
  $(1)/obj/bench +verilator+seed+1 +test=$$test +period_ns=0.909 > $$log 2>&1; \
  wrong=$$(sed -n "s/^$$test: \([0-9]*\) wrong samples.*/\1/p" $$log)

$(DROP_TESTS)/bench.hash $(DROP_TESTS_RELEASED)/bench.hash: override STAGE_SETTINGS :=

$(DROP_TESTS)/bench.hash: $(DROP_SOURCE)/applied FORCE
	$(call inputs_hash,$(DROP_TESTED_RTL) $(DROP_BENCH_SOURCES) $(DROP_SOURCE)/tb/eps_tb_tests.svh,$(DROP_BENCH_OPTIONS))

$(DROP_TESTS)/obj/bench: $(DROP_TESTS)/bench.hash
	$(call drop_bench,$(DROP_TESTS),$(DROP_TESTED_RTL))

$(DROP_TESTS_RELEASED)/bench.hash: $(DROP_SOURCE)/applied FORCE
	$(call inputs_hash,$(DROP_RELEASED_RTL) $(DROP_BENCH_SOURCES) $(DROP_SOURCE)/tb/eps_tb_tests.svh,$(DROP_BENCH_OPTIONS))

$(DROP_TESTS_RELEASED)/obj/bench: $(DROP_TESTS_RELEASED)/bench.hash
	$(call drop_bench,$(DROP_TESTS_RELEASED),$(DROP_RELEASED_RTL))

# Every test must pass on the patched RTL.
drop-eco-tests: $(DROP_TESTS)/obj/bench
	@status=0; for test in $(DROP_FAILING_TESTS) $(DROP_BOTH_TESTS); do \
	  $(call drop_run,$(DROP_TESTS)); \
	  if grep -qx 'BENCH PASS' $$log && [ -n "$$wrong" ]; then echo "$$test passes, $$wrong wrong samples"; \
	  elif [ -n "$$wrong" ]; then status=1; echo "$$test fails on the patched RTL: $$wrong wrong samples"; \
	    grep -m 3 '^ERROR' $$log; \
	  else status=1; echo "$$test fails on the patched RTL without a count of wrong samples"; \
	    grep -m 3 '^ERROR' $$log; fi; done; exit $$status

# The patched testbench on the released RTL
# The failing tests must fail there with wrong samples, which shows that they
# catch the defect of release 2.0. The others must pass there too.
drop-eco-tests-released: $(DROP_TESTS_RELEASED)/obj/bench
	@status=0; for test in $(DROP_FAILING_TESTS); do \
	  $(call drop_run,$(DROP_TESTS_RELEASED)); \
	  if grep -qx 'BENCH PASS' $$log; then status=1; echo "$$test passes on the released RTL"; \
	  elif grep -qx 'BENCH FAIL' $$log && [ -n "$$wrong" ] && [ "$$wrong" -gt 0 ]; then \
	    echo "$$test fails on the released RTL, as it must: $$wrong wrong samples"; \
	  else status=1; echo "$$test fails on the released RTL without wrong samples"; grep -m 3 '^ERROR' $$log; fi; done; \
	for test in $(DROP_BOTH_TESTS); do \
	  $(call drop_run,$(DROP_TESTS_RELEASED)); \
	  if grep -qx 'BENCH PASS' $$log && [ -n "$$wrong" ]; then echo "$$test passes on both releases, $$wrong wrong samples"; \
	  else status=1; echo "$$test fails on the released RTL, where it must pass"; grep -m 3 '^ERROR' $$log; fi; done; \
	exit $$status

# Planted inputs: the check of the patched RTL given the released RTL, and
# the released check given the patched RTL, must both fail.
DROP_TESTS_BAD := $(DROP)/tests_bad
DROP_TESTS_RELEASED_BAD := $(DROP)/tests_released_bad

drop-eco-tests-bad: drop-eco-source
	@mkdir -p $(DROP_TESTS_BAD)
	@if $(MAKE) --no-print-directory drop-eco-tests DROP_TESTED_RTL="$(GRADE_RTL)" \
	    DROP_TESTS=$(DROP_TESTS_BAD) > $(DROP_TESTS_BAD)/check.log 2>&1; then \
	  cat $(DROP_TESTS_BAD)/check.log; echo "the check of the patched RTL passed the released RTL"; exit 1; fi
	@failing=$$(grep -c ' fails on the patched RTL: [0-9]* wrong samples$$' $(DROP_TESTS_BAD)/check.log); \
	  echo "$$failing tests fail on the released RTL given as the patched one"; \
	  if [ $$failing -eq 0 ]; then tail -20 $(DROP_TESTS_BAD)/check.log; exit 1; fi
	@echo "the check of the patched RTL failed the released RTL, as it must"

drop-eco-tests-released-bad: drop-eco-source
	@mkdir -p $(DROP_TESTS_RELEASED_BAD)
	@if $(MAKE) --no-print-directory drop-eco-tests-released DROP_RELEASED_RTL="$(DROP_RTL)" \
	    DROP_TESTS_RELEASED=$(DROP_TESTS_RELEASED_BAD) > $(DROP_TESTS_RELEASED_BAD)/check.log 2>&1; then \
	  cat $(DROP_TESTS_RELEASED_BAD)/check.log; echo "the released check passed the patched RTL"; exit 1; fi
	@passing=$$(grep -c 'passes on the released RTL$$' $(DROP_TESTS_RELEASED_BAD)/check.log); \
	  echo "$$passing tests pass on the patched RTL given as the released one"; \
	  if [ $$passing -eq 0 ]; then tail -20 $(DROP_TESTS_RELEASED_BAD)/check.log; exit 1; fi
	@echo "the released check failed the patched RTL, as it must"

# far_start sends starts with high bits set down the sequencer's queue. On a
# copy whose queue shift drops bit 26 of the start (a mutant that survived
# the sign-off's draw before this test), it must fail.
.PHONY: drop-eco-far-start drop-eco-far-start-bad
DROP_FAR_START_BAD := $(DROP)/far_start_bad

drop-eco-far-start: $(DROP_TESTS)/obj/bench
	@test=far_start; $(call drop_run,$(DROP_TESTS)); \
	  grep -qx 'BENCH PASS' $$log || { grep -m 3 '^ERROR' $$log; echo "far_start fails on the patched RTL"; exit 1; }
	@echo "far_start passes on the patched RTL"

drop-eco-far-start-bad: drop-eco-source
	@mkdir -p $(DROP_FAR_START_BAD)/rtl
	@sed 's/slot_start\[slot\] <= slot_start\[slot + 1\];/slot_start[slot] <= slot_start[slot + 1] \& ~(48'"'"'d1 << 26);/' \
	  $(DROP_SOURCE)/rtl/eps_sequencer.sv > $(DROP_FAR_START_BAD)/rtl/eps_sequencer.sv
	@! cmp -s $(DROP_SOURCE)/rtl/eps_sequencer.sv $(DROP_FAR_START_BAD)/rtl/eps_sequencer.sv || { echo "bit 26 not taken out of the shift"; exit 1; }
	$(call drop_bench,$(DROP_FAR_START_BAD),$(subst $(DROP_SOURCE)/rtl/eps_sequencer.sv,$(DROP_FAR_START_BAD)/rtl/eps_sequencer.sv,$(DROP_TESTED_RTL)))
	@test=far_start; $(call drop_run,$(DROP_FAR_START_BAD)); \
	  if grep -qx 'BENCH PASS' $$log; then echo "far_start passed with bit 26 dropped from the queue shift"; exit 1; fi; \
	  grep -m 1 '^far_start: ' $$log || { tail -5 $$log; echo "far_start failed without its own message"; exit 1; }
	@echo "far_start failed the queue shift without bit 26, as it must"

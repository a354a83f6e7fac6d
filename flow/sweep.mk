# Ratio sweep: every bench test at several clk and ring_clk periods

.PHONY: ratio-sweep ratio-sweep-1-0-1 ratio-sweep-1-1 ratio-sweep-1-3 ratio-sweep-grade ratio-sweep-bad
SWEEP := $(BUILD)/ratio_sweep
RATIO_SWEEP := python3 scripts/ratio_sweep.py

# All four run even when one fails.
SWEEP_VARIANTS := 1.0.1 1.1 1.3 grade

ratio-sweep: eco-source loader-eco-source
	@status=0; for variant in $(SWEEP_VARIANTS); do \
	  $(RATIO_SWEEP) $$variant $(SWEEP)/$$variant || status=1; done; exit $$status

ratio-sweep-1-0-1 ratio-sweep-1-1 ratio-sweep-1-3 ratio-sweep-grade: ratio-sweep-%: eco-source loader-eco-source
	@$(RATIO_SWEEP) $(subst -,.,$*) $(SWEEP)/$(subst -,.,$*)

# Planted inputs, each of which must end ERROR: a grade design file whose
# ring node does not compile, a test that the bench does not have, and a run
# cut by the time-out. ring_access beside the unknown test must still pass.
SWEEP_BAD := $(SWEEP)/bad

ratio-sweep-bad:
	@mkdir -p $(SWEEP_BAD)
	@head -n -1 grade/rtl/eps_ring_node.sv > $(SWEEP_BAD)/eps_ring_node.sv
	@sed 's#"grade/rtl/eps_ring_node.sv"#"$(SWEEP_BAD)/eps_ring_node.sv"#' grade/design.json > $(SWEEP_BAD)/design.json
	@! $(RATIO_SWEEP) grade $(SWEEP_BAD)/broken --design $(SWEEP_BAD)/design.json --tests ring_access --points 1.0/10.0
	@grep -q 'build: ' $(SWEEP_BAD)/broken/failures.tsv
	@! $(RATIO_SWEEP) grade $(SWEEP_BAD)/grade --tests ring_access,no_such_test --points 1.0/10.0
	@grep -Eq '^ring_access +PASS' $(SWEEP_BAD)/grade/table.txt && grep -Eq '^no_such_test +ERROR' $(SWEEP_BAD)/grade/table.txt
	@! $(RATIO_SWEEP) grade $(SWEEP_BAD)/grade --tests ring_clock_stop --points 1.0/10.0 --timeout 0.5
	@grep -q 'time-out' $(SWEEP_BAD)/grade/failures.tsv
	@echo "the ratio sweep failed the broken design file, the unknown test and the cut run, as it must"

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


# Tests of the change, on the patched and the released sources
-include flow/drop_eco_tests.mk

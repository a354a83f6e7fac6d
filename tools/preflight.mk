# Tools that the sign-off, CI and the hand-off call, checked before anything runs

PREFLIGHT := $(BUILD)/tools_preflight
PREFLIGHT_PYTHON ?= python3
PREFLIGHT_TOOLS = $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK) signoff openroad sta klayout verilator z3 patch \
  tclsh perl git yosys sby yices-smt2 $(PREFLIGHT_PYTHON) $(PYTHON_EXE)

# Standard modules that the scripts import under python3
PREFLIGHT_MODULES := argparse, collections, concurrent.futures, csv, gzip, hashlib, json, math, pathlib, random, re, \
  shlex, shutil, statistics, subprocess, time

# The check, on a list of tools
# Every missing tool is named before the check stops. PYTHON_EXE has no default, so an empty one
# counts as missing, and the modules are tried only once every tool is there.
define preflight_check
missing=0; \
for tool in $(1); do \
  command -v "$$tool" > /dev/null || { echo "tools-preflight: missing tool: $$tool"; missing=1; }; done; \
[ -n "$(PYTHON_EXE)" ] || { echo "tools-preflight: missing tool: PYTHON_EXE is not set (KLayout's Python)"; missing=1; }; \
[ -d "$(PLATFORM_DIR)/lib" ] || { echo "tools-preflight: missing platform: $(PLATFORM_DIR) (FLOW_HOME)"; missing=1; }; \
[ $$missing -eq 0 ] || exit 1; \
$(PREFLIGHT_PYTHON) -c "import $(PREFLIGHT_MODULES)" \
  || { echo "tools-preflight: $(PREFLIGHT_PYTHON) lacks a module the scripts import"; exit 1; }; \
$(PYTHON_EXE) -c "import klayout.db" || { echo "tools-preflight: $(PYTHON_EXE) has no klayout module"; exit 1; }; \
mkdir -p $(PREFLIGHT) && echo "import odb, tomllib" > $(PREFLIGHT)/openroad_python.py; \
openroad -python -no_splash -exit $(PREFLIGHT)/openroad_python.py > $(PREFLIGHT)/openroad_python.log 2>&1 \
  || { cat $(PREFLIGHT)/openroad_python.log; echo "tools-preflight: openroad -python lacks odb or tomllib"; exit 1; }; \
yosys -m slang -p "help read_slang" > /dev/null 2>&1 \
  || { echo "tools-preflight: yosys has no slang plugin (read_slang)"; exit 1; }
endef

.PHONY: tools-preflight tools-preflight-bad
tools-preflight:
	@$(call preflight_check,$(PREFLIGHT_TOOLS))
	@echo "tools-preflight: $(words $(PREFLIGHT_TOOLS)) tools found"

# The same check with z3 pointing at a file that does not exist must stop and name it.
PREFLIGHT_BAD_Z3 = $(abspath $(PREFLIGHT))/bad/z3

tools-preflight-bad:
	@mkdir -p $(PREFLIGHT)/bad && rm -f $(PREFLIGHT_BAD_Z3)
	@if ( $(call preflight_check,$(patsubst z3,$(PREFLIGHT_BAD_Z3),$(PREFLIGHT_TOOLS))) ) > $(PREFLIGHT)/bad/check.log 2>&1; then \
	  cat $(PREFLIGHT)/bad/check.log; echo "tools-preflight passed with z3 missing"; exit 1; fi
	@grep -x 'tools-preflight: missing tool: $(PREFLIGHT_BAD_Z3)' $(PREFLIGHT)/bad/check.log \
	  || { cat $(PREFLIGHT)/bad/check.log; echo "tools-preflight did not name the missing z3"; exit 1; }
	@echo "tools-preflight stopped on the missing z3, as it must"

# Release 2.2: floorplan and scan check of the top in two rows of four

.PHONY: g2x4-floorplan g2x4-floorplan-bad

G2X4_CHECKS := $(BUILD)/check_floorplan_2x4

g2x4-floorplan:
	@$(G2X4_MAKE) g2x4-check-floorplan

# Planted failing case
# A copy of the placed top has tiles 2 and 3 swapped between the rows, the
# last DAC port of column 1 under column 2, scan_in[1] 0.1 um from
# scan_in[0] and a breakpoint table over a tile of column 1. The check must
# fail it on the expected lines. Lines that the placed top fails on its own
# are left out of the comparison and listed, since they say nothing of the
# planted faults.
g2x4-floorplan-bad:
	@$(G2X4_MAKE) g2x4-check-floorplan-bad

ifdef GRADE_2X4_BUILD

G2X4_CHECK_FLOORPLAN = $(TOP_ENV) SPARE_REGION="$$(cat $(TOP)/spare_region.txt)" $(CHECK_FLOORPLAN) --level top_2x4 --lef $(TILE_LEF) \
  --tile-def $(TILE)/3_place.def --netlist $(TOP)/synth.v --spares 'spare_*'
G2X4_BAD := $(G2X4_CHECKS)/bad_top_2x4

.PHONY: g2x4-check-floorplan g2x4-check-floorplan-bad

g2x4-check-floorplan:
	@test -f $(TOP)/3_place.def || { echo "no placed top: run make g2x4-place first"; exit 1; }
	$(G2X4_CHECK_FLOORPLAN) --def $(TOP)/3_place.def

g2x4-check-floorplan-bad:
	@test -f $(TOP)/3_place.def || { echo "no placed top: run make g2x4-place first"; exit 1; }
	@mkdir -p $(G2X4_CHECKS)
	@python3 scripts/make_bad_top_2x4.py $(TOP)/3_place.def $(G2X4_BAD).def
	@if $(G2X4_CHECK_FLOORPLAN) --def $(G2X4_BAD).def > $(G2X4_BAD).log 2>&1; then \
	  echo "floorplan check passed the planted faults"; exit 1; fi
	@grep -q '^FAIL  [0-9]* miss(es)$$' $(G2X4_BAD).log \
	  || { tail -5 $(G2X4_BAD).log; echo "floorplan check of the planted faults did not finish"; exit 1; }
	@$(G2X4_CHECK_FLOORPLAN) --def $(TOP)/3_place.def > $(G2X4_CHECKS)/placed.log 2>&1 || true
	@grep -Eq '^(PASS|FAIL)  [0-9]+ miss\(es\)$$' $(G2X4_CHECKS)/placed.log \
	  || { tail -5 $(G2X4_CHECKS)/placed.log; echo "floorplan check of the placed top did not finish"; exit 1; }
	@sed -n 's/ \+/ /g; /^FAIL /p' $(G2X4_CHECKS)/placed.log | sed '/^FAIL [0-9]* miss(es)$$/d' > $(G2X4_CHECKS)/placed.found
	@sed -n 's/ \+/ /g; /^FAIL /p' $(G2X4_BAD).log | sed '/^FAIL [0-9]* miss(es)$$/d' > $(G2X4_BAD).all
	@awk 'FILENAME == ARGV[1] { known[$$0]; next } !($$0 in known)' $(G2X4_CHECKS)/placed.found $(G2X4_BAD).all \
	  > $(G2X4_BAD).found
	@sed 's/^/left out, the placed top fails it on its own: /' $(G2X4_CHECKS)/placed.found
	@diff tests/cases/bad_top_2x4.expected $(G2X4_BAD).found
	@echo "floorplan check failed the planted faults on exactly the expected lines"

endif

# DRC draws of the derivative's top
# The whole run checks 89 of its 442 windows (a grid of 26 x 17), and each
# --seed draws about as many more. The draws run and resume as release 2.1's
# do, in the derivative's folder, and the coverage lists the windows that no
# draw checked.
.PHONY: g2x4-drc-draws g2x4-drc-coverage
G2X4_DRC_SEEDS := $(shell seq 1 30)
G2X4_DRC_PARALLEL := 1
G2X4_DRC_THREADS := 3
G2X4_DRC_VARIABLES = DROP_DRC_CONFIG=signoff/eps_top_1100_2x4.toml DROP_DRC=$(G2X4_TOP) \
  DROP_DRC_WHOLE=$(G2X4_SIGNOFF) DROP_FINAL_DEF=$(G2X4_TOP)/final.def DROP_DRC_GRID=26x17 \
  DROP_DRC_DRAW_FOLDERS=$(G2X4_TOP)

g2x4-drc-draws:
	@$(MAKE) --no-print-directory drop-eco-drc-draws $(G2X4_DRC_VARIABLES) DROP_DRC_SEEDS="$(G2X4_DRC_SEEDS)" \
	  DROP_DRC_PARALLEL=$(G2X4_DRC_PARALLEL) DROP_DRC_THREADS=$(G2X4_DRC_THREADS)

g2x4-drc-coverage:
	@$(MAKE) --no-print-directory drop-eco-drc-coverage $(G2X4_DRC_VARIABLES)

# Spare list of the derivative's top, for the integration notes. The tile's
# spares are release 2.0's (doc/spares_1100.rst).
.PHONY: g2x4-spare-list
G2X4_SPARE_LIST := doc/spares_2_2.rst

g2x4-spare-list:
	@python3 scripts/spare_list.py --target $@ --out $(G2X4_SPARE_LIST) eps_top_1100_2x4=$(G2X4_TOP)/final.def
	@echo "spare list of the derivative's top in $(G2X4_SPARE_LIST)"

# Worst endpoints in the flow's ECO session against the sign-off's, the
# spread behind the top's hold repair floor
.PHONY: g2x4-endpoints
g2x4-endpoints:
	@$(G2X4_MAKE) g2x4-endpoints-inner

ifdef GRADE_2X4_BUILD
.PHONY: g2x4-endpoints-inner
G2X4_ENDPOINTS := $(BUILD)/endpoints_2_2

g2x4-endpoints-inner:
	@mkdir -p $(G2X4_ENDPOINTS)
	@$(TOP_ECO_ENV) $(TOP_ECO_EXTRA_ENV) ENDPOINTS_STAGE=5_3_eco ENDPOINTS_SPEF=$(TOP)/5_3_eco.spef ENDPOINTS_COUNT=1000 \
	  ENDPOINTS_OUT=$(G2X4_ENDPOINTS)/eps_top_1100_2x4.tsv $(PNR) flow/grade/endpoints.tcl > $(G2X4_ENDPOINTS)/eps_top_1100_2x4.log 2>&1 \
	  || { tail -20 $(G2X4_ENDPOINTS)/eps_top_1100_2x4.log; exit 1; }
	@python3 scripts/endpoint_compare.py --flow $(G2X4_ENDPOINTS)/eps_top_1100_2x4.tsv --signoff $(G2X4_SIGNOFF) \
	  --count $(GRADE_ENDPOINT_COUNT) | tee $(G2X4_ENDPOINTS)/eps_top_1100_2x4.txt
endif

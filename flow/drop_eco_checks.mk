# Masks changed by the ECO, and DRC draws of its layout

DROP_START := $(GRADE_TOP)

# Masks
# The ECO may redraw M1 to M5 and the vias V1 to V4, where Vn joins Mn to
# Mn+1 as in the tech LEF. M6 to M9 and V5 to V9 (V5 is the via up to M6)
# are held with all their datatypes (pins, labels). Every other
# layer is a base layer, which must not change either, and every cell below
# the top (library cells, tiles) must be as it was.
.PHONY: drop-eco-masks drop-eco-masks-bad
DROP_LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt $(PLATFORM_DIR)/KLayout/asap7.lyp
DROP_HELD_LAYERS := M6 M7 M8 M9 V5 V6 V7 V8 V9
DROP_FREE_LAYERS := M1 M2 M3 M4 M5 V1 V2 V3 V4
DROP_MASKS_BAD := $(DROP)/masks_bad

# The merge writes the top DEF's region (ring_node) on a layer that the map
# names only as REGIONS, and the GDS gets the first free number, 31/0.
MASK_DIFF = $(PYTHON_EXE) scripts/mask_diff.py --top eps_top --layer-map $(DROP_LAYER_MAP) --name REGIONS=31/0 \
  --held $(DROP_HELD_LAYERS) --free $(DROP_FREE_LAYERS) --threads 4

drop-eco-masks:
	@mkdir -p $(DROP)/reports
	@$(MASK_DIFF) $(DROP_START)/final.gds $(DROP)/final.gds | tee $(DROP)/reports/masks.txt; exit $${PIPESTATUS[0]}

# The start against itself must pass with no mask differing, and a copy with
# one rectangle added on M6 in the top cell must fail with M6 named.
drop-eco-masks-bad:
	@rm -rf $(DROP_MASKS_BAD) && mkdir -p $(DROP_MASKS_BAD)
	@$(MASK_DIFF) $(DROP_START)/final.gds $(DROP_START)/final.gds > $(DROP_MASKS_BAD)/self.txt \
	  || { cat $(DROP_MASKS_BAD)/self.txt; echo "the start against itself failed the mask comparison"; exit 1; }
	@tail -1 $(DROP_MASKS_BAD)/self.txt | grep -q '^masks differing: 0 of ' \
	  || { cat $(DROP_MASKS_BAD)/self.txt; echo "the start against itself has differing masks"; exit 1; }
	@echo "start against itself: $$(tail -1 $(DROP_MASKS_BAD)/self.txt)"
	@$(PYTHON_EXE) -c 'import sys; sys.path.insert(0, "scripts"); import klayout.db as db, mask_diff; \
	  layers = {name: pair for pair, name in mask_diff.read_layer_map(sys.argv[3:]).items()}; \
	  layout = db.Layout(); layout.read(sys.argv[1]); \
	  layout.cell("eps_top").shapes(layout.layer(*layers["M6"])).insert(db.DBox(100, 40, 100.5, 40.1)); \
	  layout.write(sys.argv[2])' $(DROP_START)/final.gds $(DROP_MASKS_BAD)/planted.gds $(DROP_LAYER_MAP)
	@$(MASK_DIFF) $(DROP_START)/final.gds $(DROP_MASKS_BAD)/planted.gds > $(DROP_MASKS_BAD)/planted.txt; status=$$?; \
	  rm -f $(DROP_MASKS_BAD)/planted.gds; \
	  if [ $$status -eq 0 ]; then cat $(DROP_MASKS_BAD)/planted.txt; echo "the mask comparison passed the planted M6 shape"; exit 1; fi; \
	  if [ $$status -ne 1 ] || ! tail -1 $(DROP_MASKS_BAD)/planted.txt | grep -q '; held layers differing: M6;'; then \
	    cat $(DROP_MASKS_BAD)/planted.txt; echo "the mask comparison failed, but not on the planted M6 shape alone"; exit 1; fi; \
	  echo "planted M6 shape: $$(tail -1 $(DROP_MASKS_BAD)/planted.txt)"
	@echo "the mask comparison failed the planted M6 shape, as it must"

# DRC draws
# The sign-off's drc check runs the deck on 94 of the top's 468 windows (a
# grid of 52 x 9), and --seed draws other windows. The draws run a few at a
# time and can be resumed: a seed whose folder holds a finished draw of the
# current layout is not run again. A draw counts as finished when its report
# holds a drc verdict and every layout file (GDS, DEF, LEF) that the report
# lists still has the hash recorded there, so a draw of an earlier layout is
# run again, while a changed testbench, which the deck never reads, keeps it.
.PHONY: drop-eco-drc-draws drop-eco-drc-coverage drop-eco-drc-changed drop-eco-drc-changed-bad
DROP_DRC_CONFIG := signoff/eps_top_1100_drop_eco.toml
DROP_DRC_WHOLE := $(BUILD)/signoff/eps_top_1100_drop_eco
DROP_DRC = $(DROP)
DROP_DRC_SEEDS := $(shell seq 1 30)
DROP_DRC_PARALLEL := 2
DROP_DRC_THREADS := 6
DROP_DRC_GRID := 52x9
DROP_FINAL_DEF = $(DROP)/final.def

DROP_DRC_FINISHED = python3 -c 'import hashlib, json, os, sys; folder = sys.argv[1]; \
  path = os.path.join(folder, "report.json"); report = json.load(open(path)) if os.path.isfile(path) else None; \
  status = (report or {}).get("checks", {}).get("drc", {}).get("status"); \
  stale = " ".join(name for name, digest in (report or {}).get("inputs", {}).items() \
    if name.endswith((".gds", ".def", ".lef")) \
    and (not os.path.isfile(name) or hashlib.sha256(open(name, "rb").read()).hexdigest() != digest)); \
  sys.exit(f"{folder}: no report" if report is None else f"{folder}: drc {status}" if status not in ("pass", "fail") \
    else f"{folder}: changed since the run: {stale}" if stale else 0)'

drop_drc_verdict = $$(grep -E '^(PASS|FAIL|ERROR) +drc' $(DROP_DRC)/drc_draw_$(1).log 2>/dev/null || echo "no verdict")

drop-eco-drc-draws:
	@mkdir -p $(DROP_DRC)
	@status=0; pending=""; for seed in $(DROP_DRC_SEEDS); do \
	  if $(DROP_DRC_FINISHED) $(DROP_DRC)/drc_draw_$$seed 2> /dev/null; then \
	    verdict=$(call drop_drc_verdict,$$seed); echo "seed $$seed: $$verdict (drawn before)"; \
	    case "$$verdict" in PASS*) ;; *) status=1 ;; esac; \
	  else pending="$$pending $$seed"; fi; done; \
	  set -- $$pending; \
	  while [ $$# -gt 0 ]; do \
	    batch=""; while [ $$# -gt 0 ] && [ $$(echo $$batch | wc -w) -lt $(DROP_DRC_PARALLEL) ]; do batch="$$batch $$1"; shift; done; \
	    for seed in $$batch; do \
	      rm -rf $(DROP_DRC)/drc_draw_$$seed; \
	      signoff run $(DROP_DRC_CONFIG) --only drc --seed $$seed -j $(DROP_DRC_THREADS) --out $(DROP_DRC)/drc_draw_$$seed \
	        > $(DROP_DRC)/drc_draw_$$seed.log 2>&1 & done; \
	    wait; \
	    for seed in $$batch; do \
	      verdict=$(call drop_drc_verdict,$$seed); echo "seed $$seed: $$verdict"; \
	      case "$$verdict" in PASS*) ;; *) status=1 ;; esac; done; \
	  done; exit $$status

# Coverage of the windows by the whole run and every finished draw, with the
# windows that no draw checked listed as not checked
DROP_DRC_DRAW_FOLDERS = $(DROP_DRC)
DROP_DRC_COVERAGE = $(PYTHON_EXE) scripts/drc_coverage.py

drop-eco-drc-coverage:
	@$(DROP_DRC_FINISHED) $(DROP_DRC_WHOLE)
	@mkdir -p $(DROP_DRC)
	@draws=""; for draw in $(patsubst %/,%,$(foreach folder,$(DROP_DRC_DRAW_FOLDERS),$(wildcard $(folder)/drc_draw_*/))); do \
	  if reason=$$($(DROP_DRC_FINISHED) $$draw 2>&1); then draws="$$draws $$(basename $$(dirname $$draw))/seed_$${draw##*_}=$$draw/drc"; \
	  else echo "left out: $$reason"; fi; done; \
	  echo "whole run and $$(echo $$draws | wc -w) finished draws"; \
	  $(DROP_DRC_COVERAGE) --def $(DROP_FINAL_DEF) --grid $(DROP_DRC_GRID) --drc whole=$(DROP_DRC_WHOLE)/drc $$draws \
	    --table $(DROP_DRC)/drc_coverage.table --list-missed > $(DROP_DRC)/drc_coverage.log; status=$$?; \
	  cat $(DROP_DRC)/drc_coverage.log; \
	  cat $(DROP_DRC)/drc_coverage.log $(DROP_DRC)/drc_coverage.table > $(DROP_DRC)/drc_coverage.txt 2> /dev/null; \
	  rm -f $(DROP_DRC)/drc_coverage.log $(DROP_DRC)/drc_coverage.table; exit $$status

# Windows that the ECO touched: new or removed wiring, and cells whose pins
# changed nets. The whole run and the draws of DROP_DRC_CHANGED_SEEDS must
# check every one of them, and a draw of one window must fail. Each window
# is placed by all its via layers, since the lowest alone puts the windows
# just right of a tile's edge one column to the left.
DROP_DRC_CHANGED_SEEDS := 1 2
DROP_DRC_WINDOWS = $(PYTHON_EXE) scripts/eco_drc_windows.py --start $(DROP_START)/final.def --final $(DROP_FINAL_DEF) \
  --grid $(DROP_DRC_GRID) --touched --place union

drop-eco-drc-changed:
	@for folder in $(DROP_DRC_WHOLE) $(DROP_DRC_CHANGED_SEEDS:%=$(DROP_DRC)/drc_draw_%); do \
	  $(DROP_DRC_FINISHED) $$folder || exit 1; done
	@$(DROP_DRC_WINDOWS) --drc whole=$(DROP_DRC_WHOLE)/drc $(foreach seed,$(DROP_DRC_CHANGED_SEEDS),seed_$(seed)=$(DROP_DRC)/drc_draw_$(seed)/drc)

drop-eco-drc-changed-bad:
	@rm -rf $(DROP_DRC)/drc_changed_bad && mkdir -p $(DROP_DRC)/drc_changed_bad
	@cp $(DROP_DRC_WHOLE)/drc/window0.gds $(DROP_DRC)/drc_changed_bad/
	@$(DROP_DRC_WINDOWS) --drc one=$(DROP_DRC)/drc_changed_bad > $(DROP_DRC)/drc_changed_bad/check.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then cat $(DROP_DRC)/drc_changed_bad/check.log; echo "the window check passed a draw of one window"; exit 1; fi; \
	  grep -E '^eco drc windows: FAIL [0-9]+ of [0-9]+ changed windows checked by no draw$$' $(DROP_DRC)/drc_changed_bad/check.log \
	    || { cat $(DROP_DRC)/drc_changed_bad/check.log; echo "the window check failed a draw of one window for another reason"; exit 1; }
	@echo "the window check failed a draw of one window, as it must"

# Spare groups of the 1.1 GHz grade: the planted failing case of their
# spacing and the list for the integration notes

.PHONY: grade-floorplan-spares-bad grade-spare-list

# Planted failing case
# Group 1 of the placed tile is moved to 4.32 um east of group 0 on a copy of
# the DEF. The floorplan check must fail it on the spare distance and on
# nothing else.
GRADE_SPARES_BAD = $(GRADE_TILE)/spares_bad

grade-floorplan-spares-bad:
	@test -f $(GRADE_TILE)/3_place.def || { echo "no placed tile: run make grade-place-tile first"; exit 1; }
	@mkdir -p $(GRADE_SPARES_BAD)
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)[1]); \
	  place = re.compile(r"^( *- spare_(\d+)_\w+ \S+ \+ PLACED \( )(-?\d+) (-?\d+)", re.M); \
	  cells = [(match[2], int(match[3]), int(match[4])) for match in place.finditer(text)]; \
	  corner = {group: [min(cell[axis] for cell in cells if cell[0] == group) for axis in (1, 2)] for group in ("0", "1")}; \
	  dx, dy = corner["0"][0] + round(4.32 * units) - corner["1"][0], corner["0"][1] - corner["1"][1]; \
	  moved = place.sub(lambda match: match[0] if match[2] != "1" else f"{match[1]}{int(match[3]) + dx} {int(match[4]) + dy}", text); \
	  open(sys.argv[2], "w").write(moved)' $(GRADE_TILE)/3_place.def $(GRADE_SPARES_BAD)/3_place.def
	@if $(CHECK_FLOORPLAN) --level tile --def $(GRADE_SPARES_BAD)/3_place.def --netlist $(GRADE_TILE)/synth.v \
	  --spares 'spare_*' > $(GRADE_SPARES_BAD)/check.txt 2>&1; then \
	  echo "floorplan check passed the planted spare pair"; exit 1; fi
	@grep -A1 '^FAIL  spare group distance .* groups 0 and 1 ' $(GRADE_SPARES_BAD)/check.txt \
	  || { tail -5 $(GRADE_SPARES_BAD)/check.txt; echo "floorplan check of the planted pair ended without the spare-distance verdict"; exit 1; }
	@grep -q '^FAIL  1 miss(es)$$' $(GRADE_SPARES_BAD)/check.txt \
	  || { grep '^FAIL' $(GRADE_SPARES_BAD)/check.txt; echo "floorplan check failed the planted spare pair for another reason too"; exit 1; }
	@echo "floorplan check failed the planted spare pair, as it must"

# Spare list
# Every spare cell of both levels, from their final DEFs unless another
# stage is given
GRADE_SPARE_STAGE := final
GRADE_SPARE_LIST := doc/spares_1100.rst

grade-spare-list:
	@python3 scripts/spare_list.py --target $@ --out $(GRADE_SPARE_LIST) \
	  eps_tile_1100=$(GRADE_TILE)/$(GRADE_SPARE_STAGE).def eps_top_1100=$(GRADE_TOP)/$(GRADE_SPARE_STAGE).def
	@echo "spare list of both levels in $(GRADE_SPARE_LIST)"

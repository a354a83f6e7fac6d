# Release 1.2: the tile with lower power, a drop-in for the top of release 1.1

.PHONY: tile-1-2 cts-tile-1-2 route-tile-1-2 recover-tile-1-2 final-tile-1-2 views-tile-1-2 \
  equiv-tile-1-2 equiv-tile-1-2-bad lef-tile-1-2 lef-tile-1-2-bad

# The 1.2 tile starts from the placement of release 1.0.1 (same RTL, netlist,
# floorplan and scan chains) and has stages of its own from the clock tree
# on. Nothing here changes an input of the 1.0.1 stages.
TILE12 := $(BUILD)/eps_tile_1_2
$(TILE12)/%: RESULTS := $(TILE12)

# Cells
# RVT cells join the libraries for the recovery stage only; the stages before
# it bar them as they bar the thin cells.
TILE12_SLOW_LEF := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
tile12_libs = $(foreach vt,LVT SLVT RVT,\
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)
TILE12_DONT_USE := $(DONT_USE) *_ASAP7_75t_R

TILE12_ENV = DESIGN_NAME=eps_tile RESULTS_DIR=$(TILE12) SDC_FILE=$(TILE_SDC) CORNERS="SS FF" \
  SC_LEF="$(SC_LEF) $(TILE12_SLOW_LEF)" SLOW_FLAVOUR_LEF=$(TILE12_SLOW_LEF) \
  LIB_FILES_SS="$(strip $(call tile12_libs,SS))" LIB_FILES_FF="$(strip $(call tile12_libs,FF))" \
  LIB_FILES_TT="$(strip $(call tile12_libs,TT))" DONT_USE="$(TILE12_DONT_USE)" \
  ADDITIONAL_LEFS= ADDITIONAL_LIBS= ADDITIONAL_LIBS_SS= ADDITIONAL_LIBS_FF= ADDITIONAL_LIBS_TT= \
  PLACE_DENSITY=$(TILE_PLACE_DENSITY) SCAN_CHAINS=$(TILE_SCAN_CHAINS) LOOP_REGISTER="$(TILE_LOOP)"

tile-1-2: $(TILE12)/final.gds $(TILE12)/scan_chains.txt views-tile-1-2
cts-tile-1-2: $(TILE12)/4_cts.odb
route-tile-1-2: $(TILE12)/5_3_eco.odb
recover-tile-1-2: $(TILE12)/5_4_recover.odb
final-tile-1-2: $(TILE12)/final.odb

# Clock tree
# Leaves that clock no port register are sized down to the aim on slew. At
# 45 ps the port registers stay as near the mean arrival as in release 1.0.1;
# at 60 ps the mean moved 2 ps later. The hold repair margin is the
# post-route ECO's 3 ps, since flat timing reads hold inside the tile no
# worse than the tile alone (make hold-compare).
TILE12_LEAF_CELLS := BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
TILE12_LEAF_SLEW := 45
TILE12_HOLD_MARGIN := 10
TILE12_CTS_ENV = $(TILE12_ENV) CTS_BUFFER=$(TILE_CTS_BUFFER) CLOCK_WIRE_LAYER=$(TILE_CLOCK_WIRE_LAYER) \
  SETUP_MARGIN=$(TILE_SETUP_MARGIN) HOLD_MARGIN=$(TILE12_HOLD_MARGIN) \
  TREE_LEAF_CELLS="$(TILE12_LEAF_CELLS)" TREE_LEAF_SLEW=$(TILE12_LEAF_SLEW)

$(TILE12)/3_place.odb: $(TILE)/3_place.odb
	@mkdir -p $(@D)/logs $(@D)/reports
	cp $< $@

# The scan chains keep the order of release 1.0.1.
$(TILE12)/scan_chains.txt: $(TILE)/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

$(TILE12)/4_cts.hash: $(TILE12)/3_place.odb FORCE
	$(call inputs_hash,$< $(TILE_SDC) $(TILE_SHIFT_SDC) flow/tile12/cts.tcl $(TILE_FLOW) $(FLOW_COMMON),$(TILE12_CTS_ENV))

$(TILE12)/4_cts.odb: $(TILE12)/4_cts.hash
	$(call layout_stage,flow/tile12/cts.tcl,$(TILE12_CTS_ENV),4_cts)
	$(call layout_stage,flow/tile/report_mode.tcl,$(TILE12_CTS_ENV) SDC_FILE=$(TILE_SHIFT_SDC) REPORT_STAGE=4_cts PARASITICS=placement,4_cts_shift)
	@cat $(TILE12)/reports/4_cts_clock.txt

# Routing and the post-route ECO, with the stage scripts of the 1.0.1 tile
TILE12_ROUTE_ENV = $(TILE12_CTS_ENV) ROUTING_ADJUSTMENT=$(TILE_ROUTING_ADJUSTMENT)
TILE12_ECO_ENV = $(TILE12_ROUTE_ENV) SHIFT_SDC_FILE=$(TILE_SHIFT_SDC) ECO_HOLD_MARGIN=$(TILE_ECO_HOLD_MARGIN)

$(TILE12)/5_1_grt.hash: $(TILE12)/4_cts.odb FORCE
	$(call inputs_hash,$< $(TILE_SDC) $(TILE_SHIFT_SDC) flow/tile/global_route.tcl $(TILE_FLOW) $(FLOW_COMMON),$(TILE12_ROUTE_ENV))

$(TILE12)/5_1_grt.odb: $(TILE12)/5_1_grt.hash
	$(call layout_stage,flow/tile/global_route.tcl,$(TILE12_ROUTE_ENV),5_1_grt)

$(TILE12)/5_2_route.hash: $(TILE12)/5_1_grt.odb FORCE
	$(call inputs_hash,$< $(TILE_SDC) $(TILE_SHIFT_SDC) flow/tile/detail_route.tcl $(TILE_FLOW) $(FLOW_COMMON),$(TILE12_ROUTE_ENV))

$(TILE12)/5_2_route.odb: $(TILE12)/5_2_route.hash
	$(call layout_stage,flow/tile/detail_route.tcl,$(TILE12_ROUTE_ENV),5_2_route)

$(TILE12)/5_3_eco.hash: $(TILE12)/5_2_route.odb FORCE
	$(call inputs_hash,$< $(TILE12)/5_2_route.spef $(TILE_SDC) $(TILE_SHIFT_SDC) flow/tile/eco.tcl $(TILE_FLOW) $(FLOW_ECO) $(FLOW_COMMON),$(TILE12_ECO_ENV))

$(TILE12)/5_3_eco.odb: $(TILE12)/5_3_eco.hash
	$(call layout_stage,flow/tile/eco.tcl,$(TILE12_ECO_ENV),5_3_eco)
	$(call layout_stage,flow/common/eco_check.tcl,$(TILE12_ECO_ENV),5_3_eco_check)
	@cat $(TILE12)/reports/5_3_eco.txt

# Power recovery
# Every free cell goes to the next slower threshold where its slack at the
# slow corner clears the floor by the guard, and swaps on paths that end
# below a floor are taken back. The setup floor is the repair's margin of
# 10 ps, and the hold floor the ECO's 3 ps.
TILE12_RECOVER_GUARD := 15
TILE12_RECOVER_CLOCK_LEAVES := 0
TILE12_RECOVER_ENV = $(TILE12_ECO_ENV) RECOVER_FROM=5_3_eco RECOVER_TO=5_4_recover \
  RECOVER_SETUP_FLOOR=$(TILE_SETUP_MARGIN) RECOVER_HOLD_FLOOR=$(TILE_ECO_HOLD_MARGIN) RECOVER_GUARD=$(TILE12_RECOVER_GUARD) \
  RECOVER_ROUNDS=3 RECOVER_CLOCK_LEAVES=$(TILE12_RECOVER_CLOCK_LEAVES)
TILE12_RECOVER := flow/tile12/recover.tcl flow/tile12/recover_check.tcl flow/tile12/boundary.tcl

$(TILE12)/5_4_recover.hash: $(TILE12)/5_3_eco.odb FORCE
	$(call inputs_hash,$< $(TILE12)/5_3_eco.spef $(TILE_SDC) $(TILE_SHIFT_SDC) $(TILE12_RECOVER) $(TILE_FLOW) $(FLOW_ECO) $(FLOW_COMMON),$(TILE12_RECOVER_ENV))

$(TILE12)/5_4_recover.odb: $(TILE12)/5_4_recover.hash
	$(call layout_stage,flow/tile12/recover.tcl,$(TILE12_RECOVER_ENV),5_4_recover)
	$(call layout_stage,flow/tile12/recover_check.tcl,$(TILE12_RECOVER_ENV),5_4_recover_check)
	@cat $(TILE12)/reports/5_4_recover.txt

# Fill, final database, netlist and parasitics
# Fillers of all three flavours, to match their neighbours' implants
TILE12_FILL_CELLS := $(TILE_FILL_CELLS) FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
TILE12_FINAL_ENV = $(TILE12_ROUTE_ENV) FILL_CELLS="$(TILE12_FILL_CELLS)" ROUTED_STAGE=5_4_recover

$(TILE12)/final.hash: $(TILE12)/5_4_recover.odb FORCE
	$(call inputs_hash,$< $(TILE_SDC) $(TILE_SHIFT_SDC) flow/tile/final.tcl $(TILE_FLOW) $(FLOW_COMMON),$(TILE12_FINAL_ENV))

$(TILE12)/final.odb: $(TILE12)/final.hash
	$(call layout_stage,flow/tile/final.tcl,$(TILE12_FINAL_ENV),final)
	$(call layout_stage,flow/tile/report_mode.tcl,$(TILE12_FINAL_ENV) SDC_FILE=$(TILE_SHIFT_SDC) REPORT_STAGE=final PARASITICS=extraction,final_shift)
	@cat $(TILE12)/reports/final.txt
	@cat $(TILE12)/reports/final_clock.txt
	@tclsh scripts/vt_share.tcl $(TILE12)/reports/final_cells.txt

# GDS with the cell layouts of all three flavours
TILE12_CELL_GDS := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TILE12_GDS_ARGS = -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(TECH_LEF) $(SC_LEF) $(TILE12_SLOW_LEF)" \
  -rd def_file=$(TILE12)/final.def -rd gds_files="$(TILE12_CELL_GDS)" -rd design=eps_tile -rd out_file=$(TILE12)/final.gds

$(TILE12)/final_gds.hash: $(TILE12)/final.odb FORCE
	$(call inputs_hash,$(TILE12)/final.def flow/tile/gds.py,$(TILE12_GDS_ARGS))

$(TILE12)/final.gds: $(TILE12)/final_gds.hash
	@echo "final.gds: flow/tile/gds.py"
	@klayout -zz -r flow/tile/gds.py $(TILE12_GDS_ARGS) > $(TILE12)/logs/gds.log 2>&1 || { tail -30 $(TILE12)/logs/gds.log; exit 1; }

# Abstract views, one session a corner, as for the 1.0.1 tile
views-tile-1-2: $(TILE12)/views/views.done

TILE12_VIEW_SPEF := $(TILE12)/views/final_openroad.spef
TILE12_VIEW_ENV = $(TILE12_ENV) VIEW_STAGE=final VIEW_SPEF=$(TILE12_VIEW_SPEF)

$(TILE12)/views/extraction.hash: $(TILE12)/final.odb FORCE
	@mkdir -p $(TILE12)/views
	$(call inputs_hash,$(TILE12)/final.def flow/tile/extract.tcl,$(TILE12_VIEW_ENV))

$(TILE12_VIEW_SPEF): $(TILE12)/views/extraction.hash
	@echo "final_openroad.spef: flow/tile/extract.tcl"
	@$(TILE12_VIEW_ENV) VIEW_DEF=$(TILE12)/final.def openroad -exit -no_init -no_splash -threads $(THREADS) \
	  flow/tile/extract.tcl > $(TILE12)/logs/extract.log 2>&1 || { tail -30 $(TILE12)/logs/extract.log; exit 1; }

$(TILE12)/views/views.hash: $(TILE12)/final.odb $(TILE12_VIEW_SPEF) FORCE
	$(call inputs_hash,$< $(TILE12_VIEW_SPEF) $(TILE_SDC) flow/tile/views.tcl $(FLOW_COMMON),$(TILE12_VIEW_ENV))

$(TILE12)/views/views.done: $(TILE12)/views/views.hash
	$(call layout_stage,flow/tile/views.tcl,$(TILE12_VIEW_ENV) CORNERS=SS,views_SS)
	$(call layout_stage,flow/tile/views.tcl,$(TILE12_VIEW_ENV) CORNERS=FF,views_FF)
	$(call layout_stage,flow/tile/views.tcl,$(TILE12_VIEW_ENV) CORNERS=TT,views_TT)
	@touch $@

# The abstract must equal the 1.0.1 tile's, which the top was built with.
TILE12_LEF ?= $(TILE12)/views/eps_tile.lef

lef-tile-1-2: views-tile-1-2 views-tile
	@cmp $(TILE)/views/eps_tile.lef $(TILE12_LEF) || \
	  { echo "$(TILE12_LEF) differs from the 1.0.1 tile's LEF"; exit 1; }
	@echo "$(TILE12_LEF) equals the 1.0.1 tile's LEF"

# One pin shape moved by one grid step must fail the comparison.
lef-tile-1-2-bad: views-tile-1-2
	@mkdir -p $(TILE12)/lef_bad
	@awk '/^ *PIN / && !done {pin = 1} pin && /RECT/ && !done {$$2 = sprintf("%.3f", $$2 + 0.001); done = 1} {print}' \
	  $(TILE12)/views/eps_tile.lef > $(TILE12)/lef_bad/eps_tile.lef
	@if $(MAKE) --no-print-directory lef-tile-1-2 TILE12_LEF=$(TILE12)/lef_bad/eps_tile.lef; then \
	  echo "the LEF comparison passed a changed LEF"; exit 1; fi
	@echo "the LEF comparison failed the changed LEF, as it must"

# Equivalence of the 1.2 tile's final netlist with the RTL, and the planted
# gate swap of the 1.0.1 check, which the proof must find
EQUIV_TILE12_ENV = $(subst EQ_LIBS="$(LIB_FILES_SS)",EQ_LIBS="$(strip $(call tile12_libs,SS))",$(EQUIV_TILE_ENV))
EQUIV_BAD12 := $(TILE12)/equivalence_bad

equiv-tile-1-2: $(TILE12)/final.v
	@echo "equivalence of the 1.2 tile's final.v with the RTL"
	@EQ_DIR=$(TILE12)/equivalence_final EQ_NETLIST=$< $(EQUIV_TILE12_ENV) $(EQUIV)

equiv-tile-1-2-bad: export EQUIV_SWAP := $(value equiv_swap)
equiv-tile-1-2-bad: $(TILE12)/final.v
	@rm -rf $(EQUIV_BAD12) && mkdir -p $(EQUIV_BAD12)
	@perl -0777 -pe "$$EQUIV_SWAP" '$(EQUIV_BAD_REGISTER)' $< > $(EQUIV_BAD12)/planted.v
	@EQ_DIR=$(EQUIV_BAD12)/proof EQ_NETLIST=$(EQUIV_BAD12)/planted.v $(EQUIV_TILE12_ENV) $(EQUIV) \
	    > $(EQUIV_BAD12)/check.log 2>&1; status=$$?; tail -1 $(EQUIV_BAD12)/check.log; \
	  if [ $$status -eq 0 ]; then echo "equivalence passed the planted netlist"; exit 1; fi; \
	  if [ $$status -ne 1 ] || ! tail -1 $(EQUIV_BAD12)/check.log | grep -q '^different:'; then \
	    tail -20 $(EQUIV_BAD12)/check.log; echo "equivalence gave no answer on the planted netlist"; exit 1; fi
	@echo "equivalence failed the planted netlist, as it must"

# DRC of every window
# The sign-off's drc check runs the kit's deck on a sample of 36 of the
# tile's 48 windows, and another draw (--seed) checks another sample. The
# whole run's draw and these together check every window, and the table
# names the draws that checked each.
.PHONY: drc-draws-1-2 drc-coverage-1-2 drc-coverage-1-2-bad
TILE12_DRC_SEEDS := 5 6 7
TILE12_SIGNOFF := $(BUILD)/signoff/eps_tile_1_2
DRC_COVERAGE_12 = $(PYTHON_EXE) scripts/drc_coverage.py --def $(TILE12)/final.def --grid 6x8

drc-draws-1-2: $(TILE12)/final.gds
	@for seed in $(TILE12_DRC_SEEDS); do \
	  signoff run signoff/eps_tile_1_2.toml --only drc --seed $$seed -j 2 --out $(TILE12)/drc_draw_$$seed \
	    > $(TILE12)/drc_draw_$$seed.log 2>&1 & done; \
	  status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	  for seed in $(TILE12_DRC_SEEDS); do echo "seed $$seed: $$(grep -E '^(PASS|FAIL|ERROR) +drc' $(TILE12)/drc_draw_$$seed.log)"; done; \
	  exit $$status

drc-coverage-1-2:
	@$(DRC_COVERAGE_12) --drc default=$(TILE12_SIGNOFF)/drc $(foreach seed,$(TILE12_DRC_SEEDS),seed_$(seed)=$(TILE12)/drc_draw_$(seed)/drc) \
	  --table $(TILE12)/drc_coverage.txt

# A draw of one window must leave the others unchecked.
drc-coverage-1-2-bad:
	@rm -rf $(TILE12)/drc_coverage_bad && mkdir -p $(TILE12)/drc_coverage_bad
	@cp $(TILE12_SIGNOFF)/drc/window0.gds $(TILE12)/drc_coverage_bad/
	@if $(DRC_COVERAGE_12) --drc one=$(TILE12)/drc_coverage_bad > $(TILE12)/drc_coverage_bad/check.log 2>&1; then \
	  cat $(TILE12)/drc_coverage_bad/check.log; echo "the coverage check passed a draw of one window"; exit 1; fi
	@grep 'checked by no draw$$' $(TILE12)/drc_coverage_bad/check.log | tail -1
	@echo "the coverage check failed a draw of one window, as it must"

# Picture of the routed 1.2 tile, its clock and upper signal wires
.PHONY: image-tile-1-2
image-tile-1-2: $(TILE12)/final.odb
	IMAGE_DEF=$(TILE12)/final.def IMAGE_EXTRA_LEFS=$(TILE12_SLOW_LEF) IMAGE_PNG=$(TILE12)/final.png \
	  IMAGE_WIDTH=400 IMAGE_LAYERS="M4 M5" IMAGE_SUPPLIES=0 $(IMAGE)

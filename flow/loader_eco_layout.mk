# Release 1.3: the loader's catch-up patched into release 1.1's routed top, stage by stage
# The stages are release 1.1's scripts in flow/eco_ring, run on this ECO's
# folder with release 1.1's routed top as the start.

.PHONY: loader-eco loader-eco-patch loader-eco-scan loader-eco-place loader-eco-route loader-eco-timing \
  loader-eco-final loader-eco-gds loader-eco-views loader-eco-image loader-eco-equiv-scan loader-eco-scan-shift

LOADER_ENV = $(filter-out RESULTS_DIR=% SYNTH_NETLIST=%,$(TOP_ECO_ENV)) RESULTS_DIR=$(LOADER) \
  SYNTH_NETLIST=$(LOADER)/synth.v ECO_START=$(LOADER_START).odb

loader-eco: loader-eco-final loader-eco-gds loader-eco-views loader-eco-image loader-eco-equiv-scan loader-eco-scan-shift
loader-eco-patch: $(LOADER)/2_patch.odb
loader-eco-scan: $(LOADER)/3_scan.odb
loader-eco-place: $(LOADER)/4_place.odb
loader-eco-route: $(LOADER)/5_route.odb
loader-eco-timing: $(LOADER)/6_timing.odb
loader-eco-final: $(LOADER)/final.odb
loader-eco-gds: $(LOADER)/final.gds
loader-eco-views: $(LOADER)/views/views.done

# Start
$(LOADER)/1_start.hash: $(LOADER)/start.checked FORCE
	$(call inputs_hash,$(LOADER_START).odb flow/eco_ring/start.tcl $(ECO_FLOW),$(LOADER_ENV))

$(LOADER)/1_start.odb: $(LOADER)/1_start.hash
	$(call layout_stage,flow/eco_ring/start.tcl,$(LOADER_ENV),1_start)

# Patch
# The edit list comes from release 1.1's and the patched netlists and the
# start's connections. New cells and nets take a prefix of their own, since
# release 1.1's ECO cells are in the start.
LOADER_PATCH = python3 scripts/eco_patch.py --top eps_top --clocks clk ring_clk --released $(ECO)/synth.v \
  --patched $(LOADER)/synth.v --layout $(LOADER)/1_start_connections.txt --liberty $(LIB_FILES_SS) \
  --prefix loader_eco_ --edits $(LOADER)/2_patch_edits.tcl --report $(LOADER)/reports/eco_patch_endpoints.txt

$(LOADER)/2_patch_edits.hash: $(LOADER)/1_start.odb $(LOADER)/synth.v FORCE
	$(call inputs_hash,$(LOADER)/1_start_connections.txt $(ECO)/synth.v $(LOADER)/synth.v scripts/eco_patch.py,$(LOADER_PATCH))

$(LOADER)/2_patch_edits.tcl: $(LOADER)/2_patch_edits.hash
	@mkdir -p $(LOADER)/logs $(LOADER)/reports
	@echo "2_patch_edits.tcl: scripts/eco_patch.py"
	@$(LOADER_PATCH) > $(LOADER)/logs/2_patch_edits.log 2>&1 || { tail -30 $(LOADER)/logs/2_patch_edits.log; exit 1; }

$(LOADER)/2_patch.hash: $(LOADER)/1_start.odb $(LOADER)/2_patch_edits.tcl FORCE
	$(call inputs_hash,$(LOADER)/1_start.odb $(LOADER)/2_patch_edits.tcl flow/eco_ring/patch.tcl $(ECO_FLOW),$(LOADER_ENV))

$(LOADER)/2_patch.odb: $(LOADER)/2_patch.hash
	$(call layout_stage,flow/eco_ring/patch.tcl,$(LOADER_ENV),2_patch)
	@sed -n '1,/^$$/p' $(LOADER)/reports/eco_patch.txt

# Scan and clocks, on release 1.1's chain list
LOADER_SCAN_ENV = $(LOADER_ENV) START_SCAN_CHAINS=$(ECO)/scan_chains.txt

$(LOADER)/3_scan.hash: $(LOADER)/2_patch.odb FORCE
	$(call inputs_hash,$< $(ECO)/scan_chains.txt flow/eco_ring/scan.tcl $(ECO_FLOW),$(LOADER_SCAN_ENV))

$(LOADER)/3_scan.odb: $(LOADER)/3_scan.hash
	$(call layout_stage,flow/eco_ring/scan.tcl,$(LOADER_SCAN_ENV),3_scan)
	@grep -E '^(scan|clock):' $(LOADER)/logs/3_scan.log

loader-eco-equiv-scan: $(LOADER)/3_scan.odb
	@echo "equivalence of 3_scan.v with the patched RTL"
	@EQ_DIR=$(LOADER)/equivalence_scan EQ_NETLIST=$(LOADER)/3_scan.v $(EQUIV_LOADER_ENV) $(EQUIV)

# Placement
$(LOADER)/4_place.hash: $(LOADER)/3_scan.odb FORCE
	$(call inputs_hash,$< flow/eco_ring/place.tcl $(ECO_FLOW),$(LOADER_ENV))

$(LOADER)/4_place.odb: $(LOADER)/4_place.hash
	$(call layout_stage,flow/eco_ring/place.tcl,$(LOADER_ENV),4_place)
	@grep -E '^place: [0-9]' $(LOADER)/logs/4_place.log

# Routing
$(LOADER)/5_route.hash: $(LOADER)/4_place.odb FORCE
	$(call inputs_hash,$< flow/eco_ring/route.tcl flow/top/figures.tcl $(ECO_FLOW),$(LOADER_ENV))

$(LOADER)/5_route.odb: $(LOADER)/5_route.hash
	$(call layout_stage,flow/eco_ring/route.tcl,$(LOADER_ENV),5_route)
	@grep -E '^route:' $(LOADER)/logs/5_route.log

# Timing of both modes at both corners, with repair that moves no start cell
$(LOADER)/6_timing.hash: $(LOADER)/5_route.odb FORCE
	$(call inputs_hash,$< $(LOADER)/5_route.spef $(TILE_LIBS) $(TOP_SDC) $(TOP_SHIFT_SDC) flow/eco_ring/timing.tcl \
	  flow/eco_ring/timing_check.tcl $(ECO_TIMING_FLOW) $(ECO_FLOW),$(LOADER_ENV))

$(LOADER)/6_timing.odb: $(LOADER)/6_timing.hash
	$(call layout_stage,flow/eco_ring/timing.tcl,$(LOADER_ENV),6_timing)
	$(call layout_stage,flow/eco_ring/timing_check.tcl,$(LOADER_ENV),6_timing_check)
	@cat $(LOADER)/reports/6_timing.txt
	@echo "worst paths through the new cells"
	@cat $(LOADER)/reports/6_timing_eco_paths.txt

# Fill, final database, netlist and parasitics, by the top's own script
LOADER_FINAL_ENV = $(LOADER_ENV) FILL_CELLS="$(TOP_FILL_CELLS)" ROUTED_STAGE=6_timing

$(LOADER)/final.hash: $(LOADER)/6_timing.odb FORCE
	$(call inputs_hash,$< $(TILE_LIBS) $(TOP_SDC) flow/top/final.tcl flow/top/figures.tcl $(FLOW_COMMON),$(LOADER_FINAL_ENV))

$(LOADER)/final.odb: $(LOADER)/final.hash
	$(call layout_stage,flow/top/final.tcl,$(LOADER_FINAL_ENV),final)
	@cat $(LOADER)/reports/final.txt

# GDS, as the top's
LOADER_GDS_ENV = $(subst $(TOP)/final.,$(LOADER)/final.,$(TOP_GDS_ENV))

$(LOADER)/final_gds.hash: $(LOADER)/final.odb FORCE
	$(call inputs_hash,$(LOADER)/final.def $(TILE_GDS) $(SRAM_GDS) flow/top/merge_gds.py,$(LOADER_GDS_ENV))

$(LOADER)/final.gds: $(LOADER)/final_gds.hash
	@echo "final.gds: flow/top/merge_gds.py"
	@$(LOADER_GDS_ENV) $(MERGE_GDS) > $(LOADER)/logs/final_gds.log 2>&1 || { tail -20 $(LOADER)/logs/final_gds.log; exit 1; }

# Timing models, one session a corner
LOADER_VIEW_ENV = $(filter-out RESULTS_DIR=% SYNTH_NETLIST=%,$(TOP_ENV)) RESULTS_DIR=$(LOADER) SYNTH_NETLIST=$(LOADER)/synth.v

$(LOADER)/views/views.hash: $(LOADER)/final.odb FORCE
	$(call inputs_hash,$< $(LOADER)/final.spef $(TILE_LIBS) $(TOP_SDC) flow/top/views.tcl $(FLOW_COMMON),$(LOADER_VIEW_ENV))

$(LOADER)/views/views.done: $(LOADER)/views/views.hash
	$(call layout_stage,flow/top/views.tcl,$(LOADER_VIEW_ENV) CORNERS=SS,views_SS)
	$(call layout_stage,flow/top/views.tcl,$(LOADER_VIEW_ENV) CORNERS=FF,views_FF)
	$(call layout_stage,flow/top/views.tcl,$(LOADER_VIEW_ENV) CORNERS=TT,views_TT)
	@touch $@

# Picture of the routed top, signal wires only
loader-eco-image: $(LOADER)/final.odb
	IMAGE_DEF=$(LOADER)/final.def IMAGE_EXTRA_LEFS="$(TILE_LEF)" IMAGE_PNG=$(LOADER)/final.png \
	  IMAGE_WIDTH=1200 IMAGE_LAYERS="M2 M3 M4 M5 M6 M7" IMAGE_SUPPLIES=0 $(IMAGE)

# Scan shift through every chain of the final netlist, by the updated list
loader-eco-scan-shift: $(LOADER)/final.odb
	$(SCAN_SHIFT) --work $(LOADER)/scan_shift --top eps_top --netlist $(TILE_SCAN_NETLIST) $(LOADER)/final.v \
	  --chains $(LOADER)/scan_chains.txt --block-chains $(TILE)/scan_chains.txt

# The start holds release 1.1's cells named with the patch script's default
# prefix, which the script must refuse.
.PHONY: loader-eco-prefix-bad
loader-eco-prefix-bad: $(LOADER)/1_start.odb $(LOADER)/synth.v
	@mkdir -p $(LOADER)/prefix_bad
	@if $(subst --prefix loader_eco_,--prefix eco_,$(subst $(LOADER)/2_patch_edits.tcl,$(LOADER)/prefix_bad/edits.tcl,$\
	    $(subst $(LOADER)/reports/,$(LOADER)/prefix_bad/,$(LOADER_PATCH)))) > $(LOADER)/prefix_bad/check.log 2>&1; then \
	  echo "the patch script took a prefix that the start already uses"; exit 1; fi
	@grep 'the prefix eco_ is taken' $(LOADER)/prefix_bad/check.log | cut -c1-160 || { tail -5 $(LOADER)/prefix_bad/check.log; exit 1; }
	@echo "the patch script refused the prefix of release 1.1's cells, as it must"

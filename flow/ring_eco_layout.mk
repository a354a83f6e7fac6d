# Release 1.1: the ring handshake patched into the routed top, stage by stage

.PHONY: eco-ring eco-ring-patch eco-ring-scan eco-ring-place eco-ring-route eco-ring-timing eco-ring-final \
  eco-ring-gds eco-ring-views eco-ring-image eco-ring-equiv-scan eco-ring-scan-shift eco-ring-place-bad

ECO_FLOW := flow/eco_ring/common.tcl $(FLOW_COMMON)

# The top's settings, with the patched netlist and results in the ECO's folder
ECO_ENV = $(filter-out RESULTS_DIR=% SYNTH_NETLIST=%,$(TOP_ECO_ENV)) RESULTS_DIR=$(ECO) \
  SYNTH_NETLIST=$(ECO)/synth.v ECO_START=$(ECO_START).odb

eco-ring: eco-ring-final eco-ring-gds eco-ring-views eco-ring-image eco-ring-equiv-scan eco-ring-scan-shift
eco-ring-patch: $(ECO)/2_patch.odb
eco-ring-scan: $(ECO)/3_scan.odb
eco-ring-place: $(ECO)/4_place.odb
eco-ring-route: $(ECO)/5_route.odb
eco-ring-timing: $(ECO)/6_timing.odb
eco-ring-final: $(ECO)/final.odb
eco-ring-gds: $(ECO)/final.gds
eco-ring-views: $(ECO)/views/views.done

# Start
# The released build is only read. Its routed stage must first match the
# committed fingerprint (eco-start), which also has the top's own rules
# build it where it is missing.
$(ECO)/1_start.hash: $(ECO)/start.checked FORCE
	$(call inputs_hash,$(ECO_START).odb flow/eco_ring/start.tcl $(ECO_FLOW),$(ECO_ENV))

$(ECO)/1_start.odb: $(ECO)/1_start.hash
	$(call layout_stage,flow/eco_ring/start.tcl,$(ECO_ENV),1_start)

# Patch
# The edit list comes from the released and patched netlists and the
# start's connections. The stage applies it and removes what then drives
# nothing.
ECO_PATCH = python3 scripts/eco_patch.py --top eps_top --clocks clk ring_clk --released $(TOP)/synth.v --patched $(ECO)/synth.v \
  --layout $(ECO)/1_start_connections.txt --liberty $(LIB_FILES_SS) \
  --edits $(ECO)/2_patch_edits.tcl --report $(ECO)/reports/eco_patch_endpoints.txt

$(ECO)/2_patch_edits.hash: $(ECO)/1_start.odb $(ECO)/synth.v FORCE
	$(call inputs_hash,$(ECO)/1_start_connections.txt $(TOP)/synth.v $(ECO)/synth.v scripts/eco_patch.py,$(ECO_PATCH))

$(ECO)/2_patch_edits.tcl: $(ECO)/2_patch_edits.hash
	@mkdir -p $(ECO)/logs $(ECO)/reports
	@echo "2_patch_edits.tcl: scripts/eco_patch.py"
	@$(ECO_PATCH) > $(ECO)/logs/2_patch_edits.log 2>&1 || { tail -30 $(ECO)/logs/2_patch_edits.log; exit 1; }

$(ECO)/2_patch.hash: $(ECO)/1_start.odb $(ECO)/2_patch_edits.tcl FORCE
	$(call inputs_hash,$(ECO)/1_start.odb $(ECO)/2_patch_edits.tcl flow/eco_ring/patch.tcl $(ECO_FLOW),$(ECO_ENV))

$(ECO)/2_patch.odb: $(ECO)/2_patch.hash
	$(call layout_stage,flow/eco_ring/patch.tcl,$(ECO_ENV),2_patch)
	@sed -n '1,/^$$/p' $(ECO)/reports/eco_patch.txt

# Scan and clocks
# The new flip-flops join the chains of the start's list and the leaves of
# their clocks' trees, and the chains close over the removed ones.
ECO_SCAN_ENV = $(ECO_ENV) START_SCAN_CHAINS=$(TOP)/scan_chains.txt

$(ECO)/3_scan.hash: $(ECO)/2_patch.odb FORCE
	$(call inputs_hash,$< $(TOP)/scan_chains.txt flow/eco_ring/scan.tcl $(ECO_FLOW),$(ECO_SCAN_ENV))

$(ECO)/3_scan.odb: $(ECO)/3_scan.hash
	$(call layout_stage,flow/eco_ring/scan.tcl,$(ECO_SCAN_ENV),3_scan)
	@grep -E '^(scan|clock):' $(ECO)/logs/3_scan.log

# The patched and stitched netlist against the patched RTL, before any
# time goes into placement and routing
eco-ring-equiv-scan: $(ECO)/3_scan.odb
	@echo "equivalence of 3_scan.v with the patched RTL"
	@EQ_DIR=$(ECO)/equivalence_scan EQ_NETLIST=$(ECO)/3_scan.v $(EQUIV_ECO_ENV) $(EQUIV)

# Placement
$(ECO)/4_place.hash: $(ECO)/3_scan.odb FORCE
	$(call inputs_hash,$< flow/eco_ring/place.tcl $(ECO_FLOW),$(ECO_ENV))

$(ECO)/4_place.odb: $(ECO)/4_place.hash
	$(call layout_stage,flow/eco_ring/place.tcl,$(ECO_ENV),4_place)
	@grep -E '^place: [0-9]' $(ECO)/logs/4_place.log

# A start record with one cell a site off must fail the placement stage.
eco-ring-place-bad: $(ECO)/3_scan.odb
	@mkdir -p $(ECO)/place_bad/logs $(ECO)/place_bad/reports
	@cp $(ECO)/3_scan.odb $(ECO)/place_bad/
	@awk -F'\t' -v OFS='\t' '!done && $$6 == "PLACED" {$$3 += 54; done = 1} {print}' \
	  $(ECO)/1_start_cells.txt > $(ECO)/place_bad/1_start_cells.txt
	@if $(ECO_ENV) RESULTS_DIR=$(ECO)/place_bad $(PNR) flow/eco_ring/place.tcl > $(ECO)/place_bad/logs/4_place.log 2>&1; then \
	  echo "placement passed a start cell that moved"; exit 1; fi
	@grep 'start cells moved:' $(ECO)/place_bad/logs/4_place.log || { tail -20 $(ECO)/place_bad/logs/4_place.log; exit 1; }
	@echo "placement failed the moved start cell, as it must"

# Routing
$(ECO)/5_route.hash: $(ECO)/4_place.odb FORCE
	$(call inputs_hash,$< flow/eco_ring/route.tcl flow/top/figures.tcl $(ECO_FLOW),$(ECO_ENV))

$(ECO)/5_route.odb: $(ECO)/5_route.hash
	$(call layout_stage,flow/eco_ring/route.tcl,$(ECO_ENV),5_route)
	@grep -E '^route:' $(ECO)/logs/5_route.log

# Timing
# Both modes at both corners on the extracted routes. Misses are repaired
# by sizes that fit where a cell stands and by new buffers, and the check
# times the saved stage afresh and stops on any miss or router violation.
ECO_TIMING_FLOW := flow/common/eco.tcl flow/top/figures.tcl flow/common/checks.tcl

$(ECO)/6_timing.hash: $(ECO)/5_route.odb FORCE
	$(call inputs_hash,$< $(ECO)/5_route.spef $(TILE_LIBS) $(TOP_SDC) $(TOP_SHIFT_SDC) flow/eco_ring/timing.tcl \
	  flow/eco_ring/timing_check.tcl $(ECO_TIMING_FLOW) $(ECO_FLOW),$(ECO_ENV))

$(ECO)/6_timing.odb: $(ECO)/6_timing.hash
	$(call layout_stage,flow/eco_ring/timing.tcl,$(ECO_ENV),6_timing)
	$(call layout_stage,flow/eco_ring/timing_check.tcl,$(ECO_ENV),6_timing_check)
	@cat $(ECO)/reports/6_timing.txt
	@echo "worst paths through the new cells"
	@cat $(ECO)/reports/6_timing_eco_paths.txt

# Fill, final database, netlist and parasitics, by the top's own script
ECO_FINAL_ENV = $(ECO_ENV) FILL_CELLS="$(TOP_FILL_CELLS)" ROUTED_STAGE=6_timing

$(ECO)/final.hash: $(ECO)/6_timing.odb FORCE
	$(call inputs_hash,$< $(TILE_LIBS) $(TOP_SDC) flow/top/final.tcl flow/top/figures.tcl $(FLOW_COMMON),$(ECO_FINAL_ENV))

$(ECO)/final.odb: $(ECO)/final.hash
	$(call layout_stage,flow/top/final.tcl,$(ECO_FINAL_ENV),final)
	@cat $(ECO)/reports/final.txt

# GDS, as the top's
ECO_GDS_ENV = $(subst $(TOP)/final.,$(ECO)/final.,$(TOP_GDS_ENV))

$(ECO)/final_gds.hash: $(ECO)/final.odb FORCE
	$(call inputs_hash,$(ECO)/final.def $(TILE_GDS) $(SRAM_GDS) flow/top/merge_gds.py,$(ECO_GDS_ENV))

$(ECO)/final.gds: $(ECO)/final_gds.hash
	@echo "final.gds: flow/top/merge_gds.py"
	@$(ECO_GDS_ENV) $(MERGE_GDS) > $(ECO)/logs/final_gds.log 2>&1 || { tail -20 $(ECO)/logs/final_gds.log; exit 1; }

# Timing models, one session a corner
ECO_VIEW_ENV = $(filter-out RESULTS_DIR=% SYNTH_NETLIST=%,$(TOP_ENV)) RESULTS_DIR=$(ECO) SYNTH_NETLIST=$(ECO)/synth.v

$(ECO)/views/views.hash: $(ECO)/final.odb FORCE
	$(call inputs_hash,$< $(ECO)/final.spef $(TILE_LIBS) $(TOP_SDC) flow/top/views.tcl $(FLOW_COMMON),$(ECO_VIEW_ENV))

$(ECO)/views/views.done: $(ECO)/views/views.hash
	$(call layout_stage,flow/top/views.tcl,$(ECO_VIEW_ENV) CORNERS=SS,views_SS)
	$(call layout_stage,flow/top/views.tcl,$(ECO_VIEW_ENV) CORNERS=FF,views_FF)
	$(call layout_stage,flow/top/views.tcl,$(ECO_VIEW_ENV) CORNERS=TT,views_TT)
	@touch $@

# Picture of the routed top, signal wires only
eco-ring-image: $(ECO)/final.odb
	IMAGE_DEF=$(ECO)/final.def IMAGE_EXTRA_LEFS="$(TILE_LEF)" IMAGE_PNG=$(ECO)/final.png \
	  IMAGE_WIDTH=1200 IMAGE_LAYERS="M2 M3 M4 M5 M6 M7" IMAGE_SUPPLIES=0 $(IMAGE)

# Scan shift through every chain of the final netlist, by the updated list
eco-ring-scan-shift: $(ECO)/final.odb
	$(SCAN_SHIFT) --work $(ECO)/scan_shift --top eps_top --netlist $(TILE_SCAN_NETLIST) $(ECO)/final.v \
	  --chains $(ECO)/scan_chains.txt --block-chains $(TILE)/scan_chains.txt

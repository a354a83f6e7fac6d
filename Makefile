# Edge pulse synthesizer: synthesis and layout of the tile and the top level

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SECONDARY:
.SUFFIXES:

THREADS := 4
BUILD := build

.DEFAULT_GOAL := all

include tools/tools.mk

# Tools present, before any stage of the main targets runs
-include tools/preflight.mk
tile top eco-ring handoff: | tools-preflight

# Platform
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export MAKE_TRACKS := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export PLACE_SITE := asap7sc7p5t
export TAP_CELL_NAME := TAPCELL_ASAP7_75t_L
export PHYSICAL_CELLS := TAPCELL*
export THREADS

# Cell libraries by corner
# LVT comes first and gives the flip-flops and clock buffers. SLVT is free
# for synthesis and repair up to a quarter of the cells.
VT_FLAVOURS := LVT SLVT
cell_libs = $(foreach vt,$(VT_FLAVOURS),\
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)
export LIB_FILES_SS := $(strip $(call cell_libs,SS))
export LIB_FILES_FF := $(strip $(call cell_libs,FF))
export LIB_FILES_TT := $(strip $(call cell_libs,TT))

# Cells that synthesis and repair leave alone
# Only flip-flops with a scan twin are used, since the swap needs one. The
# thin x1p and xp cells are barred as the platform does, for routing.
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRH* DHL* DLL*

# Scan
export SCAN_CELL_MAP := DFFHQNx SDFHx DFFLQNx SDFLx
export SCAN_CELL_PREFIX := SDF
export SCAN_ENABLE_PIN := SE
export SCAN_IN_PIN := SI
export SCAN_OUT_PIN := QN
export SCAN_EXCLUDE := eps_sync*/stage1_q* eps_write_guard/*
export MACRO_ORIENTATIONS := R0 MY

# Routing layers of the tile
export MIN_ROUTING_LAYER := M2
export MIN_CLK_ROUTING_LAYER := M4
export MAX_ROUTING_LAYER := M5
export IO_PLACER_H := M4
export IO_PLACER_V := M5

# Content hash of a stage's inputs and settings, rewritten only when it
# changes, so that a stage is redone for new content and never for a date
# Settings that change a result but reach no stage's environment, such as
# the thread count of a build whose layout must repeat, go in STAGE_SETTINGS.
# Files that a build gives to some stages only, such as its own copies of a
# view, go in STAGE_FILES, set on those stages' hash targets.
# Left empty, both leave every hash as it was.
define inputs_hash
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))';$(if $(STAGE_SETTINGS), echo '$(STAGE_SETTINGS)';) sha256sum $(1)$(if $(STAGE_FILES), $(STAGE_FILES)); } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "$(@F): inputs changed"; fi
endef

# One layout stage: $(call layout_stage,SCRIPT,SETTINGS,LOG), its log kept
# in logs/ and its end shown on failure
define layout_stage
	@mkdir -p $(RESULTS)/logs $(RESULTS)/reports
	@echo "$(3): $(1)"
	@$(2) $(PNR) $(1) > $(RESULTS)/logs/$(3).log 2>&1 || { tail -30 $(RESULTS)/logs/$(3).log; exit 1; }
endef

RTL := rtl/eps_pkg.sv $(filter-out rtl/eps_pkg.sv,$(sort $(wildcard rtl/*.sv)))
# Scripts and tool options that every layout stage depends on
FLOW_COMMON := $(filter-out flow/common/eco% flow/common/handoff%,$(wildcard flow/common/*.tcl)) tools/tools.mk
# Scripts of the post-route ECO, which only that stage depends on (the
# hand-off's scripts are hashed by its own rules)
FLOW_ECO := flow/common/eco.tcl flow/common/eco_check.tcl

.PHONY: all tile synth-tile floorplan-tile place-tile cts-tile route-tile eco-tile final-tile gds-tile views-tile ci-tile equiv-tile early-tile clean-tile vt-share FORCE

all: tile

# Tile

TILE := $(BUILD)/eps_tile
$(TILE)/%: RESULTS := $(TILE)
TILE_SDC := constraints/eps_tile_func.sdc
TILE_SHIFT_SDC := constraints/eps_tile_shift.sdc
TILE_REQUIRED := phase_loop_q phase_lane_q

# Floorplan
# The core holds the synthesized cells at 58%. The height comes from the
# top's outline of about 6:1, and the width follows.
TILE_UTILIZATION := 58
TILE_DIE_HEIGHT := 75.6
TILE_DIE_STEP_X := 0.432
TILE_CORE_MARGIN := 1.08
TILE_TAP_DISTANCE := 25
TILE_SCAN_CHAINS := 4

# Placement
TILE_PLACE_DENSITY := 0.68
TILE_LOOP := *phase_loop_q*

TILE_ENV = DESIGN_NAME=eps_tile RESULTS_DIR=$(TILE) SDC_FILE=$(TILE_SDC) \
  SYNTH_NETLIST=$(TILE)/synth.v CORNERS="SS FF" ADDITIONAL_LEFS= ADDITIONAL_LIBS= \
  ADDITIONAL_LIBS_SS= ADDITIONAL_LIBS_FF= ADDITIONAL_LIBS_TT=

TILE_SYNTH_ENV = SYNTH_TOP=eps_tile SYNTH_RTL="$(RTL)" SYNTH_SDC=$(TILE_SDC) \
  SYNTH_LIBS="$(LIB_FILES_SS)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_THREADS=$(THREADS) \
  SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_STAGES=$(TILE)/synth_stages SYNTH_REPORTS=$(TILE)/reports \
  SYNTH_KEEP_MODULES="eps_sync* eps_write_guard*" SYNTH_RESETS=rst_n SYNTH_REQUIRED="$(TILE_REQUIRED)" \
  SYNTH_OUTPUT=$(TILE)/synth.v

tile: $(TILE)/final.gds views-tile
synth-tile: $(TILE)/synth.v
floorplan-tile: $(TILE)/2_3_scan_swap.odb
place-tile: $(TILE)/3_place.odb
cts-tile: $(TILE)/4_cts.odb
route-tile: $(TILE)/5_2_route.odb
eco-tile: $(TILE)/5_3_eco.odb
final-tile: $(TILE)/final.odb
gds-tile: $(TILE)/final.gds

# Synthesis
$(TILE)/synth.hash: FORCE
	$(call inputs_hash,$(RTL) $(TILE_SDC) tools/synth.tcl tools/tools.mk,$(TILE_SYNTH_ENV))

$(TILE)/synth.v: $(TILE)/synth.hash
	@mkdir -p $(TILE)/logs $(TILE)/reports
	@echo "synth.v: synthesis of eps_tile"
	@$(TILE_SYNTH_ENV) $(SYNTH) > $(TILE)/logs/synth.log 2>&1 || { tail -30 $(TILE)/logs/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(TILE)/reports/synth_results.txt
	@tclsh scripts/vt_share.tcl $(TILE)/reports/synth_cells.txt

# Floorplan, grid and scan flip-flops
TILE_FLOORPLAN_ENV = $(TILE_ENV) CORE_UTILIZATION=$(TILE_UTILIZATION) DIE_HEIGHT=$(TILE_DIE_HEIGHT) \
  DIE_STEP_X=$(TILE_DIE_STEP_X) CORE_MARGIN=$(TILE_CORE_MARGIN) TAP_DISTANCE=$(TILE_TAP_DISTANCE) \
  SCAN_CHAINS=$(TILE_SCAN_CHAINS)

$(TILE)/2_1_floorplan.hash: $(TILE)/synth.v FORCE
	$(call inputs_hash,$< $(TILE_SDC) flow/tile/floorplan.tcl $(FLOW_COMMON),$(TILE_FLOORPLAN_ENV))

$(TILE)/2_1_floorplan.odb: $(TILE)/2_1_floorplan.hash
	$(call layout_stage,flow/tile/floorplan.tcl,$(TILE_FLOORPLAN_ENV),2_1_floorplan)

$(TILE)/2_2_pdn.hash: $(TILE)/2_1_floorplan.odb FORCE
	$(call inputs_hash,$< flow/tile/pdn.tcl $(FLOW_COMMON),$(TILE_ENV))

$(TILE)/2_2_pdn.odb: $(TILE)/2_2_pdn.hash
	$(call layout_stage,flow/tile/pdn.tcl,$(TILE_ENV),2_2_pdn)

$(TILE)/2_3_scan_swap.hash: $(TILE)/2_2_pdn.odb FORCE
	$(call inputs_hash,$< $(TILE)/synth.v flow/tile/scan_swap.tcl $(FLOW_COMMON),$(TILE_ENV))

$(TILE)/2_3_scan_swap.odb: $(TILE)/2_3_scan_swap.hash
	$(call layout_stage,flow/tile/scan_swap.tcl,$(TILE_ENV),2_3_scan_swap)

# Global placement and scan chains
TILE_PLACE_ENV = $(TILE_ENV) PLACE_DENSITY=$(TILE_PLACE_DENSITY) SCAN_CHAINS=$(TILE_SCAN_CHAINS) \
  LOOP_REGISTER="$(TILE_LOOP)"

# A build may add a step after global placement (TILE_AFTER_GP_SCRIPT, with
# its settings in TILE_AFTER_GP_ENV).
$(TILE)/3_1_place_gp.hash: $(TILE)/2_3_scan_swap.odb FORCE
	$(call inputs_hash,$< $(TILE_SDC) flow/tile/place_global.tcl $(TILE_AFTER_GP_SCRIPT) $(FLOW_COMMON),$(TILE_PLACE_ENV) $(TILE_AFTER_GP_ENV))

$(TILE)/3_1_place_gp.odb: $(TILE)/3_1_place_gp.hash
	$(call layout_stage,flow/tile/place_global.tcl,$(TILE_PLACE_ENV),3_1_place_gp)
	$(if $(TILE_AFTER_GP_SCRIPT),$(call layout_stage,$(TILE_AFTER_GP_SCRIPT),$(TILE_PLACE_ENV) $(TILE_AFTER_GP_ENV),3_1_after_gp))

$(TILE)/3_2_place_scan.hash: $(TILE)/3_1_place_gp.odb FORCE
	$(call inputs_hash,$< $(TILE_SDC) flow/tile/scan_stitch.tcl $(FLOW_COMMON),$(TILE_PLACE_ENV))

$(TILE)/3_2_place_scan.odb: $(TILE)/3_2_place_scan.hash
	$(call layout_stage,flow/tile/scan_stitch.tcl,$(TILE_PLACE_ENV),3_2_place_scan)

# Repair and detailed placement, then the shift mode on the result
$(TILE)/3_place.hash: $(TILE)/3_2_place_scan.odb FORCE
	$(call inputs_hash,$< $(TILE_SDC) $(TILE_SHIFT_SDC) flow/tile/place.tcl $(FLOW_COMMON),$(TILE_PLACE_ENV))

$(TILE)/3_place.odb: $(TILE)/3_place.hash
	$(call layout_stage,flow/tile/place.tcl,$(TILE_PLACE_ENV),3_place)
	$(call layout_stage,flow/common/report_mode.tcl,$(TILE_ENV) SDC_FILE=$(TILE_SHIFT_SDC) REPORT_STAGE=3_place,3_place_shift)

# Clock tree
# A tree of BUFx12 in LVT from the clock pin, its wires estimated on M5, then
# setup and hold repair against the tree at both corners. The hold margin
# covers the few picoseconds by which flat timing across the hierarchy reads
# hold inside the tile worse than the tile alone.
TILE_CTS_BUFFER := BUFx12_ASAP7_75t_L
TILE_CLOCK_WIRE_LAYER := M5
TILE_SETUP_MARGIN := 10
TILE_HOLD_MARGIN := 10

TILE_CTS_ENV = $(TILE_PLACE_ENV) CTS_BUFFER=$(TILE_CTS_BUFFER) CLOCK_WIRE_LAYER=$(TILE_CLOCK_WIRE_LAYER) \
  SETUP_MARGIN=$(TILE_SETUP_MARGIN) HOLD_MARGIN=$(TILE_HOLD_MARGIN)
TILE_FLOW := flow/tile/clocks.tcl flow/tile/parasitics.tcl flow/tile/report_mode.tcl

$(TILE)/4_cts.hash: $(TILE)/3_place.odb FORCE
	$(call inputs_hash,$< $(TILE_SDC) $(TILE_SHIFT_SDC) flow/tile/cts.tcl $(TILE_FLOW) $(FLOW_COMMON),$(TILE_CTS_ENV))

$(TILE)/4_cts.odb: $(TILE)/4_cts.hash
	$(call layout_stage,flow/tile/cts.tcl,$(TILE_CTS_ENV),4_cts)
	$(call layout_stage,flow/tile/report_mode.tcl,$(TILE_CTS_ENV) SDC_FILE=$(TILE_SHIFT_SDC) REPORT_STAGE=4_cts PARASITICS=placement,4_cts_shift)

# Global and detailed routing on M2 to M5
TILE_ROUTING_ADJUSTMENT := 0.25
TILE_ROUTE_ENV = $(TILE_CTS_ENV) ROUTING_ADJUSTMENT=$(TILE_ROUTING_ADJUSTMENT)

$(TILE)/5_1_grt.hash: $(TILE)/4_cts.odb FORCE
	$(call inputs_hash,$< $(TILE_SDC) $(TILE_SHIFT_SDC) flow/tile/global_route.tcl $(TILE_FLOW) $(FLOW_COMMON),$(TILE_ROUTE_ENV))

$(TILE)/5_1_grt.odb: $(TILE)/5_1_grt.hash
	$(call layout_stage,flow/tile/global_route.tcl,$(TILE_ROUTE_ENV),5_1_grt)
	$(call layout_stage,flow/tile/report_mode.tcl,$(TILE_ROUTE_ENV) SDC_FILE=$(TILE_SHIFT_SDC) REPORT_STAGE=5_1_grt PARASITICS=global_routing,5_1_grt_shift)

$(TILE)/5_2_route.hash: $(TILE)/5_1_grt.odb FORCE
	$(call inputs_hash,$< $(TILE_SDC) $(TILE_SHIFT_SDC) flow/tile/detail_route.tcl $(TILE_FLOW) $(FLOW_COMMON),$(TILE_ROUTE_ENV))

$(TILE)/5_2_route.odb: $(TILE)/5_2_route.hash
	$(call layout_stage,flow/tile/detail_route.tcl,$(TILE_ROUTE_ENV),5_2_route)
	$(call layout_stage,flow/tile/report_mode.tcl,$(TILE_ROUTE_ENV) SDC_FILE=$(TILE_SHIFT_SDC) REPORT_STAGE=5_2_route PARASITICS=extraction,5_2_route_shift)

# Post-route ECO
# Both modes are timed at both corners on the routed stage's extraction, and
# only what misses is repaired and routed again. The check afterwards times
# the saved stage afresh, and any miss or router violation left stops the
# flow before fill. Where hold is repaired, the endpoints within 3 ps of a
# miss are padded too, since sign-off's timer reads hold up to half a
# picosecond apart from the flow's.
TILE_ECO_HOLD_MARGIN := 3
TILE_ECO_ENV = $(TILE_ROUTE_ENV) SHIFT_SDC_FILE=$(TILE_SHIFT_SDC) ECO_HOLD_MARGIN=$(TILE_ECO_HOLD_MARGIN)

# A build may give the ECO a script of its own (TILE_ECO_SCRIPT), with the
# scripts that it sources in TILE_ECO_EXTRA_FILES.
TILE_ECO_SCRIPT ?= flow/tile/eco.tcl

$(TILE)/5_3_eco.hash: $(TILE)/5_2_route.odb FORCE
	$(call inputs_hash,$< $(TILE)/5_2_route.spef $(TILE_SDC) $(TILE_SHIFT_SDC) $(TILE_ECO_SCRIPT) $(TILE_ECO_EXTRA_FILES) $(TILE_FLOW) $(FLOW_ECO) $(FLOW_COMMON),$(TILE_ECO_ENV))

$(TILE)/5_3_eco.odb: $(TILE)/5_3_eco.hash
	$(call layout_stage,$(TILE_ECO_SCRIPT),$(TILE_ECO_ENV),5_3_eco)
	$(call layout_stage,flow/common/eco_check.tcl,$(TILE_ECO_ENV),5_3_eco_check)
	@cat $(TILE)/reports/5_3_eco.txt

# Fill, final database, netlist and parasitics
# Plain fillers of both flavours fill every row.
TILE_FILL_CELLS := FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
TILE_ROUTED_STAGE := 5_3_eco
TILE_FINAL_ENV = $(TILE_ROUTE_ENV) FILL_CELLS="$(TILE_FILL_CELLS)" ROUTED_STAGE=$(TILE_ROUTED_STAGE)

$(TILE)/final.hash: $(TILE)/$(TILE_ROUTED_STAGE).odb FORCE
	$(call inputs_hash,$< $(TILE_SDC) $(TILE_SHIFT_SDC) flow/tile/final.tcl $(TILE_FLOW) $(FLOW_COMMON),$(TILE_FINAL_ENV))

$(TILE)/final.odb: $(TILE)/final.hash
	$(call layout_stage,flow/tile/final.tcl,$(TILE_FINAL_ENV),final)
	$(call layout_stage,flow/tile/report_mode.tcl,$(TILE_FINAL_ENV) SDC_FILE=$(TILE_SHIFT_SDC) REPORT_STAGE=final PARASITICS=extraction,final_shift)
	@cat $(TILE)/reports/final.txt
	@tclsh scripts/vt_share.tcl $(TILE)/reports/final_cells.txt

# GDS: the final DEF merged with the cell layouts of both flavours, through
# the platform's layer map
TILE_CELL_GDS := $(foreach vt,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TILE_GDS_ARGS = -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(TECH_LEF) $(SC_LEF)" \
  -rd def_file=$(TILE)/final.def -rd gds_files="$(TILE_CELL_GDS)" -rd design=eps_tile -rd out_file=$(TILE)/final.gds

$(TILE)/final_gds.hash: $(TILE)/final.odb FORCE
	$(call inputs_hash,$(TILE)/final.def flow/tile/gds.py,$(TILE_GDS_ARGS))

$(TILE)/final.gds: $(TILE)/final_gds.hash
	@echo "final.gds: flow/tile/gds.py"
	@klayout -zz -r flow/tile/gds.py $(TILE_GDS_ARGS) > $(TILE)/logs/gds.log 2>&1 || { tail -30 $(TILE)/logs/gds.log; exit 1; }

# Abstract views for the top from the routed tile: LEF, and Liberty from one
# session a corner
views-tile: $(TILE)/views/views.done

# The views rest on OpenROAD's extraction of the final DEF, which agrees
# with the sign-off's timing of the layout.
TILE_VIEW_SPEF := $(TILE)/views/final_openroad.spef
TILE_VIEW_ENV = $(TILE_ENV) VIEW_STAGE=final VIEW_SPEF=$(TILE_VIEW_SPEF)

$(TILE)/views/extraction.hash: $(TILE)/final.odb FORCE
	@mkdir -p $(TILE)/views
	$(call inputs_hash,$(TILE)/final.def flow/tile/extract.tcl,$(TILE_VIEW_ENV))

$(TILE_VIEW_SPEF): $(TILE)/views/extraction.hash
	@echo "final_openroad.spef: flow/tile/extract.tcl"
	@$(TILE_VIEW_ENV) VIEW_DEF=$(TILE)/final.def openroad -exit -no_init -no_splash -threads $(THREADS) \
	  flow/tile/extract.tcl > $(TILE)/logs/extract.log 2>&1 || { tail -30 $(TILE)/logs/extract.log; exit 1; }

$(TILE)/views/views.hash: $(TILE)/final.odb $(TILE_VIEW_SPEF) FORCE
	$(call inputs_hash,$< $(TILE_VIEW_SPEF) $(TILE_SDC) flow/tile/views.tcl $(FLOW_COMMON),$(TILE_VIEW_ENV))

$(TILE)/views/views.done: $(TILE)/views/views.hash
	$(call layout_stage,flow/tile/views.tcl,$(TILE_VIEW_ENV) CORNERS=SS,views_SS)
	$(call layout_stage,flow/tile/views.tcl,$(TILE_VIEW_ENV) CORNERS=FF,views_FF)
	$(call layout_stage,flow/tile/views.tcl,$(TILE_VIEW_ENV) CORNERS=TT,views_TT)
	@touch $@

# Continuous integration: through global placement with chains stitched,
# then equivalence of that netlist and the early sign-off on its DEF
ci-tile: $(TILE)/3_2_place_scan.odb

# The tile's settings for the equivalence checker, which the final netlist's
# proof and its planted case share
EQUIV_TILE_ENV = EQ_TOP=eps_tile EQ_RTL="$(RTL)" EQ_LIBS="$(LIB_FILES_SS)" EQ_CLOCKS=clk \
  EQ_CONSTANTS="scan_en=0" EQ_REMOVE_PORTS=scan_out EQ_STAGES=$(TILE)/synth_stages \
  EQ_THREADS=$(THREADS) EQ_BUDGET=$(EQUIV_BUDGET)

equiv-tile: $(TILE)/3_2_place_scan.odb
	@echo "equivalence of 3_2_place_scan.v with the RTL"
	@EQ_DIR=$(TILE)/equivalence EQ_NETLIST=$(TILE)/3_2_place_scan.v $(EQUIV_TILE_ENV) $(EQUIV)

early-tile: $(TILE)/3_2_place_scan.odb
	signoff run signoff/eps_tile.toml --early $(TILE)/3_2_place_scan.def

clean-tile:
	rm -rf $(TILE)

FORCE:

# Top level, floorplan onwards
-include flow/top.mk

# Release 1.1: the ring handshake as an ECO of the routed top
-include flow/ring_eco.mk

# Threshold mix over the whole hierarchy: the top and eight tiles
TOP ?= $(BUILD)/eps_top

vt-share: $(TOP)/synth.v $(TILE)/synth.v
	@tclsh scripts/vt_share.tcl $(TOP)/reports/synth_cells.txt '$(TILE)/reports/synth_cells.txt*8'

# The same share over the final layouts of release 1.1, and a block that
# must fail it
.PHONY: vt-share-final vt-share-bad
vt-share-final: $(ECO)/final.def $(TILE)/final.def
	@python3 scripts/vt_share_def.py $(ECO)/final.def '$(TILE)/final.def*8'

vt-share-bad:
	@if python3 scripts/vt_share_def.py tests/cases/slvt_heavy.def; then \
	  echo "SLVT check passed a block of 75% SLVT"; exit 1; fi
	@echo "SLVT check failed the planted block, as it must"

# Equivalence of each level's final netlist with the RTL
# The final netlists have no rule of their own, so these targets never start
# a layout stage. The top's proof takes the tile and the SRAMs as black boxes
# compared at their pins, and lists both clocks.
.PHONY: equiv-final equiv-final-tile equiv-final-top
EQUIV_TOP_ENV = EQ_TOP=eps_top EQ_RTL="$(RTL)" EQ_LIBS="$(LIB_FILES_SS) $(SRAM_LIBS)" \
  EQ_BLACKBOXES=eps_tile EQ_CLOCKS="clk ring_clk" EQ_CONSTANTS="scan_en=0" EQ_REMOVE_PORTS=scan_out \
  EQ_STAGES=$(TOP)/synth_stages EQ_THREADS=$(THREADS) EQ_BUDGET=$(EQUIV_BUDGET)

# Both levels run even when the first fails.
equiv-final:
	@status=0; for level in tile top; do \
	  $(MAKE) --no-print-directory equiv-final-$$level || status=1; done; exit $$status

equiv-final-tile: $(TILE)/final.v
	@echo "equivalence of eps_tile's final.v with the RTL"
	@EQ_DIR=$(TILE)/equivalence_final EQ_NETLIST=$< $(EQUIV_TILE_ENV) $(EQUIV)

equiv-final-top: $(TOP)/final.v
	@echo "equivalence of eps_top's final.v with the RTL"
	@EQ_DIR=$(TOP)/equivalence_final EQ_NETLIST=$< $(EQUIV_TOP_ENV) $(EQUIV)

# Own checks across the hierarchy: scan shift, flat timing, targets
-include flow/checks.mk

# Continuous integration, the README's test command
.PHONY: ci
ci: tools-check
	scripts/ci.sh

# Sign-off from the sources: release 1.1 (the tile, the released top as the
# ECO's start, and the ECO'd top) with both of its fingerprint checks, then
# release 1.3 (the loader's ECO of that top, flow/loader_eco.mk), release
# 1.2 (the new tile, its boundary against release 1.0.1, and the top of
# release 1.1 around it) and release 1.3's top around that tile, and
# beside them release 2.0 (the 1.1 GHz grade, flow/grade.mk) followed by release 2.1, its top's metal-only ECO
# (flow/drop_eco.mk), and release 2.2, the derivative in two rows of four
# tiles (flow/grade_2x4.mk). A tile's whole run comes before its top's, because the
# top's levels check reads it. Whole runs take turns, since one of a top can
# need most of the machine's memory.
.PHONY: signoff signoff-1-1 signoff-1-2
WHOLE_SIGNOFF = flock $(BUILD)/whole_signoff.lock signoff run
RELEASES_1 := $(BUILD)/signoff_1_x.log
RELEASE_2 := $(BUILD)/signoff_2_0.log
RELEASE_2_1 := $(BUILD)/signoff_2_1.log
RELEASE_2_2 := $(BUILD)/signoff_2_2.log

signoff: tools-preflight
	@mkdir -p $(BUILD)
	@status=0; \
	  { $(MAKE) --no-print-directory signoff-1-1 && $(MAKE) --no-print-directory signoff-1-3 \
	    && $(MAKE) --no-print-directory signoff-1-2 && $(MAKE) --no-print-directory signoff-1-3-tile-1-2; } \
	    > $(RELEASES_1) 2>&1 & releases=$$!; \
	  $(MAKE) --no-print-directory signoff-2-0 2>&1 | tee $(RELEASE_2); status=$${PIPESTATUS[0]}; \
	  $(MAKE) --no-print-directory signoff-2-1 2>&1 | tee $(RELEASE_2_1); [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	  $(MAKE) --no-print-directory signoff-2-2 2>&1 | tee $(RELEASE_2_2); [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	  wait $$releases || { status=1; echo "releases 1.1, 1.3 and 1.2 failed:"; tail -30 $(RELEASES_1); }; \
	  echo "releases 1.1, 1.3 and 1.2 ($(RELEASES_1)):"; grep -E '^SIGNOFF|^fingerprint' $(RELEASES_1); \
	  echo "release 2.0 ($(RELEASE_2)):"; grep -E '^SIGNOFF' $(RELEASE_2); \
	  echo "release 2.1 ($(RELEASE_2_1)):"; grep -E '^SIGNOFF|^fingerprint' $(RELEASE_2_1); \
	  echo "release 2.2 ($(RELEASE_2_2)):"; grep -E '^SIGNOFF|^fingerprint' $(RELEASE_2_2); \
	  exit $$status

signoff-1-1: tile top eco-ring
	$(MAKE) --no-print-directory eco-tile-unchanged
	$(WHOLE_SIGNOFF) signoff/eps_tile.toml
	$(WHOLE_SIGNOFF) signoff/eps_top_ring_eco.toml
	$(MAKE) --no-print-directory eco-drc-draws
	$(MAKE) --no-print-directory --keep-going own-checks vt-share-final vt-share-bad \
	  check-floorplan-tile check-floorplan-top check-floorplan-bad eco-fingerprint-bad \
	  eco-drc-windows eco-drc-windows-bad eco-tests-released eco-mutant-proof eco-mutant-proof-bad \
	  sync-slack sync-slack-bad tools-preflight-bad
	$(MAKE) --no-print-directory --keep-going equiv-final-tile equiv-eco equiv-final-bad equiv-eco-bad

signoff-1-2: tile-1-2
	@status=0; signoff run signoff/eps_tile_baseline.toml --only bench,power -j 4 --out $(BUILD)/signoff_baseline \
	    > $(BUILD)/signoff_baseline.log 2>&1 & baseline=$$!; \
	  $(WHOLE_SIGNOFF) signoff/eps_tile_1_2.toml || status=1; \
	  wait $$baseline || status=1; grep -E '^(PASS|FAIL|ERROR) +power|^figures' $(BUILD)/signoff_baseline.log; exit $$status
	$(MAKE) --no-print-directory -j 4 --keep-going power-whole-run-1-2 lef-tile-1-2 lef-tile-1-2-bad \
	  equiv-tile-1-2 equiv-tile-1-2-bad handoff-tile-1-2 handoff-tile
	$(MAKE) --no-print-directory boundary-compare
	$(MAKE) --no-print-directory gds-1-2
	$(WHOLE_SIGNOFF) signoff/eps_top_1_2.toml
	$(MAKE) --no-print-directory -j 3 --keep-going own-checks-1-2 drc-draws-1-2 hold-measurements
	$(MAKE) --no-print-directory --keep-going vt-share-final-1-2 drc-coverage-1-2 drc-coverage-1-2-bad \
	  boundary-compare-bad hold-compare-bad scan-hold-count-bad

# The tile's power over the whole run, beside the sustained window
.PHONY: power-whole-run-1-2 hold-measurements
power-whole-run-1-2:
	@signoff run signoff/eps_tile_1_2_whole_run.toml --only power -j 4 > $(BUILD)/signoff_whole_run_1_2.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|ERROR) +power|^figures' $(BUILD)/signoff_whole_run_1_2.log; exit $$status

# Hold inside the tile, flat against alone, and the scan paths' buffers, for
# the tiles of release 1.2 and 1.0.1
hold-measurements:
	@status=0; \
	  $(MAKE) --no-print-directory hold-compare || status=1; \
	  $(MAKE) --no-print-directory scan-hold-count HOLD_WINDOW_POWER= || status=1; \
	  $(MAKE) --no-print-directory hold-compare scan-hold-count HOLD_TILE=$(TILE) HOLD_TILE_CONFIG=eps_tile \
	    HOLD_COMPARE=$(BUILD)/hold_compare_1_0_1 || status=1; \
	  exit $$status

# Hand-off views for chip integration
-include flow/handoff.mk

# Hold inside the tile: flat against alone, and the scan paths' hold buffers
-include flow/hold_compare.mk

# Boundary timing of a new tile against release 1.0.1, in the frozen top of release 1.1
-include flow/boundary.mk

# Release 1.2: the tile with lower power
-include flow/tile12.mk

# Release 1.2: the routed top of release 1.1 with the tile of release 1.2
-include flow/release12.mk

# Release 2.0: the 1.1 GHz grade
-include flow/grade.mk

# Every testbench test at several ratios of clk to ring_clk, for each release
-include flow/sweep.mk

# Release 2.1: the dropped shape change as a metal-only ECO of the grade's top
-include flow/drop_eco.mk

# Release 2.2: the grade in two rows of four tiles
-include flow/grade_2x4.mk
-include flow/loader_eco.mk

# Top level: synthesis with the tile as a black box, then the layout through to a routed GDS

.PHONY: top synth-top floorplan-top place-top cts-top route-top eco-top final-top views-top ci-top early-top image-top image-tile \
  image-top-routed image-tile-routed \
  check-floorplan-top check-floorplan-tile check-floorplan-bad clean-top

TOP := $(BUILD)/eps_top
$(TOP)/%: RESULTS := $(TOP)
TOP_SDC := constraints/eps_top_func.sdc
TOP_SHIFT_SDC := constraints/eps_top_shift.sdc

SRAMS := fakeram_256x64 fakeram_32x46 fakeregfile_128x64
SRAM_LEFS := $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
SRAM_LIBS := $(foreach sram,$(SRAMS),$(LIB_DIR)/$(sram).lib)

# The tile as placed and its views, from the tile's flow unless given
TILE_VIEWS ?= $(TILE)/views
TILE_PLACED ?= $(TILE)/3_place
TILE_NETLIST ?= $(TILE)/synth.v
TILE_LEF := $(TILE_VIEWS)/eps_tile.lef
TILE_LIBS := $(foreach corner,SS FF TT,$(TILE_VIEWS)/eps_tile_$(corner).lib)
TILE_VIEWS_BUILT := $(if $(filter $(TILE)/views,$(TILE_VIEWS)),$(TILE)/views/views.done)
TILE_PLACED_BUILT := $(if $(filter $(TILE)/3_place,$(TILE_PLACED)),$(TILE)/3_place.odb)

# Stage scripts
# A derivative of the top may give its own floorplan, pins, grid, scan chains,
# placement repair and clock trunk.
TOP_FLOORPLAN_SCRIPT ?= flow/top/floorplan.tcl
TOP_PINS_SCRIPT ?= flow/top/pins.tcl
TOP_SCAN_STITCH_SCRIPT ?= flow/top/scan_stitch.tcl
TOP_TRUNK_SCRIPT ?= flow/top/trunk.tcl
TOP_PDN_SCRIPT ?= flow/top/pdn.tcl
TOP_PLACE_SCRIPT ?= flow/top/place.tcl

# Floorplan
# The central region takes the top's cells and SRAMs at 52% over the full
# die height, and the tile's view gives the rest of the outline. Steps are
# the least common multiples of the site and M5 track pitches in x, and of
# the row and M4 track pitches in y.
TOP_UTILIZATION := 52
TOP_CHANNEL_MIN := 2.0
TOP_CHANNEL_MAX := 10.0
TOP_NORTH_STRIP := 4.32
TOP_SOUTH_STRIP := 4.32
TOP_SRAM_HALO := 1.08
TOP_NORTH_CLEARANCE := 10.8
TOP_FIFO_COLUMN := 12.96
TOP_SEQUENCER_COLUMN := 6.48
TOP_RING_HEIGHT := 28.08
TOP_STEP_X := 0.432
TOP_STEP_Y := 2.16
TOP_TAP_DISTANCE := 25

# Rows and the grid stop this far inside the die, so that no rail, via or
# cell edge reaches a neighbour's metal. Two rows keep the rails' order.
TOP_CORE_MARGIN_X := 0.432
TOP_CORE_MARGIN_Y := 0.54

# Power grid
TOP_BUMP_PITCH := 50
TOP_BUMP_SIZE := 16

# Placement
TOP_PLACE_DENSITY := 0.62
TOP_SCAN_CHAINS := 5

TOP_ENV = DESIGN_NAME=eps_top RESULTS_DIR=$(TOP) SDC_FILE=$(TOP_SDC) \
  SYNTH_NETLIST=$(TOP)/synth.v CORNERS="SS FF" \
  ADDITIONAL_LEFS="$(SRAM_LEFS) $(TILE_LEF)" ADDITIONAL_LIBS="$(SRAM_LIBS)" \
  ADDITIONAL_LIBS_SS=$(TILE_VIEWS)/eps_tile_SS.lib ADDITIONAL_LIBS_FF=$(TILE_VIEWS)/eps_tile_FF.lib \
  ADDITIONAL_LIBS_TT=$(TILE_VIEWS)/eps_tile_TT.lib \
  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 \
  TILE_SCAN_CHAINS=$(TILE_SCAN_CHAINS) SCAN_CHAINS=$(TOP_SCAN_CHAINS) \
  SRAM_HALO=$(TOP_SRAM_HALO)

# Sources of the top, which a derivative may take from elsewhere than the
# tile's
TOP_RTL = $(RTL)

TOP_SYNTH_ENV = SYNTH_TOP=eps_top SYNTH_RTL="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) \
  SYNTH_LIBS="$(LIB_FILES_SS)" SYNTH_MACRO_LIBS="$(SRAM_LIBS)" SYNTH_BLACKBOXES=eps_tile \
  SYNTH_DONT_USE="$(DONT_USE)" SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
  SYNTH_STAGES=$(TOP)/synth_stages SYNTH_REPORTS=$(TOP)/reports \
  SYNTH_KEEP_MODULES="eps_sync* eps_write_guard*" SYNTH_OUTPUT=$(TOP)/synth.v

top: $(TOP)/final.gds views-top image-top-routed
synth-top: $(TOP)/synth.v
floorplan-top: $(TOP)/2_4_scan_swap.odb
place-top: $(TOP)/3_place.odb
cts-top: $(TOP)/4_cts.odb
route-top: $(TOP)/5_2_route.odb
eco-top: $(TOP)/5_3_eco.odb
final-top: $(TOP)/final.gds
views-top: $(TOP)/views/views.done

# Synthesis
$(TOP)/synth.hash: FORCE
	$(call inputs_hash,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/tools.mk,$(TOP_SYNTH_ENV))

$(TOP)/synth.v: $(TOP)/synth.hash
	@mkdir -p $(TOP)/logs $(TOP)/reports
	@echo "synth.v: synthesis of eps_top"
	@$(TOP_SYNTH_ENV) $(SYNTH) > $(TOP)/logs/synth.log 2>&1 || { tail -30 $(TOP)/logs/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(TOP)/reports/synth_results.txt
	@tclsh scripts/vt_share.tcl $(TOP)/reports/synth_cells.txt

# Floorplan, pins, grid and scan flip-flops
TOP_FLOORPLAN_ENV = $(TOP_ENV) CENTRAL_UTILIZATION=$(TOP_UTILIZATION) \
  CHANNEL_MIN=$(TOP_CHANNEL_MIN) CHANNEL_MAX=$(TOP_CHANNEL_MAX) \
  NORTH_STRIP=$(TOP_NORTH_STRIP) SOUTH_STRIP=$(TOP_SOUTH_STRIP) NORTH_CLEARANCE=$(TOP_NORTH_CLEARANCE) \
  FIFO_COLUMN=$(TOP_FIFO_COLUMN) SEQUENCER_COLUMN=$(TOP_SEQUENCER_COLUMN) RING_HEIGHT=$(TOP_RING_HEIGHT) \
  STEP_X=$(TOP_STEP_X) STEP_Y=$(TOP_STEP_Y) TAP_DISTANCE=$(TOP_TAP_DISTANCE) \
  CORE_MARGIN_X=$(TOP_CORE_MARGIN_X) CORE_MARGIN_Y=$(TOP_CORE_MARGIN_Y)

$(TOP)/2_1_floorplan.hash: $(TOP)/synth.v $(TILE_VIEWS_BUILT) FORCE
	$(call inputs_hash,$< $(TILE_LEF) $(TILE_LIBS) $(TOP_SDC) $(TOP_FLOORPLAN_SCRIPT) $(FLOW_COMMON),$(TOP_FLOORPLAN_ENV))

$(TOP)/2_1_floorplan.odb: $(TOP)/2_1_floorplan.hash
	$(call layout_stage,$(TOP_FLOORPLAN_SCRIPT),$(TOP_FLOORPLAN_ENV),2_1_floorplan)

TOP_PINS_ENV = $(TOP_ENV)

$(TOP)/2_2_pins.hash: $(TOP)/2_1_floorplan.odb FORCE
	$(call inputs_hash,$< $(TOP_PINS_SCRIPT) $(FLOW_COMMON),$(TOP_PINS_ENV))

$(TOP)/2_2_pins.odb: $(TOP)/2_2_pins.hash
	$(call layout_stage,$(TOP_PINS_SCRIPT),$(TOP_PINS_ENV),2_2_pins)

TOP_PDN_ENV = $(TOP_ENV) BUMP_PITCH=$(TOP_BUMP_PITCH) BUMP_SIZE=$(TOP_BUMP_SIZE)

$(TOP)/2_3_pdn.hash: $(TOP)/2_2_pins.odb FORCE
	$(call inputs_hash,$< $(TOP_PDN_SCRIPT) $(FLOW_COMMON),$(TOP_PDN_ENV))

$(TOP)/2_3_pdn.odb: $(TOP)/2_3_pdn.hash
	$(call layout_stage,$(TOP_PDN_SCRIPT),$(TOP_PDN_ENV),2_3_pdn)

$(TOP)/2_4_scan_swap.hash: $(TOP)/2_3_pdn.odb FORCE
	$(call inputs_hash,$< $(TOP)/synth.v flow/top/scan_swap.tcl $(FLOW_COMMON),$(TOP_ENV))

$(TOP)/2_4_scan_swap.odb: $(TOP)/2_4_scan_swap.hash
	$(call layout_stage,flow/top/scan_swap.tcl,$(TOP_ENV),2_4_scan_swap)

# Global placement and scan chains
TOP_PLACE_ENV = $(TOP_ENV) PLACE_DENSITY=$(TOP_PLACE_DENSITY)

# A build may add a step after global placement (TOP_AFTER_GP_SCRIPT, with
# its settings in TOP_AFTER_GP_ENV).
$(TOP)/3_1_place_gp.hash: $(TOP)/2_4_scan_swap.odb FORCE
	$(call inputs_hash,$< $(TILE_LIBS) $(TOP_SDC) flow/top/place_global.tcl $(TOP_AFTER_GP_SCRIPT) $(FLOW_COMMON),$(TOP_PLACE_ENV) $(TOP_AFTER_GP_ENV))

$(TOP)/3_1_place_gp.odb: $(TOP)/3_1_place_gp.hash
	$(call layout_stage,flow/top/place_global.tcl,$(TOP_PLACE_ENV),3_1_place_gp)
	$(if $(TOP_AFTER_GP_SCRIPT),$(call layout_stage,$(TOP_AFTER_GP_SCRIPT),$(TOP_PLACE_ENV) $(TOP_AFTER_GP_ENV),3_1_after_gp))

$(TOP)/3_2_place_scan.hash: $(TOP)/3_1_place_gp.odb FORCE
	$(call inputs_hash,$< $(TILE_LIBS) $(TOP_SDC) $(TOP_SCAN_STITCH_SCRIPT) $(FLOW_COMMON),$(TOP_PLACE_ENV))

$(TOP)/3_2_place_scan.odb: $(TOP)/3_2_place_scan.hash
	$(call layout_stage,$(TOP_SCAN_STITCH_SCRIPT),$(TOP_PLACE_ENV),3_2_place_scan)

# Repair and detailed placement, then the shift mode on the result
TOP_PORT_BUFFER := BUFx4_ASAP7_75t_L
TOP_PORT_BUFFER_REACH := 20
TOP_REPAIR_ENV = $(TOP_PLACE_ENV) PORT_BUFFER=$(TOP_PORT_BUFFER) PORT_BUFFER_REACH=$(TOP_PORT_BUFFER_REACH)

$(TOP)/3_place.hash: $(TOP)/3_2_place_scan.odb FORCE
	$(call inputs_hash,$< $(TILE_LIBS) $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_PLACE_SCRIPT) $(FLOW_COMMON),$(TOP_REPAIR_ENV))

$(TOP)/3_place.odb: $(TOP)/3_place.hash
	$(call layout_stage,$(TOP_PLACE_SCRIPT),$(TOP_REPAIR_ENV),3_place)
	$(call layout_stage,flow/common/report_mode.tcl,$(TOP_ENV) SDC_FILE=$(TOP_SHIFT_SDC) REPORT_STAGE=3_place,3_place_shift)

# Clock trunk
# An H-tree in the south strip from the clk pin to the tile clock pins and
# the central region's tap, with equal wire length to each
TOP_TRUNK_ROOT_BUFFER := BUFx24_ASAP7_75t_L
TOP_TRUNK_BUFFER := BUFx16f_ASAP7_75t_L
TOP_TRUNK_ROW := 4

TOP_TRUNK_ENV = $(TOP_ENV) TRUNK_ROOT_BUFFER=$(TOP_TRUNK_ROOT_BUFFER) TRUNK_BUFFER=$(TOP_TRUNK_BUFFER) \
  TRUNK_ROW=$(TOP_TRUNK_ROW)

$(TOP)/4_1_trunk.hash: $(TOP)/3_place.odb FORCE
	$(call inputs_hash,$< $(TILE_LIBS) $(TOP_SDC) $(TOP_TRUNK_SCRIPT) $(FLOW_COMMON),$(TOP_TRUNK_ENV))

$(TOP)/4_1_trunk.odb: $(TOP)/4_1_trunk.hash
	$(call layout_stage,$(TOP_TRUNK_SCRIPT),$(TOP_TRUNK_ENV),4_1_trunk)

# Clock trees below the taps, balance to the tiles and repair
# The central register tree is built with LVT buffers on M5's wire values,
# with no skew on purpose (a limit of 0), which also keeps the repairs from
# reshaping it. Its mean arrival is brought to the tiles' registers by
# buffers after the tap, while the gap is over half a buffer's delay.
TOP_CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
TOP_CTS_ROOT_BUFFER := BUFx12f_ASAP7_75t_L
TOP_CTS_MAX_SKEW := 0
TOP_CLOCK_WIRE_LAYER := M5
TOP_SRAM_CLOCK_BUFFER := BUFx12f_ASAP7_75t_L
TOP_BALANCE_BUFFER := BUFx4_ASAP7_75t_L
TOP_BALANCE_TOLERANCE := 12
TOP_BALANCE_BUFFERS_MAX := 16
TOP_SETUP_MARGIN := 10
TOP_HOLD_MARGIN := 5

TOP_CTS_ENV = $(TOP_ENV) CTS_BUFFERS="$(TOP_CTS_BUFFERS)" CTS_ROOT_BUFFER=$(TOP_CTS_ROOT_BUFFER) \
  CTS_MAX_SKEW=$(TOP_CTS_MAX_SKEW) CLOCK_WIRE_LAYER=$(TOP_CLOCK_WIRE_LAYER) SRAM_CLOCK_BUFFER=$(TOP_SRAM_CLOCK_BUFFER) \
  BALANCE_BUFFER=$(TOP_BALANCE_BUFFER) \
  BALANCE_TOLERANCE=$(TOP_BALANCE_TOLERANCE) BALANCE_BUFFERS_MAX=$(TOP_BALANCE_BUFFERS_MAX) \
  SETUP_MARGIN=$(TOP_SETUP_MARGIN) HOLD_MARGIN=$(TOP_HOLD_MARGIN)

$(TOP)/4_cts.hash: $(TOP)/4_1_trunk.odb FORCE
	$(call inputs_hash,$< $(TILE_LIBS) $(TOP_SDC) flow/top/cts.tcl flow/top/figures.tcl $(FLOW_COMMON),$(TOP_CTS_ENV))

$(TOP)/4_cts.odb: $(TOP)/4_cts.hash
	$(call layout_stage,flow/top/cts.tcl,$(TOP_CTS_ENV),4_cts)

# Global and detailed route
# Signals on M2 to M7, clocks on M4 to M7, with a quarter of each layer's
# tracks kept back for vias and pin access. On the routes hold is repaired
# only where it is missed. The tree's stage has padded every end to its
# margin, and at any margin of 0 or more the repair pads again each end
# that meets hold narrowly (1,240 buffers in the first run), so the margin
# is set just under 0.
TOP_ROUTING_ADJUSTMENT := 0.25
TOP_ROUTE_HOLD_MARGIN := -0.1

TOP_ROUTE_ENV = $(TOP_ENV) CLOCK_WIRE_LAYER=$(TOP_CLOCK_WIRE_LAYER) ROUTING_ADJUSTMENT=$(TOP_ROUTING_ADJUSTMENT) \
  SETUP_MARGIN=$(TOP_SETUP_MARGIN) HOLD_MARGIN=$(TOP_ROUTE_HOLD_MARGIN)

$(TOP)/5_1_grt.hash: $(TOP)/4_cts.odb FORCE
	$(call inputs_hash,$< $(TILE_LIBS) $(TOP_SDC) flow/top/global_route.tcl flow/top/figures.tcl $(FLOW_COMMON),$(TOP_ROUTE_ENV))

$(TOP)/5_1_grt.odb: $(TOP)/5_1_grt.hash
	$(call layout_stage,flow/top/global_route.tcl,$(TOP_ROUTE_ENV),5_1_grt)

$(TOP)/5_2_route.hash: $(TOP)/5_1_grt.odb FORCE
	$(call inputs_hash,$< $(TILE_LIBS) $(TOP_SDC) flow/top/detail_route.tcl flow/top/figures.tcl $(FLOW_COMMON),$(TOP_ROUTE_ENV))

$(TOP)/5_2_route.odb: $(TOP)/5_2_route.hash
	$(call layout_stage,flow/top/detail_route.tcl,$(TOP_ROUTE_ENV),5_2_route)

# Post-route ECO, as in the tile
TOP_ECO_HOLD_MARGIN := 3
TOP_ECO_ENV = $(TOP_ROUTE_ENV) SHIFT_SDC_FILE=$(TOP_SHIFT_SDC) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN)

# A build may give the ECO a script of its own (TOP_ECO_SCRIPT), with the
# scripts that it sources in TOP_ECO_EXTRA_FILES and more settings in
# TOP_ECO_EXTRA_ENV.
TOP_ECO_SCRIPT ?= flow/top/eco.tcl

$(TOP)/5_3_eco.hash: $(TOP)/5_2_route.odb FORCE
	$(call inputs_hash,$< $(TOP)/5_2_route.spef $(TILE_LIBS) $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_ECO_SCRIPT) $(TOP_ECO_EXTRA_FILES) flow/top/figures.tcl $(FLOW_ECO) $(FLOW_COMMON),$(TOP_ECO_ENV) $(TOP_ECO_EXTRA_ENV))

$(TOP)/5_3_eco.odb: $(TOP)/5_3_eco.hash
	$(call layout_stage,$(TOP_ECO_SCRIPT),$(TOP_ECO_ENV) $(TOP_ECO_EXTRA_ENV),5_3_eco)
	$(call layout_stage,flow/common/eco_check.tcl,$(TOP_ECO_ENV) $(TOP_ECO_EXTRA_ENV),5_3_eco_check)
	@cat $(TOP)/reports/5_3_eco.txt

# Fill, final database, netlist and parasitics
TOP_FILL_CELLS := $(foreach vt,L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
TOP_ROUTED_STAGE := 5_3_eco

TOP_FINAL_ENV = $(TOP_ENV) FILL_CELLS="$(TOP_FILL_CELLS)" ROUTED_STAGE=$(TOP_ROUTED_STAGE)

$(TOP)/final.hash: $(TOP)/$(TOP_ROUTED_STAGE).odb FORCE
	$(call inputs_hash,$< $(TILE_LIBS) $(TOP_SDC) flow/top/final.tcl flow/top/figures.tcl $(FLOW_COMMON),$(TOP_FINAL_ENV))

$(TOP)/final.odb: $(TOP)/final.hash
	$(call layout_stage,flow/top/final.tcl,$(TOP_FINAL_ENV),final)

# GDS
# The DEF's wires with the cells' layouts: the platform's libraries, the
# SRAMs' where the platform has any, and the tile's own GDS. The SRAMs
# without a layout stay empty cells, black boxes to the checks.
TILE_GDS ?= $(TILE)/final.gds
TILE_GDS_BUILT := $(if $(filter $(TILE)/final.gds,$(TILE_GDS)),$(TILE)/final.gds)
SRAM_GDS := $(wildcard $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/gds/$(sram).gds))
MERGE_GDS = klayout -zz -r flow/top/merge_gds.py

TOP_GDS_ENV = DESIGN_NAME=eps_top GDS_DEF=$(TOP)/final.def GDS_OUT=$(TOP)/final.gds \
  GDS_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt GDS_LEFS="$(TECH_LEF) $(SC_LEF) $(SRAM_LEFS) $(TILE_LEF)" \
  GDS_FILES="$(foreach vt,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(SRAM_GDS) $(TILE_GDS)" \
  GDS_ALLOW_EMPTY="^(fakeram|fakeregfile)"

$(TOP)/final_gds.hash: $(TOP)/final.odb $(TILE_GDS_BUILT) FORCE
	$(call inputs_hash,$(TOP)/final.def $(TILE_GDS) $(SRAM_GDS) flow/top/merge_gds.py,$(TOP_GDS_ENV))

$(TOP)/final.gds: $(TOP)/final_gds.hash
	@echo "final.gds: flow/top/merge_gds.py"
	@$(TOP_GDS_ENV) $(MERGE_GDS) > $(TOP)/logs/final_gds.log 2>&1 || { tail -20 $(TOP)/logs/final_gds.log; exit 1; }

# Timing models of the routed top, one session a corner. The model holds the
# tiles' own, so their Liberty is an input. The top's LEF is written with the
# hand-off views.
$(TOP)/views/views.hash: $(TOP)/final.odb FORCE
	$(call inputs_hash,$< $(TOP)/final.spef $(TILE_LIBS) $(TOP_SDC) flow/top/views.tcl $(FLOW_COMMON),$(TOP_ENV))

$(TOP)/views/views.done: $(TOP)/views/views.hash
	$(call layout_stage,flow/top/views.tcl,$(TOP_ENV) CORNERS=SS,views_SS)
	$(call layout_stage,flow/top/views.tcl,$(TOP_ENV) CORNERS=FF,views_FF)
	$(call layout_stage,flow/top/views.tcl,$(TOP_ENV) CORNERS=TT,views_TT)
	@touch $@

# Continuous integration: the top through placement, whose legal result the
# floorplan check needs
ci-top: check-floorplan-top

early-top: $(TOP)/3_2_place_scan.odb
	signoff run signoff/eps_top.toml --early $(TOP)/3_2_place_scan.def

# Floorplan and scan check of each placed level, and of a known bad tile
CHECK_FLOORPLAN = openroad -python -no_splash -exit scripts/check_floorplan.py

check-floorplan-top: $(TOP)/3_place.odb $(TILE_PLACED_BUILT)
	$(TOP_ENV) $(CHECK_FLOORPLAN) --level top --def $(TOP)/3_place.def --lef $(TILE_LEF) \
	  --tile-def $(TILE_PLACED).def --netlist $(TOP)/synth.v

check-floorplan-tile: $(TILE_PLACED_BUILT)
	$(CHECK_FLOORPLAN) --level tile --def $(TILE_PLACED).def --netlist $(TILE_NETLIST)

check-floorplan-bad:
	@mkdir -p $(BUILD)/check_floorplan
	@if MAX_ROUTING_LAYER=M6 SCAN_EXCLUDE= $(CHECK_FLOORPLAN) --level tile \
	    --def tests/cases/bad_tile.def > $(BUILD)/check_floorplan/bad_tile.log 2>&1; then \
	  echo "check_floorplan passed a bad tile"; exit 1; fi
	@grep '^FAIL' $(BUILD)/check_floorplan/bad_tile.log | sed 's/ \+/ /g' > $(BUILD)/check_floorplan/bad_tile.found
	@diff tests/cases/bad_tile.expected $(BUILD)/check_floorplan/bad_tile.found
	@echo "check_floorplan failed the bad tile on each planted fault"

# Pictures of the placed levels
IMAGE = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/top/image.tcl

image-top: $(TOP)/3_place.odb
	IMAGE_DEF=$(TOP)/3_place.def IMAGE_EXTRA_LEFS="$(TILE_LEF)" IMAGE_PNG=$(TOP)/3_place.png \
	  IMAGE_WIDTH=2400 IMAGE_LAYERS="" $(IMAGE)

image-tile: $(TILE_PLACED_BUILT)
	IMAGE_DEF=$(TILE_PLACED).def IMAGE_EXTRA_LEFS= IMAGE_PNG=$(TILE)/3_place.png \
	  IMAGE_WIDTH=1200 IMAGE_LAYERS="" $(IMAGE)

# Pictures of the routed levels, signal wires only
image-top-routed: $(TOP)/final.odb
	IMAGE_DEF=$(TOP)/final.def IMAGE_EXTRA_LEFS="$(TILE_LEF)" IMAGE_PNG=$(TOP)/final.png \
	  IMAGE_WIDTH=1200 IMAGE_LAYERS="M2 M3 M4 M5 M6 M7" IMAGE_SUPPLIES=0 $(IMAGE)

image-tile-routed:
	IMAGE_DEF=$(TILE)/final.def IMAGE_EXTRA_LEFS= IMAGE_PNG=$(TILE)/final.png \
	  IMAGE_WIDTH=400 IMAGE_LAYERS="M4 M5" IMAGE_SUPPLIES=0 $(IMAGE)

clean-top:
	rm -rf $(TOP)

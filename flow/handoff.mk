# Hand-off views of both levels for the chip, and their read-back

.PHONY: handoff handoff-tile handoff-top handoff-bad handoff-readback handoff-readback-bad

HANDOFF := $(BUILD)/handoff
HANDOFF_SIGNOFF := $(BUILD)/handoff_signoff
MANIFEST = python3 scripts/manifest.py

# Constraints by corner
# Release 1.x writes one SDC a mode with SS and FF loaded together, and the
# port budgets of that session count from one register for both corners. The
# sign-off picks the register nearest the mean clock arrival a corner at a
# time, so a build that names corners here gets one SDC a mode and corner,
# each written with that corner alone on the hand-off's extraction.
HANDOFF_SDC_CORNERS ?=
HANDOFF_SDC_FLOW = $(if $(HANDOFF_SDC_CORNERS),flow/handoff_corners,flow/common)
HANDOFF_FLOW := $(sort $(wildcard flow/common/handoff*.tcl $(HANDOFF_SDC_FLOW)/handoff*.tcl) $(FLOW_COMMON))

# $(call handoff_name,MODE,CORNER) and $(call handoff_sdc,DESIGN,MODE,CORNER):
# a mode's name at a corner and its SDC file, both without the corner in
# release 1.x
handoff_name = $(1)$(if $(HANDOFF_SDC_CORNERS),_$(2))
handoff_sdc = $(1)_$(call handoff_name,$(2),$(3)).sdc
handoff_sdcs = $(foreach corner,$(or $(HANDOFF_SDC_CORNERS),all),$(call handoff_sdc,$(1),$(2),$(corner)))
HANDOFF_SDC_SETTING = $(if $(HANDOFF_SDC_CORNERS), SDC_CORNERS="$(HANDOFF_SDC_CORNERS)")

# Corners of the shift views. Release 1.x has them at SS and FF, and a
# build may add TT.
HANDOFF_SHIFT_CORNERS ?= SS FF
comma := ,
empty :=
space := $(empty) $(empty)
HANDOFF_SHIFT_NAMES = $(subst $(space),$(comma)$(space),$(addprefix shift_,$(HANDOFF_SHIFT_CORNERS)))

# Threads of the hand-off's own sessions and sign-off runs. No layout stage
# inherits them, so a build whose stages hash their thread count can give
# its hand-off another.
HANDOFF_THREADS ?= $(THREADS)
$(HANDOFF)/eps_tile/MANIFEST.txt $(HANDOFF)/eps_top/MANIFEST.txt $(HANDOFF_SIGNOFF)/eps_tile/report.json \
  $(HANDOFF_SIGNOFF)/eps_top/report.json handoff-bad handoff-readback handoff-readback-bad: \
  private override THREADS := $(HANDOFF_THREADS)

# The tile in the top's instances: its folder, views and sign-off
# configuration. Release 1.2 sets them to its own tile.
HANDOFF_TILE ?= $(TILE)
HANDOFF_TILE_CONFIG ?= eps_tile
HANDOFF_TILE_VIEWS ?= $(TILE_VIEWS)
HANDOFF_TILE_VIEWS_BUILT ?= $(TILE_VIEWS_BUILT)
HANDOFF_TILE_LEF = $(HANDOFF_TILE_VIEWS)/eps_tile.lef
HANDOFF_TILE_LIBS = $(foreach corner,SS FF TT,$(HANDOFF_TILE_VIEWS)/eps_tile_$(corner).lib)
HANDOFF_TILE_ENV = $(subst $(TILE),$(HANDOFF_TILE),$(TILE_ENV))$(if $(EXTRA_CELL_LIBS_SS), \
  $(foreach corner,SS FF TT,LIB_FILES_$(corner)="$(LIB_FILES_$(corner)) $(EXTRA_CELL_LIBS_$(corner))"))

handoff: handoff-tile handoff-top
handoff-tile: $(HANDOFF)/eps_tile/MANIFEST.txt
handoff-top: $(HANDOFF)/eps_top/MANIFEST.txt

# Sign-off's extraction and slack of a final layout
# The sign-off extracts once with the kit's rule file and reads the result at
# SS, FF and TT. Its parasitics are the hand-off's, and its slack is what the
# read-back must meet. The configuration is copied with this build's paths,
# and the entries of its [vars] given as NAME=VALUE are set on the command.
define handoff_signoff
	@mkdir -p $(HANDOFF_SIGNOFF)
	@sed 's#"build/#"$(BUILD)/#g' signoff/$(1).toml > $(HANDOFF_SIGNOFF)/$(2).toml
	@echo "$(1): sign-off extraction and slack"
	@signoff run $(HANDOFF_SIGNOFF)/$(2).toml --only slack -j $(THREADS) --out $(HANDOFF_SIGNOFF)/$(2)$(foreach var,$(3), -D $(var)) \
	  > $(HANDOFF_SIGNOFF)/$(2).log 2>&1 || { tail -20 $(HANDOFF_SIGNOFF)/$(2).log; exit 1; }
	@grep '^figures:' $(HANDOFF_SIGNOFF)/$(2).log
endef

HANDOFF_TILE_LIMITS ?= signoff/eps_tile.limits.toml

$(HANDOFF_TILE)/handoff_signoff.hash: $(HANDOFF_TILE)/final.gds FORCE
	$(call inputs_hash,$(HANDOFF_TILE)/final.def $(HANDOFF_TILE)/synth.v $(TILE_SDC) $(TILE_SHIFT_SDC) \
	  signoff/$(HANDOFF_TILE_CONFIG).toml $(HANDOFF_TILE_LIMITS),$(BUILD))

$(HANDOFF_SIGNOFF)/eps_tile/report.json: $(HANDOFF_TILE)/handoff_signoff.hash
	$(call handoff_signoff,$(HANDOFF_TILE_CONFIG),eps_tile)

# The top of release 1.1 is the ECO'd layout, with its own configuration.
HANDOFF_TOP ?= $(ECO)
HANDOFF_TOP_CONFIG ?= eps_top_ring_eco
HANDOFF_TOP_VARS ?=
HANDOFF_TOP_LIMITS ?= signoff/eps_top.limits.toml
HANDOFF_TOP_ENV = $(subst $(TILE_VIEWS)/,$(HANDOFF_TILE_VIEWS)/,$(subst $(TOP),$(HANDOFF_TOP),$(TOP_ENV)))

$(HANDOFF_TOP)/handoff_signoff.hash: $(HANDOFF_TOP)/final.gds $(HANDOFF_TILE_VIEWS_BUILT) FORCE
	$(call inputs_hash,$(HANDOFF_TOP)/final.def $(HANDOFF_TOP)/synth.v $(TOP_SDC) $(TOP_SHIFT_SDC) $(HANDOFF_TILE_LEF) $(HANDOFF_TILE_LIBS) \
	  signoff/$(HANDOFF_TOP_CONFIG).toml $(HANDOFF_TOP_LIMITS),$(BUILD))

$(HANDOFF_SIGNOFF)/eps_top/report.json: $(HANDOFF_TOP)/handoff_signoff.hash
	$(call handoff_signoff,$(HANDOFF_TOP_CONFIG),eps_top,$(HANDOFF_TOP_VARS))

# Stand-alone constraints of a mode: written from the final timing session,
# then read in a session of their own, which must give the same worst slacks
# $(call handoff_mode,LEVEL_ENV,SDC,NAME[,CORNER])
define handoff_mode
	$(call layout_stage,$(HANDOFF_SDC_FLOW)/handoff_sdc.tcl,$(1) $(call handoff_corner_env,$(4),$(@D)/$(DESIGN))MODE_SDC=$(2) HANDOFF_SDC=$(@D)/$(DESIGN)_$(3).sdc \
	  HANDOFF_SLACKS=$(RESULTS)/reports/handoff_$(3)_slacks.txt,handoff_sdc_$(3))
	$(call layout_stage,$(HANDOFF_SDC_FLOW)/handoff_check.tcl,$(1) $(call handoff_corner_env,$(4),$(@D)/$(DESIGN))HANDOFF_SDC=$(@D)/$(DESIGN)_$(3).sdc \
	  HANDOFF_SLACKS=$(RESULTS)/reports/handoff_$(3)_slacks.txt HANDOFF_REPORT=$(RESULTS)/reports/handoff_$(3).txt,handoff_check_$(3))
	@sed 's/^/  $(3): /' $(RESULTS)/reports/handoff_$(3).txt
endef

# The session of one corner, on that corner's hand-off SPEF
# $(call handoff_corner_env,CORNER,FOLDER/DESIGN)
handoff_corner_env = $(if $(1),CORNERS=$(1) HANDOFF_SPEF=$(2)_$(1).spef )

define newline


endef

# Each corner's constraints of a mode, or the one file of release 1.x
# $(call handoff_modes,LEVEL_ENV,SDC,MODE)
handoff_modes = $(if $(HANDOFF_SDC_CORNERS),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
  $(call handoff_mode,$(1),$(2),$(3)_$(corner),$(corner))$(newline)),$(call handoff_mode,$(1),$(2),$(3)))

# The sign-off's one extraction under each corner's name
define handoff_parasitics
	@for corner in SS TT FF; do \
	  cmp -s $(HANDOFF_SIGNOFF)/$(DESIGN)/parasitics/SS.spef $(HANDOFF_SIGNOFF)/$(DESIGN)/parasitics/$$corner.spef \
	    || { echo "the sign-off's $$corner parasitics differ from its SS parasitics"; exit 1; }; \
	  cp $(HANDOFF_SIGNOFF)/$(DESIGN)/parasitics/$$corner.spef $(@D)/$(DESIGN)_$$corner.spef; done
endef

# Timing model of one mode at one corner, a session of its own, on the
# hand-off's extraction. Shift views are written with scan_en free.
# $(call handoff_model,LEVEL_ENV,MODE,CORNER,LIB)
CLOCK_GATE_CELLS := ICG*
define handoff_model
	$(call layout_stage,flow/common/handoff_lib.tcl,$(1) CORNERS=$(3) HANDOFF_SDC=$(@D)/$(call handoff_sdc,$(DESIGN),$(2),$(3)) \
	  HANDOFF_RELEASE="$(if $(filter shift,$(2)),scan_en)" HANDOFF_CLOCK_GATES='$(CLOCK_GATE_CELLS)' \
	  HANDOFF_SPEF=$(@D)/$(DESIGN)_$(3).spef HANDOFF_LIB=$(@D)/$(4),handoff_lib_$(2)_$(3))
endef

# Notes of the manifests
HANDOFF_NOTES = --note "The three SPEF files are one extraction of the final layout, the sign-off's own with" \
  --note "the kit's single rule file, which the sign-off reads at SS, FF and TT." \
  $(HANDOFF_SDC_NOTES) \
  --note "In scan shift OpenSTA passes no clock through a clock gate whose SE pin is held at 1, and" \
  --note "leaves the registers behind it untimed. set_logic_dc on those SE pins times them as the" \
  --note "sign-off does." \
  --note "The shift Liberty files ($(HANDOFF_SHIFT_NAMES)) time the level in scan shift. They hold setup" \
  --note "and hold arcs of scan_in and scan_en and clock-to-output arcs of scan_out, written a session" \
  --note "a corner on the sign-off's extraction from $(HANDOFF_SHIFT_SDC_NOTE) without its case" \
  --note "analysis on scan_en and its driving cells. With scan_en free it is timed as a port, and the" \
  --note "clock gates pass the clock. The other ports keep their functional arcs at the shift period."
HANDOFF_SDC_NOTES = $(if $(HANDOFF_SDC_CORNERS),$(HANDOFF_CORNER_SDC_NOTES),$(HANDOFF_MODE_SDC_NOTES))
HANDOFF_MODE_SDC_NOTES = --note "The SDC files stand alone. Their port budgets count from reference pins of the final layout."
HANDOFF_CORNER_SDC_NOTES = --note "The SDC files stand alone, one a mode and corner ($(DESIGN)_func_SS.sdc is the functional" \
  --note "mode at SS). Their port budgets count from the register nearest each clock's mean arrival" \
  --note "at that corner, picked in a session with only that corner loaded, as the sign-off's are." \
  --note "The registers differ between corners, so each corner must be timed with its own SDC."
HANDOFF_SHIFT_SDC_NOTE = $(if $(HANDOFF_SDC_CORNERS),the shift SDC of its corner,the shift SDC of this folder)
HANDOFF_TILE_VIEWS_USE ?= built and signed
TILE_HANDOFF_NOTES = --note "The functional Liberty files (SS, TT, FF) are the views that the top was $(HANDOFF_TILE_VIEWS_USE)" \
  --note "off with. They rest on OpenROAD's extraction of the final layout, which equals the SPEF files." \
  $(HANDOFF_NOTES)
TOP_HANDOFF_NOTES = --note "The Liberty files are written on the sign-off's extraction, which the SPEF files carry." \
  $(HANDOFF_NOTES)

handoff_files = $(1).gds $(1).lef $(1)_SS.lib $(1)_TT.lib $(1)_FF.lib $(foreach corner,$(HANDOFF_SHIFT_CORNERS),$(1)_shift_$(corner).lib) \
  $(1).v $(1).pg.v $(1)_SS.spef $(1)_TT.spef $(1)_FF.spef $(call handoff_sdcs,$(1),func) $(call handoff_sdcs,$(1),shift)

# Tile
# GDS, LEF, Liberty and the logical netlist are the flow's own files.
$(HANDOFF)/eps_tile/%: RESULTS := $(HANDOFF_TILE)
$(HANDOFF)/eps_tile/%: DESIGN := eps_tile

$(HANDOFF_TILE)/handoff.hash: $(HANDOFF_TILE)/final.gds $(HANDOFF_TILE)/views/views.done $(HANDOFF_SIGNOFF)/eps_tile/report.json FORCE
	$(call inputs_hash,$(HANDOFF_TILE)/final.odb $(HANDOFF_TILE)/final.spef $(HANDOFF_TILE)/final.v $(HANDOFF_TILE)/final.gds \
	  $(wildcard $(HANDOFF_TILE)/views/*.lef $(HANDOFF_TILE)/views/*.lib) $(HANDOFF_SIGNOFF)/eps_tile/parasitics/SS.spef \
	  $(TILE_SDC) $(TILE_SHIFT_SDC) $(HANDOFF_FLOW) flow/handoff.mk scripts/manifest.py,$(HANDOFF_TILE_ENV) SHIFT_CORNERS="$(HANDOFF_SHIFT_CORNERS)"$(HANDOFF_SDC_SETTING))

$(HANDOFF)/eps_tile/MANIFEST.txt: $(HANDOFF_TILE)/handoff.hash
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp $(HANDOFF_TILE)/final.gds $(@D)/eps_tile.gds
	@cp $(HANDOFF_TILE)/views/eps_tile.lef $(HANDOFF_TILE)/views/eps_tile_SS.lib $(HANDOFF_TILE)/views/eps_tile_TT.lib \
	  $(HANDOFF_TILE)/views/eps_tile_FF.lib $(@D)/
	@cp $(HANDOFF_TILE)/final.v $(@D)/eps_tile.v
	$(call layout_stage,flow/common/handoff_netlist.tcl,$(HANDOFF_TILE_ENV) HANDOFF_NETLIST=$(@D)/eps_tile.pg.v,handoff_netlist)
	$(handoff_parasitics)
	$(call handoff_modes,$(HANDOFF_TILE_ENV),$(TILE_SDC),func)
	$(call handoff_modes,$(HANDOFF_TILE_ENV),$(TILE_SHIFT_SDC),shift)
	$(call handoff_model,$(HANDOFF_TILE_ENV),shift,SS,eps_tile_shift_SS.lib)
	$(call handoff_model,$(HANDOFF_TILE_ENV),shift,FF,eps_tile_shift_FF.lib)
	$(if $(filter TT,$(HANDOFF_SHIFT_CORNERS)),$(call handoff_model,$(HANDOFF_TILE_ENV),shift,TT,eps_tile_shift_TT.lib))
	@$(MANIFEST) --folder $(@D) --design eps_tile --source "final.def=$(HANDOFF_TILE)/final.def" $(TILE_HANDOFF_NOTES) \
	  $(call handoff_files,eps_tile)

# Top
# The LEF is written here, since it needs the bump pads of the grid stage.
# The functional Liberty is written here too, on the sign-off's extraction
# that the hand-off carries. The views of the flow rest on the layout tool's
# extraction, whose clock latencies at the top differ from it by about 5 ps.

TOP_HANDOFF_ENV = $(HANDOFF_TOP_ENV) BUMP_PITCH=$(TOP_BUMP_PITCH) BUMP_SIZE=$(TOP_BUMP_SIZE)
$(HANDOFF)/eps_top/%: RESULTS := $(HANDOFF_TOP)
$(HANDOFF)/eps_top/%: DESIGN := eps_top

$(HANDOFF_TOP)/handoff.hash: $(HANDOFF_TOP)/final.gds $(HANDOFF_TILE_VIEWS_BUILT) $(HANDOFF_SIGNOFF)/eps_top/report.json FORCE
	$(call inputs_hash,$(HANDOFF_TOP)/final.odb $(HANDOFF_TOP)/final.spef $(HANDOFF_TOP)/final.v $(HANDOFF_TOP)/final.gds \
	  $(HANDOFF_TILE_LEF) $(HANDOFF_TILE_LIBS) $(HANDOFF_SIGNOFF)/eps_top/parasitics/SS.spef $(TOP_SDC) $(TOP_SHIFT_SDC) \
	  flow/top/handoff_lef.tcl $(HANDOFF_FLOW) flow/handoff.mk scripts/manifest.py,$(TOP_HANDOFF_ENV) SHIFT_CORNERS="$(HANDOFF_SHIFT_CORNERS)"$(HANDOFF_SDC_SETTING))

$(HANDOFF)/eps_top/MANIFEST.txt: $(HANDOFF_TOP)/handoff.hash
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp $(HANDOFF_TOP)/final.gds $(@D)/eps_top.gds
	$(call layout_stage,flow/top/handoff_lef.tcl,$(TOP_HANDOFF_ENV) HANDOFF_LEF=$(@D)/eps_top.lef,handoff_lef)
	@cp $(HANDOFF_TOP)/final.v $(@D)/eps_top.v
	$(call layout_stage,flow/common/handoff_netlist.tcl,$(HANDOFF_TOP_ENV) HANDOFF_NETLIST=$(@D)/eps_top.pg.v,handoff_netlist)
	$(handoff_parasitics)
	$(call handoff_modes,$(HANDOFF_TOP_ENV),$(TOP_SDC),func)
	$(call handoff_modes,$(HANDOFF_TOP_ENV),$(TOP_SHIFT_SDC),shift)
	$(call handoff_model,$(HANDOFF_TOP_ENV),func,SS,eps_top_SS.lib)
	$(call handoff_model,$(HANDOFF_TOP_ENV),func,FF,eps_top_FF.lib)
	$(call handoff_model,$(HANDOFF_TOP_ENV),func,TT,eps_top_TT.lib)
	$(call handoff_model,$(HANDOFF_TOP_ENV),shift,SS,eps_top_shift_SS.lib)
	$(call handoff_model,$(HANDOFF_TOP_ENV),shift,FF,eps_top_shift_FF.lib)
	$(if $(filter TT,$(HANDOFF_SHIFT_CORNERS)),$(call handoff_model,$(HANDOFF_TOP_ENV),shift,TT,eps_top_shift_TT.lib))
	@$(MANIFEST) --folder $(@D) --design eps_top --source "final.def=$(HANDOFF_TOP)/final.def" $(TOP_HANDOFF_NOTES) \
	  $(call handoff_files,eps_top)

# Planted faults of the constraints check: the mode's own constraints, which
# load the sign-off command's procedures, and a hand-off SDC without its
# propagated clocks must each fail it. A shift SDC that stops the clock at
# the clock gates must stop the shift view's writer.
HANDOFF_BAD := $(BUILD)/handoff_bad
HANDOFF_BAD_CORNER_ENV = $(call handoff_corner_env,$(if $(HANDOFF_SDC_CORNERS),SS),$(HANDOFF)/eps_tile/eps_tile)

handoff-bad: $(HANDOFF)/eps_tile/MANIFEST.txt
	@mkdir -p $(HANDOFF_BAD)
	@grep -v '^set_propagated_clock' $(HANDOFF)/eps_tile/$(call handoff_sdc,eps_tile,func,SS) > $(HANDOFF_BAD)/unpropagated.sdc
	@for case in $(TILE_SDC):procedures $(HANDOFF_BAD)/unpropagated.sdc:differ; do \
	  sdc=$${case%%:*}; $(HANDOFF_TILE_ENV) $(HANDOFF_BAD_CORNER_ENV)HANDOFF_SDC=$$sdc HANDOFF_SLACKS=$(HANDOFF_TILE)/reports/handoff_$(call handoff_name,func,SS)_slacks.txt \
	    HANDOFF_REPORT=$(HANDOFF_BAD)/$$(basename $$sdc .sdc).txt $(PNR) $(HANDOFF_SDC_FLOW)/handoff_check.tcl \
	    > $(HANDOFF_BAD)/$$(basename $$sdc .sdc).log 2>&1 \
	    && { echo "the constraints check passed $$sdc"; exit 1; }; \
	  grep -q "$${case##*:}" $(HANDOFF_BAD)/$$(basename $$sdc .sdc).log \
	    || { tail -5 $(HANDOFF_BAD)/$$(basename $$sdc .sdc).log; exit 1; }; \
	  echo "the constraints check failed $$sdc, as it must"; done
	@{ cat $(HANDOFF)/eps_tile/$(call handoff_sdc,eps_tile,shift,SS); \
	  echo 'set_disable_timing -from CLK -to GCLK [get_cells -hierarchical -filter "ref_name =~ $(CLOCK_GATE_CELLS)"]'; \
	  } > $(HANDOFF_BAD)/gates_stopped.sdc
	@$(HANDOFF_TILE_ENV) CORNERS=SS HANDOFF_SDC=$(HANDOFF_BAD)/gates_stopped.sdc HANDOFF_RELEASE=scan_en \
	    HANDOFF_CLOCK_GATES='$(CLOCK_GATE_CELLS)' HANDOFF_SPEF=$(HANDOFF)/eps_tile/eps_tile_SS.spef \
	    HANDOFF_LIB=$(HANDOFF_BAD)/gates_stopped.lib $(PNR) flow/common/handoff_lib.tcl > $(HANDOFF_BAD)/gates_stopped.log 2>&1 \
	  && { echo "the shift view's writer passed $(HANDOFF_BAD)/gates_stopped.sdc"; exit 1; }; \
	  grep -q "without a timed register" $(HANDOFF_BAD)/gates_stopped.log || { tail -5 $(HANDOFF_BAD)/gates_stopped.log; exit 1; }
	@echo "the shift view's writer failed $(HANDOFF_BAD)/gates_stopped.sdc, as it must"

# Read-back of the hand-off in fresh sessions, as the chip's team reads it:
# each GDS against its LEF in KLayout, the LEFs in OpenROAD, and each level's
# netlist with Liberty, SPEF and SDC in OpenSTA against the sign-off's slack.
# Each level's own Liberty is compared with its flat paths, and the top is
# timed in scan shift on the tiles' shift views. Not part of CI.
HANDOFF_READBACK := $(BUILD)/handoff_readback
GDS_PYTHON ?= $(PYTHON_EXE)

# The top's supply feed points, and the tiles' places in the top. Left
# empty, the places are those of the specification's outline.
HANDOFF_FEED_POINTS ?= signoff/eps_top.toml
HANDOFF_TILE_ORIGINS ?=
HANDOFF_TILE_WIDTH ?=

READBACK = python3 scripts/handoff_readback.py --kit-lef $(TECH_LEF) $(SC_LEF) \
  --libs-SS "$(strip $(LIB_FILES_SS) $(EXTRA_CELL_LIBS_SS))" --libs-FF "$(strip $(LIB_FILES_FF) $(EXTRA_CELL_LIBS_FF))" \
  --libs-TT "$(strip $(LIB_FILES_TT) $(EXTRA_CELL_LIBS_TT))" --macro-libs "$(SRAM_LIBS)" \
  --power $(HANDOFF_FEED_POINTS) --clock-gates '$(CLOCK_GATE_CELLS)' --threads $(THREADS) \
  --gds-python "$(GDS_PYTHON)" --layer-names $(PLATFORM_DIR)/KLayout/asap7.lyp --shift-corners $(HANDOFF_SHIFT_CORNERS) \
  $(if $(HANDOFF_TILE_ORIGINS),--tile-origins $(HANDOFF_TILE_ORIGINS)) $(if $(HANDOFF_TILE_WIDTH),--tile-width $(HANDOFF_TILE_WIDTH))$(if \
  $(HANDOFF_SDC_CORNERS), --sdc-per-corner)

handoff-readback: $(HANDOFF)/eps_tile/MANIFEST.txt $(HANDOFF)/eps_top/MANIFEST.txt
	@$(READBACK) --handoff $(HANDOFF) --signoff $(HANDOFF_SIGNOFF) --work $(HANDOFF_READBACK)

# Planted faults of the read-back, in a copy of the hand-off. In the top:
# the LEF without its M8 obstruction and with desc_ready on the south edge,
# the functional SDC with the budgets counted from the clocks' sources, the
# SS Liberty from the flow's views, which rest on the layout tool's
# extraction, the SS Liberty under the TT name, and the SS shift view under
# the name of any shift corner past SS and FF. In the tile: an M5 box 23 nm
# past the north edge of the GDS, the SS Liberty under the TT name, an SS
# shift view written with ideal clocks, and an FF shift view written with
# scan_en held at 1. Each must fail the checks that the case file names.
HANDOFF_READBACK_BAD := $(BUILD)/handoff_readback_bad
HANDOFF_READBACK_BAD_CASES ?= tests/cases/handoff_readback_bad.expected
OVERHANG = $(GDS_PYTHON) scripts/handoff_readback_overhang.py

# A build with constraints by corner may name a corner here, whose
# functional SDC of the top is then the one of release 1.x, written with SS
# and FF loaded together.
HANDOFF_READBACK_BAD_SHARED ?=
HANDOFF_SHARED_SDC = $(HANDOFF_READBACK_BAD)/handoff_func_shared.sdc

handoff-readback-bad: private RESULTS := $(HANDOFF_READBACK_BAD)
# The planted SS view of the top is the layout flow's own, written on the
# flow's extraction. Release 1.2 has none with its tile and takes release
# 1.1's (HANDOFF_TOP_VIEWS).
HANDOFF_TOP_VIEWS ?= $(HANDOFF_TOP)/views

handoff-readback-bad: $(HANDOFF)/eps_tile/MANIFEST.txt $(HANDOFF)/eps_top/MANIFEST.txt $(HANDOFF_TOP_VIEWS)/views.done
	@rm -rf $(HANDOFF_READBACK_BAD) && mkdir -p $(HANDOFF_READBACK_BAD)/handoff
	@cp -rs $(abspath $(HANDOFF))/eps_tile $(abspath $(HANDOFF))/eps_top $(HANDOFF_READBACK_BAD)/handoff/
	@cd $(HANDOFF_READBACK_BAD)/handoff/eps_top && rm eps_top.lef $(call handoff_sdcs,eps_top,func) eps_top_SS.lib eps_top_TT.lib \
	  && awk '/^    LAYER M8 ;$$/ {skip = 1; next} skip && /^    LAYER/ {skip = 0} !skip' \
	    $(abspath $(HANDOFF))/eps_top/eps_top.lef \
	  | awk '/^  PIN desc_ready$$/ {pin = 1} pin && /^ +RECT / {$$0 = "        RECT  239.184 0 239.208 0.168 ;"; pin = 0} 1' \
	    > eps_top.lef \
	  $(foreach sdc,$(call handoff_sdcs,eps_top,func),&& sed 's/ -reference_pin \[get_pins {[^}]*}\]//' $(abspath $(HANDOFF))/eps_top/$(sdc) > $(sdc)) \
	  && cp $(abspath $(HANDOFF_TOP_VIEWS))/eps_top_SS.lib eps_top_SS.lib \
	  && cp $(abspath $(HANDOFF))/eps_top/eps_top_SS.lib eps_top_TT.lib
	@cd $(HANDOFF_READBACK_BAD)/handoff/eps_top && for corner in $(filter-out SS FF,$(HANDOFF_SHIFT_CORNERS)); do \
	  rm eps_top_shift_$$corner.lib && cp $(abspath $(HANDOFF))/eps_top/eps_top_shift_SS.lib eps_top_shift_$$corner.lib || exit 1; done
	@cd $(HANDOFF_READBACK_BAD)/handoff/eps_tile && rm eps_tile.gds eps_tile_TT.lib eps_tile_shift_SS.lib eps_tile_shift_FF.lib \
	  && cp $(abspath $(HANDOFF))/eps_tile/eps_tile_SS.lib eps_tile_TT.lib
	@$(OVERHANG) --gds $(HANDOFF)/eps_tile/eps_tile.gds --lef $(HANDOFF)/eps_tile/eps_tile.lef --layer 50/0 --past 0.023 \
	  --out $(HANDOFF_READBACK_BAD)/handoff/eps_tile/eps_tile.gds
	@grep -v '^set_propagated_clock' $(HANDOFF)/eps_tile/$(call handoff_sdc,eps_tile,shift,SS) > $(HANDOFF_READBACK_BAD)/eps_tile_shift_ideal.sdc
	$(call layout_stage,flow/common/handoff_lib.tcl,$(HANDOFF_TILE_ENV) CORNERS=SS HANDOFF_SDC=$(HANDOFF_READBACK_BAD)/eps_tile_shift_ideal.sdc \
	  HANDOFF_RELEASE=scan_en HANDOFF_CLOCK_GATES='$(CLOCK_GATE_CELLS)' HANDOFF_SPEF=$(HANDOFF)/eps_tile/eps_tile_SS.spef \
	  HANDOFF_LIB=$(HANDOFF_READBACK_BAD)/handoff/eps_tile/eps_tile_shift_SS.lib,handoff_lib_shift_ideal_SS)
	$(call layout_stage,flow/common/handoff_lib.tcl,$(HANDOFF_TILE_ENV) CORNERS=FF HANDOFF_SDC=$(HANDOFF)/eps_tile/$(call handoff_sdc,eps_tile,shift,FF) \
	  HANDOFF_SPEF=$(HANDOFF)/eps_tile/eps_tile_FF.spef \
	  HANDOFF_LIB=$(HANDOFF_READBACK_BAD)/handoff/eps_tile/eps_tile_shift_FF.lib,handoff_lib_shift_held_FF)
	$(if $(HANDOFF_READBACK_BAD_SHARED),$(call layout_stage,flow/common/handoff_sdc.tcl,$(HANDOFF_TOP_ENV) MODE_SDC=$(TOP_SDC) \
	  HANDOFF_SDC=$(HANDOFF_SHARED_SDC) HANDOFF_SLACKS=$(HANDOFF_READBACK_BAD)/handoff_func_shared_slacks.txt,handoff_sdc_func_shared))
	$(if $(HANDOFF_READBACK_BAD_SHARED),@cp $(HANDOFF_SHARED_SDC) \
	  $(HANDOFF_READBACK_BAD)/handoff/eps_top/$(call handoff_sdc,eps_top,func,$(HANDOFF_READBACK_BAD_SHARED)))
	@if $(READBACK) --handoff $(HANDOFF_READBACK_BAD)/handoff --signoff $(HANDOFF_SIGNOFF) \
	    --work $(HANDOFF_READBACK_BAD)/work > $(HANDOFF_READBACK_BAD)/readback.log 2>&1; then \
	  cat $(HANDOFF_READBACK_BAD)/readback.log; echo "the read-back passed a faulty hand-off"; exit 1; fi
	@grep -v '^#' $(HANDOFF_READBACK_BAD_CASES) | while read -r check; do \
	  grep -E "^$$check.*FAIL$$" $(HANDOFF_READBACK_BAD)/readback.log > /dev/null \
	    || { echo "no failure of: $$check"; exit 1; }; done
	@echo "the read-back failed the planted faults, as it must"

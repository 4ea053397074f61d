# layout stages, floorplan to GDS
# the tool commands PNR and OPENROAD come from tools/tools.mk

ifndef PNR
$(error PNR is not set: include tools/tools.mk ahead of flow/flow.mk)
endif
OPENROAD ?= openroad
PYTHON ?= python3

export DESIGN ?= dunker_rm
export FLOW_DIR ?= flow

# outline: wide, the 2:1 part of the specification, or square, its derivative of the same die area;
# each outline's own settings and build folders stand in flow/outline_NAME.mk
export OUTLINE ?= wide
ifeq ($(wildcard $(FLOW_DIR)/outline_$(OUTLINE).mk),)
$(error no outline $(OUTLINE): flow/outline_$(OUTLINE).mk is missing)
endif
include $(FLOW_DIR)/outline_$(OUTLINE).mk

export SYNTH_NETLIST ?= build/synth/dunker_rm.v
# the flow closes the 1 GHz grade, whose layout also serves the 900 MHz one
export FLOW_SDC ?= constraints/flow_1g.sdc
FLOW_THREADS ?= 8

# platform
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS = $(foreach macro,fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64,$(PLATFORM_DIR)/lef/$(macro).lef)
export LIB_FILES = $(foreach vt,RVT LVT SLVT,\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(foreach macro,fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
# hold corner, with the macros' single view as at the slow one
export FAST_LIB_FILES = $(subst _SS_,_FF_,$(LIB_FILES))
export TRACKS_TCL = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export PLACE_SITE = asap7sc7p5t
export TAP_CELL = TAPCELL_ASAP7_75t_R
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFL* DFFASR* DHL* DLL* DFFHQx4*

# floorplan
export CORE_UTILIZATION = 56
export CORE_MARGIN = 1.08
export LANES = 9
export PENDING_MACRO = fakeregfile_128x64
export PAYLOAD_MACRO = fakeregfile_64x64
export LOG_MACRO = fakeram_256x64
export MACRO_HALO = 1.08
export TAP_DISTANCE = 25
export PIN_VERTICAL_LAYERS = M5 M7
export PIN_HORIZONTAL_LAYERS = M4 M6
export PIN_CORNER = 2

# power grid
export POWER_PIN_LAYERS = M8 M9
export FEED_PITCH = 50
export FEED_PAD = 16
# core grid halo above and below a macro, two rows inside the placement halo
export PDN_MACRO_HALO_Y = 0.54
# M5 straps of each supply, joined to the rails below by via stacks
# At 5.4 um the macro gates, which stand at the rail ends beside each macro, drew the worst drop of
# both analyses; at 2.7 um every cell is within 2.7 um of a stack.
export PDN_STRAP_PITCH = 2.7

# static drop estimate at the typical corner
export TYPICAL_LIB_FILES = $(subst _SS_,_TT_,$(LIB_FILES))
export IR_SUPPLY = 0.7
export IR_ACTIVITY = 0.5
export IR_SOURCE_SIZE = 1.6

# scan
export SCAN_CHAINS = 16
export SCAN_MAX_LENGTH = 720
export SCAN_OWN_CLOCK = clk_reg
export SCAN_ASYNC_PORTS = rst_core_n rst_reg_n

# spare cells, in clusters on a grid of the pin-channel pitch
# flops on the core clock in every cluster, and on the register clock in the clusters beside the
# register front, which each outline names
export SPARE_PREFIX = spare
export SPARE_CLOCK = clk_core
export SPARE_CELLS = SDFHx1_ASAP7_75t_L 8 ICGx1_ASAP7_75t_R 1 \
  NAND2x1_ASAP7_75t_R 8 NOR2x1_ASAP7_75t_R 8 INVx1_ASAP7_75t_R 16 \
  AOI21x1_ASAP7_75t_R 4 OAI21x1_ASAP7_75t_R 6 AOI22x1_ASAP7_75t_R 4 OAI22x1_ASAP7_75t_R 4 \
  XOR2x1_ASAP7_75t_R 4 XNOR2x1_ASAP7_75t_R 4 BUFx2_ASAP7_75t_R 4 BUFx4_ASAP7_75t_R 2
export SPARE_REG_CELLS = SDFHx1_ASAP7_75t_L 4
# The four clusters around the register block (SPARE_CSR_CLUSTERS) must hold two changes the size of WINDOW_PEAK.
# One takes 7 flops and 75 gates (24 INV, 13 NAND2, 11 NOR2, 8 AOI21, 19 OAI21), or with two-way
# selects 62 gates (20 INV, 12 NAND2, 6 NOR2, 6 AOI21, 6 OAI21, 3 AOI22, 9 OAI22). Two need 38 OAI21
# where the common mix of four clusters has 24, and 16 AOI21, 26 NAND2 and 48 INV of its 16, 32 and
# 64, so these clusters hold 12 OAI21, 6 AOI21, 10 NAND2 and 20 INV each. A change's OAI22 and flops
# gather around its new register, which only two clusters reach, so each holds 9 OAI22 (18 for two
# changes) and 10 flops (14 for two, with a margin).
export SPARE_CSR_CELLS = SDFHx1_ASAP7_75t_L 2 OAI21x1_ASAP7_75t_R 6 OAI22x1_ASAP7_75t_R 5 \
  AOI21x1_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 2 INVx1_ASAP7_75t_R 4
# minimums that the spare check holds the design to
export SPARE_CLUSTER_MIN = AOI22x1_ASAP7_75t_R 4 OAI22x1_ASAP7_75t_R 4
export SPARE_CSR_INSTANCES = u_csr.* u_reg_cdc.*
export SPARE_CSR_FLOPS = 14
export SPARE_CSR_GATES = 150
export SPARE_TIE_CELL = TIELOx1_ASAP7_75t_R
export SPARE_BLOCK_ROWS = 8
export SPARE_EDGE_MIN = 8
# room for a tap that a cluster's row steps over
export SPARE_TAP_ROOM = 1
# how far a cluster may move along its row to find rows beside a macro
export SPARE_SLIDE = 10

# placement and routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLOCK_ROUTING_LAYER = M4
export PLACE_DENSITY = 0.62
export DONT_TOUCH_CELLS = u_mbist_ctrl.u_select_buffer *.u_icg
export PORT_BUFFER = BUFx2_ASAP7_75t_R

# clock tree and timing repair
export CTS_BUFFERS = BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R
export CTS_MACRO_BUFFERS = BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R
# the fixed gate of each macro clock pin, which the tree ends at
export CTS_MACRO_GATE = ICGx8DC_ASAP7_75t_SL
export CTS_MACRO_TAP_BUFFERS = BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R \
  BUFx16f_ASAP7_75t_R
export CTS_MACRO_CANDIDATES = 3
# candidates kept for the search over the buffer sizes
export CTS_MACRO_KEEP = 3
export CTS_MACRO_ADVANCE ?= 70
# at the slow corner, in the placement estimate; the typical corner then reads about two thirds of it
export CTS_MACRO_MAX_SLEW = 60
# The gate's delay and enable setup assume 40 ps at its clock input, and routed slews read up to 10%
# above the placement estimate.
export CTS_MACRO_GATE_MAX_SLEW = 45
# hold at a macro's inputs before repair, in ps, the stage's margin with some left for routing
export CTS_MACRO_HOLD_SLACK = 15
# in ps; a delay-line gate joins its lane's branch only if stage 0's registers move no more
export CTS_LANE_TOLERANCE = 1
# tight enough that gated branches are balanced too, since port registers sit on them
export CTS_MAX_SKEW = 20
# Registers per leaf buffer at most. Left to itself the builder filled leaves up to 64 registers on the
# 2:1 layout, reached 47 ps of slew at their clock pins and spread the registers over 39 ps at SS.
export CTS_SINK_CLUSTER_SIZE = 32
export SETUP_MARGIN = 20
export HOLD_MARGIN = 10
export HOLD_GUARD = 1
# On sign-off's parasitics the layout tool still read up to 1.3 ps more hold at input ports than
# sign-off's own timing, so the routed repair aims further.
export HOLD_ROUTED_GUARD = 2.5
# delay cells, which DONT_USE_CELLS bars, serve hold repair alone
export HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export HOLD_BUFFER_PERCENT = 30
# in ps at the slow corner; input ports with less keep their buffer through hold repair
export HOLD_PORT_SETUP_GUARD = 200

# routing
export MACRO_PIN_VIA_KEEPOUT = 0.1
export MACRO_PIN_VIA_LAYERS = V3 V4
export ROUTE_SEED = 1
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# finish and stream
export FILL_CELLS = $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
export LAYER_MAP = $(PLATFORM_DIR)/KLayout/asap7.lyt
export CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export GDS_ALLOW_EMPTY = fake.*

FLOW_LOGS = $(FLOW_BUILD)/logs
FLOW_COMMON = $(FLOW_DIR)/util.tcl $(FLOW_DIR)/flow.mk $(FLOW_DIR)/outline_$(OUTLINE).mk
FLOW_RUN = $(PNR) -threads $(FLOW_THREADS) -no_splash -exit

$(FLOW_BUILD) $(FLOW_LOGS):
	mkdir -p $@

$(FLOW_BUILD)/1_floorplan.odb: $(SYNTH_NETLIST) $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/pins.tcl $(FLOW_COMMON) | $(FLOW_LOGS)
	$(FLOW_RUN) -log $(FLOW_LOGS)/1_floorplan.log $(FLOW_DIR)/floorplan.tcl

$(FLOW_BUILD)/2_power.odb: $(FLOW_BUILD)/1_floorplan.odb $(FLOW_DIR)/power.tcl $(FLOW_DIR)/feed_points.tcl $(FLOW_COMMON)
	$(FLOW_RUN) -log $(FLOW_LOGS)/2_power.log $(FLOW_DIR)/power.tcl

$(FLOW_BUILD)/3_scan_swap.odb: $(FLOW_BUILD)/2_power.odb $(FLOW_DIR)/scan_swap.tcl $(FLOW_COMMON)
	$(FLOW_RUN) -log $(FLOW_LOGS)/3_scan_swap.log $(FLOW_DIR)/scan_swap.tcl

$(FLOW_BUILD)/3_spares.odb: $(FLOW_BUILD)/3_scan_swap.odb $(FLOW_DIR)/spares.tcl $(FLOW_COMMON)
	$(FLOW_RUN) -log $(FLOW_LOGS)/3_spares.log $(FLOW_DIR)/spares.tcl

$(FLOW_BUILD)/4_global_place.odb: $(FLOW_BUILD)/3_spares.odb $(FLOW_DIR)/global_place.tcl $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/timing.tcl $(FLOW_SDC) $(FLOW_COMMON)
	$(FLOW_RUN) -log $(FLOW_LOGS)/4_global_place.log $(FLOW_DIR)/global_place.tcl

$(FLOW_BUILD)/5_detail_place.odb: $(FLOW_BUILD)/4_global_place.odb $(FLOW_DIR)/detail_place.tcl $(FLOW_DIR)/timing.tcl $(FLOW_SDC) $(FLOW_COMMON)
	$(FLOW_RUN) -log $(FLOW_LOGS)/5_detail_place.log $(FLOW_DIR)/detail_place.tcl

$(FLOW_BUILD)/6_clock_tree.odb: $(FLOW_BUILD)/5_detail_place.odb $(FLOW_DIR)/clock_tree.tcl $(FLOW_DIR)/clocks.tcl $(FLOW_DIR)/timing.tcl $(FLOW_SDC) $(FLOW_COMMON)
	$(FLOW_RUN) -log $(FLOW_LOGS)/6_clock_tree.log $(FLOW_DIR)/clock_tree.tcl

$(FLOW_BUILD)/7_1_global_route.odb: $(FLOW_BUILD)/6_clock_tree.odb $(FLOW_DIR)/global_route.tcl $(FLOW_DIR)/clocks.tcl $(FLOW_DIR)/timing.tcl $(FLOW_SDC) $(FLOW_COMMON)
	$(FLOW_RUN) -log $(FLOW_LOGS)/7_1_global_route.log $(FLOW_DIR)/global_route.tcl

$(FLOW_BUILD)/7_2_detail_route.odb: $(FLOW_BUILD)/7_1_global_route.odb $(FLOW_DIR)/detail_route.tcl $(FLOW_DIR)/clocks.tcl $(FLOW_DIR)/timing.tcl $(FLOW_SDC) $(FLOW_COMMON)
	$(FLOW_RUN) -log $(FLOW_LOGS)/7_2_detail_route.log $(FLOW_DIR)/detail_route.tcl

# parasitics of the routed wires as sign-off extracts them, with its via resistances, for the routed
# hold repair; the layout tool's own extraction read up to 3.7 ps more hold on short paths
$(FLOW_BUILD)/7_2_signoff.spef: $(FLOW_BUILD)/7_2_detail_route.odb $(FLOW_DIR)/handoff_spef.tcl
	HANDOFF_DEF=$(FLOW_BUILD)/7_2_detail_route.def HANDOFF_SPEF=$@.part $(OPENROAD_HANDOFF_RUN) $(FLOW_DIR)/handoff_spef.tcl \
	  > $(FLOW_LOGS)/7_2_signoff_spef.log 2>&1
	mv $@.part $@

$(FLOW_BUILD)/7_3_hold_repair.odb: $(FLOW_BUILD)/7_2_detail_route.odb $(FLOW_BUILD)/7_2_signoff.spef $(FLOW_DIR)/route_hold.tcl $(FLOW_DIR)/clocks.tcl $(FLOW_DIR)/timing.tcl $(FLOW_SDC) $(FLOW_COMMON)
	$(FLOW_RUN) -log $(FLOW_LOGS)/7_3_hold_repair.log $(FLOW_DIR)/route_hold.tcl

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/7_3_hold_repair.odb $(FLOW_DIR)/finish.tcl $(FLOW_COMMON)
	$(FLOW_RUN) -log $(FLOW_LOGS)/8_finish.log $(FLOW_DIR)/finish.tcl

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb $(FLOW_DIR)/gds.py
	$(PYTHON) $(FLOW_DIR)/gds.py $(FLOW_BUILD)/final.def $@ > $(FLOW_LOGS)/8_gds.log

# the routed picture shows the wires too
$(FLOW_BUILD)/final.png: $(FLOW_BUILD)/final.odb $(FLOW_DIR)/picture.tcl
	PICTURE_WIRES=1 PICTURE_DEF=$(abspath $(FLOW_BUILD)/final.def) PICTURE_PNG=$(abspath $@) PICTURE_RESOLUTION=0.1 PICTURE_DENSITY=0 \
	  QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -no_splash -log $(FLOW_LOGS)/final.picture.log $(FLOW_DIR)/picture.tcl

$(FLOW_BUILD)/placed.png: $(FLOW_BUILD)/5_detail_place.png
	cp $< $@

# a picture of any stage, such as build/flow/1_floorplan.png
$(FLOW_BUILD)/%.png: $(FLOW_BUILD)/%.odb $(FLOW_DIR)/picture.tcl
	PICTURE_DEF=$(abspath $(FLOW_BUILD)/$*.def) PICTURE_PNG=$(abspath $@) PICTURE_RESOLUTION=0.1 PICTURE_DENSITY=0 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -no_splash -log $(FLOW_LOGS)/$*.picture.log $(FLOW_DIR)/picture.tcl

# the faster grade's added macro power, and the feed points that sign-off takes
IR_ESTIMATE_POWER_FILES = signoff/$(LEVEL)_1g.toml signoff/$(LEVEL)_1g.limits.toml
IR_ESTIMATE_SOURCES ?= $(FLOW_BUILD)/power_sources.toml
$(FLOW_BUILD)/reports/ir.log: $(FLOW_BUILD)/5_detail_place.odb $(FLOW_DIR)/ir_estimate.tcl $(IR_ESTIMATE_POWER_FILES)
	@mkdir -p $(@D)
	LIB_FILES="$(TYPICAL_LIB_FILES)" IR_POWER_FILES="$(IR_ESTIMATE_POWER_FILES)" IR_SOURCES=$(IR_ESTIMATE_SOURCES) \
	  $(FLOW_RUN) -log $@ $(FLOW_DIR)/ir_estimate.tcl

.PHONY: floorplan place cts route final ir flow-check flow-check-selftest flow-faults
floorplan: $(FLOW_BUILD)/3_spares.odb
place: $(FLOW_BUILD)/5_detail_place.odb $(FLOW_BUILD)/placed.png
cts: $(FLOW_BUILD)/6_clock_tree.odb
route: $(FLOW_BUILD)/7_3_hold_repair.odb
final: $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/final.png
ir: $(FLOW_BUILD)/reports/ir.log

flow-check: $(FLOW_BUILD)/5_detail_place.odb
	$(PYTHON) scripts/check_floorplan.py --build $(FLOW_BUILD)

# the floorplan check must reject the outline's bad floorplan (FLOORPLAN_CASE) with the expected reasons
flow-check-selftest: | $(FLOW_LOGS)
	$(PYTHON) scripts/check_floorplan.py --build $(FLOORPLAN_CASE) --floorplan design.def --placed design.def \
	  > $(FLOW_LOGS)/$(notdir $(FLOORPLAN_CASE)).txt; test $$? -eq 1
	while read -r line; do \
	  grep -qF "$$line" $(FLOW_LOGS)/$(notdir $(FLOORPLAN_CASE)).txt || { echo "not reported: $$line"; exit 1; }; \
	done < $(FLOORPLAN_CASE)/expected.txt
	@echo "floorplan check rejects $(FLOORPLAN_CASE)"

# the flow must stop on each of these faults, with its own message
FLOW_FAULTS = unmatched:constraints.match.nothing unconstrained:unconstrained.endpoints \
  overlap:illegal.macro turned:illegal.macro outside:illegal.macro off_grid:illegal.macro \
  supply:supply.pins.unconnected
flow-faults: $(FLOW_BUILD)/4_global_place.odb
	@for fault in $(FLOW_FAULTS); do \
	  name=$${fault%%:*}; expected=$$(echo $${fault#*:} | tr . ' '); \
	  sdc=$(FLOW_SDC); test -f tests/cases/flow_faults/$$name.sdc && sdc=tests/cases/flow_faults/$$name.sdc; \
	  if FAULT=$$name FLOW_SDC=$$sdc $(FLOW_RUN) -log $(FLOW_LOGS)/fault_$$name.log scripts/flow_faults.tcl > /dev/null 2>&1; then \
	    echo "flow fault $$name: not stopped"; exit 1; \
	  fi; \
	  grep -q "$$expected" $(FLOW_LOGS)/fault_$$name.log || { echo "flow fault $$name: stopped without '$$expected'"; exit 1; }; \
	  echo "flow fault $$name: stopped ($$expected)"; \
	done

# netlist and DEF come with the database
$(FLOW_BUILD)/5_detail_place.v $(FLOW_BUILD)/5_detail_place.def: $(FLOW_BUILD)/5_detail_place.odb ;
$(FLOW_BUILD)/final.v $(FLOW_BUILD)/final.def: $(FLOW_BUILD)/final.odb ;

# pictures for the documents, small enough to commit
PICTURE_LOGS = build/pictures
$(PICTURE_LOGS):
	mkdir -p $@

# the README's picture of the outline's routed layout, generated by flow/layout_picture.py
$(LAYOUT_PICTURE): $(FLOW_BUILD)/final.def $(FLOW_DIR)/layout_picture.py | $(PICTURE_LOGS)
	$(PYTHON) $(FLOW_DIR)/layout_picture.py $< $@ > $(PICTURE_LOGS)/$(notdir $(basename $@)).log

# the placed design's cell density in 2 um bins, for its run record; generated by flow/picture.tcl
runs/placed_density.png: $(FLOW_BUILD)/5_detail_place.def $(FLOW_DIR)/picture.tcl | $(PICTURE_LOGS)
	PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) PICTURE_RESOLUTION=0.3 PICTURE_DENSITY=1 \
	  PICTURE_NOTE="generated by flow/picture.tcl from $<" QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -no_splash -log $(PICTURE_LOGS)/placed_density.log $(FLOW_DIR)/picture.tcl

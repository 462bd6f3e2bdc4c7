# Layout flow settings of rid and its derivatives

# Design
# RID_DESIGN names the design (rid, rid16 or rid_950mhz); its outline and regions come from the floorplan that the
# design's own netlist gives.
RID_DESIGN ?= rid
export DESIGN_NAME = $(RID_DESIGN)
export PLATFORM = asap7
export RID_FLOW_DIR = $(abspath $(dir $(DESIGN_CONFIG)))
export RID_BUILD_DIR ?= $(abspath $(RID_FLOW_DIR)/../build)
export RID_FLOORPLAN_DIR = $(RID_BUILD_DIR)/floorplan
export SDC_FILE ?= $(abspath $(RID_FLOW_DIR)/../constraints/rid.sdc)

# Libraries
# LVT comes first, so flops and clock buffers are LVT. Timing runs at SS (slow) and FF (fast), and
# the SRAMs, which have a typical view only, join both lists.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform assigns its own list after this file is read, so override keeps DFFHQx4 (no scan
# twin) out of repair.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Floorplan
include $(RID_FLOORPLAN_DIR)/outline.mk
export PRE_FLOORPLAN_TCL = $(RID_FLOW_DIR)/keep.tcl
export POST_FLOORPLAN_TCL = $(RID_FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(RID_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(RID_FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(RID_FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(RID_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(RID_FLOW_DIR)/grid.tcl
# The switched mesh on M8 and M9 is the always-on one, twice the straps of rid's first mesh. rid16's
# north-east logic stands about 90 um from the nearest VDD_RIM site and dropped 2.73% with the sparser mesh
# (run 15), and rid's bump grid of release 1.1 has three VDD_RIM sites instead of four.
export RID_RIM_MESH = -width 1.7 -spacing 1.0 -pitch 5.4 -offset 1.0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
# The scan chains are stitched by location once the first global placement and the pins stand.
# Every port that switches gets a buffer, which sign-off asks for. The buffers join the domain of their
# logic after global placement like any other added cell.
export DONT_BUFFER_PORTS = 0
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(RID_FLOW_DIR)/stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(RID_FLOW_DIR)/global_place.tcl
# Spare cells for metal-only changes join after global placement, in groups on a grid of each region that
# leaves no cell more than RID_SPARE_REACH um from a group (the plan, Spare cells). rid16 keeps the layout of
# its release, which has none.
RID_SPARES.rid = 1
RID_SPARES.rid16 = 0
RID_SPARES.rid_950mhz = 1
RID_SPARES.rid_lp = 1
export RID_SPARES = $(RID_SPARES.$(RID_DESIGN))
export RID_SPARE_REACH = 20
export RID_SPARE_CELLS = INVx1_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R \
	NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AO21x1_ASAP7_75t_R OA21x2_ASAP7_75t_R XOR2x2_ASAP7_75t_R \
	AO22x1_ASAP7_75t_R SDFHx1_ASAP7_75t_L
export RID_SPARE_TIE = TIELOx1_ASAP7_75t_R
export POST_RESIZE_TCL = $(RID_FLOW_DIR)/resize.tcl
export PRE_DETAIL_PLACE_TCL = $(RID_FLOW_DIR)/rejoin.tcl
export POST_DETAIL_PLACE_TCL = $(RID_FLOW_DIR)/detail_place.tcl

# Clock tree
# The hook builds the trunk, places the switched clock gate and its taps, and runs the tree builder below
# the taps, so the flow's own call keeps that tree. Repair follows in the hook after the tree, which reads
# the constraints again with the tree built.
export PRE_CTS_TCL = $(RID_FLOW_DIR)/clock_tree.tcl
export CTS_ARGS = -keep_tree
# Clock cells are SLVT, which takes about 30 ps off the insertion delay at SS for a share of a few
# hundred cells.
export RID_CLOCK_TRUNK_CELL = BUFx16f_ASAP7_75t_SL
export RID_CLOCK_CELLS = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export RID_CLOCK_SKEW = 30
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(RID_FLOW_DIR)/clock_repair.tcl
export RID_SDC_FILE := $(SDC_FILE)
# Hold is repaired with 10 ps in hand. The repair hook asks 15 ps more at the SRAMs and the port
# registers, where routing took up to 25 ps; 25 ps everywhere cost 9,500 hold buffers.
export HOLD_SLACK_MARGIN = 10

# Routing
# The stock repair at global route adds cells outside their power domains, so it is skipped. The hook after
# global routing repairs hold alone on the routed layers and takes its buffers into their domains.
export PRE_GLOBAL_ROUTE_TCL = $(RID_FLOW_DIR)/route_layers.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(RID_FLOW_DIR)/route_repair.tcl

# Final report
# Each rail is analysed on its own, at the supply of the timing corner.
export PRE_FINAL_REPORT_TCL = $(RID_FLOW_DIR)/final_report.tcl
export PWR_NETS_VOLTAGES = VDD_AO $(VOLTAGE) VDD_RIM $(VOLTAGE)
export GND_NETS_VOLTAGES = VSS 0.0

# Settings of one design alone, such as a speed grade's
-include $(RID_FLOW_DIR)/designs/$(RID_DESIGN).mk

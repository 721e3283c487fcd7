# ctu_slice flow settings

export DESIGN_NAME = ctu_slice
export DESIGN_NICKNAME = ctu_slice
export PLATFORM = asap7

# Sources
# Synthesis runs ahead of the flow, which starts from its netlist.
export VERILOG_FILES = $(SLICE_BUILD)/synth/ctu_slice.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/ctu_slice.sdc

# Libraries
# LVT comes first, so tie, tap, fill and hold cells are LVT, and repair may
# use SLVT. Both corners carry the banks' views without internal power.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export BANK_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export BANK_LIB = $(MACRO_VIEWS)/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(BANK_LEF)
export ADDITIONAL_LIBS = $(BANK_LIB)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_LIB)

# Floorplan
# The outline comes from the synthesized area, and the generator places the
# banks and pins by query.
-include $(SLICE_BUILD)/plan/outline.mk
export SLICE_PLAN_DIR = $(SLICE_BUILD)/plan
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/dont_use.tcl
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/ctu_slice/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/scan_swap.tcl
export FLOORPLAN_UTILIZATION = 56
export FLOORPLAN_ASPECT = 0.6296
export CORE_MARGIN_UM = 1.08
export BANK_CHANNEL = 20
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_ORIENTATIONS = R0 MY
export ROW_MIN_WIDTH = 14
export PIN_SIDES = S
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Power grid
# The top lands an M7 strap of each rail every 10 um over the slice, so that
# the drop along an M6 strap between two landings stays a small share of the
# slice's budget. The feed points of the slice's own drop analysis sit there.
export PDN_TCL = $(PROJECT_ROOT)/flow/ctu_slice/pdn.tcl
export PDN_M5_PITCH = 2.7
export PDN_M6_WIDTH = 0.544
export PDN_M6_PITCH = 5.4
export SUPPLY_PIN_LAYER = M6
export M7_PITCH = 10.224
export M7_VDD_OFFSET = 6.786
export M7_VSS_OFFSET = 1.674

# Spare cells
# Clusters on a 22 um grid over the standard-cell area. An offset grid over
# the lane crossbars east of the banks lengthened the routed wires by 4% and
# raised the worst drop by 1.1 mV, so the slice has none. The specification's
# floorplan section derives the pitch and the mix. The second flop is an x2,
# the drive of the flops on the slice's worst paths.
export POST_TAPCELL_TCL = $(PROJECT_ROOT)/flow/common/spare_cells.tcl
export SPARE_PREFIX = spare_
export SPARE_PITCH = 22
export SPARE_CLEARANCE = 2.7
export SPARE_DENSE_SIDE = none
export SPARE_CELLS = nand2_a NAND2x1_ASAP7_75t_L nand2_b NAND2x1_ASAP7_75t_L \
	nor2_a NOR2x1_ASAP7_75t_L nor2_b NOR2x1_ASAP7_75t_L aoi22 AOI22x1_ASAP7_75t_L oai22 OAI22x1_ASAP7_75t_L \
	xor2 XOR2x2_ASAP7_75t_L ao22 AO22x1_ASAP7_75t_L inv_a INVx2_ASAP7_75t_L inv_b INVx2_ASAP7_75t_L \
	buf BUFx4_ASAP7_75t_L nand2_s NAND2x1_ASAP7_75t_SL nor2_s NOR2x1_ASAP7_75t_SL inv_s INVx4_ASAP7_75t_SL \
	buf_s BUFx4_ASAP7_75t_SL flop_a SDFHx1_ASAP7_75t_L \
	flop_b SDFHx2_ASAP7_75t_L
export SPARE_TIE_CELLS = TIELOx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L
export SPARE_HIGH_ROLES = nand2_a nand2_b nand2_s aoi22 ao22 inv_a inv_b inv_s
export SPARE_TABLE = $(SLICE_BUILD)/plan/spares.txt

# Scan
export SCAN_CHAINS = 4
export SCAN_BALANCE = 10
export SCAN_NO_END_PATTERN = *first_stage*
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_L
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/common/scan_stitch.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/ctu_slice/padding.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/ctu_slice/padding.tcl

# scupper_ctu flow settings

export DESIGN_NAME = scupper_ctu
export DESIGN_NICKNAME = scupper_ctu
export PLATFORM = asap7

# Sources
# Synthesis runs ahead of the flow, which starts from its netlist. The
# slices are hardened blocks, seen through their abstract and timing views.
export VERILOG_FILES = $(TOP_BUILD)/synth/scupper_ctu.v
# The stock flow unsets SDC_FILE from the clock tree on, so the hooks that
# read the constraints again take them under a name of their own.
export SDC_FILE = $(PROJECT_ROOT)/constraints/scupper_ctu.sdc
export TOP_SDC_FILE = $(PROJECT_ROOT)/constraints/scupper_ctu.sdc
export SLICE_MASTER = ctu_slice

# Libraries
# LVT comes first, so tie, tap, fill and hold cells are LVT; SLVT is left to
# repair. The memories carry their views without internal power at both
# corners.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export MEMORY_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export MEMORY_LIBS = $(MACRO_VIEWS)/fakeregfile_128x64.lib $(MACRO_VIEWS)/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(MEMORY_LEFS) $(SLICE_LEF)
export ADDITIONAL_LIBS = $(MEMORY_LIBS) $(SLICE_LIB_SLOW)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(SLICE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(SLICE_LIB_FAST)
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/scupper_ctu/layer_rc.tcl

# Floorplan
# The generator sets the outline from the slice's abstract and writes the
# macro and pin placement, found by query on the netlist.
-include $(TOP_BUILD)/plan/outline.mk
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scupper_ctu/pre_floorplan.tcl
export FOOTPRINT_TCL = $(TOP_BUILD)/plan/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_BUILD)/plan/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Power grid
export PDN_TCL = $(PROJECT_ROOT)/flow/scupper_ctu/pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/scupper_ctu/bumps.tcl

# Spare cells
# Clusters on a 30 um grid over the standard-cell area, and on a second grid
# offset by half a pitch over the band, south of the slices. The clearance of
# 16 rows keeps them out of the 15-row pin register strips and still lets a
# cluster into the channel between the schema store and the bitmap store,
# where the APB registers are. The specification's floorplan section derives
# the pitch and the mix.
export POST_TAPCELL_TCL = $(PROJECT_ROOT)/flow/common/spare_cells.tcl
export SPARE_PREFIX = spare_
export SPARE_PITCH = 30
export SPARE_CLEARANCE = 4.32
export SPARE_DENSE_MACROS = $(SLICE_MASTER)
export SPARE_DENSE_SIDE = south
export SPARE_CELLS = nand2_a NAND2x1_ASAP7_75t_L nand2_b NAND2x1_ASAP7_75t_L \
	nor2_a NOR2x1_ASAP7_75t_L nor2_b NOR2x1_ASAP7_75t_L aoi22 AOI22x1_ASAP7_75t_L oai22 OAI22x1_ASAP7_75t_L \
	xor2 XOR2x2_ASAP7_75t_L ao22 AO22x1_ASAP7_75t_L inv_a INVx2_ASAP7_75t_L inv_b INVx2_ASAP7_75t_L \
	buf BUFx4_ASAP7_75t_L nand2_s NAND2x1_ASAP7_75t_SL nor2_s NOR2x1_ASAP7_75t_SL inv_s INVx4_ASAP7_75t_SL \
	buf_s BUFx4_ASAP7_75t_SL flop_a SDFHx1_ASAP7_75t_L \
	flop_b SDFHx1_ASAP7_75t_L
export SPARE_TIE_CELLS = TIELOx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L
export SPARE_HIGH_ROLES = nand2_a nand2_b nand2_s aoi22 ao22 inv_a inv_b inv_s
export SPARE_TABLE = $(TOP_BUILD)/plan/spares.txt

# Scan
# The slices' chains pass straight through; the top's own flops fill the
# chains that the RTL leaves empty.
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scupper_ctu/post_floorplan.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scupper_ctu/scan_stitch.tcl
export SCAN_NO_END_PATTERN = *first_stage*

# Placement
# Pin registers stand over their pins and the registers that feed a slice
# under its pin edge, each in a strip 15 rows high, and the approaches to the
# junction are kept thin, until global placement ends.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scupper_ctu/placement_regions.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scupper_ctu/release_regions.tcl
export PIN_REGISTER_HEIGHT = 4.05
export APPROACH_DENSITY = 40
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/scupper_ctu/post_detail_place.tcl

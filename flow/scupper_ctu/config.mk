# scupper_ctu flow settings

export DESIGN_NAME = scupper_ctu
export DESIGN_NICKNAME = scupper_ctu
export PLATFORM = asap7

# Sources
# Synthesis runs ahead of the flow, which starts from its netlist. The
# slices are hardened blocks, seen through their abstract and timing views.
export VERILOG_FILES = $(TOP_BUILD)/synth/scupper_ctu.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/scupper_ctu.sdc
export TOP_SDC_FILE = $(SDC_FILE)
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

# Scan
# The slices' chains pass straight through; the top's own flops fill the
# chains that the RTL leaves empty.
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scupper_ctu/post_floorplan.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scupper_ctu/scan_stitch.tcl
export SCAN_NO_END_PATTERN = *first_stage*

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/scupper_ctu/post_detail_place.tcl

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)
FLOORPLAN_DIR = $(WORK_HOME)/floorplan

export DESIGN_NAME = micromesh_bounds
export DESIGN_NICKNAME = micromesh_bounds
export PLATFORM = asap7
export PLATFORM_DIR = $(PROJECT_DIR)/build/platform/asap7

# sources
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json; print(*json.load(open('$(PROJECT_DIR)/design.json'))['files'])"))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# synthesis
export ASAP7_USE_VT = LVT
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# flat synthesis mixed the lanes' adders into deeper logic (about 400 ps worse per stage)
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_HDL_FRONTEND = slang
# units that kept their margin under area-only mapping are mapped for area; the arithmetic stays on the
# speed script, since area mapping left its carry chains 0.7 to 1 ns slow at placement (run 10)
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth.tcl
export SYNTH_AREA_SCRIPT = $(PROJECT_DIR)/flow/abc_area.script
export SYNTH_AREA_MODULES = displacement_decoder* record_queue* block_queue* node_reduction*
# clock gates for register banks of eight and more that share an enable
export SYNTH_CLOCK_GATE = ICGx1_ASAP7_75t_L
export SYNTH_CLOCK_GATE_MIN = 8

# corners for timing repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
-include $(FLOORPLAN_DIR)/outline.mk
export FOOTPRINT_TCL = $(FLOORPLAN_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl

# placement
# at 0.50 the placer spread each arithmetic unit over long wires (run 03, -847 ps); 0.65 keeps them together
export PLACE_DENSITY = 0.65
# repair aims 20 % inside the slew and capacitance limits, since FF slews grew past 320 ps after routing (run 05)
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_enable.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/supply_connect.tcl
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/resize_prepare.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7


# clock tree, routing and finishing
include $(PROJECT_DIR)/flow/backend.mk

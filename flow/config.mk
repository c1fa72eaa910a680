export DESIGN_NAME = etamine_sld
export PLATFORM    = ihp-sg13g2

design_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
flow_dir    := $(design_root)/flow
sram_dir     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
sram_macros  = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

# KIT VIEWS
export ADDITIONAL_LEFS = $(foreach macro,$(sram_macros),$(sram_dir)/lef/$(macro).lef)
export ADDITIONAL_GDS  = $(foreach macro,$(sram_macros),$(sram_dir)/gds/$(macro).gds)
export ADDITIONAL_LIBS = $(foreach macro,$(sram_macros),$(sram_dir)/lib/$(macro)_typ_1p20V_25C.lib)
export LIB_FILES       = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_LIBS)

# The flow repairs at both corners. The SRAM's fast view is characterised at -55 C.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach macro,$(sram_macros),$(sram_dir)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(sram_macros),$(sram_dir)/lib/$(macro)_fast_1p32V_m55C.lib)

# SYNTHESIS
export VERILOG_FILES         ?= $(sort $(wildcard $(design_root)/rtl/*.sv))
export SYNTH_HDL_FRONTEND     = slang
export SDC_FILE               = $(design_root)/constraints/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 9710
export ABC_AREA               = 1

# Flops keep their registers' names, which the equivalence check matches on, because
# the stock script runs rename -wire ahead of dfflibmap.
export SYNTH_HIERARCHICAL     = 0

# FLOORPLAN
# The outline, macro origins, keep-out and pin regions come from floorplan.py, which
# sizes the core from the synthesized netlist. Its JSON is read by the hooks below.
export FLOORPLAN_JSON      = $(WORK_HOME)/floorplan.json
export PRE_FLOORPLAN_TCL   = $(flow_dir)/outline.tcl
export POST_FLOORPLAN_TCL  = $(flow_dir)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(flow_dir)/macros.tcl
export TAPCELL_TCL         = $(flow_dir)/rows.tcl
export PDN_TCL             = $(flow_dir)/pdn.tcl
export MAKE_TRACKS         = $(flow_dir)/tracks.tcl
export FASTROUTE_TCL       = $(flow_dir)/fastroute.tcl
export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = Metal5

# ABC leaves about one buffer for each logic cell. They are removed here and repair
# rebuilds what the placement needs, so the outline is sized without them.
export REMOVE_ABC_BUFFERS  = 1

# PLACEMENT
# Scan insertion on this kit is known to work only with timing-driven global
# placement off.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(flow_dir)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL          = $(flow_dir)/pin_interface.tcl
export POST_GLOBAL_PLACE_TCL         = $(flow_dir)/pin_release.tcl
export PRE_IO_PLACEMENT_TCL          = $(flow_dir)/pins.tcl
export POST_DETAIL_PLACE_TCL         = $(flow_dir)/post_place.tcl
export PLACE_PINS_ARGS               = -min_distance 2 -corner_avoidance 10
export GPL_TIMING_DRIVEN             = 0
export GPL_ROUTABILITY_DRIVEN        = 1
export PLACE_DENSITY                 = 0.45

# Setup is repaired after detailed placement with this margin, because global routing
# costs about 0.6 ns here.
export PLACE_SETUP_MARGIN            = 0.3

# CLOCK TREE
# flow/cts.tcl builds the tree (clock_tree.tcl) in place of the tree builder, then reads
# the SDC again, so that port budgets follow the tree, and repairs.
export FLOW_SDC_FILE          = $(SDC_FILE)
export SLD_FLOW_DIR           = $(flow_dir)
export HOLD_SLACK_MARGIN      = 0.05

# ROUTING
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

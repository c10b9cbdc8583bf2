FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export PLATFORM        = asap7
export DESIGN_NAME     = ulfe
export DESIGN_NICKNAME = ulfe

export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
# the flow times functional mode with the scan enable left free, so that the chains' shift
# paths get hold repair too; sign-off times func and shift from their own constraints
export SDC_FILE      = $(PROJECT_DIR)/constraints/ulfe_flow.sdc
export ULFE_SDC      = $(SDC_FILE)
export ULFE_FUNC_SDC = $(PROJECT_DIR)/constraints/ulfe_func.sdc

# macros
MACROS = fakeram7_256x256 fakeram_256x128 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# corners
# flops and clock buffers take the first threshold voltage named
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/rc.tcl

# synthesis
# the stock full and half adder map and ABC's own pass both give slow carry chains at this clock
export SYNTH_HDL_FRONTEND      = slang
# every module is kept, so cells carry their instance path for the floorplan scripts
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export ABC_CLOCK_PERIOD_IN_PS  = 888.8
# the twiddle ROMs and the register delay lines are inferred as memories, and become gates and flops
export SYNTH_MEMORY_MAX_BITS   = 32768
# register arrays become one register per word before memory inference, so flops keep their slot names
export SYNTH_CANONICALIZE_TCL  = $(FLOW_DIR)/synth_arrays.tcl

# floorplan
# 54.2 rather than the starting 54: with the RTL of release 1.2, 54 gave a die of 66,647 um2,
# over the specification's 66,500; the released layout measures 289.611 x 229.213 um
# (66,383 um2), and the outline check reads 54.3% against its 54% target
export CORE_UTILIZATION    = 54.2
export CORE_ASPECT_RATIO   = 0.79
export CORE_MARGIN         = 1
# timing-driven global placement strips synthesis buffers again, so sizing them before placement is wasted
export REMOVE_ABC_BUFFERS  = 1
export FOOTPRINT_TCL       = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/slices.tcl
# the write-side slices of the delay lines leave one flop width free behind each flop. Packed
# from the SRAM edge, the 1,560 write-side flops of u_dl1 sat about 11.5 a row on the rows of
# its write-data pins, and global routing overflowed there; with the gap it converged with no
# overflow (run 5)
export SLICE_WRITE_GAP     = 1

# placement
# scan chains are stitched by location right after global placement
export PLACE_DENSITY         = 0.55
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL       = $(FLOW_DIR)/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/check_slices.tcl

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
# The distribution of the Specification's Clock tree section is built by flow/clock_tree.tcl
# ahead of the builder, which then builds only hclk. Its trunk (flow/clock_trunk.tcl) runs in
# stages of at most TRUNK_STAGE_LENGTH um; on run 9's placement two stages read 432.5 ps at the
# latest register against 453.8 ps for one and 442.4 ps for three (flow's estimate)
export TRUNK_STAGE_LENGTH     = 150
export CTS_ARGS               = -sink_clustering_enable -buf_list BUFx12f_ASAP7_75t_SL -root_buf BUFx24_ASAP7_75t_SL -clk_nets {hclk}
export PRE_CTS_TCL            = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
# a 20 ps margin at global routing, meant to leave the ECO to swaps, found 30,022 endpoints
# to repair there and added about one buffer every 1.6 s (run 11), so both stages keep 10 ps;
# only the scan inputs, which no swap can mend, get 15 ps more at global routing
# (flow/pre_grt.tcl)
export HOLD_SLACK_MARGIN      = 10
export SCAN_IN_HOLD_MARGIN    = 15
# repair_design fixes slew to this share below the limit. With none, run 7's routed layout
# read 106 pins over the 320 ps limit at SS with sign-off's parasitics (read-data cones of
# u_fft/u_stage2 up to 391.6 ps, hold-gate test enables up to 369.3 ps, 1.22 times the
# limit at most apart from the scan_mode net), which the flow's estimates had passed
export SLEW_MARGIN            = 25

# routing: signals on M2 to M7 (M1 holds the cells' pins), the grid on M8 and M9
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# global routing hands what overflow is left after 20 rounds to the detailed router, which
# sees the full track capacity; the router's own last rounds cost two minutes each
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_grt.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 20 -congestion_report_iter_step 5 -verbose -allow_congestion
# clocks on M5 to M7. With 15% of M5 to M7 held back, run 7 left 134 global-route overflows,
# 121 of them on M6 at u_dl1's write-data pin edge, and the route after repair then stopped on
# congestion (GRT-0116). From the same clock tree database, 5% held back routed with none, and
# clocks on M4 to M7 with 15% (run 6's layers) left 6
# Run 9's first global route, with the double-width tree nets of its clock tree, left 88
# overflows at 5% (M6 72, M4 14, M2 2), again in the gcells at u_dl1's write-data pin edge
# where usage ran one or two tracks over a capacity of 14 to 17, and the route after repair
# stopped (GRT-0116); none of M5 to M7 is held back now
export CLOCK_ROUTING_LAYERS   = M5-M7
export UPPER_LAYER_ADJUSTMENT = 0
# the flow's metric reports re-time the whole design at every stage
export SKIP_REPORT_METRICS = 1

# final report
# its own drop analysis feeds the grid from every top strap, not from the bump plan that
# sign-off's ir class uses, and printed 17.36% for run 10 against sign-off's 1.41%, so it is
# left out
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

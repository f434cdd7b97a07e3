# =============================================================================
# config.mk : skeq top flow settings
# =============================================================================

export DESIGN_NAME     = skeq
export DESIGN_NICKNAME = skeq
export PLATFORM        = asap7

# -----------------------------------------------------------------------------
# Sources and constraints
# -----------------------------------------------------------------------------
# The lane is a hardened block here, read from its LEF and Liberty views
# only. Its source would give the instances its parameters, which the views
# do not have.
export VERILOG_FILES = rtl/skeq_sync.sv \
                       rtl/skeq_sync_fall.sv \
                       rtl/skeq_reset_sync.sv \
                       rtl/skeq_clock_gate.sv \
                       rtl/skeq_clock_mux.sv \
                       rtl/skeq_clock_root.sv \
                       rtl/skeq_sram.sv \
                       $(sort $(wildcard rtl/skeq_est*.sv)) \
                       rtl/skeq_datapath.sv \
                       rtl/skeq_regfile.sv \
                       rtl/skeq_apb.sv \
                       rtl/skeq_switch_ctrl.sv \
                       rtl/skeq.sv
export SYNTH_BLACKBOXES = skeq_lane
export SDC_FILE        ?= constraints/skeq.sdc

# Later stages lose SDC_FILE, so hooks read the file under this name.
export FLOW_SDC_FILE = $(SDC_FILE)

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# The lane views are written from the lane's placed database, one corner a
# session. The SRAM has a typical view only, which the SDC derates.
export LANE_VIEWS ?= build/flow/skeq_lane/views
LANE_LEF           = $(LANE_VIEWS)/skeq_lane.lef
SRAM_LEF           = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SRAM_LIB           = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

export ADDITIONAL_LEFS = $(SRAM_LEF) $(LANE_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB) $(LANE_VIEWS)/skeq_lane_slow.lib

# -----------------------------------------------------------------------------
# Libraries and corners
# -----------------------------------------------------------------------------
# LVT gives the flops, clock buffers, ties and fill. Synthesis maps logic to
# LVT only and repair moves cells to SLVT by slack.
export ASAP7_USE_VT   = LVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(LANE_VIEWS)/skeq_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(LANE_VIEWS)/skeq_lane_fast.lib

# The SDC drives every input port from BUFx4_ASAP7_75t_R, so the RVT buffer
# Liberty is read at both corners. Synthesis never reads it, and OpenROAD
# marks its cells dont-use because no RVT LEF is read, so no RVT cell is
# placed.
export SLOW_LIB_FILES += $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
export FAST_LIB_FILES += $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# The top's own logic is flattened, with instance names joined by a dot as
# the constraints name them.
export SYNTH_SCRIPT                = flow/synth.tcl
export SYNTH_HDL_FRONTEND          = slang
export SYNTH_HIERARCHICAL          = 1
export SYNTH_KEEP_MODULES          =
export SYNTH_HIER_SEPARATOR        = .
export SYNTH_ARGS                  = -booth
export SYNTH_DONT_USE_CELLS        = *_ASAP7_75t_SL SDF*
# Register groups of eight flops or more that share an enable get a clock
# gate. The tree builder balances the gated branches against the free ones
# (see the clock tree settings).
export SYNTH_CLOCK_GATE_MIN_FLOPS  = 8
export ADDER_MAP_FILE              =
export ABC_CLOCK_PERIOD_IN_PS      = 1000

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# The die holds two rows of four lanes, three channels between the lanes of a
# row and a margin at every edge, and is half as high as it is wide. The
# width is rounded up to a multiple of 0.864 um, which keeps both halves on
# the site and M5 grids. The core starts on the site and row grids, and the
# lanes sit flush with it.
export TOP_CHANNEL  = 10
TOP_MARGIN_X        = 3.024
TOP_MARGIN_Y        = 3.24
LANE_WIDTH         := $(shell awk '$$1 == "SIZE" { print $$2; exit }' $(LANE_LEF) 2>/dev/null)
DIE_WIDTH          := $(shell awk 'BEGIN { w = 2 * $(TOP_MARGIN_X) + 4 * $(LANE_WIDTH) + 3 * $(TOP_CHANNEL); \
                        printf "%.3f", 0.864 * int(w / 0.864 + 0.9999) }')
DIE_HEIGHT         := $(shell awk 'BEGIN { printf "%.3f", $(DIE_WIDTH) / 2 }')
CORE_EAST          := $(shell awk 'BEGIN { printf "%.3f", $(DIE_WIDTH) - $(TOP_MARGIN_X) }')
CORE_NORTH         := $(shell awk 'BEGIN { printf "%.3f", $(DIE_HEIGHT) - $(TOP_MARGIN_Y) }')

export DIE_AREA          = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA         = $(TOP_MARGIN_X) $(TOP_MARGIN_Y) $(CORE_EAST) $(CORE_NORTH)
export PLACE_SITE        = asap7sc7p5t
export PRE_FLOORPLAN_TCL = flow/skeq/scan.tcl
export FOOTPRINT_TCL     = flow/skeq/floorplan.tcl
export POST_TAPCELL_TCL  = flow/skeq/root.tcl
export PDN_TCL           = flow/skeq/pdn.tcl
export POST_PDN_TCL      = flow/skeq/pdn_post.tcl

# Top cells keep 1 um from every macro outline.
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# Scan
export SCAN_CHAINS        = 4
# Synchronizer flops stay out of the chains, since a first stage must feed
# its second stage and nothing else.
export SCAN_EXCLUDE       = u_root_top.* u_reset_* *_sync.* *u_ack_sync*
export SCAN_OUTPUT_BUFFER = BUFx2_ASAP7_75t_L
export SCAN_INPUT_BUFFER  = BUFx2_ASAP7_75t_L

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = flow/skeq/scan_chains.tcl
export POST_RESIZE_TCL       = flow/common/repair_setup.tcl
export TNS_END_PERCENT       = 100

# Routed wires are longer than the estimates that repair works from, and the
# first routed top had 192 pins over the slew limit at SS.
export SLEW_MARGIN           = 20
export CAP_MARGIN            = 20
export SETUP_SLACK_MARGIN    = 0
export HOLD_SLACK_MARGIN     = 10

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# Root gates and muxes are held out of repair. The SRAM clock pins join the
# register tree after it is built, and repair follows in the hook, so that
# port budgets count from the built tree.
# The synchronizer flops stay free, so that hold repair may put a buffer
# between two stages where the tree clocks them apart.
export KEEP_CELLS             = u_root_top.u_gate* u_root_top.u_rate_or \
                                u_root_top.u_test_mux.* u_pclk_mux.*
export PRE_CTS_TCL            = flow/skeq/clock.tcl
export POST_CTS_TCL           = flow/skeq/clock_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# The lanes' own insertion delay is left out of the balance, so that the
# lane clock pins and the top's root are reached at about the same time and
# the identical root chains below keep the nine partitions together. Delay
# buffers would otherwise hold the top's registers back to the lanes'
# internal latency. Segments of 100 um keep the H-tree's branches alike: at
# 150 um, repair buffered some long branches and not others, and the top's
# registers spread over 150 ps at placement (record *Top clock tree*). The
# leaf clusters are left to the tree builder.
# The tree builder's balancing loads are left out: on release 1.1's top they
# were 279 cells drawing 0.42 mW, and the branch and lane balance below sets
# the skew (record *Release 1.1 measured*).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay -dont_use_dummy_load \
  -delay_buffer_derate 0 -distance_between_buffers 100 -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# -----------------------------------------------------------------------------
# Routing and final reports
# -----------------------------------------------------------------------------
# The flow's timing report does not end on a clock selected ahead of its
# reference pin. The lane GDS is merged into the top's.
export SKIP_REPORT_METRICS  = 1
export PRE_GLOBAL_ROUTE_TCL = flow/skeq/route.tcl
export PRE_FINAL_REPORT_TCL = flow/skeq/final.tcl

# ECO stage on the routed database, before fill
export POST_DETAIL_ROUTE_TCL = flow/skeq/eco.tcl
export ADDITIONAL_GDS       = $(LANE_VIEWS)/skeq_lane.gds

# -----------------------------------------------------------------------------
# Stage restarts
# -----------------------------------------------------------------------------
# The flow's own rules do not list these scripts, so a change to one of them
# reruns its stage from here.
TOP_RESULTS = $(WORK_HOME)/results/asap7/$(DESIGN_NICKNAME)/base
$(TOP_RESULTS)/1_2_yosys.v: $(SYNTH_SCRIPT)
$(TOP_RESULTS)/2_1_floorplan.odb: flow/skeq/scan.tcl flow/common/scan.tcl flow/skeq/pins.tcl \
  flow/skeq/grid.tcl
$(TOP_RESULTS)/2_3_floorplan_tapcell.odb: flow/skeq/root.tcl
$(TOP_RESULTS)/2_4_floorplan_pdn.odb: flow/skeq/grid.tcl
$(TOP_RESULTS)/3_3_place_gp.odb: flow/skeq/scan_chains.tcl flow/common/scan.tcl flow/common/spares.tcl
$(TOP_RESULTS)/3_4_place_resized.odb: flow/common/repair_setup.tcl
$(TOP_RESULTS)/4_1_cts.odb: flow/skeq/clock.tcl flow/skeq/clock_post.tcl flow/common/clock_post.tcl flow/common/scan.tcl \
  flow/common/keep_cells.tcl
$(TOP_RESULTS)/5_1_grt.odb: flow/skeq/route.tcl
$(TOP_RESULTS)/5_2_route.odb: flow/skeq/eco.tcl flow/common/eco.tcl flow/common/keep_cells.tcl

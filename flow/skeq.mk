# =============================================================================
# skeq.mk : top flow through placement, and the lane views it reads
# =============================================================================

TOP_CONFIG        = flow/skeq/config.mk
TOP_WORK          = build/flow/skeq
TOP_SDC          ?= constraints/skeq.sdc
TOP_CORES        ?= 7
TOP_CPUS         ?= 8-14
LANE_VIEW_WORK   ?= build/flow/skeq_lane
LANE_VIEW_STAGE  ?= 3_place
LANE_VIEWS       ?= $(LANE_VIEW_WORK)/views
LANE_VIEW_SOURCE  = $(LANE_VIEW_WORK)/results/asap7/skeq_lane/base/$(LANE_VIEW_STAGE).odb

# The flow runs from the project's root, so every path stays relative. The
# platform sets DONT_USE_CELLS after the design's configuration is read, so
# the list comes from the command line. DFFHQx4 has no scan twin.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS_MAKE    = $(if $(TOP_CPUS),taskset -c $(TOP_CPUS)) \
               $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(TOP_CORES)
TOP_FLOW     = $(ORFS_MAKE) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
               SDC_FILE=$(TOP_SDC) LANE_VIEWS=$(LANE_VIEWS) DONT_USE_CELLS='$(TOP_DONT_USE)'

.PHONY: lane-views lane-handoff top-synth top-floorplan top-place top-cts top-route top-eco top-eco-final top-eco-hold top-final \
        top-check top-place-report top-clean

# -----------------------------------------------------------------------------
# Lane views
# -----------------------------------------------------------------------------
# One session a corner, in the lane's own flow environment. Each rule
# removes its old view first, so that a view not written afresh fails it.
LANE_VIEW_FILES = $(LANE_VIEWS)/skeq_lane.lef \
                  $(LANE_VIEWS)/skeq_lane_slow.lib \
                  $(LANE_VIEWS)/skeq_lane_typical.lib \
                  $(LANE_VIEWS)/skeq_lane_fast.lib

# The lane flow loads no typical corner, and sign-off wants a typical view of
# every macro, so the typical session names the platform's list itself.
LANE_TYPICAL_LIBS = '$$(TC_NLDM_LIB_FILES) $$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz'

lane-views: $(LANE_VIEW_FILES)

# The routed lane's GDS, netlist, parasitics and SDC go beside its timing
# views. Only a final database has them.
LANE_HANDOFF_FILES = $(addprefix $(LANE_VIEWS)/skeq_lane.,gds v spef sdc)

lane-handoff: $(LANE_VIEW_FILES) $(LANE_HANDOFF_FILES)

$(LANE_VIEWS)/skeq_lane.%: $(LANE_VIEW_WORK)/results/asap7/skeq_lane/base/6_final.%
	@test "$(LANE_VIEW_STAGE)" = 6_final || { echo "hand-off views need LANE_VIEW_STAGE=6_final"; exit 1; }
	mkdir -p $(@D)
	cp $< $@

$(LANE_VIEWS)/skeq_lane.lef: $(LANE_VIEWS)/skeq_lane_slow.lib

$(LANE_VIEWS)/skeq_lane_%.lib: $(LANE_VIEW_SOURCE) flow/skeq/lane_views.tcl
	mkdir -p $(LANE_VIEWS)/logs
	rm -f $@ $(if $(filter slow,$*),$(LANE_VIEWS)/skeq_lane.lef)
	$(ORFS_MAKE) DESIGN_CONFIG=flow/skeq_lane/config.mk WORK_HOME=$(LANE_VIEW_WORK) \
	  LOG_DIR=$(LANE_VIEWS)/logs RUN_SCRIPT=flow/skeq/lane_views.tcl RUN_LOG_NAME_STEM=$* \
	  LANE_VIEW_CORNER=$* LANE_VIEW_STAGE=$(LANE_VIEW_STAGE) LANE_VIEW_DIR=$(LANE_VIEWS) \
	  TYPICAL_LIB_FILES=$(LANE_TYPICAL_LIBS) run
	test -s $@

# -----------------------------------------------------------------------------
# Top stages
# -----------------------------------------------------------------------------
top-synth: $(LANE_VIEW_FILES)
	$(TOP_FLOW) synth

top-floorplan: $(LANE_VIEW_FILES)
	$(TOP_FLOW) floorplan

top-place: $(LANE_VIEW_FILES)
	$(TOP_FLOW) place

top-cts: $(LANE_VIEW_FILES)
	$(TOP_FLOW) cts
	$(TOP_FLOW) RUN_SCRIPT=flow/common/check_stage.tcl CHECK_STAGE=4_cts \
	  RUN_LOG_NAME_STEM=check_4_cts run

top-route: top-cts
	$(TOP_FLOW) route

# The ECO stage alone, on the route stage's saved detailed route
top-eco: $(LANE_VIEW_FILES)
	test -s $(TOP_WORK)/results/asap7/skeq/base/5_2_route_drt.odb
	$(TOP_FLOW) RUN_SCRIPT=flow/common/eco_restart.tcl RUN_LOG_NAME_STEM=5_2_route_eco run

# The ECO stage's last round alone (clock leaves and setup), on the route
# stage's database, for a build routed before that round joined the stage
top-eco-final: $(LANE_VIEW_FILES)
	test -s $(TOP_WORK)/results/asap7/skeq/base/5_2_route.odb
	$(TOP_FLOW) RUN_SCRIPT=flow/common/eco_final_restart.tcl RUN_LOG_NAME_STEM=5_2_route_eco_final run

# The ECO stage's hold round alone, on the route stage's database, for a
# build routed before that round joined the stage
top-eco-hold: $(LANE_VIEW_FILES)
	test -s $(TOP_WORK)/results/asap7/skeq/base/5_2_route.odb
	$(TOP_FLOW) RUN_SCRIPT=flow/common/eco_hold_restart.tcl RUN_LOG_NAME_STEM=5_2_route_eco_hold run

# The top's GDS merges the routed lane's. Cells added after the clock tree
# join the supplies only in the final report.
top-final: lane-handoff top-route
	$(TOP_FLOW) finish
	test -s $(TOP_WORK)/results/asap7/skeq/base/6_final.gds
	$(TOP_FLOW) RUN_SCRIPT=flow/common/check_stage.tcl CHECK_STAGE=6_final \
	  RUN_LOG_NAME_STEM=check_6_final run
	for stage in 3_place 6_final; do \
	  $(TOP_FLOW) RUN_SCRIPT=scripts/check_spares.tcl CHECK_DB=$(TOP_WORK)/results/asap7/skeq/base/$$stage.odb \
	    RUN_LOG_NAME_STEM=check_spares_$$stage run || exit 1; \
	done

# Constraints, macros, placement and supplies of the placed top
top-check: top-place
	$(TOP_FLOW) RUN_SCRIPT=flow/common/check_stage.tcl CHECK_STAGE=3_place \
	  RUN_LOG_NAME_STEM=check_3_place run

top-place-report: top-place
	$(TOP_FLOW) RUN_SCRIPT=flow/skeq/place_report.tcl RUN_LOG_NAME_STEM=place_report run

top-clean:
	rm -rf $(TOP_WORK)

# Layout pictures of both final databases, the spare groups marked
.PHONY: layout-pictures

layout-pictures:
	test -s $(TOP_WORK)/results/asap7/skeq/base/6_final.odb
	test -s $(LANE_VIEW_WORK)/results/asap7/skeq_lane/base/6_final.odb
	openroad -no_splash -exit -python scripts/layout_picture.py \
	  $(TOP_WORK)/results/asap7/skeq/base/6_final.odb runs/skeq_1_3.png 900 spare_
	openroad -no_splash -exit -python scripts/layout_picture.py \
	  $(LANE_VIEW_WORK)/results/asap7/skeq_lane/base/6_final.odb runs/skeq_lane_1_2.png 600 spare_

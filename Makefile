# Withernsea-ISC build

include flow/common.mk

.DEFAULT_GOAL := lane-place

lane_results := $(call results,isc_lane)
lane_reports := $(call reports,isc_lane)
lane_stamps := $(call stamps,isc_lane)
lane_run = $(call orfs,isc_lane) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/$(1) RUN_LOG_NAME_STEM=$(2)
lane_lefs = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram_256x64.lef)

.PHONY: lane-synth lane-floorplan lane-global-place lane-place lane-cts lane-grt lane-route lane-eco lane-final \
  lane-abstract lane-check lane-picture ci-lane

lane-synth: $(lane_stamps)/synth.done
lane-floorplan: $(lane_stamps)/floorplan.done
lane-global-place: $(lane_stamps)/global_place.done
lane-place: $(lane_stamps)/place_report.done
lane-cts: $(lane_stamps)/cts.done
lane-grt: $(lane_stamps)/global_route.done
lane-route: $(lane_stamps)/detail_route.done
lane-eco: $(lane_stamps)/eco.done
lane-final: $(lane_stamps)/final.done
lane-abstract: $(lane_stamps)/abstract.done

# $(call lane_report,DATABASE,TAG,CORNER,PARASITICS): worst paths in the functional mode after the tree
lane_report = $(call lane_run,report_timing.tcl,$(2)_$(3)) CORNERS=$(3) REPORT_DB=$(lane_results)/$(1) \
  REPORT_TREE=1 REPORT_PARASITICS=$(4) REPORT_SDC=$(PROJECT_ROOT)/constraints/isc_lane/func.sdc \
  REPORT_FILE=$(lane_reports)/$(2)_timing_func_$(3).txt

# Lane synthesis
$(eval $(call stage,isc_lane,synth,,synth,@VERILOG_FILES @SDC_FILE constraints/isc_lane/budgets.tcl,$(lane_results)/1_synth.odb,$(SYNTH_DONT_USE)))
$(lane_stamps)/synth.done: $(lane_stamps)/synth.hash
	rm -f $(lane_results)/clock_period.txt
	$(call orfs,isc_lane) $(SYNTH_DONT_USE) do-yosys-canonicalize do-yosys do-1_synth
	REPORT_DB=$(lane_results)/1_synth.odb $(OPENROAD) -exit -no_init -no_splash \
	  flow/scripts/report_cells.tcl | tee $(lane_reports)/synth_cells.txt
	touch $@

# Lane floorplan: scan swap, size, pins, SRAMs, taps and grid
$(eval $(call stage,isc_lane,floorplan,synth,floorplan,@PRE_FLOORPLAN_TCL @IO_CONSTRAINTS \
  @MACRO_PLACEMENT_TCL @PDN_TCL flow/isc_lane/geometry.tcl flow/scripts/scan_swap.tcl,$(lane_results)/2_floorplan.odb))
$(lane_stamps)/floorplan.done: $(lane_stamps)/floorplan.hash
	$(call orfs,isc_lane) do-floorplan
	touch $@

# Lane global placement, timing driven, then the scan chains
$(eval $(call stage,isc_lane,global_place,floorplan,place,@POST_GLOBAL_PLACE_TCL \
  flow/scripts/scan_enable_tree.tcl,$(lane_results)/3_3_place_gp.odb))
$(lane_stamps)/global_place.done: $(lane_stamps)/global_place.hash
	$(call orfs,isc_lane) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

# Lane repair and detailed placement
$(eval $(call stage,isc_lane,place,global_place,place,@POST_RESIZE_TCL,$(lane_results)/3_place.odb))
$(lane_stamps)/place.done: $(lane_stamps)/place.hash
	$(call orfs,isc_lane) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

# Lane placement reports: cells, and the worst paths at SS in the functional mode
$(eval $(call stage,isc_lane,place_report,place,,constraints/isc_lane/func.sdc flow/scripts/report_cells.tcl \
  flow/scripts/report_timing.tcl,$(lane_reports)/place_timing_func_slow.txt))
$(lane_stamps)/place_report.done: $(lane_stamps)/place_report.hash
	REPORT_DB=$(lane_results)/3_place.odb $(OPENROAD) -exit -no_init -no_splash \
	  flow/scripts/report_cells.tcl | tee $(lane_reports)/place_cells.txt
	$(call lane_run,report_timing.tcl,3_timing) CORNERS=slow REPORT_DB=$(lane_results)/3_place.odb \
	  REPORT_SDC=$(PROJECT_ROOT)/constraints/isc_lane/func.sdc REPORT_FILE=$(lane_reports)/place_timing_func_slow.txt
	touch $@

# Lane clock tree, then timing repair on the constraints read again after it
$(eval $(call stage,isc_lane,cts,place,cts,@PRE_CTS_TCL @POST_CTS_TCL,$(lane_results)/4_cts.odb))
$(lane_stamps)/cts.done: $(lane_stamps)/cts.hash
	$(call orfs,isc_lane) do-cts
	$(call lane_report,4_cts.odb,cts,slow,placement)
	$(call lane_report,4_cts.odb,cts,fast,placement)
	touch $@

# Lane global routing, with repair on its parasitics
$(eval $(call stage,isc_lane,global_route,cts,grt,@PRE_GLOBAL_ROUTE_TCL @FASTROUTE_TCL,$(lane_results)/5_1_grt.odb))
$(lane_stamps)/global_route.done: $(lane_stamps)/global_route.hash
	$(call orfs,isc_lane) do-5_1_grt
	$(call lane_report,5_1_grt.odb,grt,slow,global_routing)
	$(call lane_report,5_1_grt.odb,grt,fast,global_routing)
	touch $@

# Lane detailed routing, antenna repair and filler cells
$(eval $(call stage,isc_lane,detail_route,global_route,route,,$(lane_results)/5_route.odb))
$(lane_stamps)/detail_route.done: $(lane_stamps)/detail_route.hash
	$(call orfs,isc_lane) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# Lane hold repair on the routed database, on extracted parasitics
# The ECO's repair and reroute, a second round on its database (flow/isc_lane/eco_round2.tcl:
# clock pins over the slew bound and the hold misses that the first round left), then
# threshold-voltage swaps on the rerouted database's own extraction (flow/scripts/eco_vt.tcl),
# which need no new routing
$(eval $(call stage,isc_lane,eco,detail_route,route,flow/scripts/eco_hold.tcl flow/scripts/eco_view.tcl \
  flow/scripts/eco_vt.tcl flow/scripts/extract_spef.tcl flow/isc_lane/eco_round2.tcl flow/isc_top/eco_touchup.tcl \
  flow/isc_top/clock_chain.tcl flow/scripts/spef_drop_nets.py flow/scripts/via_resistance.tcl \
  flow/scripts/port_register_skew.tcl \
  @PRE_ECO_TCL,$(lane_results)/5_route.odb))
$(lane_stamps)/eco.done: $(lane_stamps)/eco.hash
	$(call lane_run,extract_spef.tcl,5_4_extract) EXTRACT_DB=5_3_fillcell.odb EXTRACT_SPEF=5_route_extracted.spef
	$(call lane_run,eco_hold.tcl,5_4_eco)
	$(call lane_run,extract_spef.tcl,5_5_extract) EXTRACT_DB=5_route.odb EXTRACT_SPEF=5_4_eco.spef
	$(call lane_run,eco_hold.tcl,5_6_eco2) ECO_DB_IN=5_route.odb ECO_SPEF=5_4_eco.spef ECO_DB_OUT=5_route.odb \
	  PRE_ECO_TCL=$(PROJECT_ROOT)/flow/isc_lane/eco_round2.tcl
	$(call lane_run,extract_spef.tcl,5_7_extract) EXTRACT_DB=5_route.odb EXTRACT_SPEF=5_6_eco2.spef
	$(call lane_run,eco_vt.tcl,5_7_vt) ECO_VT_DB=5_route.odb ECO_VT_SPEF=5_6_eco2.spef ECO_VT_DB_OUT=5_route.odb
	touch $@

# Lane finish: final database, netlist and GDS
$(eval $(call stage,isc_lane,final,eco,final,@PRE_FINAL_REPORT_TCL,$(lane_results)/6_final.gds))
$(lane_stamps)/final.done: $(lane_stamps)/final.hash
	$(call orfs,isc_lane) do-finish
	$(call orfs,isc_lane) do-gds
	$(call lane_report,6_final.odb,final,slow,spef) REPORT_SPEF=$(lane_results)/6_final.spef
	$(call lane_report,6_final.odb,final,fast,spef) REPORT_SPEF=$(lane_results)/6_final.spef
	touch $@

# Lane abstract
# Each Liberty view is written in a session of its own corner, from the flow constraints,
# which set no driving cell: with both corners loaded the fast view gets the slow
# clock-to-output, and a driving cell is counted into every arc. Each view's data inputs get a
# transition limit (flow/scripts/lib_input_limit.py), since its arcs are taken at an ideal slew.
# LANE_VIEWS=placed writes them from the placed lane instead, so that continuous integration can
# take the top through placement without routing the lane. Such views have no GDS.
LANE_VIEWS ?= final
lane_view_stage := $(if $(filter placed,$(LANE_VIEWS)),place,final)
lane_view_source := $(if $(filter placed,$(LANE_VIEWS)),ABSTRACT_SOURCE=3_place)
$(eval $(call stage,isc_lane,abstract,$(lane_view_stage),generate_abstract,@TYPICAL_LIB_FILES flow/scripts/clock_insertion.tcl flow/scripts/lib_input_limit.py,$(LANE_LEF)))
# $(call lane_insertion,CORNER): the mean clock arrival at the lane's registers, for the top's tree
lane_insertion = $(if $(lane_view_source),echo "$(1) view" > $(BUILD)/isc_lane/abstract/isc_lane_insertion_$(1).txt,\
  $(call lane_run,clock_insertion.tcl,insertion_$(1)) CORNERS=$(1) INSERTION_DB=$(lane_results)/6_final.odb \
  INSERTION_SDC=$(PROJECT_ROOT)/constraints/isc_lane/func.sdc INSERTION_SPEF=$(lane_results)/6_final.spef \
  INSERTION_FILE=$(BUILD)/isc_lane/abstract/isc_lane_insertion_$(1).txt)
$(lane_stamps)/abstract.done: $(lane_stamps)/abstract.hash
	mkdir -p $(dir $(LANE_LEF))
	rm -f $(LANE_GDS)
	$(call orfs,isc_lane) $(lane_view_source) CORNERS=slow do-generate_abstract
	$(PYTHON) flow/scripts/lib_input_limit.py $(lane_results)/isc_lane_slow.lib $(LANE_LIB_SLOW)
	$(call lane_insertion,slow)
	$(call orfs,isc_lane) $(lane_view_source) CORNERS=fast do-generate_abstract
	$(PYTHON) flow/scripts/lib_input_limit.py $(lane_results)/isc_lane_fast.lib $(LANE_LIB_FAST)
	$(call lane_insertion,fast)
	$(call orfs,isc_lane) $(lane_view_source) CORNERS=typical do-generate_abstract
	$(PYTHON) flow/scripts/lib_input_limit.py $(lane_results)/isc_lane_typical.lib $(LANE_LIB_TYPICAL)
	cp $(lane_results)/isc_lane.lef $(LANE_LEF)
	$(if $(lane_view_source),,cp $(lane_results)/6_final.gds $(LANE_GDS))
	touch $@

# Lane floorplan and scan targets
lane-check: $(lane_stamps)/place.done
	CHECK_DB=$(lane_results)/3_place.odb CHECK_CONFIG=flow/isc_lane/config.mk \
	  $(OPENROAD) -exit -no_init -no_splash scripts/check_lane_floorplan.tcl

# Picture of the placed lane
lane-picture: $(lane_stamps)/place.done
	$(call orfs,isc_lane) 3_place.odb.def
	klayout -zz -r flow/isc_lane/picture.py -rd design=$(lane_results)/3_place.odb.def \
	  -rd lefs="$(lane_lefs)" -rd png=runs/isc_lane_place.png

# Continuous integration: the lane through global placement
ci-lane: $(lane_stamps)/global_place.done
	for mode in func shift; do \
	  $(call lane_run,check_placed.tcl,ci_$$mode) CORNERS=slow CHECK_DB=$(lane_results)/3_3_place_gp.odb \
	    CHECK_SDC=$(PROJECT_ROOT)/constraints/isc_lane/$$mode.sdc; \
	done
	CHECK_DB=$(lane_results)/3_3_place_gp.odb CHECK_CONFIG=flow/isc_lane/config.mk \
	  $(OPENROAD) -exit -no_init -no_splash scripts/check_lane_floorplan.tcl

include flow/isc_top/rules.mk

# Test suite that continuous integration runs
.PHONY: test
test:
	scripts/ci_test.sh

# Sign-off of both levels from a clean checkout: each level to GDS, the sign-off tool on each, and
# the own checks (scripts/signoff_all.sh). The stages are saved, so a run that a session cuts short
# goes on from them when it is started again. The release bars follow on the same build (make
# release).
.PHONY: signoff
# The hand-off views are built even when a check fails, once the top is finished, and the target
# then fails with the checks' status. A top that did not finish is not built again for them.
signoff:
	status=0; scripts/signoff_all.sh || status=$$?; \
	  if [ -e $(top_stamps)/final.done ]; then $(MAKE) --no-print-directory handoff LANE_READY=1 || status=1; fi; \
	  exit $$status

# Release bars on the build that make signoff left
.PHONY: release
release:
	scripts/release_bars.sh

include flow/handoff.mk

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

.PHONY: lane-synth lane-floorplan lane-global-place lane-place lane-abstract lane-check lane-picture ci-lane

lane-synth: $(lane_stamps)/synth.done
lane-floorplan: $(lane_stamps)/floorplan.done
lane-global-place: $(lane_stamps)/global_place.done
lane-place: $(lane_stamps)/place_report.done
lane-abstract: $(lane_stamps)/abstract.done

# Lane synthesis
$(eval $(call stage,isc_lane,synth,,synth,@VERILOG_FILES @SDC_FILE,$(lane_results)/1_synth.odb,$(SYNTH_DONT_USE)))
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
$(eval $(call stage,isc_lane,global_place,floorplan,place,@POST_GLOBAL_PLACE_TCL,$(lane_results)/3_3_place_gp.odb))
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

# Lane abstract
# Each Liberty view is written in a session of its own corner, from the flow constraints,
# which set no driving cell: with both corners loaded the fast view gets the slow
# clock-to-output, and a driving cell is counted into every arc.
$(eval $(call stage,isc_lane,abstract,place,generate_abstract,@TYPICAL_LIB_FILES,$(LANE_LEF)))
$(lane_stamps)/abstract.done: $(lane_stamps)/abstract.hash
	mkdir -p $(dir $(LANE_LEF))
	$(call orfs,isc_lane) ABSTRACT_SOURCE=3_place CORNERS=slow do-generate_abstract
	cp $(lane_results)/isc_lane_slow.lib $(LANE_LIB_SLOW)
	$(call orfs,isc_lane) ABSTRACT_SOURCE=3_place CORNERS=fast do-generate_abstract
	cp $(lane_results)/isc_lane_fast.lib $(LANE_LIB_FAST)
	$(call orfs,isc_lane) ABSTRACT_SOURCE=3_place CORNERS=typical do-generate_abstract
	cp $(lane_results)/isc_lane_typical.lib $(LANE_LIB_TYPICAL)
	cp $(lane_results)/isc_lane.lef $(LANE_LEF)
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

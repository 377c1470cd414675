# isc_top build rules

top_results := $(call results,isc_top)
top_reports := $(call reports,isc_top)
top_stamps := $(call stamps,isc_top)
# With LANE_READY=1 the top's targets take the lane's views as they are, so that two of them can
# run side by side once the lane is built.
lane_abstract := $(if $(LANE_READY),,$(call stamps,isc_lane)/abstract.done)

# The top's runs are pinned to four threads of their own, but for detailed routing, which runs
# alone on twelve.
TOP_NUM_CORES := 4
TOP_ROUTE_CORES := 12
top_orfs = $(call orfs,isc_top) NUM_CORES=$(TOP_NUM_CORES)
top_run = $(top_orfs) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/$(1) RUN_LOG_NAME_STEM=$(2)
top_check = CHECK_DB=$(1) CHECK_CONFIG=flow/isc_top/config.mk \
  $(OPENROAD) -exit -no_init -no_splash scripts/check_top_floorplan.tcl

.PHONY: top-synth top-floorplan top-global-place top-place top-cts top-grt top-route top-eco top-capture top-final top-check \
  top-early top-picture ci-top

top-synth: $(top_stamps)/synth.done
top-floorplan: $(top_stamps)/floorplan.done
top-global-place: $(top_stamps)/global_place.done
top-place: $(top_stamps)/place.done
top-cts: $(top_stamps)/cts.done
top-grt: $(top_stamps)/global_route.done
top-route: $(top_stamps)/detail_route.done
top-eco: $(top_stamps)/eco.done
top-capture: $(top_stamps)/capture.done
top-final: $(top_stamps)/final.done

# $(call top_report,DATABASE,TAG,CORNER,PARASITICS): worst paths in the functional mode after the trees
top_report = $(call top_run,report_timing.tcl,$(2)_$(3)) CORNERS=$(3) REPORT_DB=$(top_results)/$(1) \
  REPORT_TREE=1 REPORT_PARASITICS=$(4) REPORT_SDC=$(PROJECT_ROOT)/constraints/isc_top/func.sdc \
  REPORT_FILE=$(top_reports)/$(2)_timing_func_$(3).txt

# Top synthesis, with the lanes as black boxes from their Liberty view
$(eval $(call stage,isc_top,synth,,synth,@VERILOG_FILES @SDC_FILE constraints/isc_top/func.sdc @ADDITIONAL_LIBS,$(top_results)/1_synth.odb))
$(top_stamps)/synth.hash: $(lane_abstract)
$(top_stamps)/synth.done: $(top_stamps)/synth.hash
	rm -f $(top_results)/clock_period.txt
	$(top_orfs) do-yosys-canonicalize do-yosys do-1_synth
	REPORT_DB=$(top_results)/1_synth.odb $(OPENROAD) -exit -no_init -no_splash \
	  flow/scripts/report_cells.tcl | tee $(top_reports)/synth_cells.txt
	touch $@

# Top floorplan: scan swap, outline, pins, lanes, keep-out, taps, grid and bumps
$(eval $(call stage,isc_top,floorplan,synth,floorplan,@PRE_FLOORPLAN_TCL @FOOTPRINT_TCL \
  @POST_FLOORPLAN_TCL @MACRO_PLACEMENT_TCL @PDN_TCL @POST_PDN_TCL @ADDITIONAL_LEFS @FAST_LIB_FILES \
  flow/isc_top/geometry.tcl flow/scripts/scan_swap.tcl,$(top_results)/2_floorplan.odb))
$(top_stamps)/floorplan.done: $(top_stamps)/floorplan.hash
	$(top_orfs) do-floorplan
	touch $@

# Top global placement, timing driven within the unit fences, then the scan chains
$(eval $(call stage,isc_top,global_place,floorplan,place,@PRE_GLOBAL_PLACE_SKIP_IO_TCL \
  @POST_GLOBAL_PLACE_TCL flow/isc_top/geometry.tcl flow/isc_top/scan_stitch.tcl \
  flow/scripts/scan_enable_tree.tcl,$(top_results)/3_3_place_gp.odb))
$(top_stamps)/global_place.done: $(top_stamps)/global_place.hash
	$(top_orfs) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

# Top repair and detailed placement
$(eval $(call stage,isc_top,place,global_place,place,@POST_RESIZE_TCL,$(top_results)/3_place.odb))
$(top_stamps)/place.done: $(top_stamps)/place.hash
	$(top_orfs) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	REPORT_DB=$(top_results)/3_place.odb $(OPENROAD) -exit -no_init -no_splash \
	  flow/scripts/report_cells.tcl | tee $(top_reports)/place_cells.txt
	$(call top_run,report_timing.tcl,3_timing) CORNERS=slow REPORT_DB=$(top_results)/3_place.odb \
	  REPORT_SDC=$(PROJECT_ROOT)/constraints/isc_top/func.sdc REPORT_FILE=$(top_reports)/place_timing_func_slow.txt
	PICTURE_DB=$(top_results)/3_place.odb PICTURE_SVG=$(top_reports)/isc_top_place.svg \
	  $(OPENROAD) -exit -no_init -no_splash flow/isc_top/picture.tcl
	convert $(top_reports)/isc_top_place.svg +dither -colors 24 PNG8:$(top_reports)/isc_top_place.png
	touch $@

# Top clock trees, then timing repair on the constraints read again after them
$(eval $(call stage,isc_top,cts,place,cts,@PRE_CTS_TCL @POST_CTS_TCL @ISC_FLOW_SDC flow/isc_top/balance_trees.tcl \
  flow/isc_top/displacement.tcl flow/scripts/pre_cts.tcl flow/isc_top/clock_chain.tcl @LANE_INSERTION_SLOW @LANE_INSERTION_FAST,$(top_results)/4_cts.odb))
$(top_stamps)/cts.done: $(top_stamps)/cts.hash
	$(top_orfs) do-cts
	$(call top_report,4_cts.odb,cts,slow,placement)
	$(call top_report,4_cts.odb,cts,fast,placement)
	touch $@

# Top global routing, with repair on its parasitics
$(eval $(call stage,isc_top,global_route,cts,grt,@PRE_GLOBAL_ROUTE_TCL @FASTROUTE_TCL,$(top_results)/5_1_grt.odb))
$(top_stamps)/global_route.done: $(top_stamps)/global_route.hash
	$(top_orfs) do-5_1_grt
	$(call top_report,5_1_grt.odb,grt,slow,global_routing)
	$(call top_report,5_1_grt.odb,grt,fast,global_routing)
	touch $@

# Top detailed routing, antenna repair and filler cells
# Detailed routing runs alone, so it gets twelve threads.
$(eval $(call stage,isc_top,detail_route,global_route,route,,$(top_results)/5_route.odb))
$(top_stamps)/detail_route.done: $(top_stamps)/detail_route.hash
	$(call orfs,isc_top) NUM_CORES=$(TOP_ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# Top slew, setup and hold repair on the routed database, on extracted parasitics
# Its detailed routing runs alone too, and gets the same twelve threads (run 16's hold ECO took over 20
# minutes a pass at four). The ECO routes every net again (see eco_setup.tcl), about 40 minutes,
# so it runs once; eco_hold.tcl takes ECO_DB_IN, ECO_SPEF and ECO_DB_OUT for a second round.
# Threshold-voltage swaps on the rerouted database's own extraction follow (eco_vt.tcl). Both
# sessions read 5_route.sdc, which fresh_sdc.tcl first writes again against the database's own
# mean clock arrival. A second round (eco_round2.tcl, eco_touchup.tcl) then buffers clock pins
# over the slew bound and mends the last hold misses, routing every net again, and a last
# threshold-voltage round on that database's own extraction (eco_round3.tcl) mends what the
# reroute moved; registers may go slower in it.
$(eval $(call stage,isc_top,eco,detail_route,route,flow/scripts/eco_hold.tcl flow/scripts/eco_view.tcl flow/scripts/eco_vt.tcl flow/scripts/extract_spef.tcl flow/scripts/via_resistance.tcl @PRE_ECO_TCL \
  flow/isc_top/eco_clock_trim.tcl flow/isc_top/eco_round2.tcl flow/isc_top/eco_round3.tcl flow/isc_top/eco_touchup.tcl flow/scripts/spef_drop_nets.py flow/isc_top/fresh_sdc.tcl flow/isc_top/clock_chain.tcl flow/scripts/port_register_skew.tcl @LANE_INSERTION_SLOW @LANE_INSERTION_FAST,$(top_results)/5_route.odb))
$(top_stamps)/eco.done: $(top_stamps)/eco.hash
	$(call top_run,extract_spef.tcl,5_4_extract) EXTRACT_DB=5_3_fillcell.odb EXTRACT_SPEF=5_route_extracted.spef
	$(call top_run,../isc_top/fresh_sdc.tcl,5_4_sdc) FRESH_DB=5_3_fillcell.odb \
	  FRESH_SPEF=5_route_extracted.spef FRESH_SDC_OUT=5_route.sdc
	$(call top_run,eco_hold.tcl,5_4_eco) NUM_CORES=$(TOP_ROUTE_CORES)
	$(call top_run,extract_spef.tcl,5_5_extract) EXTRACT_DB=5_route.odb EXTRACT_SPEF=5_4_eco.spef
	$(call top_run,../isc_top/fresh_sdc.tcl,5_5_sdc) FRESH_DB=5_route.odb FRESH_SPEF=5_4_eco.spef \
	  FRESH_SDC_OUT=5_route.sdc
	$(call top_run,eco_vt.tcl,5_5_vt) ECO_VT_DB=5_route.odb ECO_VT_SPEF=5_4_eco.spef ECO_VT_DB_OUT=5_route.odb
	$(call top_run,eco_hold.tcl,5_6_eco2) NUM_CORES=$(TOP_ROUTE_CORES) ECO_DB_IN=5_route.odb ECO_SPEF=5_4_eco.spef \
	  ECO_DB_OUT=5_route.odb PRE_ECO_TCL=$(PROJECT_ROOT)/flow/isc_top/eco_round2.tcl
	$(call top_run,extract_spef.tcl,5_8_extract) EXTRACT_DB=5_route.odb EXTRACT_SPEF=5_8_eco2.spef
	$(call top_run,../isc_top/fresh_sdc.tcl,5_8_sdc) FRESH_DB=5_route.odb FRESH_SPEF=5_8_eco2.spef \
	  FRESH_SDC_OUT=5_route.sdc
	$(call top_run,eco_vt.tcl,5_9_vt) ECO_VT_DB=5_route.odb ECO_VT_SPEF=5_8_eco2.spef ECO_VT_DB_OUT=5_route.odb \
	  PRE_ECO_TCL=$(PROJECT_ROOT)/flow/isc_top/eco_round3.tcl
	touch $@

# Top capture-side swaps for the last hold misses, on the routed database and the extraction of
# the ECO's second round (flow/scripts/eco_capture.tcl). The swaps keep each footprint, so the
# wires stay as routed. It is a stage of its own, after the ECO's three rounds, so that a change
# to it does not route every net again.
$(eval $(call stage,isc_top,capture,eco,route,flow/scripts/eco_capture.tcl flow/scripts/eco_view.tcl,$(top_results)/5_route.odb))
$(top_stamps)/capture.done: $(top_stamps)/capture.hash
	$(call top_run,eco_capture.tcl,5_10_capture) ECO_CAPTURE_DB=5_route.odb ECO_CAPTURE_SPEF=5_8_eco2.spef
	touch $@

# Top finish: final database, netlist and GDS with the lanes merged in
$(eval $(call stage,isc_top,final,capture,final,@ADDITIONAL_GDS @PRE_FINAL_REPORT_TCL flow/scripts/via_resistance.tcl,$(top_results)/6_final.gds))
$(top_stamps)/final.done: $(top_stamps)/final.hash
	$(top_orfs) do-finish
	$(top_orfs) do-gds
	$(call top_report,6_final.odb,final,slow,spef) REPORT_SPEF=$(top_results)/6_final.spef
	$(call top_report,6_final.odb,final,fast,spef) REPORT_SPEF=$(top_results)/6_final.spef
	touch $@

# Draw the final top with its lanes marked (runs/isc_top_final.png, the README picture)
top-picture: $(top_stamps)/final.done
	PICTURE_DB=$(top_results)/6_final.odb PICTURE_SVG=$(top_reports)/isc_top_final.svg \
	  $(OPENROAD) -exit -no_init -no_splash flow/isc_top/picture.tcl
	convert $(top_reports)/isc_top_final.svg +dither -colors 24 PNG8:runs/isc_top_final.png

# Top floorplan targets on the placed design
top-check: $(top_stamps)/place.done
	$(call top_check,$(top_results)/3_place.odb)

# Top constraints and taps before routing
top-early: $(top_stamps)/place.done
	signoff run signoff/isc_top.toml --early $(top_results)/3_place.odb

# Continuous integration: the top through global placement
ci-top: $(top_stamps)/global_place.done
	for mode in func shift; do \
	  $(call top_run,check_placed.tcl,ci_$$mode) CORNERS=slow CHECK_DB=$(top_results)/3_3_place_gp.odb \
	    CHECK_SDC=$(PROJECT_ROOT)/constraints/isc_top/$$mode.sdc; \
	done
	$(call top_check,$(top_results)/3_3_place_gp.odb)
	signoff run signoff/isc_top.toml --early $(top_results)/3_3_place_gp.odb

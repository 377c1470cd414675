# isc_top build rules

# Release 1.1 is an ECO on release 1.0's final top, which flow/release.mk rebuilds from release
# 1.0's commit (build/release-1.0). This work folder holds the 1.1 synthesis, the ECO and the
# finish, under the names that sign-off and the own checks read.
top_results := $(call results,isc_top)
top_reports := $(call reports,isc_top)
top_logs := $(call logs,isc_top)
top_stamps := $(call stamps,isc_top)

# The top's runs are pinned to four threads of their own, but for detailed routing.
TOP_NUM_CORES := 4
top_orfs = $(call orfs,isc_top) NUM_CORES=$(TOP_NUM_CORES)
top_run = $(top_orfs) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/$(1) RUN_LOG_NAME_STEM=$(2)
top_check = CHECK_DB=$(1) CHECK_CONFIG=flow/isc_top/config.mk \
  $(OPENROAD) -exit -no_init -no_splash scripts/check_top_floorplan.tcl

.PHONY: top-synth top-eco top-final top-picture ci-top

top-synth: $(top_stamps)/synth.done
top-eco: $(top_stamps)/eco.done
top-final: $(top_stamps)/final.done

# $(call top_report,DATABASE,TAG,CORNER,PARASITICS): worst paths in the functional mode after the trees
top_report = $(call top_run,report_timing.tcl,$(2)_$(3)) CORNERS=$(3) REPORT_DB=$(top_results)/$(1) \
  REPORT_TREE=1 REPORT_PARASITICS=$(4) REPORT_SDC=$(PROJECT_ROOT)/constraints/isc_top/func.sdc \
  REPORT_FILE=$(top_reports)/$(2)_timing_func_$(3).txt

# 1.1 synthesis
# The 1.1 RTL synthesized alone, with the lanes as black boxes from their Liberty view, is the
# netlist that sign-off proves the ECO's netlist against, and names the new registers.
eco_verilog := $(patsubst $(PROJECT_ROOT)/%,$(eco_tree)/src/%,$(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv)) \
  $(PROJECT_ROOT)/rtl/common/reset_tree.sv $(PROJECT_ROOT)/rtl/common/clock_gate.sv)
$(eval $(call stage,isc_top,synth,,synth,@VERILOG_FILES @SDC_FILE constraints/isc_top/func.sdc @ADDITIONAL_LIBS,$(top_results)/1_2_yosys.v,VERILOG_FILES='$(eco_verilog)'))
$(top_stamps)/synth.hash: $(lane_abstract) $(eco_tree)/source.done
$(top_stamps)/synth.done: $(top_stamps)/synth.hash
	rm -f $(top_results)/clock_period.txt
	$(top_orfs) VERILOG_FILES='$(eco_verilog)' do-yosys-canonicalize do-yosys
	touch $@

# Class enable ECO on the start database
# The edits and their placement run in one session, which writes the placed database. The touched
# nets are then routed with every other wire held (flow/isc_top/held_route.tcl), and a
# threshold-voltage round follows on the routed database's own extraction. The start's stamp hash
# stands for its database.
eco_edit = $(call top_run,../isc_top/eco_class_enable.tcl,5_4_eco) NUM_CORES=$(NUM_CORES) \
  ECO_SYNTH=$(top_results)/1_2_yosys.v ECO_DB_OUT=5_route.odb ECO_NETS_OUT=$(top_reports)/eco_nets.txt
# Release 1.0's second and third rounds: slew and hold repair with a reroute of every net, then
# threshold-voltage swaps, each on the database's own extraction and constraints
eco_last_rounds = $(call top_run,extract_spef.tcl,5_5_extract) EXTRACT_DB=5_route.odb EXTRACT_SPEF=5_4_eco.spef && \
  $(call top_run,../isc_top/fresh_sdc.tcl,5_5_sdc) FRESH_DB=5_route.odb FRESH_SPEF=5_4_eco.spef \
    FRESH_SDC_OUT=5_route.sdc && \
  $(call top_run,eco_hold.tcl,5_6_eco2) NUM_CORES=$(NUM_CORES) ECO_DB_IN=5_route.odb ECO_SPEF=5_4_eco.spef \
    ECO_DB_OUT=5_route.odb PRE_ECO_TCL=$(PROJECT_ROOT)/flow/isc_top/eco_round2.tcl && \
  $(eco_vt_round)
# Threshold-voltage round on the routed ECO's own extraction and constraints: swaps of flavour
# need no routing, and mend what the route cost the paths beside the new cells
eco_vt_round = $(call top_run,extract_spef.tcl,5_8_extract) EXTRACT_DB=5_route.odb EXTRACT_SPEF=5_8_eco2.spef && \
  $(call top_run,../isc_top/fresh_sdc.tcl,5_8_sdc) FRESH_DB=5_route.odb FRESH_SPEF=5_8_eco2.spef \
    FRESH_SDC_OUT=5_route.sdc && \
  $(call top_run,eco_vt.tcl,5_9_vt) ECO_VT_DB=5_route.odb ECO_VT_SPEF=5_8_eco2.spef ECO_VT_DB_OUT=5_route.odb \
    PRE_ECO_TCL=$(PROJECT_ROOT)/flow/isc_top/eco_round3.tcl
$(eval $(call stage,isc_top,eco,synth,route,flow/isc_top/eco_class_enable.tcl flow/isc_top/held_route.tcl \
  flow/isc_top/held_route.py \
  flow/scripts/extract_spef.tcl flow/scripts/eco_hold.tcl flow/scripts/eco_view.tcl flow/scripts/eco_vt.tcl \
  flow/isc_top/fresh_sdc.tcl flow/isc_top/eco_round2.tcl flow/isc_top/eco_round3.tcl flow/isc_top/eco_touchup.tcl \
  $(start_tree)/build/isc_top/stamps/final.hash,$(top_results)/5_route.odb))
$(top_stamps)/eco.hash: start
$(top_stamps)/eco.done: $(top_stamps)/eco.hash
	cp $(start_results)/6_final.odb $(top_results)/5_0_start.odb
	cp $(start_results)/6_final.sdc $(top_results)/5_0_start.sdc
	cp $(start_results)/6_final.spef $(top_results)/5_0_start.spef
	cp $(top_results)/5_0_start.sdc $(top_results)/5_route.sdc
	{ $(eco_edit) ECO_ROUTE=held ECO_CELLS_OUT=$(top_reports)/eco_cells.txt && \
	  $(call top_run,../isc_top/held_route.tcl,5_4_held) HELD_NETS=$(top_reports)/eco_nets.txt \
	    HELD_CELLS=$(top_reports)/eco_cells.txt && $(eco_vt_round); } || \
	  { echo "eco: no incremental route, so every net is routed again and release 1.0's last rounds follow"; \
	    $(eco_edit) ECO_REROUTE=all ECO_ROUTE_ITERATIONS=64 && $(eco_last_rounds); }
	touch $@

# Top finish: final database, netlist and GDS with the lanes merged in
$(eval $(call stage,isc_top,final,eco,final,@ADDITIONAL_GDS @PRE_FINAL_REPORT_TCL flow/scripts/via_resistance.tcl,$(top_results)/6_final.gds))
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

# Continuous integration: release 1.0's top through global placement, in the start's tree
ci-top: start-source $(lane_abstract)
	$(MAKE) --no-print-directory -C $(start_tree) ci-top $(start_lane)

# Draw the ECO's cells on the final top (runs/isc_top_eco_cells.png)
.PHONY: eco-picture
eco-picture: $(top_stamps)/final.done
	PICTURE_DB=$(top_results)/6_final.odb PICTURE_SVG=$(top_reports)/isc_top_eco_cells.svg \
	  $(OPENROAD) -exit -no_init -no_splash flow/isc_top/eco_picture.tcl
	convert $(top_reports)/isc_top_eco_cells.svg +dither -colors 24 PNG8:runs/isc_top_eco_cells.png

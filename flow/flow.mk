flow_default_goal := $(.DEFAULT_GOAL)

flow_build    := build/flow
flow_results  := $(flow_build)/results/ihp-sg13g2/etamine_sld/base
flow_reports  := $(flow_build)/reports/ihp-sg13g2/etamine_sld/base
flow_final    := $(flow_build)/results/ihp-sg13g2/etamine_sld/final
flow_final_reports := $(flow_build)/reports/ihp-sg13g2/etamine_sld/final
flow_verilog  ?= $(sort $(wildcard rtl/*.sv))
flow_threads  := 8
flow_orfs      = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(flow_build) \
                 NUM_CORES=$(flow_threads) VERILOG_FILES="$(strip $(abspath $(flow_verilog)))"

# The flow reads flow.sdc, which sources clock.sdc and ports.sdc. The mode SDCs are
# sign-off's and the views', so a change to them reruns no stage.
flow_sdc_inputs       := constraints/flow.sdc constraints/clock.sdc constraints/ports.sdc
flow_synth_inputs     := flow/config.mk $(flow_sdc_inputs)
flow_floorplan_inputs := flow/config.mk flow/floorplan.py flow/outline.tcl flow/post_floorplan.tcl \
                         flow/macros.tcl flow/rows.tcl flow/pdn.tcl flow/tracks.tcl flow/fastroute.tcl
flow_place_inputs     := flow/config.mk flow/scan_stitch.tcl flow/pins.tcl flow/pin_interface.tcl flow/pin_release.tcl flow/post_place.tcl \
                         flow/pockets.tcl
flow_cts_inputs       := flow/config.mk flow/cts.tcl flow/clock_tree.tcl $(flow_sdc_inputs)
flow_grt_inputs       := flow/config.mk flow/pre_groute.tcl
flow_route_inputs     := flow/config.mk
flow_eco_inputs       := flow/config.mk flow/eco_extract.tcl flow/eco.tcl flow/clock_leaves.tcl flow/sram_pin_report.tcl \
                         flow/pin_return.tcl flow/pockets.tcl flow/route_repeaters.tcl
flow_trim_inputs      := flow/config.mk flow/eco_extract.tcl flow/eco_trim.tcl
flow_final_inputs     := flow/config.mk

# HASH STAMPS
# Each stage runs again when the content of its inputs changes, whatever their dates.
# A stamp is rewritten only when its hash differs, and stages depend on stamps. Settings
# that live in this file, given as a second argument, count as inputs too.
define flow_stamp
	@mkdir -p $(@D)
	@{ echo "$(strip $(flow_verilog))"; $(if $(2),echo "$(strip $(2))";) sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F) changed"; fi
endef

$(flow_build)/synth.hash: flow-always
	$(call flow_stamp,$(flow_verilog) $(flow_synth_inputs))

$(flow_build)/floorplan.hash: $(flow_build)/synth.done flow-always
	$(call flow_stamp,$(flow_results)/1_2_yosys.v $(flow_results)/1_synth.sdc $(flow_floorplan_inputs))

$(flow_build)/place.hash: $(flow_build)/floorplan.done flow-always
	$(call flow_stamp,$(flow_results)/2_floorplan.odb $(flow_results)/2_floorplan.sdc $(flow_place_inputs))

$(flow_build)/cts.hash: $(flow_build)/place.done flow-always
	$(call flow_stamp,$(flow_results)/3_place.odb $(flow_results)/3_place.sdc $(flow_cts_inputs))

$(flow_build)/grt.hash: $(flow_build)/cts.done flow-always
	$(call flow_stamp,$(flow_results)/4_cts.odb $(flow_results)/4_cts.sdc $(flow_grt_inputs))

$(flow_build)/route.hash: $(flow_build)/grt.done flow-always
	$(call flow_stamp,$(flow_results)/5_1_grt.odb $(flow_results)/5_1_grt.sdc $(flow_route_inputs))

$(flow_build)/eco.hash: $(flow_build)/route.done flow-always
	$(call flow_stamp,$(flow_results)/5_route.odb $(flow_results)/5_route.sdc $(flow_eco_inputs),\
	  rounds=$(flow_eco_rounds) $(flow_eco_goals))

# The ECO's database is fixed by the stamp of the ECO's inputs, which stands for it here.
$(flow_build)/trim.hash: $(flow_build)/eco.done flow-always
	$(call flow_stamp,$(flow_build)/eco.hash $(flow_trim_inputs))

$(flow_build)/final.hash: $(flow_build)/trim.done flow-always
	$(call flow_stamp,$(flow_final)/5_route.odb $(flow_final)/5_route.sdc $(flow_final_inputs))

# STAGES
$(flow_build)/synth.done: $(flow_build)/synth.hash
	$(flow_orfs) clean_synth
	$(flow_orfs) synth
	touch $@

$(flow_build)/floorplan.done: $(flow_build)/floorplan.hash
	python3 flow/floorplan.py --netlist $(flow_results)/1_2_yosys.v \
	  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	    $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_*x64_c2_bm_bist.lef) \
	  --output $(flow_build)/floorplan.json
	$(flow_orfs) do-floorplan
	touch $@

$(flow_build)/place.done: $(flow_build)/place.hash
	$(flow_orfs) do-place
	touch $@

# The later stages run on fewer threads, beside other jobs. Private keeps the count
# from reaching the earlier stages through the prerequisites.
$(flow_build)/cts.done: private flow_threads := 6
$(flow_build)/cts.done: $(flow_build)/cts.hash
	rm -f $(flow_results)/4_cts.odb $(flow_results)/4_cts.sdc
	$(flow_orfs) run RUN_SCRIPT=$(CURDIR)/flow/cts.tcl RUN_LOG_NAME_STEM=4_1_cts
	$(flow_orfs) run RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl REPORT_STAGE=4_cts RUN_LOG_NAME_STEM=4_cts_clock
	touch $@

# Global routing repairs antennas, SRAM pins included, whose abstracts give their gate
# areas. After detailed routing one round of antenna repair is allowed, because each
# round reroutes most of the die.
$(flow_build)/grt.done: private flow_threads := 8
$(flow_build)/grt.done: $(flow_build)/grt.hash
	$(flow_orfs) PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/pre_groute.tcl do-5_1_grt
	touch $@

$(flow_build)/route.done: private flow_threads := 8
$(flow_build)/route.done: $(flow_build)/route.hash
	$(flow_orfs) MAX_REPAIR_ANTENNAS_ITER_DRT=1 do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# ECO
# Each round extracts the routed database in a session of its own, repairs it against
# those parasitics and routes again where it changed. A round whose extracted database
# shows no miss against the goals below writes it unchanged and ends the loop, so that the
# database that goes on to the variant final is one judged on its own extracted wires.
# The goals leave 20 ps for the difference between this extraction and sign-off's.
# After the last round the database goes on as it is, and sign-off judges it.
flow_root       := $(flow_build)/results/ihp-sg13g2/etamine_sld
flow_eco_rounds := 6
flow_eco_goals  := ECO_SETUP_GOAL=0.02 ECO_HOLD_GOAL=0.02
flow_eco_rcx    := ECO_RCX_RULES=$(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

$(flow_build)/eco.done: private flow_threads := 8
$(flow_build)/eco.done: $(flow_build)/eco.hash
	rm -rf $(flow_final) $(wildcard $(flow_root)/eco*)
	mkdir -p $(flow_final)
	source=base; \
	for round in $$(seq 1 $(flow_eco_rounds)); do \
	  mkdir -p $(flow_root)/eco$$round; \
	  $(flow_orfs) FLOW_VARIANT=$$source run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl \
	    RUN_LOG_NAME_STEM=5_eco_extract $(flow_eco_rcx) || exit 1; \
	  $(flow_orfs) FLOW_VARIANT=$$source run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_eco \
	    ECO_ROUND=$$round ECO_RESULTS_DIR=$(CURDIR)/$(flow_root)/eco$$round $(flow_eco_goals) || exit 1; \
	  test -s $(flow_root)/eco$$round/5_route.odb || { echo "ECO round $$round wrote no database"; exit 1; }; \
	  source=eco$$round; \
	  if test -f $(flow_root)/eco$$round/clean; then break; fi; \
	done; \
	test -f $(flow_root)/$$source/clean || echo "ECO: the last round's repairs are not judged on extracted wires"; \
	cp $(flow_root)/$$source/5_route.odb $(flow_root)/$$source/5_route.sdc $(flow_final)/
	touch $@

# STRANDED DIODES
# The ECO's last database is extracted once more, and the antenna diodes on nets over the
# slew limit are removed and those nets routed again (flow/eco_trim.tcl). The result
# replaces the ECO's copy in the variant final. It reads the last round's own database,
# so that it can run again without reading its own output.
$(flow_build)/trim.done: private flow_threads := 8
$(flow_build)/trim.done: $(flow_build)/trim.hash
	rm -rf $(flow_root)/trim
	mkdir -p $(flow_root)/trim
	last=$$(ls -d $(flow_root)/eco[0-9]* | sort -V | tail -n 1); last=$${last##*/}; \
	test -s $(flow_root)/$$last/5_route.odb || { echo "ECO trim: no ECO database"; exit 1; }; \
	$(flow_orfs) FLOW_VARIANT=$$last run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl \
	  RUN_LOG_NAME_STEM=5_eco_trim_extract $(flow_eco_rcx) || exit 1; \
	$(flow_orfs) FLOW_VARIANT=$$last run RUN_SCRIPT=$(CURDIR)/flow/eco_trim.tcl \
	  RUN_LOG_NAME_STEM=5_eco_trim ECO_RESULTS_DIR=$(CURDIR)/$(flow_root)/trim || exit 1
	test -s $(flow_root)/trim/5_route.odb || { echo "ECO trim wrote no database"; exit 1; }
	cp $(flow_root)/trim/5_route.odb $(flow_root)/trim/5_route.sdc $(flow_final)/
	touch $@

# Metal fill, the final netlist, extraction and the GDS with the SRAMs' layouts merged.
$(flow_build)/final.done: private flow_threads := 8
$(flow_build)/final.done: $(flow_build)/final.hash
	$(flow_orfs) FLOW_VARIANT=final do-finish
	$(flow_orfs) FLOW_VARIANT=final do-gds
	$(flow_orfs) FLOW_VARIANT=final run RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl REPORT_STAGE=6_final \
	  REPORT_PARASITICS=extracted RUN_LOG_NAME_STEM=6_final_clock
	touch $@

.PHONY: synth floorplan place cts grt route eco final groute slew-report clock-power picture check-place check-floorplan flow-always
synth: $(flow_build)/synth.done
floorplan: $(flow_build)/floorplan.done
place: $(flow_build)/place.done
cts: $(flow_build)/cts.done
grt: $(flow_build)/grt.done
route: $(flow_build)/route.done
eco: $(flow_build)/trim.done
final: $(flow_build)/final.done

# GLOBAL ROUTE TRIAL
# Routes the placed design globally and saves it as 3_groute.odb, with the overflow and
# route-estimated timing in 3_groute.rpt.
groute: $(flow_build)/place.done
	$(flow_orfs) run RUN_SCRIPT=$(CURDIR)/flow/groute.tcl RUN_LOG_NAME_STEM=3_groute
	python3 flow/picture.py --odb $(flow_results)/3_groute.odb --width 1200 \
	  --congestion $(flow_reports)/3_groute_congestion.rpt --output $(flow_build)/congestion.png

# DATA SLEWS
# Slews of every data pin at the slow corner, with the nets over the design limit traced to
# the register that sources them, in <stage>_slews.rpt. Global routes are used where the
# database has them and placement parasitics elsewhere.
slew_stage     ?= place
slew_database   = $(slew_database_$(slew_stage))
slew_database_place := 3_place
slew_database_cts   := 4_cts
slew_database_grt   := 5_1_grt
slew-report: $(flow_build)/$(slew_stage).done
	$(flow_orfs) run RUN_SCRIPT=$(CURDIR)/flow/slew_report.tcl REPORT_STAGE=$(slew_database) \
	  RUN_LOG_NAME_STEM=$(slew_database)_slews

# CLOCK POWER ESTIMATE
# The activity comes from a sign-off run, for example
# build/signoff/etamine_sld/activity/activity.tcl.
power_stage    ?= cts
power_database ?= $(flow_results)/4_cts.odb
clock-power: $(flow_build)/$(power_stage).done
	test -n "$(POWER_ACTIVITY)" || { echo "POWER_ACTIVITY names no activity file"; exit 1; }
	POWER_DB=$(power_database) POWER_ACTIVITY=$(POWER_ACTIVITY) \
	  openroad -no_init -no_splash -threads 4 -exit flow/clock_power.tcl

# PICTURES
picture: $(flow_build)/place.done
	python3 flow/picture.py --odb $(flow_results)/3_place.odb --width 1200 --output $(flow_build)/placement.png

# CHECKS
# Each SDC is read into a session of its own, with warnings fatal.
check-place: $(flow_build)/place.done
	for sdc in constraints/flow.sdc constraints/func.sdc constraints/shift.sdc constraints/capture.sdc; do \
	  $(flow_orfs) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl CHECK_SDC=$(CURDIR)/$$sdc \
	    RUN_LOG_NAME_STEM=check_place_$$(basename $$sdc .sdc) || exit 1; \
	done

# The check must also reject a configuration that routes signals above Metal5, and the
# floorplan database, where no SRAM pin has its leaf buffer or register yet.
floorplan_stage    ?= place
floorplan_database ?= $(flow_results)/3_place.odb
check-floorplan: $(flow_build)/$(floorplan_stage).done
	python3 scripts/check_floorplan.py --config flow/config.mk \
	  --synth $(flow_results)/1_synth.odb --placed $(floorplan_database)
	if python3 scripts/check_floorplan.py --config tests/cases/floorplan/wrong_layer.mk \
	  --synth $(flow_results)/1_synth.odb --placed $(flow_results)/3_place.odb > $(flow_build)/check_floorplan_bad.log; then \
	  echo "check_floorplan.py accepted tests/cases/floorplan/wrong_layer.mk"; exit 1; \
	fi
	if python3 scripts/check_floorplan.py --config flow/config.mk --sram-only \
	  --synth $(flow_results)/1_synth.odb --placed $(flow_results)/2_floorplan.odb > $(flow_build)/check_floorplan_sram_bad.log; then \
	  echo "check_floorplan.py accepted the SRAM pins of 2_floorplan.odb"; exit 1; \
	fi

flow-always:

.DEFAULT_GOAL := $(flow_default_goal)

# HAND-OFF VIEWS
# views_ready is the stamp that the final database and GDS are complete. A copy of them
# elsewhere can stand in, with views_ready, views_odb and views_gds pointing at it.
views_dir     := build/views
views_ready   := $(flow_build)/final.done
views_odb     := $(flow_final)/6_final.odb
views_gds     := $(flow_final)/6_final.gds
views_design  := etamine_sld
views_modes   := func shift capture
views_corners := slow typ fast
views_base    := $(views_dir)/$(views_design)
views_layout  := $(addprefix $(views_base),.lef .v .spef .outline)
views_spef_slow := $(views_base)_slow.spef
views_spef_typ  := $(views_base).spef
views_spef_fast := $(views_base)_fast.spef
views_sdc     := $(foreach mode,$(views_modes),$(views_base)_$(mode).sdc)
views_models  := $(foreach corner,$(views_corners),$(views_base)_$(corner).lib)
views_cases   := tests/cases/views
views_openroad = VIEW_DIR=$(views_dir) VIEW_DB=$(views_odb) \
                 openroad -no_init -no_splash -threads 2 -exit flow/views.tcl
views_run      = $(PYTHON) scripts/views_run.py

.PHONY: views views-check views-commit

views: views-check

# VIEWS
$(views_base).gds: $(views_ready)
	mkdir -p $(@D)
	cp $(views_gds) $@

$(views_layout) &: $(views_ready) flow/views.tcl
	mkdir -p $(views_dir)/logs
	rm -f $(views_layout)
	VIEW_STEP=layout $(views_openroad) 2>&1 | tee $(views_dir)/logs/layout.log
	for view in $(views_layout); do test -s $$view || { echo "$$view was not written"; exit 1; }; done

$(views_base)_%.sdc: $(views_base).spef $(views_ready) flow/views.tcl constraints/%.sdc \
                     constraints/clock.sdc constraints/ports.sdc
	rm -f $@
	VIEW_STEP=constraints VIEW_MODE=$* $(views_openroad) 2>&1 | tee $(views_dir)/logs/$*.log
	test -s $@

# SCALED PARASITICS
# Sign-off's slow and fast SPEF files are its typical one with C_UNIT set to 1.12 and
# 0.88 PF. This scales ground and coupling capacitance alike and leaves resistance as
# extracted. The slow and fast models read copies made the same way. A header in any
# other unit would be scaled wrongly, so it stops the build.
views_cap_scale_slow := 1.12
views_cap_scale_fast := 0.88

$(views_spef_slow) $(views_spef_fast): $(views_base)_%.spef: $(views_spef_typ) flow/views.mk
	grep -qx '\*C_UNIT 1 PF' $< || { echo "$< does not give capacitance in 1 PF"; exit 1; }
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT $(views_cap_scale_$*) PF/' $< > $@.part
	mv $@.part $@

# TIMING MODELS
# Each model reads the SPEF of its corner.
.SECONDEXPANSION:
$(views_base)_%.lib: $$(views_spef_$$*) $(views_ready) flow/views.tcl constraints/func.sdc \
                     constraints/clock.sdc constraints/ports.sdc
	rm -f $@
	VIEW_STEP=$* VIEW_SPEF=$< $(views_openroad) 2>&1 | tee $(views_dir)/logs/$*.log
	test -s $@

# READ-BACK
# Each view is read by the tool that the chip's flow reads it with. A check that prints
# a warning, times out or stops before its last line fails. Each case under
# tests/cases/views carries one fault, and its check must reject it with that message.
views_check_gds    = $(PYTHON_EXE) scripts/views_check_gds.py
views_check_lef    = openroad -no_init -no_splash -threads 2 -exit flow/views_check_lef.tcl
views_check_pins   = $(PYTHON) scripts/views_check_pins.py
views_check_lib    = sta -no_init -no_splash -exit flow/views_check_lib.tcl
views_check_sdc    = $(PYTHON) scripts/views_check_sdc.py
views_check_timing = sta -no_init -no_splash -threads 2 -exit flow/views_check_timing.tcl
views_case_outline = 600.000 400.000 370.000 170.000
views_log          = $(views_dir)/logs

views-check: $(views_base).gds $(views_layout) $(views_sdc) $(views_models)
	mkdir -p $(views_log)
	$(views_run) --log $(views_log)/check_gds.log -- \
	  $(views_check_gds) $(views_base).gds $$(cat $(views_base).outline)
	$(views_run) --log $(views_log)/check_lef.log -- \
	  env CHECK_LEF=$(views_base).lef CHECK_OUTLINE="$$(cat $(views_base).outline)" $(views_check_lef)
	$(views_run) --log $(views_log)/check_pins.log -- $(views_check_pins) $(views_base).v $(views_base).lef
	for corner in $(views_corners); do \
	  $(views_run) --log $(views_log)/check_$${corner}_lib.log -- \
	    env CHECK_LIB=$(views_base)_$$corner.lib CHECK_NETLIST=$(views_base).v CHECK_CORNER=$$corner \
	    $(views_check_lib) || exit 1; \
	done
	for mode in $(views_modes); do \
	  $(views_run) --log $(views_log)/check_$${mode}_sdc.log -- $(views_check_sdc) $(views_base)_$$mode.sdc || exit 1; \
	  $(views_run) --log $(views_log)/check_$${mode}_timing.log --timeout 1200 -- \
	    env CHECK_SDC=$(views_base)_$$mode.sdc CHECK_NETLIST=$(views_base).v CHECK_SPEF=$(views_spef_typ) \
	    $(views_check_timing) || exit 1; \
	done

	$(views_run) --log $(views_log)/case_good_layout.log -- \
	  $(views_check_gds) $(views_cases)/good_layout.txt $(views_case_outline)
	$(views_run) --log $(views_log)/case_keepout_layout.log --rejects "shapes on 67/0 in the keep-out" -- \
	  $(views_check_gds) $(views_cases)/keepout_layout.txt $(views_case_outline)
	$(views_run) --log $(views_log)/case_unmerged_layout.log --rejects "256x64_c2_bm_bist is empty" -- \
	  $(views_check_gds) $(views_cases)/unmerged_layout.txt $(views_case_outline)

	$(views_run) --log $(views_log)/case_good_lef.log -- \
	  env CHECK_LEF=$(views_cases)/good.lef CHECK_OUTLINE="$(views_case_outline)" $(views_check_lef)
	$(views_run) --log $(views_log)/case_topmetal2_pin.log --rejects "scan_out on TopMetal2" -- \
	  env CHECK_LEF=$(views_cases)/topmetal2_pin.lef CHECK_OUTLINE="$(views_case_outline)" $(views_check_lef)
	$(views_run) --log $(views_log)/case_keepout_obs.log --rejects "OBS on Metal4 in the keep-out" -- \
	  env CHECK_LEF=$(views_cases)/keepout_obs.lef CHECK_OUTLINE="$(views_case_outline)" $(views_check_lef)
	$(views_run) --log $(views_log)/case_keepout_supply.log --rejects "VDD on TopMetal1 in the keep-out" -- \
	  env CHECK_LEF=$(views_cases)/keepout_supply.lef CHECK_OUTLINE="$(views_case_outline)" $(views_check_lef)
	$(views_run) --log $(views_log)/case_wrong_size.log --rejects "size 600.000 x 400.000 um, not" -- \
	  env CHECK_LEF=$(views_cases)/good.lef CHECK_OUTLINE="600.000 420.000 370.000 190.000" $(views_check_lef)

	$(views_run) --log $(views_log)/case_good_pins.log -- \
	  $(views_check_pins) $(views_cases)/small.v $(views_cases)/good.lef
	$(views_run) --log $(views_log)/case_pin_direction.log --rejects "scan_out is output in the netlist and INPUT" -- \
	  $(views_check_pins) $(views_cases)/small.v $(views_cases)/pin_direction.lef

	$(views_run) --log $(views_log)/case_good_lib.log -- \
	  env CHECK_LIB=$(views_cases)/good.lib CHECK_NETLIST=$(views_cases)/small.v CHECK_CORNER=typ $(views_check_lib)
	$(views_run) --log $(views_log)/case_missing_port.log --rejects "port data_in[1] is not in" -- \
	  env CHECK_LIB=$(views_cases)/missing_port.lib CHECK_NETLIST=$(views_cases)/small.v CHECK_CORNER=typ \
	  $(views_check_lib)

	$(views_run) --log $(views_log)/case_sourced_sdc.log --rejects "line 4: source" -- \
	  $(views_check_sdc) $(views_cases)/sourced.sdc
	$(views_run) --log $(views_log)/case_variable_sdc.log --rejects "line 6: \$$ outside braces" -- \
	  $(views_check_sdc) $(views_cases)/variable.sdc
	$(views_run) --log $(views_log)/case_good_timing.log -- \
	  env CHECK_SDC=$(views_cases)/small.sdc CHECK_NETLIST=$(views_cases)/small_timing.v \
	  CHECK_SPEF=$(views_cases)/small.spef $(views_check_timing)
	$(views_run) --log $(views_log)/case_unannotated.log --rejects "without parasitics: capture_reg/Q" -- \
	  env CHECK_SDC=$(views_cases)/small.sdc CHECK_NETLIST=$(views_cases)/small_timing.v \
	  CHECK_SPEF=$(views_cases)/unannotated.spef $(views_check_timing)

# COMMITTED VIEWS
# The abstract and the timing models are kept in views/, and sign-off holds them to the
# ones just built.
views-commit: views-check
	mkdir -p views
	cp $(views_base).lef $(views_models) views/

# HAND-OFF VIEWS
# With views_parasitics=estimated, and views_odb and views_ready pointing at it, the
# views can be written from a database without detailed routes.
views_dir        := build/views
views_ready      := $(flow_build)/final.done
views_odb        := $(flow_final)/6_final.odb
views_parasitics := extracted
views_design     := etamine_sld
views_layout     := $(addprefix $(views_dir)/$(views_design),.lef .v .sdc .spef)
views_models     := $(foreach corner,slow typ fast,$(views_dir)/$(views_design)_$(corner).lib)
views_inputs     := $(views_ready) flow/views.tcl constraints/func.sdc constraints/clock.sdc \
                    constraints/ports.sdc
views_openroad    = VIEW_DIR=$(views_dir) VIEW_DB=$(views_odb) VIEW_PARASITICS=$(views_parasitics) \
                    openroad -no_init -no_splash -threads 2 -exit flow/views.tcl

.PHONY: views
views: $(views_layout) $(views_models)

$(views_layout) &: $(views_inputs)
	mkdir -p $(views_dir)/logs
	rm -f $(views_layout)
	VIEW_STEP=layout $(views_openroad) 2>&1 | tee $(views_dir)/logs/layout.log
	for view in $(views_layout); do test -s $$view || { echo "$$view was not written"; exit 1; }; done

$(views_dir)/$(views_design)_%.lib: $(views_dir)/$(views_design).spef $(views_inputs)
	rm -f $@
	VIEW_STEP=$* $(views_openroad) 2>&1 | tee $(views_dir)/logs/$*.log
	test -s $@

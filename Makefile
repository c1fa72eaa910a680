# Etamine-SLD build. Results go to build/, which may be a link to a cache folder.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/etamine_sld.toml
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

.PHONY: all cases check-function check-early check-reset-xprop check-scan signoff

all: place

# TEST VECTORS
cases:
	$(PYTHON) model/gen_cases.py

# FUNCTION
check-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

include flow/flow.mk
include flow/views.mk

# CHECKS ON THE PLACED DESIGN
check-early: $(flow_build)/place.done
	signoff run $(SIGNOFF_CONFIG) --early $(flow_results)/3_place.odb --out build/signoff/early

# FOUR-STATE RESET CHECK
# A netlist in Icarus, with every flop unknown at the start. A run without reset must
# fail, which shows that the check sees unknown outputs. CI checks the synthesized
# netlist and sign-off the final one.
xprop_stage   ?= synth
xprop_netlist ?= $(flow_results)/1_2_yosys.v
xprop_work    ?= build/xprop
check-reset-xprop: $(flow_build)/$(xprop_stage).done
	mkdir -p $(xprop_work)
	iverilog -g2012 -DFUNCTIONAL -o $(xprop_work)/sim -s reset_xprop_tb scripts/reset_xprop_tb.sv \
	  $(xprop_netlist) $(KIT_CELLS)/sg13g2_udp.v $(KIT_CELLS)/sg13g2_stdcell.v \
	  $(SRAM_MODELS)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v 2> $(xprop_work)/compile.log
	vvp -n $(xprop_work)/sim > $(xprop_work)/reset.log
	vvp -n $(xprop_work)/sim +no_reset > $(xprop_work)/no_reset.log
	grep -q "RESET XPROP FAIL" $(xprop_work)/no_reset.log
	grep "RESET XPROP PASS" $(xprop_work)/reset.log

# SCAN SHIFT
# Every chain of a database is shifted in a cycle-based simulation. Both toy netlists
# with a faulty chain must fail. CI checks the placed design and sign-off the final one.
scan_stage    ?= place
scan_database ?= $(flow_results)/3_place.odb
scan_work     ?= build/scan
check-scan: $(flow_build)/$(scan_stage).done
	mkdir -p $(scan_work)
	$(PYTHON) scripts/scan_shift.py $(scan_database) --work $(scan_work)
	$(PYTHON) scripts/scan_shift.py tests/cases/scan/good.v --chains 2
	$(PYTHON) scripts/scan_shift.py tests/cases/scan/gated.v --chains 2
	for case in inverted broken gated_free; do \
	  if $(PYTHON) scripts/scan_shift.py tests/cases/scan/$$case.v --chains 2 > $(scan_work)/$$case.log; then \
	    echo "scan_shift.py accepted tests/cases/scan/$$case.v"; exit 1; \
	  fi; \
	done

# SIGN-OFF
# Builds everything up to the GDS and the hand-off views, runs the sign-off command on
# them, then the project's own checks of the final layout. Every step runs, and the
# target fails if any failed.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_FLAGS ?=
SIGNOFF_OUT   ?= build/signoff/full
signoff: $(flow_build)/final.done views
	failed=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || failed=1; \
	$(MAKE) --no-print-directory check-scan scan_stage=final \
	  scan_database=$(flow_final)/6_final.odb scan_work=build/scan_final || failed=1; \
	$(MAKE) --no-print-directory check-reset-xprop xprop_stage=final \
	  xprop_netlist=$(flow_final)/6_final.v xprop_work=build/xprop_final || failed=1; \
	$(MAKE) --no-print-directory check-floorplan floorplan_stage=final \
	  floorplan_database=$(flow_final)/6_final.odb || failed=1; \
	cat $(flow_final_reports)/6_final_clock.rpt || failed=1; \
	exit $$failed

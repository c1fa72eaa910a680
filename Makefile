# Etamine-SLD build. Results go to build/, which may be a link to a cache folder.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/etamine_sld.toml
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

.PHONY: all cases check-function check-early check-reset-xprop check-scan

all: place

# TEST VECTORS
cases:
	$(PYTHON) model/gen_cases.py

# FUNCTION
check-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

include flow/flow.mk

# CHECKS ON THE PLACED DESIGN
check-early: $(flow_build)/place.done
	signoff run $(SIGNOFF_CONFIG) --early $(flow_results)/3_place.odb --out build/signoff/early

# FOUR-STATE RESET CHECK
# The synthesized netlist in Icarus, with every flop unknown at the start. A run without
# reset must fail, which shows that the check sees unknown outputs.
check-reset-xprop: $(flow_build)/synth.done
	mkdir -p build/xprop
	iverilog -g2012 -DFUNCTIONAL -o build/xprop/sim -s reset_xprop_tb scripts/reset_xprop_tb.sv \
	  $(flow_results)/1_2_yosys.v $(KIT_CELLS)/sg13g2_udp.v $(KIT_CELLS)/sg13g2_stdcell.v \
	  $(SRAM_MODELS)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v 2> build/xprop/compile.log
	vvp -n build/xprop/sim > build/xprop/reset.log
	vvp -n build/xprop/sim +no_reset > build/xprop/no_reset.log
	grep -q "RESET XPROP FAIL" build/xprop/no_reset.log
	grep "RESET XPROP PASS" build/xprop/reset.log

# SCAN SHIFT
# Every chain of the placed design is shifted in a cycle-based simulation. Both toy
# netlists with a faulty chain must fail.
check-scan: $(flow_build)/place.done
	mkdir -p build/scan
	$(PYTHON) scripts/scan_shift.py $(flow_results)/3_place.odb --work build/scan
	$(PYTHON) scripts/scan_shift.py tests/cases/scan/good.v --chains 2
	for case in inverted broken; do \
	  if $(PYTHON) scripts/scan_shift.py tests/cases/scan/$$case.v --chains 2 > build/scan/$$case.log; then \
	    echo "scan_shift.py accepted tests/cases/scan/$$case.v"; exit 1; \
	  fi; \
	done

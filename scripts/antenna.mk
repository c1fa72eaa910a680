# STRICT ANTENNA CHECK
# The kit's KLayout antenna deck, edited so that only a diode joined at or below a layer
# protects the gate, on the merged GDS. Each case in bad.gds must end with markers (status 1,
# not a failure to run), and each case in good.gds must pass, before the design is checked.
PYTHON_EXE      ?= $(PYTHON)
antenna_gds     ?= $(flow_final)/6_final.gds
antenna_top     ?= etamine_sld
antenna_work    ?= build/antenna
antenna_threads ?= 2
antenna_cases   := build/antenna_cases

.PHONY: check-antenna
check-antenna:
	$(PYTHON_EXE) tests/cases/antenna/make_cases.py $(antenna_cases)
	for case in open_gate late_diode; do \
	  status=0; \
	  $(PYTHON) scripts/check_antenna.py --gds $(antenna_cases)/bad.gds --top $$case \
	    --work $(antenna_cases)/$$case > $(antenna_cases)/$$case.log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ]; then \
	    cat $(antenna_cases)/$$case.log; \
	    echo "check_antenna.py gave status $$status on $$case in bad.gds, expected 1"; exit 1; \
	  fi; \
	  echo "bad.gds $$case: $$(tail -n 1 $(antenna_cases)/$$case.log)"; \
	done
	for case in short_wire near_diode; do \
	  $(PYTHON) scripts/check_antenna.py --gds $(antenna_cases)/good.gds --top $$case \
	    --work $(antenna_cases)/$$case || exit 1; \
	done
	$(PYTHON) scripts/check_antenna.py --gds $(antenna_gds) --top $(antenna_top) \
	  --work $(antenna_work) --threads $(antenna_threads)

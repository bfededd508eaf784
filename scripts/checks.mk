# PROJECT CHECKS
# The scan and target checks read the final database once it exists, else the placed one.
FLOW ?= build/flow
OPENROAD ?= openroad
PYTHON_EXE ?= python3
CHECKS := build/checks
CHECK_ODB ?= $(firstword $(wildcard $(FLOW)/final.odb) $(FLOW)/placed.odb)
BENCH_LOGS ?= build/signoff/pawpaw_cpe/bench
SCAN_CHAINS ?= $(FLOW)/scan_chains.txt

.PHONY: check-scan check-four-state check-targets check-faults

check-scan: $(CHECK_ODB)
	$(PYTHON_EXE) scripts/scan_shift_sim.py --odb $(CHECK_ODB) --chains $(SCAN_CHAINS) --work $(CHECKS)/scan

check-four-state:
	$(PYTHON_EXE) scripts/four_state.py --work $(CHECKS)/four_state

# The bench figures come from the last signoff run that included the bench.
check-targets: $(CHECK_ODB)
	$(OPENROAD) -python -exit scripts/check_targets.py -- --odb $(CHECK_ODB) --floorplan $(FLOW)/floorplan.odb \
	  --bench $(BENCH_LOGS)

# BAD INPUTS
# Each check must fail on its bad input, and for the reason that the input was made for.
check-faults: $(CHECK_ODB)
	mkdir -p $(CHECKS)/faults
	if $(PYTHON_EXE) scripts/scan_shift_sim.py --odb $(CHECK_ODB) --chains $(SCAN_CHAINS) \
	  --work $(CHECKS)/scan_fault --fault tests/faults/scan_chains.txt > $(CHECKS)/faults/scan.log; then \
	  echo "scan shift simulation passed a cut and an inverted chain"; exit 1; fi
	grep -F 'FAIL chains 3, 5 do not shift' $(CHECKS)/faults/scan.log
	if $(PYTHON_EXE) scripts/four_state.py --work $(CHECKS)/four_state_fault \
	  --patch tests/faults/four_state_no_reset.patch > $(CHECKS)/faults/four_state.log; then \
	  echo "four-state simulation passed RTL with a reset removed"; exit 1; fi
	grep -F 'FAIL s_axis_tready unknown after reset' $(CHECKS)/faults/four_state.log
	if $(OPENROAD) -python -exit scripts/check_targets.py -- --odb $(CHECK_ODB) --floorplan $(FLOW)/floorplan.odb \
	  --bench tests/faults/targets_bench --swap-to-slvt 0.3 > $(CHECKS)/faults/targets.log 2>&1; then \
	  echo "target check passed too many SLVT cells and a slow bench"; exit 1; fi
	grep -F 'FAIL SLVT share' $(CHECKS)/faults/targets.log
	grep -F 'FAIL path update cycles' $(CHECKS)/faults/targets.log
	grep -F 'FAIL update loop' $(CHECKS)/faults/targets.log

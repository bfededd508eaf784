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

# DRC WINDOWS
# The windows that drc runs covered, over the default draw and every --seed
# run of a level. A clip whose deck log did not finish must fail the count.
DRC_DIE := --die 265.68 177.12 --grid 27 18
DRC_LEVEL ?= frozen
DRC_WHOLE := $(if $(filter eco,$(DRC_LEVEL)),pawpaw_cpe-eco,pawpaw_cpe)
DRC_RUNS ?= $(wildcard build/signoff/$(DRC_WHOLE)/drc build/signoff/drc-$(DRC_LEVEL)-seed*/drc)
DRC_FAULT := build/checks/drc-windows-fault
.PHONY: drc-windows check-drc-windows-fault
drc-windows:
	test -n "$(DRC_RUNS)"
	$(PYTHON_EXE) scripts/drc_windows.py $(DRC_DIE) $(DRC_RUNS)

check-drc-windows-fault:
	test -f build/signoff/pawpaw_cpe/drc/window0.gds
	rm -rf $(DRC_FAULT) && mkdir -p $(DRC_FAULT)
	ln -s $(CURDIR)/build/signoff/pawpaw_cpe/drc/window0.gds $(DRC_FAULT)/window0.gds
	echo 'ERROR: deck stopped' > $(DRC_FAULT)/window0.log
	if $(PYTHON_EXE) scripts/drc_windows.py $(DRC_DIE) $(DRC_FAULT) > $(DRC_FAULT)/count.log; then \
	  echo "window count passed an unfinished deck log"; exit 1; fi
	grep -F 'window0.gds: deck log missing or unfinished' $(DRC_FAULT)/count.log
	tail -n 1 $(DRC_FAULT)/count.log | grep -Fx 'DRC WINDOWS FAIL'

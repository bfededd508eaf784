# CLOCK TREE
# Arrival at every register, SRAM and clock gate clock pin of the newest
# database with a tree, read with its SPEF where the flow wrote one.
FLOW ?= build/flow
PYTHON_EXE ?= python3
CLOCK_WORK := build/checks/clock
CLOCK_ODB ?= $(firstword $(wildcard $(FLOW)/final.odb) $(wildcard $(FLOW)/route_eco.odb) \
  $(wildcard $(FLOW)/route.odb) $(FLOW)/cts.odb)
CLOCK_SPEF ?= $(wildcard $(basename $(CLOCK_ODB)).spef)
CLOCK_BOUNDS ?=
CLOCK_TREE = $(PYTHON_EXE) scripts/clock_tree.py

.PHONY: check-clock check-clock-fault

check-clock: $(CLOCK_ODB)
	$(CLOCK_TREE) --odb $(CLOCK_ODB) $(if $(CLOCK_SPEF),--spef $(CLOCK_SPEF)) $(CLOCK_BOUNDS) --out $(CLOCK_WORK)/clock_tree.md

# The placed database has no tree. On the tree database, ring_clk is left
# ideal and clk gets a skew bound of 1 ps.
check-clock-fault: $(FLOW)/placed.odb $(CLOCK_ODB)
	mkdir -p $(CLOCK_WORK)/faults
	if $(CLOCK_TREE) --odb $(FLOW)/placed.odb --out $(CLOCK_WORK)/faults/placed.md > $(CLOCK_WORK)/faults/placed.out; then \
	  echo "clock tree check passed a database without a tree"; exit 1; fi
	grep -F 'FAIL clk has no built tree' $(CLOCK_WORK)/faults/placed.out
	tail -n 1 $(CLOCK_WORK)/faults/placed.out | grep -Fx 'CLOCK TREE FAIL'
	if $(CLOCK_TREE) --odb $(CLOCK_ODB) $(if $(CLOCK_SPEF),--spef $(CLOCK_SPEF)) --extra-sdc tests/faults/clock_ideal.sdc \
	  --max-skew-ps clk=1 --out $(CLOCK_WORK)/faults/tree.md > $(CLOCK_WORK)/faults/tree.out; then \
	  echo "clock tree check passed an ideal ring_clk and a 1 ps skew bound"; exit 1; fi
	grep -F 'FAIL ring_clk is not propagated' $(CLOCK_WORK)/faults/tree.out
	grep -F 'FAIL clk skew' $(CLOCK_WORK)/faults/tree.out
	tail -n 1 $(CLOCK_WORK)/faults/tree.out | grep -Fx 'CLOCK TREE FAIL'

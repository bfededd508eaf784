# ECO STAGE FAULTS
# The ECO stage must stop on a replacement of another function, on one that
# uses a dont-use cell, and on a banned instance that the cell map does not
# cover. All three stop before the database is changed or written.
ECO_STAGE_FAULT := build/eco-checks/stage-fault
ECO_FAULT_START ?= $(FLOW)/final.odb
ECO_STAGE_TRY = FLOW_BUILD=$(CURDIR)/$(ECO_STAGE_FAULT)/$(1) KIT_DIR=$(CURDIR)/$(2) \
  ECO_START=$(CURDIR)/$(ECO_FAULT_START) $(3) $(OPENROAD) -exit -no_init -threads 1 eco/kit_eco.tcl \
  > $(ECO_STAGE_FAULT)/$(1).log 2>&1

.PHONY: check-eco-stage-fault
check-eco-stage-fault: build/kit/banned_cells.txt
	rm -rf $(ECO_STAGE_FAULT)
	mkdir -p $(ECO_STAGE_FAULT)/kit
	sed 's/C1 C C2 A Y Y/C1 C C2 B Y Y/' eco/cell_map.tcl > $(ECO_STAGE_FAULT)/function_map.tcl
	if $(call ECO_STAGE_TRY,function,build/kit,ECO_CELL_MAP=$(CURDIR)/$(ECO_STAGE_FAULT)/function_map.tcl); then \
	  echo "ECO stage passed a replacement of another function"; exit 1; fi
	grep -F 'replacement for MAJx2 gives Y = 1 instead of 0' $(ECO_STAGE_FAULT)/function.log
	sed 's/{{XOR2x1 8.5 XOR2x2} {A A B B Y Y}}/{XOR2xp5 {A A B B Y Y}}/' eco/cell_map.tcl \
	  > $(ECO_STAGE_FAULT)/dont_use_map.tcl
	if $(call ECO_STAGE_TRY,dont_use,build/kit,ECO_CELL_MAP=$(CURDIR)/$(ECO_STAGE_FAULT)/dont_use_map.tcl); then \
	  echo "ECO stage passed a dont-use replacement"; exit 1; fi
	grep -F 'replacement for XOR2xp5 uses XOR2xp5, which the dont-use list excludes' $(ECO_STAGE_FAULT)/dont_use.log
	cp build/kit/banned_cells.txt $(ECO_STAGE_FAULT)/kit/
	echo AO21x1_ASAP7_75t_L >> $(ECO_STAGE_FAULT)/kit/banned_cells.txt
	ln -s $(CURDIR)/build/kit/setRC.tcl $(CURDIR)/build/kit/rcx_patterns.rules $(ECO_STAGE_FAULT)/kit/
	if $(call ECO_STAGE_TRY,unmapped,$(ECO_STAGE_FAULT)/kit); then \
	  echo "ECO stage passed a banned cell without replacement"; exit 1; fi
	grep -E 'no replacement for [0-9]+ banned instances, among them .*AO21x1_ASAP7_75t_L' $(ECO_STAGE_FAULT)/unmapped.log
	test ! -e $(ECO_STAGE_FAULT)/unmapped/eco_start.spef

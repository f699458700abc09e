# SCAN SHIFT
CHECKS = build/checks
SIMULATION_MODELS = scripts/models/ICGx1_ASAP7_75t_R.sv rtl/models/fakeram_256x64.sv rtl/models/fakeram7_64x256.sv
SCAN_CHAINS_fce_lane = 4
SCAN_CHAINS_fce_order = 5
SCAN_CHAINS_fce_top = 24
SCAN_STAGE ?= place
SCAN_NETLISTS = $(BUILD)/$(SCAN_STAGE).v $(foreach block,$(PARTITIONS),build/$(block)/$(SCAN_STAGE).v)
SCAN_OPTIONS = --liberty $(call cell_liberty,SS) --model $(SIMULATION_MODELS) --jobs $(THREADS)

.PHONY: scan-shift scan-faults xcheck xcheck-faults

scan-shift:
	python3 scripts/scan_shift.py $(SCAN_NETLISTS) --chains $(SCAN_CHAINS_$(LEVEL)) \
	  --work $(CHECKS)/scan/$(LEVEL) $(SCAN_OPTIONS)

scan-faults:
	scripts/scan_faults.sh build/fce_lane/$(SCAN_STAGE).v $(SCAN_CHAINS_fce_lane) $(CHECKS)/scan_faults $(SCAN_OPTIONS)

# FOUR-STATE RESET CHECK
XCHECK_RTL = $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
XCHECK_FILES = $(XCHECK_RTL) $(SIMULATION_MODELS) tests/xcheck_tb.sv

xcheck:
	tools/xcheck.sh $(CHECKS)/xcheck $(XCHECK_FILES)

xcheck-faults:
	scripts/xcheck_faults.sh $(CHECKS)/xcheck_faults $(XCHECK_FILES)

# BENCH CHECKS ON PLANTED FAULTS
# Row order, read-only registers and the stepping B result, each seen to fail
# on a copy of the RTL with one fault planted
.PHONY: bench-faults
bench-faults: eco-rtl eco-b1-rtl
	sh tb/faults.sh $(CHECKS)/bench_faults

# REGISTER UNIT TESTS
# ERROR bits against a clearing write on the edge of each event, and the same
# test on a copy of the register bank in which the clear wins
UNIT_FILES = rtl/fce_pkg.sv rtl/clock_gate.sv rtl/bit_sync.sv rtl/top_gated_register.sv \
  rtl/top_registers.sv scripts/models/ICGx1_ASAP7_75t_R.sv tests/registers_w1c_tb.sv

.PHONY: unit-tests unit-tests-faults

unit-tests:
	tools/unit.sh $(CHECKS)/unit registers_w1c_tb $(UNIT_FILES)

unit-tests-faults:
	scripts/unit_faults.sh $(CHECKS)/unit_faults $(UNIT_FILES)

# SPARE CELLS
# Each level's spare clusters read from its final layout, written as the
# integration note's table and held to the rules for spare cells
SPARES = $(CHECKS)/spares
SPARE_STAGE ?= final

.PHONY: spare-inventory spare-inventory-level spare-inventory-faults

spare-inventory:
	@failed=0; \
	for level in fce_lane fce_order fce_top; do \
	  $(MAKE) --no-print-directory LEVEL=$$level spare-inventory-level || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "SPARE INVENTORY FAIL: $$failed of 3 levels"; exit 1; fi; \
	echo "SPARE INVENTORY PASS: 3 of 3 levels, tables in $(SPARES)"

spare-inventory-level:
	@mkdir -p $(SPARES)
	@python3 scripts/spare_inventory.py $(LEVEL) $(BUILD)/$(SPARE_STAGE).def $(addprefix --lef ,$(CHECK_LEF)) \
	  --settings flow/$(LEVEL).tcl --rst $(SPARES)/$(LEVEL).rst > $(SPARES)/$(LEVEL).log; \
	status=$$?; cat $(SPARES)/$(LEVEL).log; exit $$status

# Copies of the lane's final layout, each with one fault planted, must each
# fail on the rule named beside it, and the layout itself must pass
SPARE_FAULT_DEF = build/fce_lane/final.def
SPARE_FAULTS = gate_input_on_logic spare_area_over_limit gate_not_fixed gate_output_loaded \
  flop_data_on_logic flop_clock_tied flop_enable_off_tree flop_output_open gate_kind_changed
# The first synthesis net of the layout stands in for a logic net
SPARE_LOGIC_NET = 0,/^( +- _[0-9]+_ )\(/s//\1
SPARE_FAULT_gate_input_on_logic = -e 's/ \( spare_bank_NAND2x1_0 A \)//' -e '$(SPARE_LOGIC_NET)( spare_bank_NAND2x1_0 A ) (/'
SPARE_RULE_gate_input_on_logic = every spare gate input
# Larger cells with the same pins take the spares past the limit
SPARE_FAULT_spare_area_over_limit = -e '/^ +- spare_/s/ (BUFx2|HB2xp67|HB4xp67)_ASAP7_75t_R / BUFx24_ASAP7_75t_R /' \
  -e '/^ +- spare_/s/ INVx1_ASAP7_75t_R / INVx13_ASAP7_75t_R /' -e '/^ +- spare_/s/ (NAND2|NOR2)x1_ASAP7_75t_R / \1x2_ASAP7_75t_R /' \
  -e '/^ +- spare_/s/ SDFHx1_ASAP7_75t_R / SDFHx4_ASAP7_75t_R /'
SPARE_RULE_spare_area_over_limit = spare area
SPARE_FAULT_gate_not_fixed = -e 's/^( +- spare_elim_XOR2x1_0 [^ ]+ \+ )FIXED/\1PLACED/'
SPARE_RULE_gate_not_fixed = every spare gate and tie cell FIXED
SPARE_FAULT_gate_output_loaded = -e '$(SPARE_LOGIC_NET)( spare_north_NOR2x1_1 Y ) (/'
SPARE_RULE_gate_output_loaded = no spare gate output loaded
SPARE_FAULT_flop_data_on_logic = -e 's/ \( spare_scan_SDFHx1_0 D \)//' -e '$(SPARE_LOGIC_NET)( spare_scan_SDFHx1_0 D ) (/'
SPARE_RULE_flop_data_on_logic = every spare flop's D
SPARE_FAULT_flop_clock_tied = -e 's/ \( spare_elim_SDFHx1_1 CLK \)//' -e 's/^( +- spare_elim_hi )\(/\1( spare_elim_SDFHx1_1 CLK ) (/'
SPARE_RULE_flop_clock_tied = every spare flop's CLK
SPARE_FAULT_flop_enable_off_tree = -e 's/ \( spare_config1_SDFHx1_0 SE \)//' -e 's/^( +- spare_config1_lo )\(/\1( spare_config1_SDFHx1_0 SE ) (/'
SPARE_RULE_flop_enable_off_tree = every spare flop's SE
SPARE_FAULT_flop_output_open = -e 's/ \( spare_bank_SDFHx1_1 QN \)//'
SPARE_RULE_flop_output_open = every spare flop's QN
# A NAND2 in place of a NOR2 keeps every pin and changes only the mix
SPARE_FAULT_gate_kind_changed = -e 's/^( +- spare_bank_NOR2x1_1 )NOR2x1_ASAP7_75t_R /\1NAND2x1_ASAP7_75t_R /'
SPARE_RULE_gate_kind_changed = every cluster holds the mix

# A copy of the top's final layout with one cluster of the register bank
# moved 30 um east, which must fail on the distance to its registers
SPARE_TOP_FAULT_DEF = build/fce_top/final.def
SPARE_TOP_LEF = $(LEF) $(foreach block,$(PARTITIONS_fce_top),build/$(block)/views/$(block).lef)
SPARE_FAR_CLUSTER = registers0
SPARE_FAR_MOVE = awk '/^UNITS DISTANCE MICRONS/ { units = $$4 } /^COMPONENTS/ { placing = 1 } /^END COMPONENTS/ { placing = 0 } \
  placing && /^ +- spare_$(SPARE_FAR_CLUSTER)_/ && match($$0, /\( -?[0-9]+ /) { \
    $$0 = substr($$0, 1, RSTART + 1) (substr($$0, RSTART + 2, RLENGTH - 3) + 30 * units) substr($$0, RSTART + RLENGTH - 1) } { print }'
SPARE_RULE_cluster_far = every cluster within

spare-inventory-faults: LEVEL = fce_lane
spare-inventory-faults:
	@mkdir -p $(SPARES)/faults
	@python3 scripts/spare_inventory.py fce_lane $(SPARE_FAULT_DEF) $(addprefix --lef ,$(CHECK_LEF)) \
	  --settings flow/fce_lane.tcl > $(SPARES)/faults/clean.log \
	  || { grep FAIL $(SPARES)/faults/clean.log; echo "SPARE FAULTS FAIL: the clean layout does not pass"; exit 1; }
	@missed=0; \
	$(foreach fault,$(SPARE_FAULTS),\
	  sed -E $(SPARE_FAULT_$(fault)) $(SPARE_FAULT_DEF) > $(SPARES)/faults/$(fault).def; \
	  if cmp -s $(SPARE_FAULT_DEF) $(SPARES)/faults/$(fault).def; then \
	    echo "not planted: $(fault)"; missed=$$((missed + 1)); \
	  elif python3 scripts/spare_inventory.py fce_lane $(SPARES)/faults/$(fault).def $(addprefix --lef ,$(CHECK_LEF)) \
	      --settings flow/fce_lane.tcl > $(SPARES)/faults/$(fault).log; then \
	    echo "missed: $(fault)"; missed=$$((missed + 1)); \
	  elif grep -q "^FAIL  $(SPARE_RULE_$(fault))" $(SPARES)/faults/$(fault).log; then \
	    echo "caught: $(fault) ($$(grep -m1 "^FAIL  $(SPARE_RULE_$(fault))" $(SPARES)/faults/$(fault).log))"; \
	  else \
	    echo "caught by another rule only: $(fault) ($$(grep -m1 '^FAIL' $(SPARES)/faults/$(fault).log))"; missed=$$((missed + 1)); \
	  fi; \
	  rm -f $(SPARES)/faults/$(fault).def;) \
	python3 scripts/spare_inventory.py fce_top $(SPARE_TOP_FAULT_DEF) $(addprefix --lef ,$(SPARE_TOP_LEF)) \
	  --settings flow/fce_top.tcl > $(SPARES)/faults/clean_top.log \
	  || { grep FAIL $(SPARES)/faults/clean_top.log; echo "SPARE FAULTS FAIL: the top's clean layout does not pass"; exit 1; }; \
	$(SPARE_FAR_MOVE) $(SPARE_TOP_FAULT_DEF) > $(SPARES)/faults/cluster_far.def; \
	if cmp -s $(SPARE_TOP_FAULT_DEF) $(SPARES)/faults/cluster_far.def; then \
	  echo "not planted: cluster_far"; missed=$$((missed + 1)); \
	elif python3 scripts/spare_inventory.py fce_top $(SPARES)/faults/cluster_far.def $(addprefix --lef ,$(SPARE_TOP_LEF)) \
	    --settings flow/fce_top.tcl > $(SPARES)/faults/cluster_far.log; then \
	  echo "missed: cluster_far"; missed=$$((missed + 1)); \
	elif grep -q "^FAIL  $(SPARE_RULE_cluster_far)" $(SPARES)/faults/cluster_far.log; then \
	  echo "caught: cluster_far ($$(grep -m1 "^FAIL  $(SPARE_RULE_cluster_far)" $(SPARES)/faults/cluster_far.log))"; \
	else \
	  echo "caught by another rule only: cluster_far ($$(grep -m1 '^FAIL' $(SPARES)/faults/cluster_far.log))"; missed=$$((missed + 1)); \
	fi; \
	rm -f $(SPARES)/faults/cluster_far.def; \
	if [ $$missed -ne 0 ]; then echo "SPARE FAULTS FAIL: $$missed of $(words $(SPARE_FAULTS) cluster_far) faults not caught by their rule"; exit 1; fi; \
	echo "SPARE FAULTS PASS: $(words $(SPARE_FAULTS) cluster_far) of $(words $(SPARE_FAULTS) cluster_far) faults caught by their rule"

# RESETS AT CROSSING LAUNCH REGISTERS
# No asynchronously asserted reset reaches a data or clock-gate enable input
# of a register that launches a clock crossing, in the routed tops of
# steppings A and B1; seen to fail on a top synthesized from a copy of the RTL
# whose held descriptor loads on the START accept with its reset term again
RESET_LAUNCH = $(CHECKS)/reset_launch
RESET_LAUNCH_FAULT = $(RESET_LAUNCH)/fault
RESET_LAUNCH_B1_LIBERTY = $(LANE_B1)/views/fce_lane.ss.lib build/fce_order/views/fce_order.ss.lib

# $(call reset_launch,NETLIST,PARTITION LIBERTY,NAME)
reset_launch = mkdir -p $(RESET_LAUNCH) && \
  LIBERTY='$(LIBERTY) $(2)' NETLIST=$(1) REPORT=$(RESET_LAUNCH)/$(3).txt \
  sta -no_splash -exit scripts/reset_launch.tcl > $(RESET_LAUNCH)/$(3).log 2>&1

.PHONY: reset-launch reset-launch-b1 reset-launch-fault

reset-launch reset-launch-b1 reset-launch-fault: LEVEL = fce_top

reset-launch:
	$(call reset_launch,build/fce_top/final.v,$(PARTITION_LIBERTY),fce_top) || { tail -n 3 $(RESET_LAUNCH)/fce_top.log; exit 1; }
	cat $(RESET_LAUNCH)/fce_top.txt

reset-launch-b1:
	$(call reset_launch,$(TOP_B1)/final.v,$(RESET_LAUNCH_B1_LIBERTY),fce_top_b1) || { tail -n 3 $(RESET_LAUNCH)/fce_top_b1.log; exit 1; }
	cat $(RESET_LAUNCH)/fce_top_b1.txt

reset-launch-fault:
	rm -rf $(RESET_LAUNCH_FAULT) && mkdir -p $(RESET_LAUNCH_FAULT)
	cp -R rtl $(RESET_LAUNCH_FAULT)/rtl
	sed -i 's/.load     (start_load),/.load     (start_accept),/' $(RESET_LAUNCH_FAULT)/rtl/top_registers.sv
	! cmp -s rtl/top_registers.sv $(RESET_LAUNCH_FAULT)/rtl/top_registers.sv || { echo "RESET LAUNCH FAULT: not planted"; exit 1; }
	$(call synthesize,fce_top,constraints/fce_top.func.sdc,$(RESET_LAUNCH_FAULT),$(patsubst rtl/%,$(RESET_LAUNCH_FAULT)/rtl/%,$(RTL_fce_top)))
	if $(call reset_launch,$(RESET_LAUNCH_FAULT)/synth.v,$(PARTITION_LIBERTY),fault); then \
	  echo "RESET LAUNCH FAULT: the held descriptor's load with the reset term passed"; exit 1; \
	fi
	grep -q 'u_registers.u_held.u_gate.u_icg/ENA .* from ' $(RESET_LAUNCH)/fault.txt || \
	  { cat $(RESET_LAUNCH)/fault.txt; echo "RESET LAUNCH FAULT: failed without naming the held descriptor's gate"; exit 1; }
	grep '^RESET LAUNCH FAIL' $(RESET_LAUNCH)/fault.txt
	echo "RESET LAUNCH FAULT: caught as expected"

# SCAN SHIFT
# The level's stitched netlist with its partitions' netlists of the same stage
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
bench-faults: eco-rtl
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

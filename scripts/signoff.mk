# SIGN-OFF
LEVELS = fce_lane fce_order fce_top
STEPPING_B = fce_lane_b fce_top_b
SIGNOFF_RUNS = build/signoff
SIGNOFF_LOGS = $(SIGNOFF_RUNS)/logs
SUMMARY = $(SIGNOFF_RUNS)/summary.txt
FLAT_RECORD = $(SIGNOFF_RUNS)/flat.txt
FLAT_SUMMARIES = $(foreach mode,func shift,$(foreach corner,$(CORNERS),$(mode).$(corner))) \
  $(foreach corner,$(CORNERS),clocks.$(corner))

# $(call flat_lines,STEPPING,FOLDER)
flat_lines = $(foreach name,$(FLAT_SUMMARIES),\
  sed 's/^/stepping $(1)  /' $(2)/$(name).summary 2>/dev/null || echo "stepping $(1)  $(name): no summary";)

STEP = sh scripts/signoff_step.sh $(SUMMARY) $(SIGNOFF_LOGS)

# The sign-off command's own jobs, which change no layout and no figure
SIGNOFF_JOBS ?= $(THREADS)

# $(call signoff_runs,NAME,STEPS THAT MUST HAVE PASSED)
# The release run judges everything that a sign-off run does, with stricter
# bars, so its SIGNOFF PASS stands for both. Only when it fails does a plain
# run follow, into the same folder, to tell an open item from a failure.
signoff_runs = $(STEP) $(1)/release "$(2)" signoff run signoff/$(1).toml --release -j $(SIGNOFF_JOBS) --out $(SIGNOFF_RUNS)/$(1); \
  if grep -q "^PASS  $(1)/release " $(SUMMARY); then \
    echo "PASS  $(1)/signoff  SIGNOFF PASS of the release run" | tee -a $(SUMMARY); \
  else \
    $(STEP) $(1)/signoff "$(2)" signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_RUNS)/$(1); \
  fi;

# Steps run one after another at THREADS threads, because a whole sign-off
# run of this size was seen to take up to 36 GB
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@: > $(SUMMARY)
	@rm -f $(FLAT_RECORD) $(FLAT)/*.summary $(FLAT_STEPPING_B)/*.summary $(FLAT_STEPPING_B1)/*.summary
	@$(foreach level,$(LEVELS),\
	  $(STEP) $(level)/build "" $(MAKE) LEVEL=$(level) report; \
	  $(call signoff_runs,$(level),$(level)/build))
	@$(foreach level,$(LEVELS),\
	  $(STEP) $(level)/check-floorplan $(level)/build $(MAKE) LEVEL=$(level) check-floorplan FLOORPLAN_STAGE=final; \
	  $(STEP) $(level)/scan-shift $(level)/build $(MAKE) LEVEL=$(level) scan-shift SCAN_STAGE=final; \
	  $(STEP) $(level)/check-targets $(level)/build $(MAKE) LEVEL=$(level) check-targets;)
	@$(STEP) fce_top/check-floorplan-faults fce_top/build $(MAKE) check-floorplan-faults-top
	@$(STEP) block/spare-inventory "$(addsuffix /build,$(LEVELS))" $(MAKE) spare-inventory
	@$(STEP) fce_lane/supply-map fce_lane/signoff $(MAKE) supply-map SUPPLY_LEVEL=fce_lane
	@$(STEP) block/xcheck "" $(MAKE) xcheck
	@$(STEP) block/unit-tests "" $(MAKE) unit-tests
	@$(STEP) fce_top/reset-launch fce_top/build $(MAKE) reset-launch
	@$(STEP) fce_top/reset-launch-fault fce_top/build $(MAKE) reset-launch-fault
	@$(STEP) block/flat-timing "$(addsuffix /build,$(LEVELS))" $(MAKE) flat-timing
	@$(STEP) block/hierarchy-clocks "$(addsuffix /build,$(LEVELS))" $(MAKE) hierarchy-clocks
	@$(STEP) stepping_b/eco "$(addsuffix /build,$(LEVELS))" $(MAKE) eco
	@$(foreach name,$(STEPPING_B),$(call signoff_runs,$(name),stepping_b/eco))
	@$(foreach target,eco-check eco-proof eco-proof-fault eco-top-frozen scan-shift-b xcheck-b,\
	  $(STEP) stepping_b/$(target) stepping_b/eco $(MAKE) $(target);)
	@$(STEP) stepping_b/flat-timing stepping_b/eco $(MAKE) flat-timing-b
	@$(STEP) stepping_b/hierarchy-clocks stepping_b/eco $(MAKE) hierarchy-clocks-b
	@$(STEP) fce_lane_b/check-floorplan stepping_b/eco $(MAKE) check-floorplan-b
	@$(foreach name,$(STEPPING_B),\
	  $(STEP) $(name)/check-targets stepping_b/eco $(MAKE) check-targets TARGETS_NAME=$(name);)
	@$(STEP) stepping_b1/eco-lane stepping_b/eco $(MAKE) eco-b1-lane
	@$(call signoff_runs,fce_lane_b1,stepping_b1/eco-lane)
	@$(foreach target,eco-b1-proof eco-b1-proof-fault eco-b1-names-fault xcheck-b1,\
	  $(STEP) stepping_b1/$(target) stepping_b1/eco-lane $(MAKE) $(target);)
	@$(STEP) fce_lane_b1/check-floorplan stepping_b1/eco-lane $(MAKE) check-floorplan-b1
	@$(STEP) fce_lane_b1/check-targets stepping_b1/eco-lane $(MAKE) check-targets TARGETS_NAME=fce_lane_b1
	@$(STEP) stepping_b1/eco-top stepping_b1/eco-lane $(MAKE) eco-b1-top
	@$(call signoff_runs,fce_top_b1,stepping_b1/eco-top)
	@$(foreach target,eco-b1-top-proof eco-b1-top-proof-fault scan-shift-b1,\
	  $(STEP) stepping_b1/$(target) stepping_b1/eco-top $(MAKE) $(target);)
	@$(STEP) fce_top_b1/check-floorplan stepping_b1/eco-top $(MAKE) check-floorplan-b1-top
	@$(STEP) fce_top_b1/reset-launch stepping_b1/eco-top $(MAKE) reset-launch-b1
	@$(STEP) fce_top_b1/check-targets stepping_b1/eco-top $(MAKE) check-targets TARGETS_NAME=fce_top_b1
	@$(STEP) stepping_b1/flat-timing stepping_b1/eco-top $(MAKE) flat-timing-b1
	@$(STEP) stepping_b1/hierarchy-clocks stepping_b1/eco-top $(MAKE) hierarchy-clocks-b1
	@$(STEP) stepping_b1/clocks-compare "stepping_b/hierarchy-clocks stepping_b1/hierarchy-clocks" $(MAKE) clocks-compare-b1
	@$(STEP) stepping_b1/clocks-compare-fault stepping_b1/hierarchy-clocks $(MAKE) clocks-compare-b1-fault
# Flat timing and clock insertion lines of the three steppings
	@{ $(call flat_lines,A,$(FLAT)) $(call flat_lines,B,$(FLAT_STEPPING_B)) $(call flat_lines,B1,$(FLAT_STEPPING_B1)) } > $(FLAT_RECORD)
	@echo; echo "SIGN-OFF SUMMARY"; cat $(SUMMARY); \
	  total=$$(grep -c . $(SUMMARY)); missed=$$(grep -vc '^PASS' $(SUMMARY)); \
	  if [ "$$missed" -ne 0 ]; then echo "make signoff: $$missed of $$total steps did not pass"; exit 1; fi; \
	  echo "make signoff: all $$total steps passed"

# TARGETS
# The specification's targets that the sign-off command does not measure,
# on the DEF that a sign-off run read and with that run's figures
TARGETS_NAME ?= $(LEVEL)
TARGET_LEF = $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x64 fakeram7_64x256,$(PLATFORM)/lef/$(macro).lef)

check-targets:
	@mkdir -p build/checks/targets
	python3 scripts/check_targets.py signoff/$(TARGETS_NAME).toml $(addprefix --lef ,$(TARGET_LEF)) \
	  > build/checks/targets/$(TARGETS_NAME).log; \
	  status=$$?; cat build/checks/targets/$(TARGETS_NAME).log; exit $$status

check-targets-faults:
	sh scripts/check_targets_faults.sh build/checks/targets_faults $(TARGET_LEF)

# Clock insertion across the hierarchy, seen to fail on a slowed clock root
hierarchy-clocks-faults:
	LIBERTY='$(call cell_liberty,SS) $(SRAM_LIBERTY)' $(FLAT_INPUTS) sh scripts/hierarchy_clocks_faults.sh build/checks/hierarchy_faults

# HAND-OFF
# Layout, abstract, timing views, netlist, parasitics and constraints of
# every level of the three steppings, with a manifest of their digests. The
# partitions' views come from the flow; the tops' are written here, one
# corner a session.
HANDOFF = build/handoff
HANDOFF_NAMES = $(LEVELS) $(STEPPING_B) fce_lane_b1 fce_top_b1
HANDOFF_PARTITIONS_fce_top = build/fce_lane/views/fce_lane build/fce_order/views/fce_order
HANDOFF_PARTITIONS_fce_top_b = build/fce_lane_b/views/fce_lane build/fce_order/views/fce_order
HANDOFF_PARTITIONS_fce_top_b1 = build/fce_lane_b1/views/fce_lane build/fce_order/views/fce_order
handoff_level = $(patsubst %_b,%,$(patsubst %_b1,%,$(1)))
handoff_liberty = $(call cell_liberty,$(2)) \
  $(if $(HANDOFF_PARTITIONS_$(1)),$(addsuffix .$(call lower,$(2)).lib,$(HANDOFF_PARTITIONS_$(1))),$(SRAM_LIBERTY))

handoff:
	python3 scripts/handoff.py source
	$(MAKE) LEVEL=fce_lane views
	$(MAKE) LEVEL=fce_order views
	$(MAKE) LEVEL=fce_top finish
	$(MAKE) eco
	$(MAKE) eco-b1
	$(foreach name,$(HANDOFF_NAMES),$(MAKE) handoff-$(name) &&) true
	python3 scripts/handoff.py manifest $(HANDOFF_NAMES)

handoff-%:
	python3 scripts/handoff.py parasitics $* --threads $(THREADS)
	python3 scripts/handoff.py constraints $* --liberty $(call handoff_liberty,$*,SS)
	$(if $(HANDOFF_PARTITIONS_$*),$(foreach corner,$(CORNERS),\
	  STAGE_INPUT=$$(python3 scripts/handoff.py database $*) LEVEL=fce_top CORNER=$(corner) VIEWS=$(HANDOFF)/$* \
	  SPEF=$(HANDOFF)/$*/fce_top.$(call lower,$(corner)).spef VIEW_SDC=$(HANDOFF)/work/$*/views.sdc \
	  LIBERTY='$(call cell_liberty,$(corner))' PARTITION_LIBERTY='$(addsuffix .$(call lower,$(corner)).lib,$(HANDOFF_PARTITIONS_$*))' \
	  PARTITION_LEF='$(addsuffix .lef,$(HANDOFF_PARTITIONS_$*))' \
	  $(call layout,scripts/handoff_views.tcl,$(HANDOFF)/work/$*/views.$(corner).log) &&) true)
	python3 scripts/handoff.py collect $*
	python3 scripts/handoff.py current $* --threads $(THREADS) \
	  $(if $(SUPPLY_PITCH_$(call handoff_level,$*)),--pitch $(SUPPLY_PITCH_$(call handoff_level,$*)))

.PHONY: check-targets check-targets-faults hierarchy-clocks-faults handoff

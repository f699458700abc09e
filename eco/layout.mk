# STEPPING B LANE
ECO = build/stepping_b/eco
LANE_B = build/fce_lane_b
TOP_B = build/fce_top_b
RTL_B = $(RTL_B_fce_lane)

# $(call eco_stage,FOLDER,NAME,INPUT_FILES,SETTINGS,COMMAND), as stage with
# the digest kept in FOLDER
define eco_stage
	@mkdir -p $(1)
	@digest=$$( (sha256sum $(3) | cut -c1-64; echo '$(4)') | sha256sum | cut -c1-64 ); \
	if [ -f $(1)/$(2).digest ] && [ "$$(cat $(1)/$(2).digest)" = "$$digest" ]; then \
	  echo "stepping B $(2): unchanged"; \
	else \
	  rm -f $(1)/$(2).digest; \
	  echo "stepping B $(2)"; \
	  start=$$(date +%s); \
	  $(5) || { echo "stepping B $(2) failed, see its log in $(1)"; exit 1; }; \
	  echo "stepping B $(2): $$(( $$(date +%s) - start )) s"; \
	  echo $$digest > $(1)/$(2).digest; \
	fi
endef

# The stages take the lane's settings whatever LEVEL is given
ECO_TARGETS = eco eco-synth eco-patch eco-layout eco-views eco-report eco-gds eco-top-layout eco-top eco-top-frozen eco-top-frozen-fault eco-proof eco-proof-fault eco-proof-frozen
.PHONY: $(ECO_TARGETS)
$(ECO_TARGETS): LEVEL = fce_lane

eco-synth: eco-rtl
	$(call eco_stage,$(ECO)/synth,synth,$(RTL_B) tools/synth.tcl $(CONSTRAINTS) $(LIBERTY),$(SETTINGS) $(SYNTHESIS_VERSION),\
	  $(call synthesize,fce_lane,constraints/fce_lane.func.sdc,$(ECO)/synth,$(RTL_B)))

# Cones of the changed registers, by simulation of both netlists
ECO_LEF = $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(foreach macro,$(MACROS_fce_lane),$(PLATFORM)/lef/$(macro).lef)
eco-patch: eco-synth
	$(call eco_stage,$(ECO),patch,$(ECO)/synth/synth.v build/fce_lane/synth.v build/fce_lane/final.v scripts/eco_patch.py $(LIBERTY),$(SETTINGS),\
	  python3 scripts/eco_patch.py --before build/fce_lane/synth.v --after $(ECO)/synth/synth.v --routed build/fce_lane/final.v \
	    --lef $(ECO_LEF) --liberty $(LIBERTY) --out $(ECO)/patch.tcl > $(ECO)/patch.log 2>&1)

# The patch on a copy of stepping A's routed lane, routed and filled
eco-layout: eco-patch
	$(call eco_stage,$(LANE_B),layout,$(ECO)/patch.tcl build/fce_lane/final.odb eco/layout.tcl $(LAYOUT_INPUTS) $(CORNER_INPUTS),\
	  $(LAYOUT_SETTINGS) $(FLOW_CORNERS),\
	  STAGE_INPUT=build/fce_lane/final.odb ECO_CONES=$(ECO)/patch.tcl ECO_OUT=$(LANE_B) TIMING_CORNERS='$(FLOW_CORNERS)' \
	  $(call layout,eco/layout.tcl,$(LANE_B)/layout.log))

# Stepping A's view script writes to build/LEVEL, so the views of stepping B
# are made in a folder that shows this lane's build folder under that name
ECO_RUN = $(LANE_B)/run
ECO_PROOF = $(ECO)/proof

eco-views: eco-layout
	$(call eco_stage,$(LANE_B),views,$(LANE_B)/final.odb flow/views.tcl constraints/fce_lane.views.sdc $(LAYOUT_INPUTS) \
	  $(foreach corner,$(CORNERS),$(call corner_liberty,$(corner))) $(PLATFORM)/rcx_patterns.rules,$(LAYOUT_SETTINGS) $(CORNERS),\
	  mkdir -p $(ECO_RUN)/build && ln -sfn $(CURDIR)/flow $(ECO_RUN)/flow && ln -sfn $(CURDIR)/constraints $(ECO_RUN)/constraints && \
	  ln -sfn $(CURDIR)/$(LANE_B) $(ECO_RUN)/build/fce_lane && \
	  $(foreach corner,$(CORNERS),\
	    (cd $(ECO_RUN) && STAGE_INPUT=$(CURDIR)/$(LANE_B)/final.odb CORNER=$(corner) LIBERTY='$(call corner_liberty,$(corner))' \
	    $(call layout,flow/views.tcl,$(CURDIR)/$(LANE_B)/views.$(corner).log)) &&) true)

# Timing reports and the extracted parasitics of both modes, which flat
# timing and the hierarchy clocks read for stepping B
eco-report: eco-layout
	$(call eco_stage,$(LANE_B),report,$(LANE_B)/final.odb flow/report.tcl constraints/fce_lane.shift.sdc $(LAYOUT_INPUTS) \
	  $(CORNER_INPUTS) $(PLATFORM)/rcx_patterns.rules,$(LAYOUT_SETTINGS) $(REPORT_CORNERS),\
	  mkdir -p $(ECO_RUN)/build && ln -sfn $(CURDIR)/flow $(ECO_RUN)/flow && ln -sfn $(CURDIR)/constraints $(ECO_RUN)/constraints && \
	  ln -sfn $(CURDIR)/$(LANE_B) $(ECO_RUN)/build/fce_lane && \
	  $(foreach mode,func shift,\
	    (cd $(ECO_RUN) && STAGE_INPUT=$(CURDIR)/$(LANE_B)/final.odb TIMING_CORNERS='$(REPORT_CORNERS)' MODE=$(mode) \
	    $(call layout,flow/report.tcl,$(CURDIR)/$(LANE_B)/report.$(mode).log)) &&) true)

# GDS of the lane, and the synthesized netlist and proof hints that the
# sign-off and the proof read beside it
eco-gds: eco-layout
	$(call eco_stage,$(LANE_B),gds,$(LANE_B)/final.def flow/stream.py $(LEF) $(CELL_GDS),$(KLAYOUT_VERSION),\
	  klayout -zz -r flow/stream.py -rd def_file=$(LANE_B)/final.def -rd gds_file=$(LANE_B)/final.gds -rd top=fce_lane \
	    -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt -rd lef_files='$(LEF)' \
	    -rd cell_gds='$(CELL_GDS)' -rd block_gds='' > $(LANE_B)/stream.log 2>&1 && \
	  cp $(ECO)/synth/synth.v $(LANE_B)/synth.v && rm -rf $(LANE_B)/stages && cp -r $(ECO)/synth/stages $(LANE_B)/stages)

# STEPPING B TOP
# The top's own layout is stepping A's routed top, read with the stepping B
# lane's abstract and written again, then streamed with that lane's GDS
TOP_B_LEF = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(LANE_B)/views/fce_lane.lef build/fce_order/views/fce_order.lef
TOP_B_GDS = $(LANE_B)/final.gds build/fce_order/final.gds
eco-top-layout: eco-views
	$(call eco_stage,$(TOP_B),top,build/fce_top/final.def eco/top.tcl $(TOP_B_LEF),$(THREADS) $(LAYOUT_VERSION),\
	  STAGE_INPUT=build/fce_top/final.def ECO_OUT=$(TOP_B) TOP_LEF='$(TOP_B_LEF)' \
	  $(call layout,eco/top.tcl,$(TOP_B)/layout.log))

eco-top: eco-top-layout eco-gds
	$(call eco_stage,$(TOP_B),top_gds,$(TOP_B)/final.def flow/stream.py $(TOP_B_LEF) $(CELL_GDS) $(TOP_B_GDS),$(KLAYOUT_VERSION),\
	  klayout -zz -r flow/stream.py -rd def_file=$(TOP_B)/final.def -rd gds_file=$(TOP_B)/final.gds -rd top=fce_top \
	    -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt -rd lef_files='$(TOP_B_LEF)' \
	    -rd cell_gds='$(CELL_GDS)' -rd block_gds='$(TOP_B_GDS)' > $(TOP_B)/stream.log 2>&1)

eco: eco-top eco-report

# The stepping B top's own DEF must be stepping A's byte for byte: the same
# cells, places, wires, clock tree, pins and outline. The sign-off command
# will not freeze a layout against an identical file, so this comparison
# stands in for its placement, wire and pin keeps. It must fail on a copy
# with one cell moved.
# $(call top_frozen,DEF)
top_frozen = if cmp -s build/fce_top/final.def $(1); then \
    echo "ECO TOP FROZEN PASS: $(1) equals build/fce_top/final.def ($$(sha256sum < $(1) | cut -c1-16))"; \
  else \
    echo "ECO TOP FROZEN FAIL: $(1) differs from build/fce_top/final.def: $$(cmp $(1) build/fce_top/final.def 2>&1 | head -1)"; exit 1; \
  fi

eco-top-frozen: eco-top
	@$(call top_frozen,$(TOP_B)/final.def)

eco-top-frozen-fault: eco-top
	@mkdir -p $(ECO)/top_fault
	@awk '/^COMPONENTS/ { inside = 1 } inside && !moved && / \+ PLACED \( [0-9]+ / { sub(/\+ PLACED \( [0-9]+/, "+ PLACED ( 1080"); moved = 1 } { print }' \
	  $(TOP_B)/final.def > $(ECO)/top_fault/final.def
	@if ( $(call top_frozen,$(ECO)/top_fault/final.def) ) > $(ECO)/top_fault/check.log 2>&1; then \
	  echo "ECO TOP FROZEN FAULT: a moved cell passed"; cat $(ECO)/top_fault/check.log; exit 1; \
	else \
	  echo "ECO TOP FROZEN FAULT: caught ($$(cat $(ECO)/top_fault/check.log))"; \
	fi

# EQUIVALENCE
# The routed stepping B netlist against the patched RTL
eco-proof: eco-gds
	$(call eco_stage,$(ECO_PROOF),proof,$(LANE_B)/final.proof.v $(LANE_B)/synth.v $(RTL_B) tools/prove.sh $(LIBERTY),$(SETTINGS) $(PROOF_VERSION),\
	  $(call prove,fce_lane,$(LANE_B)/final.proof.v,$(ECO_PROOF),$(RTL_B),core_clk))

# The same proof must find a fault planted in a copy of that netlist, the
# data input of the new SINGLE flop inverted. It passes only on NOT-EQUIVALENT
# at a point in the fault's fan-out.
ECO_FAULT = $(ECO)/fault
ECO_FAULT_CELL = u_bank.finish_single_q*
ECO_FAULT_PIN = D
eco-proof-fault: eco-gds
	rm -rf $(ECO_FAULT) && mkdir -p $(ECO_FAULT)/netlist
	cp -r $(LANE_B)/stages $(ECO_FAULT)/netlist/stages
	python3 eco/plant_fault.py $(LANE_B)/final.proof.v --cell '$(ECO_FAULT_CELL)' --pin $(ECO_FAULT_PIN) --lef $(ECO_LEF) \
	  --out $(ECO_FAULT)/netlist/final.proof.v --points $(ECO_FAULT)/points.txt
	@status=0; $(call prove,fce_lane,$(ECO_FAULT)/netlist/final.proof.v,$(ECO_FAULT)/proof,$(RTL_B),core_clk) || status=$$?; \
	python3 tools/proof_result.py fault --status $$status --report $(ECO_FAULT)/proof/proof.json \
	  --log $(ECO_FAULT)/proof/proof.log --points $(ECO_FAULT)/points.txt

# Against the frozen RTL the two new flops have no partner. The verdict and
# its reason are kept in verdict.txt and neither pass nor fail the target.
ECO_PROOF_FROZEN = $(ECO)/proof_frozen
eco-proof-frozen: eco-gds
	@rm -f $(ECO_PROOF_FROZEN)/verdict.txt
	@status=0; $(call prove,fce_lane,$(LANE_B)/final.proof.v,$(ECO_PROOF_FROZEN),$(RTL_fce_lane),core_clk) || status=$$?; \
	python3 tools/proof_result.py record --status $$status --report $(ECO_PROOF_FROZEN)/proof.json --out $(ECO_PROOF_FROZEN)/verdict.txt

# PROJECT CHECKS OF STEPPING B
# Cells added, resized or moved in the lane, from the frozen check of the
# lane's sign-off run, against the specification's bound of 300
ECO_CELL_BOUND = 300
ECO_REPORT = build/signoff/fce_lane_b/report.json
ECO_FAULTS = $(CHECKS)/eco_faults_b

.PHONY: eco-check eco-check-fault scan-shift-b xcheck-b

eco-check:
	python3 scripts/eco_check.py $(ECO_REPORT) --bound $(ECO_CELL_BOUND)

# The check must fail on a report over the bound and on one without the figures
eco-check-fault:
	mkdir -p $(ECO_FAULTS)
	python3 -c 'import json; report = json.load(open("$(ECO_REPORT)")); \
	  report["checks"]["frozen"]["figures"]["cells_moved"]["value"] = $(ECO_CELL_BOUND) + 1; \
	  json.dump(report, open("$(ECO_FAULTS)/over.json", "w"))'
	python3 -c 'import json; report = json.load(open("$(ECO_REPORT)")); \
	  del report["checks"]["frozen"]["figures"]["cells_added"]; \
	  json.dump(report, open("$(ECO_FAULTS)/missing.json", "w"))'
	status=0; \
	for fault in over missing; do \
	  if python3 scripts/eco_check.py $(ECO_FAULTS)/$$fault.json --bound $(ECO_CELL_BOUND); then \
	    echo "ECO CHECK FAULT $$fault: passed"; status=1; \
	  else \
	    echo "ECO CHECK FAULT $$fault: failed as expected"; \
	  fi; \
	done; \
	exit $$status

# Scan shift through every chain of the stepping B lane, and of the top with
# that lane
scan-shift-b:
	status=0; \
	python3 scripts/scan_shift.py $(LANE_B)/final.v --chains $(SCAN_CHAINS_fce_lane) \
	  --work $(CHECKS)/scan_b/fce_lane $(SCAN_OPTIONS) || status=1; \
	python3 scripts/scan_shift.py build/fce_top/final.v $(LANE_B)/final.v build/fce_order/final.v --chains $(SCAN_CHAINS_fce_top) \
	  --work $(CHECKS)/scan_b/fce_top $(SCAN_OPTIONS) || status=1; \
	exit $$status

# Four-state reset check of the whole block with the patched lane RTL
XCHECK_B_FILES = $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(XCHECK_RTL)) $(SIMULATION_MODELS) tests/xcheck_tb.sv
xcheck-b: eco-rtl
	tools/xcheck.sh $(CHECKS)/xcheck_b $(XCHECK_B_FILES)

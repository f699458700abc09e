# STEPPING B1
LANE_B1 = build/fce_lane_b1
TOP_B1 = build/fce_top_b1
B1_WORK = build/stepping_b1

# $(call b1_stage,FOLDER,NAME,INPUT_FILES,SETTINGS,COMMAND), as eco_stage
define b1_stage
	@mkdir -p $(1)
	@digest=$$( (sha256sum $(3) | cut -c1-64; echo '$(4)') | sha256sum | cut -c1-64 ); \
	if [ -f $(1)/$(2).digest ] && [ "$$(cat $(1)/$(2).digest)" = "$$digest" ]; then \
	  echo "stepping B1 $(2): unchanged"; \
	else \
	  rm -f $(1)/$(2).digest; \
	  echo "stepping B1 $(2)"; \
	  start=$$(date +%s); \
	  $(5) || { echo "stepping B1 $(2) failed, see its log in $(1)"; exit 1; }; \
	  echo "stepping B1 $(2): $$(( $$(date +%s) - start )) s"; \
	  echo $$digest > $(1)/$(2).digest; \
	fi
endef

B1_TARGETS = eco-b1-synth eco-b1-lane eco-b1-lane-edit eco-b1-lane-route eco-b1-lane-views eco-b1-lane-report eco-b1-lane-gds
.PHONY: $(B1_TARGETS)
$(B1_TARGETS): LEVEL = fce_lane

LANE_ROUTE_LEF = $(LEF)

# $(call held_route,FOLDER,LEF FILES,LEVEL)
held_route = python3 eco/held_route.py prepare $(1)/edit.def $(1)/changed.txt --lef $(2) --out $(1)/held.def > $(1)/held.log 2>&1 && \
  LEVEL=$(3) STAGE_INPUT=$(1)/held.def ROUTE_LEF='$(2)' ECO_OUT=$(1) $(call layout,eco/held_route.tcl,$(1)/route.log) && \
  python3 eco/held_route.py splice $(1)/edit.def $(1)/routed.def $(1)/changed.txt --out $(1)/spliced.def >> $(1)/held.log 2>&1 && \
  STAGE_INPUT=$(1)/spliced.def ROUTE_LEF='$(2)' ECO_OUT=$(1) $(call layout,eco/held_final.tcl,$(1)/final.log)

# LANE
# The new pin must also be clear of the top's wires below each lane copy,
# read from the top's DEF, which stepping B shares with stepping A
eco-b1-lane-edit: eco-layout
	$(call b1_stage,$(LANE_B1),edit,$(LANE_B)/final.odb build/fce_top/final.def eco/b1_lane.tcl eco/spares.tcl eco/top_edge.py \
	  $(LAYOUT_INPUTS),$(LAYOUT_SETTINGS),\
	  python3 eco/top_edge.py build/fce_top/final.def --out $(LANE_B1)/top_edge.txt > $(LANE_B1)/top_edge.log 2>&1 && \
	  STAGE_INPUT=$(LANE_B)/final.odb ECO_OUT=$(LANE_B1) TOP_EDGE=$(LANE_B1)/top_edge.txt \
	  $(call layout,eco/b1_lane.tcl,$(LANE_B1)/edit.log))

eco-b1-lane-route: eco-b1-lane-edit
	$(call b1_stage,$(LANE_B1),route,$(LANE_B1)/edit.def $(LANE_B1)/changed.txt eco/held_route.py eco/held_route.tcl \
	  eco/held_final.tcl $(LANE_ROUTE_LEF),$(LAYOUT_SETTINGS),\
	  $(call held_route,$(LANE_B1),$(LANE_ROUTE_LEF),fce_lane))

eco-b1-lane: eco-b1-lane-route eco-b1-lane-views eco-b1-lane-report eco-b1-lane-gds

# Stepping A's view and report scripts write to build/LEVEL, so they run in a
# folder that shows the B1 lane's build folder under that name
B1_LANE_RUN = $(LANE_B1)/run
b1_lane_run = mkdir -p $(B1_LANE_RUN)/build && ln -sfn $(CURDIR)/flow $(B1_LANE_RUN)/flow && \
  ln -sfn $(CURDIR)/constraints $(B1_LANE_RUN)/constraints && ln -sfn $(CURDIR)/$(LANE_B1) $(B1_LANE_RUN)/build/fce_lane

eco-b1-lane-views: eco-b1-lane-route
	$(call b1_stage,$(LANE_B1),views,$(LANE_B1)/final.odb flow/views.tcl constraints/fce_lane.views.sdc $(LAYOUT_INPUTS) \
	  $(foreach corner,$(CORNERS),$(call corner_liberty,$(corner))) $(PLATFORM)/rcx_patterns.rules,$(LAYOUT_SETTINGS) $(CORNERS),\
	  $(b1_lane_run) && \
	  $(foreach corner,$(CORNERS),\
	    (cd $(B1_LANE_RUN) && STAGE_INPUT=$(CURDIR)/$(LANE_B1)/final.odb CORNER=$(corner) LIBERTY='$(call corner_liberty,$(corner))' \
	    $(call layout,flow/views.tcl,$(CURDIR)/$(LANE_B1)/views.$(corner).log)) &&) true)

eco-b1-lane-report: eco-b1-lane-route
	$(call b1_stage,$(LANE_B1),report,$(LANE_B1)/final.odb flow/report.tcl constraints/fce_lane.shift.sdc $(LAYOUT_INPUTS) \
	  $(CORNER_INPUTS) $(PLATFORM)/rcx_patterns.rules,$(LAYOUT_SETTINGS) $(REPORT_CORNERS),\
	  $(b1_lane_run) && \
	  $(foreach mode,func shift,\
	    (cd $(B1_LANE_RUN) && STAGE_INPUT=$(CURDIR)/$(LANE_B1)/final.odb TIMING_CORNERS='$(REPORT_CORNERS)' MODE=$(mode) \
	    $(call layout,flow/report.tcl,$(CURDIR)/$(LANE_B1)/report.$(mode).log)) &&) true)

# The patched RTL synthesized with the lane's own settings, which the
# sign-off compares the routed netlist with
B1_SYNTH = $(B1_WORK)/synth
RTL_B1 = $(RTL_B1_fce_lane)
eco-b1-synth: eco-b1-rtl
	$(call b1_stage,$(B1_SYNTH),synth,$(RTL_B1) tools/synth.tcl $(CONSTRAINTS) $(LIBERTY),$(SETTINGS) $(SYNTHESIS_VERSION),\
	  $(call synthesize,fce_lane,constraints/fce_lane.func.sdc,$(B1_SYNTH),$(RTL_B1)))

eco-b1-lane-gds: eco-b1-lane-route eco-b1-synth
	$(call b1_stage,$(LANE_B1),gds,$(LANE_B1)/final.def flow/stream.py $(LEF) $(CELL_GDS) $(B1_SYNTH)/synth.v,$(KLAYOUT_VERSION),\
	  klayout -zz -r flow/stream.py -rd def_file=$(LANE_B1)/final.def -rd gds_file=$(LANE_B1)/final.gds -rd top=fce_lane \
	    -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt -rd lef_files='$(LEF)' \
	    -rd cell_gds='$(CELL_GDS)' -rd block_gds='' > $(LANE_B1)/stream.log 2>&1 && \
	  cp $(B1_SYNTH)/synth.v $(LANE_B1)/synth.v && rm -rf $(LANE_B1)/stages && cp -r $(B1_SYNTH)/stages $(LANE_B1)/stages)

# TOP
# The top's change is written by hand over stepping B's registers
# (eco/b1_top_delta.sv), synthesized onto the kinds of gate that the spare
# clusters hold, and every gate whose output the routed top already carries
# is taken from the routed top instead (scripts/delta_patch.py)
B1_TOP_TARGETS = eco-b1-top-patch eco-b1-top-edit eco-b1-top-route eco-b1-top-gds eco-b1-top eco-b1-top-synth
.PHONY: $(B1_TOP_TARGETS)
$(B1_TOP_TARGETS): LEVEL = fce_top

B1_TOP_SYNTH = $(B1_WORK)/synth_top
B1_TOP_PATCH = $(B1_WORK)/top_patch
TOP_B1_LEF = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(LANE_B1)/views/fce_lane.lef build/fce_order/views/fce_order.lef
TOP_B1_GDS = $(LANE_B1)/final.gds build/fce_order/final.gds
SPARE_GATES = NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R \
  AO22x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R BUFx2_ASAP7_75t_R

# The patched top RTL synthesized with the top's own settings, which the
# sign-off compares the routed netlist with
eco-b1-top-synth: eco-b1-rtl
	$(call b1_stage,$(B1_TOP_SYNTH),synth,$(RTL_B1_fce_top) tools/synth.tcl $(CONSTRAINTS) $(LIBERTY),$(SETTINGS) $(SYNTHESIS_VERSION),\
	  $(call synthesize,fce_top,constraints/fce_top.func.sdc,$(B1_TOP_SYNTH),$(RTL_B1_fce_top)))

eco-b1-top-patch: eco-top eco-b1-lane-views
	$(call b1_stage,$(B1_TOP_PATCH),patch,eco/b1_top_delta.sv eco/b1_top_map.txt $(TOP_B)/final.v scripts/delta_patch.py \
	  scripts/eco_patch.py tools/spare_map.tcl $(TOP_B1_LEF) $(LIBERTY),$(SETTINGS) $(SPARE_GATES),\
	  python3 scripts/delta_patch.py barred --liberty $(LIBERTY) --allowed $(SPARE_GATES) --out $(B1_TOP_PATCH)/barred.txt \
	    > $(B1_TOP_PATCH)/patch.log 2>&1 && \
	  $(call spare_synthesize,b1_top_delta,eco/b1_top_delta.sv,$(B1_TOP_PATCH)/barred.txt,$(B1_TOP_PATCH)/change.v,$(B1_TOP_PATCH)/synth.log) && \
	  python3 scripts/delta_patch.py patch --routed $(TOP_B)/final.v --change $(B1_TOP_PATCH)/change.v --map eco/b1_top_map.txt \
	    --lef $(TOP_B1_LEF) --liberty $(LIBERTY) --allowed $(SPARE_GATES) --out $(B1_TOP_PATCH)/spare_patch.tcl \
	    >> $(B1_TOP_PATCH)/patch.log 2>&1)

eco-b1-top-edit: eco-b1-top-patch
	$(call b1_stage,$(TOP_B1),edit,$(TOP_B)/final.def $(B1_TOP_PATCH)/spare_patch.tcl eco/b1_top.tcl eco/spares.tcl $(TOP_B1_LEF),\
	  $(THREADS) $(LAYOUT_VERSION),\
	  STAGE_INPUT=$(TOP_B)/final.def TOP_LEF='$(TOP_B1_LEF)' SPARE_PATCH=$(B1_TOP_PATCH)/spare_patch.tcl ECO_OUT=$(TOP_B1) \
	  $(call layout,eco/b1_top.tcl,$(TOP_B1)/edit.log))

eco-b1-top-route: eco-b1-top-edit
	$(call b1_stage,$(TOP_B1),route,$(TOP_B1)/edit.def $(TOP_B1)/changed.txt eco/held_route.py eco/held_route.tcl \
	  eco/held_final.tcl $(TOP_B1_LEF),$(THREADS) $(LAYOUT_VERSION),\
	  $(call held_route,$(TOP_B1),$(TOP_B1_LEF),fce_top))

eco-b1-top-gds: eco-b1-top-route eco-b1-lane-gds eco-b1-top-synth
	$(call b1_stage,$(TOP_B1),gds,$(TOP_B1)/final.def flow/stream.py $(TOP_B1_LEF) $(CELL_GDS) $(TOP_B1_GDS) $(B1_TOP_SYNTH)/synth.v,$(KLAYOUT_VERSION),\
	  klayout -zz -r flow/stream.py -rd def_file=$(TOP_B1)/final.def -rd gds_file=$(TOP_B1)/final.gds -rd top=fce_top \
	    -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt -rd lef_files='$(TOP_B1_LEF)' \
	    -rd cell_gds='$(CELL_GDS)' -rd block_gds='$(TOP_B1_GDS)' > $(TOP_B1)/stream.log 2>&1 && \
	  cp $(B1_TOP_SYNTH)/synth.v $(TOP_B1)/synth.v && rm -rf $(TOP_B1)/stages && cp -r $(B1_TOP_SYNTH)/stages $(TOP_B1)/stages)

eco-b1-top: eco-b1-top-gds eco-b1-top-report

.PHONY: eco-b1
eco-b1: eco-b1-lane eco-b1-top

# Timing reports of the B1 top with the B1 lane's views, in a folder that
# shows the B1 top and lane under the names that stepping A's scripts use
B1_TOP_RUN = $(TOP_B1)/run
.PHONY: eco-b1-top-report
eco-b1-top-report: LEVEL = fce_top
eco-b1-top-report: eco-b1-top-route eco-b1-lane-views
	$(call b1_stage,$(TOP_B1),report,$(TOP_B1)/final.odb flow/report.tcl constraints/fce_top.shift.sdc $(LAYOUT_INPUTS) \
	  $(CORNER_INPUTS) $(PLATFORM)/rcx_patterns.rules,$(LAYOUT_SETTINGS) $(REPORT_CORNERS),\
	  mkdir -p $(B1_TOP_RUN)/build && ln -sfn $(CURDIR)/flow $(B1_TOP_RUN)/flow && \
	  ln -sfn $(CURDIR)/constraints $(B1_TOP_RUN)/constraints && ln -sfn $(CURDIR)/$(TOP_B1) $(B1_TOP_RUN)/build/fce_top && \
	  ln -sfn $(CURDIR)/$(LANE_B1) $(B1_TOP_RUN)/build/fce_lane && ln -sfn $(CURDIR)/build/fce_order $(B1_TOP_RUN)/build/fce_order && \
	  $(foreach mode,func shift,\
	    (cd $(B1_TOP_RUN) && STAGE_INPUT=$(CURDIR)/$(TOP_B1)/final.odb TIMING_CORNERS='$(REPORT_CORNERS)' MODE=$(mode) \
	    $(call layout,flow/report.tcl,$(CURDIR)/$(TOP_B1)/report.$(mode).log)) &&) true)

# EQUIVALENCE
# The routed B1 lane against the RTL with both patches, and the same proof
# on a copy with the SINGLE flop's data input inverted, in the changed cone,
# which it must find NOT-EQUIVALENT at a point in the fault's fan-out. The
# proof reads a copy of the routed netlist in which each spare flop that the
# change took bears the name of the register that it holds, from the
# change's own map (scripts/name_spare_registers.py): under its spare name
# the proof finds no partner for it and ends INCONCLUSIVE.
# $(call b1_proof_netlist,LEVEL FOLDER,OUT FOLDER)
b1_proof_netlist = rm -rf $(2) && mkdir -p $(2) && cp -r $(1)/stages $(2)/stages && \
  python3 scripts/name_spare_registers.py $(1)/final.proof.v --map $(1)/registers.txt --synth $(1)/synth.v \
    --out $(2)/final.proof.v > $(2)/names.log 2>&1 || { cat $(2)/names.log; exit 1; }
B1_PROOF = $(B1_WORK)/proof
B1_FAULT = $(B1_WORK)/fault
B1_PROOF_INPUTS = scripts/name_spare_registers.py tools/prove.sh $(LIBERTY)
.PHONY: eco-b1-proof eco-b1-proof-fault
eco-b1-proof eco-b1-proof-fault: LEVEL = fce_lane

eco-b1-proof: eco-b1-lane-gds
	$(call b1_stage,$(B1_PROOF),proof,$(LANE_B1)/final.proof.v $(LANE_B1)/registers.txt $(LANE_B1)/synth.v $(RTL_B1) $(B1_PROOF_INPUTS),$(SETTINGS) $(PROOF_VERSION),\
	  $(call b1_proof_netlist,$(LANE_B1),$(B1_PROOF)/netlist) && \
	  $(call prove,fce_lane,$(B1_PROOF)/netlist/final.proof.v,$(B1_PROOF)/run,$(RTL_B1),core_clk))

eco-b1-proof-fault: eco-b1-lane-gds
	rm -rf $(B1_FAULT) && mkdir -p $(B1_FAULT)
	$(call b1_proof_netlist,$(LANE_B1),$(B1_FAULT)/named)
	mkdir -p $(B1_FAULT)/netlist && cp -r $(LANE_B1)/stages $(B1_FAULT)/netlist/stages
	python3 eco/plant_fault.py $(B1_FAULT)/named/final.proof.v --cell 'u_bank.finish_single_q*' --pin D --lef $(ECO_LEF) \
	  --out $(B1_FAULT)/netlist/final.proof.v --points $(B1_FAULT)/points.txt
	@status=0; $(call prove,fce_lane,$(B1_FAULT)/netlist/final.proof.v,$(B1_FAULT)/proof,$(RTL_B1),core_clk) || status=$$?; \
	python3 tools/proof_result.py fault --status $$status --report $(B1_FAULT)/proof/proof.json \
	  --log $(B1_FAULT)/proof/proof.log --points $(B1_FAULT)/points.txt

# The naming must refuse a map whose spare is not in the netlist or whose
# register is not in the synthesized netlist
.PHONY: eco-b1-names-fault
eco-b1-names-fault: eco-b1-lane-gds
	rm -rf $(B1_WORK)/names_fault && mkdir -p $(B1_WORK)/names_fault
	echo "spare_config9_SDFHx1_0 expand_only_q" > $(B1_WORK)/names_fault/spare.txt
	echo "$$(cut -d' ' -f1 $(LANE_B1)/registers.txt) expand_only_r" > $(B1_WORK)/names_fault/register.txt
	@status=0; for fault in spare register; do \
	  if python3 scripts/name_spare_registers.py $(LANE_B1)/final.proof.v --map $(B1_WORK)/names_fault/$$fault.txt \
	      --synth $(LANE_B1)/synth.v --out $(B1_WORK)/names_fault/$$fault.v > $(B1_WORK)/names_fault/$$fault.log; then \
	    echo "NAMES FAULT $$fault: passed"; status=1; \
	  else \
	    echo "NAMES FAULT $$fault: refused ($$(tail -1 $(B1_WORK)/names_fault/$$fault.log))"; \
	  fi; \
	done; exit $$status

# The routed B1 top against the top RTL with both patches, the partitions
# as boxes, both clocks and both resets, read the same way, and the same
# proof on a copy with the data input of the spare flop that now holds
# EXPAND_ONLY of target 0 inverted. Its fan-out is followed two register
# stages on, since the read-back reaches the AHB-Lite port through the
# read-data register.
B1_TOP_PROOF = $(B1_WORK)/top_proof
B1_TOP_FAULT = $(B1_WORK)/top_fault
.PHONY: eco-b1-top-proof eco-b1-top-proof-fault
eco-b1-top-proof eco-b1-top-proof-fault: LEVEL = fce_top
eco-b1-top-proof eco-b1-top-proof-fault: export PROOF_RESETS = $(RESETS_fce_top)

eco-b1-top-proof: eco-b1-top-gds
	$(call b1_stage,$(B1_TOP_PROOF),proof,$(TOP_B1)/final.proof.v $(TOP_B1)/registers.txt $(TOP_B1)/synth.v $(RTL_B1_fce_top) $(B1_PROOF_INPUTS),$(SETTINGS) $(PROOF_VERSION),\
	  $(call b1_proof_netlist,$(TOP_B1),$(B1_TOP_PROOF)/netlist) && \
	  $(call prove,fce_top,$(B1_TOP_PROOF)/netlist/final.proof.v,$(B1_TOP_PROOF)/run,$(RTL_B1_fce_top),$(CLOCKS_fce_top)))

eco-b1-top-proof-fault: eco-b1-top-gds
	rm -rf $(B1_TOP_FAULT) && mkdir -p $(B1_TOP_FAULT)
	$(call b1_proof_netlist,$(TOP_B1),$(B1_TOP_FAULT)/named)
	mkdir -p $(B1_TOP_FAULT)/netlist && cp -r $(TOP_B1)/stages $(B1_TOP_FAULT)/netlist/stages
	python3 eco/plant_fault.py $(B1_TOP_FAULT)/named/final.proof.v --cell 'u_registers.expand_only[[]0[]]*' --pin D --stages 2 --lef $(TOP_B1_LEF) \
	  --out $(B1_TOP_FAULT)/netlist/final.proof.v --points $(B1_TOP_FAULT)/points.txt
	@status=0; $(call prove,fce_top,$(B1_TOP_FAULT)/netlist/final.proof.v,$(B1_TOP_FAULT)/proof,$(RTL_B1_fce_top),$(CLOCKS_fce_top)) || status=$$?; \
	python3 tools/proof_result.py fault --status $$status --report $(B1_TOP_FAULT)/proof/proof.json \
	  --log $(B1_TOP_FAULT)/proof/proof.log --points $(B1_TOP_FAULT)/points.txt

# PROJECT CHECKS OF STEPPING B1
# The B1 lane held to the lane's floorplan rules, its chains shifted, and the
# four-state reset check of the whole block with both patches
.PHONY: check-floorplan-b1 scan-shift-b1 xcheck-b1
check-floorplan-b1: LEVEL = fce_lane
check-floorplan-b1:
	$(call check_floorplan,$(LANE_B1)/final.def,final,build/checks/floorplan/fce_lane_b1.log)

scan-shift-b1: LEVEL = fce_lane
scan-shift-b1:
	status=0; \
	python3 scripts/scan_shift.py $(LANE_B1)/final.v --chains $(SCAN_CHAINS_fce_lane) \
	  --work $(CHECKS)/scan_b1/fce_lane $(SCAN_OPTIONS) || status=1; \
	python3 scripts/scan_shift.py $(TOP_B1)/final.v $(LANE_B1)/final.v build/fce_order/final.v --chains $(SCAN_CHAINS_fce_top) \
	  --work $(CHECKS)/scan_b1/fce_top $(SCAN_OPTIONS) || status=1; \
	exit $$status

# The B1 top held to the top's floorplan rules, with the B1 lane's abstract
.PHONY: check-floorplan-b1-top
check-floorplan-b1-top: LEVEL = fce_top
check-floorplan-b1-top: PARTITION_LEF = $(LANE_B1)/views/fce_lane.lef build/fce_order/views/fce_order.lef
check-floorplan-b1-top:
	$(call check_floorplan,$(TOP_B1)/final.def,final,build/checks/floorplan/fce_top_b1.log)

# Clock insertion of every level across the B1 hierarchy against stepping
# B's, lane by lane. B1 edits no clock net and adds no register, so each
# level's earliest, latest and mean insertion must stay within 5 ps, a tenth
# of the bound on the spread of the levels' means, at every corner. The
# comparison must fail on a copy of B1's figures with one lane's mean moved
# by 6 ps.
CLOCKS_BOUND_B1 = 5
.PHONY: clocks-compare-b1 clocks-compare-b1-fault
clocks-compare-b1:
	python3 scripts/compare_clocks.py $(FLAT_STEPPING_B) $(FLAT_STEPPING_B1) --corners $(CORNERS) \
	  --bound $(CLOCKS_BOUND_B1) --names B B1

clocks-compare-b1-fault:
	rm -rf $(CHECKS)/clocks_b1_fault && mkdir -p $(CHECKS)/clocks_b1_fault
	cp $(FLAT_STEPPING_B1)/clocks.*.summary $(CHECKS)/clocks_b1_fault/
	python3 -c 'import re, sys; path = sys.argv[1]; text = open(path).read(); \
	  moved = re.sub(r"^(SS u_lane2: .* mean )(-?[0-9.]+)( ps)$$", lambda m: m.group(1) + "%.1f" % (float(m.group(2)) + 6) + m.group(3), text, flags=re.M); \
	  assert moved != text, "no SS line of u_lane2"; open(path, "w").write(moved)' $(CHECKS)/clocks_b1_fault/clocks.SS.summary
	@if python3 scripts/compare_clocks.py $(FLAT_STEPPING_B) $(CHECKS)/clocks_b1_fault --corners $(CORNERS) \
	    --bound $(CLOCKS_BOUND_B1) --names B B1 > $(CHECKS)/clocks_b1_fault/check.log; then \
	  echo "CLOCKS COMPARE FAULT: a lane moved by 6 ps passed"; cat $(CHECKS)/clocks_b1_fault/check.log; exit 1; \
	else \
	  echo "CLOCKS COMPARE FAULT: caught ($$(grep FAIL $(CHECKS)/clocks_b1_fault/check.log | head -1))"; \
	fi

XCHECK_B1_FILES = $(patsubst rtl/%,$(ECO_B1_RTL_DIR)/%,$(XCHECK_RTL)) $(SIMULATION_MODELS) tests/xcheck_tb.sv
xcheck-b1: eco-b1-rtl
	tools/xcheck.sh $(CHECKS)/xcheck_b1 $(XCHECK_B1_FILES)

# PICTURES
# The B1 lane and top with the spare cells that the change took ringed
.PHONY: pictures-b1
b1_picture = IMAGE_LEF='$(2)' STAGE_INPUT=$(1)/final.def IMAGE=$(1)/final.png MARKS=$(1)/final.marks \
  QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(THREADS) -exit eco/b1_image.tcl > $(1)/image.log 2>&1 \
  || { tail -5 $(1)/image.log; exit 1; }; \
  convert $(1)/final.png -fill none -stroke '\#0030ff' -strokewidth 4 -draw "$$(cat $(1)/final.marks)" \
  -resize 600x600 doc/images/$(3).final.png
pictures-b1:
	$(call b1_picture,$(LANE_B1),$(TARGET_LEF),fce_lane_b1)
	$(call b1_picture,$(TOP_B1),$(TOP_B1_LEF),fce_top_b1)

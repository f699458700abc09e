LEVEL ?= fce_lane
THREADS ?= 4
BUILD = build/$(LEVEL)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM = $(FLOW_HOME)/platforms/asap7
export FLOW_HOME
KLAYOUT_VERSION := $(shell klayout -v 2>/dev/null)

.DEFAULT_GOAL := place

include tools/tools.mk
include tools/mutants.mk

export LEVEL THREADS

# SOURCES
COMMON_RTL = rtl/fce_pkg.sv rtl/clock_gate.sv
RTL_fce_lane = $(COMMON_RTL) $(sort $(wildcard rtl/lane_*.sv)) rtl/mem_meta.sv rtl/mem_tile.sv rtl/fce_lane.sv
RTL_fce_order = $(COMMON_RTL) $(sort $(wildcard rtl/order_*.sv)) rtl/fce_order.sv
RTL_fce_top = $(COMMON_RTL) rtl/rst_sync.sv rtl/bit_sync.sv $(sort $(wildcard rtl/top_*.sv)) rtl/fce_lane.sv rtl/fce_order.sv rtl/fce_top.sv
RTL = $(RTL_$(LEVEL))

# The top's own synthesis keeps the partitions as black boxes
BLACKBOXES_fce_top = fce_lane fce_order
RESETS_fce_lane = rst_n
RESETS_fce_order = rst_n
RESETS_fce_top = core_rst_n fabric_rst_n

MACROS_fce_lane = fakeram_256x64 fakeram7_64x256
MACROS_fce_order =
MACROS_fce_top =
CLOCKS_fce_lane = core_clk
CLOCKS_fce_order = core_clk
CLOCKS_fce_top = core_clk fabric_clk

# The top places the partitions from their abstracts and times them by their
# slow-corner views. The SRAMs inside the lanes are not seen at the top.
PARTITIONS_fce_top = fce_lane fce_order
PARTITIONS = $(PARTITIONS_$(LEVEL))
PARTITION_LEF = $(foreach block,$(PARTITIONS),build/$(block)/views/$(block).lef)
PARTITION_LIBERTY = $(foreach block,$(PARTITIONS),build/$(block)/views/$(block).ss.lib)

# LIBRARIES
# The flow works at the slow corner; RVT is named first so that it is
# preferred, LVT serves late paths, and the macros' typical views come last.
# The partitions' timing views are written at every corner.
LIBERTY_DIR = $(PLATFORM)/lib/NLDM
CORNERS = SS TT FF
cell_liberty = $(foreach vt,RVT LVT,\
  $(LIBERTY_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIBERTY_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIBERTY_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIBERTY_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIBERTY_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
MACRO_LIBERTY = $(foreach macro,$(MACROS_$(LEVEL)),$(LIBERTY_DIR)/$(macro).lib)
corner_liberty = $(strip $(call cell_liberty,$(1)) $(MACRO_LIBERTY))
LIBERTY = $(call corner_liberty,SS)

# From the clock tree on, the flow times and repairs at the slow and fast
# corners, each with its own cells, SRAM views and partition views, and the
# reports add the typical one
FLOW_CORNERS = SS FF
REPORT_CORNERS = SS TT FF
lower = $(subst SS,ss,$(subst TT,tt,$(subst FF,ff,$(1))))
partition_liberty = $(foreach block,$(PARTITIONS),build/$(block)/views/$(block).$(call lower,$(1)).lib)
LIBERTY_SS = $(call corner_liberty,SS)
LIBERTY_TT = $(call corner_liberty,TT)
LIBERTY_FF = $(call corner_liberty,FF)
PARTITION_LIBERTY_SS = $(call partition_liberty,SS)
PARTITION_LIBERTY_TT = $(call partition_liberty,TT)
PARTITION_LIBERTY_FF = $(call partition_liberty,FF)
CORNER_INPUTS = $(foreach corner,$(REPORT_CORNERS),$(LIBERTY_$(corner)) $(PARTITION_LIBERTY_$(corner)))
export LIBERTY_SS LIBERTY_TT LIBERTY_FF PARTITION_LIBERTY_SS PARTITION_LIBERTY_TT PARTITION_LIBERTY_FF

# Plain flops map to DFFHQNx1 alone, whose scan twin is SDFHx1; scan flops and
# latches are left to the scan stage and the clock-gate wrapper. Only the
# top's reset synchronizers need the flop with an asynchronous reset. Clock
# inverters stay out of the data paths, and so out of the scan chains.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ* SDF* DHL* DLL* CKINVDC* \
  $(if $(filter fce_top,$(LEVEL)),,DFFASRHQN*)
BLACKBOXES = $(BLACKBOXES_$(LEVEL))
RESETS = $(RESETS_$(LEVEL))

LEF = $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS_$(LEVEL)),$(PLATFORM)/lef/$(macro).lef)

export LIBERTY DONT_USE BLACKBOXES RESETS PARTITION_LEF PARTITION_LIBERTY

# STAGES
# A stage runs again only when the digest of its input files and settings
# differs from the one kept beside its results.
SETTINGS = $(LEVEL) $(THREADS) $(LIBERTY) $(DONT_USE) $(BLACKBOXES) $(RESETS)
LAYOUT_SETTINGS = $(SETTINGS) $(LAYOUT_VERSION)
CONSTRAINTS = constraints/$(LEVEL).func.sdc /opt/signoff/sdc.tcl
LAYOUT_INPUTS = flow/load.tcl flow/$(LEVEL).tcl flow/pin_slots.tcl $(CONSTRAINTS) $(LIBERTY) $(LEF) \
  $(PARTITION_LEF) $(PARTITION_LIBERTY) $(PLATFORM)/setRC.tcl $(PLATFORM)/openRoad/make_tracks.tcl

# $(call stage,NAME,INPUT_FILES,SETTINGS,COMMAND)
define stage
	@mkdir -p $(BUILD)
	@digest=$$( (sha256sum $(2) | cut -c1-64; echo '$(3)') | sha256sum | cut -c1-64 ); \
	if [ -f $(BUILD)/$(1).digest ] && [ "$$(cat $(BUILD)/$(1).digest)" = "$$digest" ]; then \
	  echo "$(LEVEL) $(1): unchanged"; \
	else \
	  rm -f $(BUILD)/$(1).digest; \
	  echo "$(LEVEL) $(1)"; \
	  start=$$(date +%s); \
	  $(4) || { echo "$(LEVEL) $(1) failed, see its log in $(BUILD)"; exit 1; }; \
	  echo "$(LEVEL) $(1): $$(( $$(date +%s) - start )) s"; \
	  echo $$digest > $(BUILD)/$(1).digest; \
	fi
endef

.PHONY: synth partitions floorplan pdn scan global place cts route hold finish image views report signoff ci-flow proof ci check-floorplan check-floorplan-faults check-floorplan-faults-top pictures picture-b flat-timing hierarchy-clocks \
  flat-timing-b hierarchy-clocks-b flat-timing-b1 hierarchy-clocks-b1 check-floorplan-b clean

synth:
	$(call stage,synth,$(RTL) tools/synth.tcl $(CONSTRAINTS) $(LIBERTY),$(SETTINGS) $(SYNTHESIS_VERSION),\
	  $(call synthesize,$(LEVEL),constraints/$(LEVEL).func.sdc,$(BUILD),$(RTL)))

# A level with partitions waits for their views
partitions:
	$(foreach block,$(PARTITIONS),$(MAKE) LEVEL=$(block) views &&) true

floorplan: synth partitions
	$(call stage,floorplan,$(BUILD)/synth.v flow/floorplan.tcl $(LAYOUT_INPUTS),$(LAYOUT_SETTINGS),\
	  STAGE_INPUT=$(BUILD)/synth.v $(call layout,flow/floorplan.tcl,$(BUILD)/floorplan.log))

pdn: floorplan
	$(call stage,pdn,$(BUILD)/floorplan.odb flow/pdn.tcl $(LAYOUT_INPUTS),$(LAYOUT_SETTINGS),\
	  STAGE_INPUT=$(BUILD)/floorplan.odb $(call layout,flow/pdn.tcl,$(BUILD)/pdn.log))

scan: pdn
	$(call stage,scan,$(BUILD)/pdn.odb flow/scan.tcl flow/spares.tcl $(LAYOUT_INPUTS),$(LAYOUT_SETTINGS),\
	  STAGE_INPUT=$(BUILD)/pdn.odb $(call layout,flow/scan.tcl,$(BUILD)/scan.log))

global: scan
	$(call stage,global,$(BUILD)/scan.odb flow/global.tcl $(LAYOUT_INPUTS),$(LAYOUT_SETTINGS),\
	  STAGE_INPUT=$(BUILD)/scan.odb $(call layout,flow/global.tcl,$(BUILD)/global.log))

place: global
	$(call stage,place,$(BUILD)/global.odb flow/place.tcl $(LAYOUT_INPUTS),$(LAYOUT_SETTINGS),\
	  STAGE_INPUT=$(BUILD)/global.odb $(call layout,flow/place.tcl,$(BUILD)/place.log))

cts: place
	$(call stage,cts,$(BUILD)/place.odb flow/cts.tcl $(LAYOUT_INPUTS) $(CORNER_INPUTS),$(LAYOUT_SETTINGS) $(FLOW_CORNERS),\
	  STAGE_INPUT=$(BUILD)/place.odb TIMING_CORNERS='$(FLOW_CORNERS)' $(call layout,flow/cts.tcl,$(BUILD)/cts.log))

route: cts
	$(call stage,route,$(BUILD)/cts.odb flow/route.tcl $(LAYOUT_INPUTS) $(CORNER_INPUTS),$(LAYOUT_SETTINGS) $(FLOW_CORNERS),\
	  STAGE_INPUT=$(BUILD)/cts.odb TIMING_CORNERS='$(FLOW_CORNERS)' $(call layout,flow/route.tcl,$(BUILD)/route.log))

# Hold cells for the endpoints that the routed block leaves under the final
# margin, on parasitics extracted in a session of their own
hold: route
	$(call stage,hold,$(BUILD)/route.odb flow/extract.tcl flow/hold.tcl $(LAYOUT_INPUTS) $(CORNER_INPUTS) \
	  $(PLATFORM)/rcx_patterns.rules,$(LAYOUT_SETTINGS) $(FLOW_CORNERS),\
	  STAGE_INPUT=$(BUILD)/route.odb SPEF=$(BUILD)/route.spef $(call layout,flow/extract.tcl,$(BUILD)/extract.log) && \
	  STAGE_INPUT=$(BUILD)/route.odb TIMING_CORNERS='$(FLOW_CORNERS)' $(call layout,flow/hold.tcl,$(BUILD)/hold.log))

# Fill, the final database, DEF and netlist, and the GDS, which takes in the
# partitions' own GDS at the top
CELL_GDS = $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PARTITION_GDS = $(foreach block,$(PARTITIONS),build/$(block)/final.gds)
finish: hold
	$(call stage,finish,$(BUILD)/hold.odb flow/finish.tcl flow/stream.py $(LAYOUT_INPUTS) $(CORNER_INPUTS) $(CELL_GDS) $(PARTITION_GDS),\
	  $(LAYOUT_SETTINGS) $(FLOW_CORNERS) $(KLAYOUT_VERSION),\
	  STAGE_INPUT=$(BUILD)/hold.odb TIMING_CORNERS='$(FLOW_CORNERS)' $(call layout,flow/finish.tcl,$(BUILD)/finish.log) && \
	  klayout -zz -r flow/stream.py -rd def_file=$(BUILD)/final.def -rd gds_file=$(BUILD)/final.gds -rd top=$(LEVEL) \
	    -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt -rd lef_files='$(LEF) $(PARTITION_LEF)' \
	    -rd cell_gds='$(CELL_GDS)' -rd block_gds='$(PARTITION_GDS)' > $(BUILD)/stream.log 2>&1)

# Setup and hold at every corner in both modes, from extracted parasitics
report: finish
	$(call stage,report,$(BUILD)/final.odb flow/report.tcl constraints/$(LEVEL).shift.sdc $(LAYOUT_INPUTS) $(CORNER_INPUTS) \
	  $(PLATFORM)/rcx_patterns.rules,$(LAYOUT_SETTINGS) $(REPORT_CORNERS),\
	  $(foreach mode,func shift,\
	    STAGE_INPUT=$(BUILD)/final.odb TIMING_CORNERS='$(REPORT_CORNERS)' MODE=$(mode) \
	    $(call layout,flow/report.tcl,$(BUILD)/report.$(mode).log) &&) true)

# Pictures come from OpenROAD itself, which reads the DEF
# A picture of the placed (IMAGE_STAGE=place) or routed (final) level
IMAGE_STAGE ?= place
IMAGE_AFTER_place = place
IMAGE_AFTER_final = finish
image: $(IMAGE_AFTER_$(IMAGE_STAGE))
	$(call stage,image_$(IMAGE_STAGE),$(BUILD)/$(IMAGE_STAGE).def flow/image.tcl flow/$(LEVEL).tcl $(LEF) $(PARTITION_LEF),$(LEVEL) $(THREADS),\
	  STAGE_INPUT=$(BUILD)/$(IMAGE_STAGE).def IMAGE=$(BUILD)/$(IMAGE_STAGE).png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -threads $(THREADS) -exit flow/image.tcl > $(BUILD)/image.log 2>&1)

# Abstract and one timing view a corner of the routed block, each corner in
# a session of its own
views: finish
	$(call stage,views,$(BUILD)/final.odb flow/views.tcl constraints/$(LEVEL).views.sdc $(LAYOUT_INPUTS) \
	  $(foreach corner,$(CORNERS),$(call corner_liberty,$(corner))) $(PLATFORM)/rcx_patterns.rules,$(LAYOUT_SETTINGS) $(CORNERS),\
	  $(foreach corner,$(CORNERS),\
	    STAGE_INPUT=$(BUILD)/final.odb CORNER=$(corner) LIBERTY='$(call corner_liberty,$(corner))' \
	    $(call layout,flow/views.tcl,$(BUILD)/views.$(corner).log) &&) true)

proof: global
	$(call stage,proof,$(BUILD)/global.proof.v $(BUILD)/synth.v $(RTL) tools/prove.sh $(LIBERTY),$(SETTINGS) $(PROOF_VERSION),\
	  $(call prove,$(LEVEL),$(BUILD)/global.proof.v,$(BUILD)/proof,$(RTL),$(CLOCKS_$(LEVEL))))

# CONTINUOUS INTEGRATION
# The lane through global placement, whose checks stop on unconstrained
# endpoints, unmatched constraints, illegal macros and open supply pins, and
# the proof of that netlist against the RTL
ci-flow:
	$(MAKE) LEVEL=fce_lane proof

ci:
	sh scripts/ci.sh

# PROJECT CHECKS
# Floorplan and scan rules of a placed level, or of the final layout with
# FLOORPLAN_STAGE=final, and the same rules seen to fail on planted faults
CHECK_LEF = $(LEF) $(PARTITION_LEF)
FLOORPLAN_STAGE ?= place

# $(call check_floorplan,DEF,STAGE,LOG)
check_floorplan = mkdir -p $(dir $(3)); \
  python3 scripts/check_floorplan.py $(LEVEL) $(1) $(addprefix --lef ,$(CHECK_LEF)) --stage $(2) \
    --settings flow/$(LEVEL).tcl > $(3); \
  status=$$?; cat $(3); exit $$status

check-floorplan: $(if $(filter final,$(FLOORPLAN_STAGE)),finish,$(FLOORPLAN_STAGE))
	$(call check_floorplan,$(BUILD)/$(FLOORPLAN_STAGE).def,$(if $(filter final,$(FLOORPLAN_STAGE)),final,placed),$(BUILD)/check_floorplan.log)

# Stepping B's routed lane, held to the lane's rules
check-floorplan-b: LEVEL = fce_lane
check-floorplan-b:
	$(call check_floorplan,$(LANE_B)/final.def,final,build/checks/floorplan/fce_lane_b.log)

check-floorplan-faults:
	$(MAKE) LEVEL=fce_lane place
	sh scripts/check_floorplan_faults.sh fce_lane build/fce_lane/place.def $(LEF)

# The top's slot rules, on the routed top
check-floorplan-faults-top: LEVEL = fce_top
check-floorplan-faults-top:
	sh scripts/check_floorplan_faults.sh fce_top build/fce_top/final.def $(CHECK_LEF)

# Committed pictures of the placed levels, made smaller for the documents
pictures:
	for level in fce_lane fce_order fce_top; do \
	  for stage in place final; do \
	    $(MAKE) LEVEL=$$level IMAGE_STAGE=$$stage image && \
	    convert build/$$level/$$stage.png -resize 600x600 doc/images/$$level.$$stage.png || exit 1; \
	  done; \
	done
	$(MAKE) picture-b
	$(MAKE) pictures-b1

# Stepping B's routed lane, with the patch's new cells ringed
picture-b: eco-layout
	STAGE_INPUT=build/fce_lane_b/final.def BASE_DEF=build/fce_lane/final.def IMAGE=build/fce_lane_b/final.png \
	  MARKS=build/fce_lane_b/final.marks QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -threads $(THREADS) -exit eco/image.tcl > build/fce_lane_b/image.log 2>&1 \
	  || { tail -5 build/fce_lane_b/image.log; exit 1; }
	convert build/fce_lane_b/final.png -fill none -stroke '#0030ff' -strokewidth 4 -draw "$$(cat build/fce_lane_b/final.marks)" \
	  -resize 600x600 doc/images/fce_lane_b.final.png

# Each level's final layout with its spare clusters ringed. The pictures
# read the layouts as they stand and build none of them.
SPARE_IMAGES = build/checks/spares
.PHONY: spare-pictures spare-picture
spare-pictures:
	for level in fce_lane fce_order fce_top; do \
	  $(MAKE) LEVEL=$$level spare-picture || exit 1; \
	done

spare-picture:
	@mkdir -p $(SPARE_IMAGES)
	STAGE_INPUT=$(BUILD)/final.def IMAGE=$(SPARE_IMAGES)/$(LEVEL).png MARKS=$(SPARE_IMAGES)/$(LEVEL).marks \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(THREADS) -exit flow/spares_image.tcl \
	  > $(SPARE_IMAGES)/$(LEVEL).image.log 2>&1 || { tail -5 $(SPARE_IMAGES)/$(LEVEL).image.log; exit 1; }
	convert $(SPARE_IMAGES)/$(LEVEL).png -fill none -stroke '#ff00ff' -strokewidth 4 -draw "$$(cat $(SPARE_IMAGES)/$(LEVEL).marks)" \
	  -resize 600x600 doc/images/$(LEVEL).spares.png

# SIGN-OFF AND HAND-OFF
include scripts/signoff.mk
include scripts/power.mk

# Flat timing of the whole block from every level's final netlist and
# parasitics, one corner and one mode a session. A session fails on a setup
# or hold miss and on any pin over its slew or capacitance limit.
FLAT = build/flat
FLAT_LANE = build/fce_lane
FLAT_LANE_NETLIST = $(FLAT_LANE)/final.v
FLAT_LANE_PARASITICS = $(FLAT_LANE)
FLAT_TOP = build/fce_top
FLAT_INPUTS = LANE_NETLIST=$(FLAT_LANE_NETLIST) LANE_PARASITICS=$(FLAT_LANE_PARASITICS) TOP_FOLDER=$(FLAT_TOP)
SRAM_LIBERTY = $(foreach macro,fakeram_256x64 fakeram7_64x256,$(LIBERTY_DIR)/$(macro).lib)
# The six sessions run side by side, one thread each
flat-timing:
	mkdir -p $(FLAT)
	rm -f $(FLAT)/func.*.summary $(FLAT)/shift.*.summary $(FLAT)/func.*.status $(FLAT)/shift.*.status
	$(foreach mode,func shift,$(foreach corner,$(CORNERS),\
	  { MODE=$(mode) CORNER=$(corner) REPORT=$(FLAT)/$(mode).$(corner).summary $(FLAT_INPUTS) \
	  LIBERTY='$(call cell_liberty,$(corner)) $(SRAM_LIBERTY)' \
	  sta -no_splash -exit scripts/flat_timing.tcl > $(FLAT)/$(mode).$(corner).log 2>&1; \
	  echo $$? > $(FLAT)/$(mode).$(corner).status; } & )) wait
	failed=0; \
	$(foreach mode,func shift,$(foreach corner,$(CORNERS),\
	  [ "$$(cat $(FLAT)/$(mode).$(corner).status 2>/dev/null)" = 0 ] && passed=1 || passed=0; \
	  cat $(FLAT)/$(mode).$(corner).summary 2>/dev/null || { echo "FLAT FAIL $(mode) $(corner): no summary"; passed=0; }; \
	  [ $$passed -eq 1 ] || failed=$$((failed + 1)); )) \
	if [ $$failed -ne 0 ]; then echo "FLAT TIMING FAIL: $$failed of $(words $(CORNERS) $(CORNERS)) sessions, top $(FLAT_TOP), lane $(FLAT_LANE_NETLIST), parasitics from $(FLAT_LANE_PARASITICS)"; exit 1; fi; \
	echo "FLAT TIMING PASS: $(words $(CORNERS) $(CORNERS)) of $(words $(CORNERS) $(CORNERS)) sessions, top $(FLAT_TOP), lane $(FLAT_LANE_NETLIST), parasitics from $(FLAT_LANE_PARASITICS)"

# Core clock insertion at every level's registers across the hierarchy
hierarchy-clocks:
	mkdir -p $(FLAT)
	rm -f $(FLAT)/clocks.*.summary $(FLAT)/clocks.*.status
	$(foreach corner,$(CORNERS),\
	  { CORNER=$(corner) REPORT=$(FLAT)/clocks.$(corner).summary $(FLAT_INPUTS) \
	  LIBERTY='$(call cell_liberty,$(corner)) $(SRAM_LIBERTY)' \
	  sta -no_splash -exit scripts/hierarchy_clocks.tcl > $(FLAT)/clocks.$(corner).log 2>&1; \
	  echo $$? > $(FLAT)/clocks.$(corner).status; } & ) wait
	failed=0; \
	$(foreach corner,$(CORNERS),\
	  [ "$$(cat $(FLAT)/clocks.$(corner).status 2>/dev/null)" = 0 ] && passed=1 || passed=0; \
	  cat $(FLAT)/clocks.$(corner).summary 2>/dev/null || { echo "HIERARCHY CLOCKS FAIL $(corner): no summary"; passed=0; }; \
	  [ $$passed -eq 1 ] || failed=$$((failed + 1)); ) \
	if [ $$failed -ne 0 ]; then echo "HIERARCHY CLOCKS FAIL: $$failed of $(words $(CORNERS)) corners, top $(FLAT_TOP), lane $(FLAT_LANE_NETLIST), parasitics from $(FLAT_LANE_PARASITICS)"; exit 1; fi; \
	echo "HIERARCHY CLOCKS PASS: $(words $(CORNERS)) of $(words $(CORNERS)) corners, top $(FLAT_TOP), lane $(FLAT_LANE_NETLIST), parasitics from $(FLAT_LANE_PARASITICS)"

# Stepping B's block is its own lane inside stepping A's top and fce_order
FLAT_STEPPING_B = build/flat_b
flat-timing-b:
	$(MAKE) FLAT=$(FLAT_STEPPING_B) FLAT_LANE=$(LANE_B) flat-timing

hierarchy-clocks-b:
	$(MAKE) FLAT=$(FLAT_STEPPING_B) FLAT_LANE=$(LANE_B) hierarchy-clocks

# Stepping B1's block is its own lane inside its own top, with fce_order
FLAT_STEPPING_B1 = build/flat_b1
flat-timing-b1:
	$(MAKE) FLAT=$(FLAT_STEPPING_B1) FLAT_LANE=$(LANE_B1) FLAT_TOP=$(TOP_B1) flat-timing

hierarchy-clocks-b1:
	$(MAKE) FLAT=$(FLAT_STEPPING_B1) FLAT_LANE=$(LANE_B1) FLAT_TOP=$(TOP_B1) hierarchy-clocks

clean:
	rm -rf build/fce_lane build/fce_order build/fce_top

# PROTOCOL MODELS (outside CI)
include model/murphi/model.mk

# PROJECT CHECKS OF SIMULATION
include scripts/checks.mk

# STEPPING B
include eco/rtl.mk
include eco/layout.mk

# STEPPING B1
include eco/b1.mk

# SUPPLY MAP
SUPPLY_LEVEL ?= fce_lane
SUPPLY_RUN ?= build/signoff/$(SUPPLY_LEVEL)
SUPPLY_ABSTRACT_fce_lane = build/fce_lane/views/fce_lane.lef
SUPPLY_ABSTRACT_fce_top = build/handoff/fce_top/fce_top.lef
SUPPLY_ABSTRACT ?= $(SUPPLY_ABSTRACT_$(SUPPLY_LEVEL))
# The top's abstract gives its M7 straps whole, so its map is cut at the
# pitch of those straps until the chip's grid is known
SUPPLY_PITCH_fce_top = 10.8
SUPPLY_PITCH ?= $(SUPPLY_PITCH_$(SUPPLY_LEVEL))
SUPPLY_WORK ?= build/checks/supply_map

.PHONY: supply-map supply-map-faults

supply-map:
	@mkdir -p $(SUPPLY_WORK)
	python3 scripts/supply_map.py $(SUPPLY_RUN) $(SUPPLY_ABSTRACT) $(if $(SUPPLY_PITCH),--pitch $(SUPPLY_PITCH)) \
	  --output $(SUPPLY_WORK)/$(SUPPLY_LEVEL).csv

# Each fault is planted in a copy of the run's drop files or of the abstract,
# and the map must fail on it after passing on the clean copy
supply-map-faults:
	@rm -rf $(SUPPLY_WORK)/faults && mkdir -p $(SUPPLY_WORK)/faults
	@cd $(SUPPLY_WORK)/faults && missed=0; \
	  plant() { rm -rf $$1 && mkdir -p $$1/ir && cp $(abspath $(SUPPLY_RUN))/ir/*.log $(abspath $(SUPPLY_RUN))/ir/*.current.csv $$1/ir/ \
	    && cp $(abspath $(SUPPLY_ABSTRACT)) $$1/abstract.lef; }; \
	  expect() { if python3 $(abspath scripts/supply_map.py) $$1 $$1/abstract.lef > $$1.log 2>&1; then \
	    echo "not caught: $$1"; missed=$$((missed + 1)); else echo "caught: $$1 ($$(tail -1 $$1.log))"; fi; }; \
	  plant clean && python3 $(abspath scripts/supply_map.py) clean clean/abstract.lef > clean.log 2>&1 \
	    || { echo "no clean pass, see $(SUPPLY_WORK)/faults/clean.log"; exit 1; }; \
	  plant cut_row && sed -i '1000s/,[^,]*,[^,]*$$//' cut_row/ir/VDD.current.csv && expect cut_row; \
	  plant no_log && rm no_log/ir/VSS.log && expect no_log; \
	  plant no_pins && sed -i '/^  PIN VDD/,/^  END VDD/{/^ *RECT/d}' no_pins/abstract.lef && expect no_pins; \
	  plant no_vias && sed -i '/^  PIN VDD/,/^  END VDD/s/LAYER [^ ]* ;/LAYER M99 ;/' no_vias/abstract.lef && expect no_vias; \
	  plant moved && awk '/^  PIN VSS/ { pin = 1 } /^  END VSS/ { pin = 0 } pin && $$1 == "RECT" { $$2 += 2.7; $$4 += 2.7 } { print }' \
	    clean/abstract.lef > moved/abstract.lef && expect moved; \
	  plant lost_vias && awk -F, 'NR == 1 || $$1 == $$4 || NR % 3 != 0' clean/ir/VSS.current.csv > lost_vias/ir/VSS.current.csv \
	    && expect lost_vias; \
	  test $$missed -eq 0

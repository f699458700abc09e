# STEPPING B RTL
ECO_PATCH = eco/stepping_b.patch
ECO_RTL_DIR = build/stepping_b/rtl
ECO_RTL_STAMP = build/stepping_b/rtl.applied
ECO_RTL_SOURCES = $(wildcard rtl/*.sv rtl/models/*.sv)

RTL_B_fce_lane = $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(RTL_fce_lane))
RTL_B_fce_top = $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(RTL_fce_top))
RTL_B_files = $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(ECO_RTL_SOURCES))

# $(call apply_patch,SOURCE_DIR,WORK_DIR), leaving WORK_DIR/rtl patched. Any
# hunk that needs an offset or fuzz fails, because the frozen RTL never moves
# and such a hunk means the patch was made against other sources.
define apply_patch
	rm -rf $(2) && mkdir -p $(2)
	cp -R $(1) $(2)/rtl
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(2) -i $(CURDIR)/$(ECO_PATCH) > $(2)/patch.log 2>&1; \
	  status=$$?; cat $(2)/patch.log; \
	  if [ $$status -ne 0 ] || grep -Eq 'Hunk|fuzz|offset|FAILED|Reversed' $(2)/patch.log; then \
	    echo "$(ECO_PATCH) does not apply cleanly to $(1)"; exit 1; \
	  fi
endef

.PHONY: eco-rtl eco-rtl-fault

eco-rtl: $(ECO_RTL_STAMP)

$(ECO_RTL_STAMP): $(ECO_PATCH) $(ECO_RTL_SOURCES)
	$(call apply_patch,rtl,build/stepping_b/rtl.work)
	rm -rf $(ECO_RTL_DIR)
	mv build/stepping_b/rtl.work/rtl $(ECO_RTL_DIR)
	mv build/stepping_b/rtl.work/patch.log build/stepping_b/rtl.patch.log
	rm -rf build/stepping_b/rtl.work
	touch $@

$(RTL_B_files): $(ECO_RTL_STAMP) ;

# The patch applied to sources with one changed context line must fail
eco-rtl-fault:
	rm -rf build/stepping_b/fault && mkdir -p build/stepping_b/fault
	cp -R rtl build/stepping_b/fault/rtl
	sed -i 's/finish_slot_q <= close_slot;/finish_slot_q <= close_slot ;/' build/stepping_b/fault/rtl/lane_bank.sv
	if $(MAKE) --no-print-directory eco-rtl-apply ECO_FAULT_SOURCE=build/stepping_b/fault/rtl; then \
	  echo "ECO RTL FAULT: a patch with a changed context applied"; exit 1; \
	else \
	  echo "ECO RTL FAULT: refused as expected"; \
	fi

.PHONY: eco-rtl-apply
ECO_APPLY_DIR = build/stepping_b/fault.work
eco-rtl-apply:
	$(call apply_patch,$(ECO_FAULT_SOURCE),$(ECO_APPLY_DIR))

# STEPPING B1 RTL
# Stepping B's patched copy with the second patch applied on top of it
ECO_B1_PATCH = eco/stepping_b1.patch
ECO_B1_RTL_DIR = build/stepping_b1/rtl
ECO_B1_RTL_STAMP = build/stepping_b1/rtl.applied

RTL_B1_fce_lane = $(patsubst rtl/%,$(ECO_B1_RTL_DIR)/%,$(RTL_fce_lane))
RTL_B1_fce_top = $(patsubst rtl/%,$(ECO_B1_RTL_DIR)/%,$(RTL_fce_top))
RTL_B1_files = $(patsubst rtl/%,$(ECO_B1_RTL_DIR)/%,$(ECO_RTL_SOURCES))

.PHONY: eco-b1-rtl

eco-b1-rtl: $(ECO_B1_RTL_STAMP)

$(ECO_B1_RTL_STAMP): $(ECO_RTL_STAMP) $(ECO_B1_PATCH)
	$(MAKE) --no-print-directory eco-rtl-apply ECO_FAULT_SOURCE=$(ECO_RTL_DIR) ECO_PATCH=$(ECO_B1_PATCH) \
	  ECO_APPLY_DIR=build/stepping_b1/rtl.work
	rm -rf $(ECO_B1_RTL_DIR)
	mv build/stepping_b1/rtl.work/rtl $(ECO_B1_RTL_DIR)
	mv build/stepping_b1/rtl.work/patch.log build/stepping_b1/rtl.patch.log
	rm -rf build/stepping_b1/rtl.work
	touch $@

$(RTL_B1_files): $(ECO_B1_RTL_STAMP) ;

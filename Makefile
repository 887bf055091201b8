SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

BANK := build/ack_bank
TOP := build/ack_tracker
OPENROAD := openroad -exit -no_init
COMMON := flow/config/common.tcl flow/load.tcl

BANK_RTL := rtl/ack_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/bank/*.sv))
TOP_RTL := $(BANK_RTL) $(sort $(wildcard rtl/spine/*.sv)) rtl/ack_tracker.sv

.PHONY: synth floorplan place bank-synth bank-floorplan bank-pdn bank-place bank-abstract \
	top-synth top-floorplan top-pdn top-place check-floorplan FORCE

synth: bank-synth top-synth
floorplan: bank-floorplan top-floorplan
place: bank-place top-place

bank-synth: $(BANK)/synth.v
bank-floorplan: $(BANK)/floorplan.odb
bank-pdn: $(BANK)/pdn.odb
bank-place: $(BANK)/place.odb
bank-abstract: $(BANK)/ack_bank.lef
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-pdn: $(TOP)/pdn.odb
top-place: $(TOP)/place.odb

# A stage reruns when the content of its inputs changes: each stamp holds a hash of them
# and is rewritten only when that hash moves.
define stamp
$(1).hash: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# run a stage with its log and wall time
define run
	@echo "$(2) -> $(1)"
	@start=$$(date +%s); \
	LEVEL=$(3) OUT=$(dir $(1)) $(2) > $(basename $(1)).log 2>&1; status=$$?; \
	echo "$$(( $$(date +%s) - start )) s" > $(basename $(1)).time; \
	if [ $$status -ne 0 ]; then tail -20 $(basename $(1)).log; exit $$status; fi
endef

# bank
$(eval $(call stamp,$(BANK)/synth,$(BANK_RTL) flow/synth.tcl flow/config/common.tcl flow/config/ack_bank.tcl))
$(BANK)/synth.v: $(BANK)/synth.hash
	$(call run,$@,yosys -c flow/synth.tcl,ack_bank)

$(eval $(call stamp,$(BANK)/floorplan,$(BANK)/synth.v flow/floorplan_bank.tcl flow/scan_swap.tcl $(COMMON) flow/config/ack_bank.tcl constraints/ack_bank.sdc constraints/ack_bank.core.sdc))
$(BANK)/floorplan.odb: $(BANK)/floorplan.hash
	$(call run,$@,$(OPENROAD) flow/floorplan_bank.tcl,ack_bank)

$(eval $(call stamp,$(BANK)/pdn,$(BANK)/floorplan.odb flow/pdn_bank.tcl $(COMMON) flow/config/ack_bank.tcl))
$(BANK)/pdn.odb: $(BANK)/pdn.hash
	$(call run,$@,$(OPENROAD) flow/pdn_bank.tcl,ack_bank)

$(eval $(call stamp,$(BANK)/place,$(BANK)/pdn.odb flow/place.tcl flow/scan_stitch.tcl flow/report_place.tcl $(COMMON) flow/config/ack_bank.tcl constraints/ack_bank.sdc constraints/ack_bank.core.sdc))
$(BANK)/place.odb: $(BANK)/place.hash
	$(call run,$@,$(OPENROAD) flow/place.tcl,ack_bank)

# The top places against views of the placed bank, written one corner a session.
$(eval $(call stamp,$(BANK)/abstract,$(BANK)/place.odb flow/abstract.tcl $(COMMON) flow/config/ack_bank.tcl constraints/ack_bank.sdc constraints/ack_bank.core.sdc))
$(BANK)/ack_bank.lef: $(BANK)/abstract.hash
	$(call run,$(BANK)/abstract_slow.odb,env CORNER=slow $(OPENROAD) flow/abstract.tcl,ack_bank)
	$(call run,$(BANK)/abstract_typical.odb,env CORNER=typical $(OPENROAD) flow/abstract.tcl,ack_bank)
	$(call run,$(BANK)/abstract_fast.odb,env CORNER=fast $(OPENROAD) flow/abstract.tcl,ack_bank)

# top
$(eval $(call stamp,$(TOP)/synth,$(TOP_RTL) flow/synth.tcl flow/config/common.tcl flow/config/ack_tracker.tcl))
$(TOP)/synth.v: $(TOP)/synth.hash
	$(call run,$@,yosys -c flow/synth.tcl,ack_tracker)

$(eval $(call stamp,$(TOP)/floorplan,$(TOP)/synth.v $(BANK)/ack_bank.lef flow/floorplan_top.tcl flow/scan_swap.tcl $(COMMON) flow/config/ack_tracker.tcl constraints/ack_tracker.sdc constraints/ack_tracker.core.sdc))
$(TOP)/floorplan.odb: $(TOP)/floorplan.hash
	$(call run,$@,$(OPENROAD) flow/floorplan_top.tcl,ack_tracker)

$(eval $(call stamp,$(TOP)/pdn,$(TOP)/floorplan.odb flow/pdn_top.tcl $(COMMON) flow/config/ack_tracker.tcl))
$(TOP)/pdn.odb: $(TOP)/pdn.hash
	$(call run,$@,$(OPENROAD) flow/pdn_top.tcl,ack_tracker)

$(eval $(call stamp,$(TOP)/place,$(TOP)/pdn.odb flow/place.tcl flow/scan_stitch.tcl flow/report_place.tcl $(COMMON) flow/config/ack_tracker.tcl constraints/ack_tracker.sdc constraints/ack_tracker.core.sdc))
$(TOP)/place.odb: $(TOP)/place.hash
	$(call run,$@,$(OPENROAD) flow/place.tcl,ack_tracker)

# floorplan and scan targets of the placed levels
check-floorplan: $(BANK)/place.odb
	python3 scripts/check_floorplan.py $(BANK)/place_report.json
	@if [ -f $(TOP)/place_report.json ]; then python3 scripts/check_floorplan.py $(TOP)/place_report.json; fi
	@if python3 scripts/check_floorplan.py tests/cases/check_floorplan/bank_pin_west.json > /dev/null; then \
		echo "check_floorplan passed tests/cases/check_floorplan/bank_pin_west.json"; exit 1; fi

# continuous integration: function at both levels, the bank through placement,
# and the constraints of both levels against their limits
.PHONY: ci
CI_JOBS ?= 12
ci:
	signoff run signoff/ack_tracker.toml --only lock,design,bench,mutants -j $(CI_JOBS) --out build/signoff/ci_top_function
	signoff run signoff/ack_bank.toml --only lock,design,bench,mutants -j $(CI_JOBS) --out build/signoff/ci_bank_function
	$(MAKE) bank-place bank-abstract
	python3 scripts/check_floorplan.py $(BANK)/place_report.json
	@if python3 scripts/check_floorplan.py tests/cases/check_floorplan/bank_pin_west.json > /dev/null; then \
		echo "check_floorplan passed its bad case"; exit 1; fi
	signoff run signoff/ack_bank.toml --early $(BANK)/place.odb -j $(CI_JOBS) --out build/signoff/ci_bank_early
	$(MAKE) top-synth
	signoff run signoff/ack_tracker.toml --early $(TOP)/synth.v -j $(CI_JOBS) --out build/signoff/ci_top_early

# bank back end
.PHONY: bank-cts bank-route bank-final
bank-cts: $(BANK)/cts.odb
bank-route: $(BANK)/route.odb
bank-final: $(BANK)/final.gds

BACKEND := flow/config/common.tcl flow/config/ack_bank.tcl constraints/ack_bank.sdc constraints/ack_bank.core.sdc

$(eval $(call stamp,$(BANK)/cts,$(BANK)/place.odb flow/cts.tcl $(BACKEND)))
$(BANK)/cts.odb: $(BANK)/cts.hash
	$(call run,$@,$(OPENROAD) flow/cts.tcl,ack_bank)

$(eval $(call stamp,$(BANK)/route,$(BANK)/cts.odb flow/route.tcl $(BACKEND)))
$(BANK)/route.odb: $(BANK)/route.hash
	$(call run,$@,$(OPENROAD) flow/route.tcl,ack_bank)

# The memories have no layout in the kit, so they stay empty cells in the GDS.
$(eval $(call stamp,$(BANK)/final,$(BANK)/route.odb flow/finish.tcl flow/stream.py $(BACKEND)))
$(BANK)/final.gds: $(BANK)/final.hash
	$(call run,$(BANK)/final.odb,$(OPENROAD) flow/finish.tcl,ack_bank)
	$(call run,$(BANK)/stream.gds,klayout -b -r flow/stream.py -rd in_def=$(BANK)/final.def -rd top=ack_bank -rd output=$@,ack_bank)

# four-state reset check of the RTL, and its bad case
.PHONY: four-state
four-state:
	python3 scripts/four_state.py
	@if python3 scripts/four_state.py --bench tests/cases/four_state/no_core_reset_tb.sv > /dev/null; then \
		echo "four_state passed tests/cases/four_state/no_core_reset_tb.sv"; exit 1; fi

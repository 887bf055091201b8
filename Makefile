SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

BANK := build/ack_bank
TOP := build/ack_tracker
OPENROAD := openroad -exit -no_init
COMMON := flow/config/common.tcl flow/load.tcl flow/wire_rc.tcl

BANK_RTL := rtl/ack_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/bank/*.sv))
TOP_RTL := $(BANK_RTL) $(sort $(wildcard rtl/spine/*.sv)) rtl/ack_tracker.sv

.PHONY: all synth floorplan place bank-synth bank-floorplan bank-pdn bank-place bank-abstract \
	top-synth top-floorplan top-pdn top-place check-floorplan FORCE

all: top-final handoff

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
	@tmp=$$@.new.$$$$$$$$; sha256sum $(2) | sha256sum > $$$$tmp; \
	if cmp -s $$$$tmp $$@; then rm $$$$tmp; else mv $$$$tmp $$@; fi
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

$(eval $(call stamp,$(BANK)/place,$(BANK)/pdn.odb flow/place.tcl flow/window_read.tcl flow/scan_stitch.tcl flow/report_place.tcl $(COMMON) flow/config/ack_bank.tcl constraints/ack_bank.sdc constraints/ack_bank.core.sdc))
$(BANK)/place.odb: $(BANK)/place.hash
	$(call run,$@,$(OPENROAD) flow/place.tcl,ack_bank)

# Bank views for the top, written one corner a session: from the routed bank with its extracted parasitics,
# or from the placed bank when BANK_VIEWS=place (continuous integration, which stops at placement).
BANK_VIEWS ?= final
VIEW_SOURCE_place := $(BANK)/place.odb
VIEW_SOURCE_final := $(BANK)/final.gds
$(eval $(call stamp,$(BANK)/abstract,$(VIEW_SOURCE_$(BANK_VIEWS)) flow/abstract.tcl $(COMMON) flow/config/ack_bank.tcl constraints/ack_bank.sdc constraints/ack_bank.core.sdc))
$(BANK)/ack_bank.lef: $(BANK)/abstract.hash
	$(call run,$(BANK)/abstract_slow.odb,env VIEW_SOURCE=$(BANK_VIEWS) CORNER=slow $(OPENROAD) flow/abstract.tcl,ack_bank)
	$(call run,$(BANK)/abstract_typical.odb,env VIEW_SOURCE=$(BANK_VIEWS) CORNER=typical $(OPENROAD) flow/abstract.tcl,ack_bank)
	$(call run,$(BANK)/abstract_fast.odb,env VIEW_SOURCE=$(BANK_VIEWS) CORNER=fast $(OPENROAD) flow/abstract.tcl,ack_bank)

# The timing views come with the abstract, and every top stage takes all four files as inputs, since a
# view can change where the abstract does not.
BANK_ABSTRACT := $(BANK)/ack_bank.lef $(BANK)/ack_bank_slow.lib $(BANK)/ack_bank_typical.lib $(BANK)/ack_bank_fast.lib
$(BANK)/ack_bank_slow.lib $(BANK)/ack_bank_typical.lib $(BANK)/ack_bank_fast.lib: $(BANK)/ack_bank.lef ;

# top
$(eval $(call stamp,$(TOP)/synth,$(TOP_RTL) flow/synth.tcl flow/config/common.tcl flow/config/ack_tracker.tcl))
$(TOP)/synth.v: $(TOP)/synth.hash
	$(call run,$@,yosys -c flow/synth.tcl,ack_tracker)

$(eval $(call stamp,$(TOP)/floorplan,$(TOP)/synth.v $(BANK_ABSTRACT) flow/floorplan_top.tcl flow/scan_swap.tcl $(COMMON) flow/config/ack_tracker.tcl constraints/ack_tracker.sdc constraints/ack_tracker.core.sdc))
$(TOP)/floorplan.odb: $(TOP)/floorplan.hash
	$(call run,$@,$(OPENROAD) flow/floorplan_top.tcl,ack_tracker)

$(eval $(call stamp,$(TOP)/pdn,$(TOP)/floorplan.odb flow/pdn_top.tcl $(COMMON) flow/config/ack_tracker.tcl))
$(TOP)/pdn.odb: $(TOP)/pdn.hash
	$(call run,$@,$(OPENROAD) flow/pdn_top.tcl,ack_tracker)

$(eval $(call stamp,$(TOP)/place,$(TOP)/pdn.odb $(BANK_ABSTRACT) flow/place.tcl flow/window_read.tcl flow/scan_stitch.tcl flow/report_place.tcl $(COMMON) flow/config/ack_tracker.tcl constraints/ack_tracker.sdc constraints/ack_tracker.core.sdc))
$(TOP)/place.odb: $(TOP)/place.hash
	$(call run,$@,$(OPENROAD) flow/place.tcl,ack_tracker)

# floorplan and scan targets of the placed levels
check-floorplan: $(BANK)/place.odb
	python3 scripts/check_floorplan.py $(BANK)/place_report.json
	@if [ -f $(TOP)/place_report.json ]; then python3 scripts/check_floorplan.py $(TOP)/place_report.json; fi
	@if python3 scripts/check_floorplan.py tests/cases/check_floorplan/bank_pin_west.json > /dev/null; then \
		echo "check_floorplan passed tests/cases/check_floorplan/bank_pin_west.json"; exit 1; fi

# continuous integration: function and coverage at both levels, the bank
# through placement, and the constraints of both levels against their limits
.PHONY: ci
CI_JOBS ?= 12
ci:
	signoff run signoff/ack_tracker.toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS) --out build/signoff/ci_top_function
	signoff run signoff/ack_bank.toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS) --out build/signoff/ci_bank_function
	$(MAKE) bank-place bank-abstract BANK_VIEWS=place
	python3 scripts/check_floorplan.py $(BANK)/place_report.json
	@if python3 scripts/check_floorplan.py tests/cases/check_floorplan/bank_pin_west.json > /dev/null; then \
		echo "check_floorplan passed its bad case"; exit 1; fi
	signoff run signoff/ack_bank.toml --early $(BANK)/place.odb -j $(CI_JOBS) --out build/signoff/ci_bank_early
	$(MAKE) top-synth
	signoff run signoff/ack_tracker.toml --early $(TOP)/synth.v -j $(CI_JOBS) --out build/signoff/ci_top_early

# back end of both levels
.PHONY: bank-cts bank-groute bank-route bank-eco bank-drc bank-final top-cts top-groute top-route top-eco top-drc top-final
bank-cts: $(BANK)/cts.odb
bank-groute: $(BANK)/groute.odb
bank-route: $(BANK)/route.odb
bank-eco: $(BANK)/eco.odb
bank-drc: $(BANK)/drc.odb
bank-final: $(BANK)/final.gds
top-cts: $(TOP)/cts.odb
top-groute: $(TOP)/groute.odb
top-route: $(TOP)/route.odb
top-eco: $(TOP)/eco.odb
top-drc: $(TOP)/drc.odb
top-final: $(TOP)/final.gds

BANK_BACKEND := flow/load_corners.tcl flow/wire_rc.tcl flow/config/common.tcl flow/config/ack_bank.tcl constraints/ack_bank.sdc constraints/ack_bank.core.sdc
TOP_BACKEND := flow/load_corners.tcl flow/wire_rc.tcl flow/config/common.tcl flow/config/ack_tracker.tcl constraints/ack_tracker.sdc constraints/ack_tracker.core.sdc $(BANK_ABSTRACT)

$(eval $(call stamp,$(BANK)/cts,$(BANK)/place.odb flow/cts.tcl $(BANK_BACKEND)))
$(BANK)/cts.odb: $(BANK)/cts.hash
	$(call run,$@,$(OPENROAD) flow/cts.tcl,ack_bank)

$(eval $(call stamp,$(BANK)/groute,$(BANK)/cts.odb flow/groute.tcl $(BANK_BACKEND)))
$(BANK)/groute.odb: $(BANK)/groute.hash
	$(call run,$@,$(OPENROAD) flow/groute.tcl,ack_bank)

$(eval $(call stamp,$(BANK)/route,$(BANK)/groute.odb flow/route.tcl $(BANK_BACKEND)))
$(BANK)/route.odb: $(BANK)/route.hash
	$(call run,$@,$(OPENROAD) flow/route.tcl,ack_bank)

# timing repair on the routed bank with its extracted parasitics
$(eval $(call stamp,$(BANK)/eco,$(BANK)/route.odb flow/eco.tcl $(BANK_BACKEND)))
$(BANK)/eco.odb: $(BANK)/eco.hash
	$(call run,$@,$(OPENROAD) flow/eco.tcl,ack_bank)

# routing-rule check of the whole routed bank, and the nets of any marker routed again
$(eval $(call stamp,$(BANK)/drc,$(BANK)/eco.odb flow/drc_repair.tcl $(BANK_BACKEND)))
$(BANK)/drc.odb: $(BANK)/drc.hash
	$(call run,$@,$(OPENROAD) flow/drc_repair.tcl,ack_bank)

# The memories have no layout in the kit, so they stay empty cells in the GDS.
$(eval $(call stamp,$(BANK)/final,$(BANK)/drc.odb flow/finish.tcl flow/stream.py $(BANK_BACKEND)))
$(BANK)/final.gds: $(BANK)/final.hash
	$(call run,$(BANK)/final.odb,$(OPENROAD) flow/finish.tcl,ack_bank)
	$(call run,$(BANK)/stream.gds,klayout -b -r flow/stream.py -rd in_def=$(BANK)/final.def -rd top=ack_bank -rd output=$@,ack_bank)

$(eval $(call stamp,$(TOP)/cts,$(TOP)/place.odb flow/cts.tcl flow/cts_top.tcl $(TOP_BACKEND)))
$(TOP)/cts.odb: $(TOP)/cts.hash
	$(call run,$@,$(OPENROAD) flow/cts.tcl,ack_tracker)

$(eval $(call stamp,$(TOP)/groute,$(TOP)/cts.odb flow/groute.tcl $(TOP_BACKEND)))
$(TOP)/groute.odb: $(TOP)/groute.hash
	$(call run,$@,$(OPENROAD) flow/groute.tcl,ack_tracker)

$(eval $(call stamp,$(TOP)/route,$(TOP)/groute.odb flow/route.tcl $(TOP_BACKEND)))
$(TOP)/route.odb: $(TOP)/route.hash
	$(call run,$@,$(OPENROAD) flow/route.tcl,ack_tracker)

$(eval $(call stamp,$(TOP)/eco,$(TOP)/route.odb flow/eco.tcl flow/eco_top.tcl $(TOP_BACKEND)))
$(TOP)/eco.odb: $(TOP)/eco.hash
	$(call run,$@,$(OPENROAD) flow/eco.tcl,ack_tracker)

$(eval $(call stamp,$(TOP)/drc,$(TOP)/eco.odb flow/drc_repair.tcl $(TOP_BACKEND)))
$(TOP)/drc.odb: $(TOP)/drc.hash
	$(call run,$@,$(OPENROAD) flow/drc_repair.tcl,ack_tracker)

# The banks' layout comes from their own GDS.
$(eval $(call stamp,$(TOP)/final,$(TOP)/drc.odb $(BANK)/final.gds flow/finish.tcl flow/stream.py $(TOP_BACKEND)))
$(TOP)/final.gds: $(TOP)/final.hash
	$(call run,$(TOP)/final.odb,$(OPENROAD) flow/finish.tcl,ack_tracker)
	$(call run,$(TOP)/stream.gds,klayout -b -r flow/stream.py -rd in_def=$(TOP)/final.def -rd top=ack_tracker -rd blocks=$(BANK)/ack_bank.lef:$(BANK)/final.gds -rd output=$@,ack_tracker)

# four-state reset check of the RTL, and its bad case
.PHONY: four-state
four-state:
	python3 scripts/four_state.py
	@if python3 scripts/four_state.py --bench tests/cases/four_state/no_core_reset_tb.sv > /dev/null; then \
		echo "four_state passed tests/cases/four_state/no_core_reset_tb.sv"; exit 1; fi

# SLVT share of both final netlists, and its bad case
.PHONY: slvt-share
slvt-share: $(BANK)/final.gds $(TOP)/final.gds
	python3 scripts/slvt_share.py $(BANK)/final.v $(TOP)/final.v
	@if python3 scripts/slvt_share.py tests/cases/slvt_share/forty_percent.v > /dev/null; then \
		echo "slvt_share passed tests/cases/slvt_share/forty_percent.v"; exit 1; fi

# static drop at the top's standard cells from the sign-off IR run, and its bad case
.PHONY: ir-cells
ir-cells:
	python3 scripts/ir_cells.py --ir build/signoff/ack_tracker/ir
	@if python3 scripts/ir_cells.py --ir tests/cases/ir_cells > /dev/null; then \
		echo "ir_cells passed tests/cases/ir_cells"; exit 1; fi

# static drop of both levels solved as one flat grid, with the workload and bumps of the sign-off
# runs, and its bad case of a single bump site per rail
.PHONY: ir-flat
IR_FLAT_RUNS ?= build/signoff
ir-flat:
	@mkdir -p build/ir_flat
	@status=0; python3 scripts/ir_flat.py --runs $(IR_FLAT_RUNS) --rails VDD --figures specification \
		--sources tests/cases/ir_flat/one_bump.toml --out build/ir_flat/bad_case > build/ir_flat/bad_case.log || status=$$?; \
	if [ $$status -eq 0 ]; then echo "ir_flat passed tests/cases/ir_flat/one_bump.toml"; exit 1; fi; \
	if [ $$status -ne 1 ] || ! grep -q "^MISS VDD" build/ir_flat/bad_case.log; then \
		cat build/ir_flat/bad_case.log; echo "ir_flat stopped on tests/cases/ir_flat/one_bump.toml without a verdict"; exit 1; fi
	set -o pipefail; python3 scripts/ir_flat.py --runs $(IR_FLAT_RUNS) --out build/ir_flat/run | tee build/ir_flat/run.log

# the RTL bench from all-zero, all-one and random power-up states, and its bad case
.PHONY: bench-starts
bench-starts:
	python3 scripts/bench_starts.py
	@if python3 scripts/bench_starts.py --tests registers --starts ones --work build/bench_starts_bad \
		--replace rtl/lib/clock_divider.sv=tests/cases/bench_starts/clock_divider_free_phase.sv > /dev/null; then \
		echo "bench_starts passed tests/cases/bench_starts/clock_divider_free_phase.sv"; exit 1; fi
	@grep -qF "axi_phase did not mark" build/bench_starts_bad/registers.ones.log || \
		{ echo "bench_starts failed tests/cases/bench_starts/clock_divider_free_phase.sv for another reason"; exit 1; }

# Hand-off views of both levels from their final results. Each mode's constraints are written with every
# object by name and then read back, and the written file must give the slacks of its source.
HANDOFF := build/handoff
HANDOFF_SDC := $(foreach level,ack_bank ack_tracker,$(foreach mode,func shift,$(HANDOFF)/$(level)_$(mode).sdc))

define handoff_sdc
	@mkdir -p $(HANDOFF)/logs
	@echo "flow/views.tcl -> $@"
	@LEVEL=$(1) OUT=$(2)/ MODE=$* VIEWS=$(HANDOFF) $(OPENROAD) flow/views.tcl > $(HANDOFF)/logs/$(1)_$*.log 2>&1 || \
		{ tail -20 $(HANDOFF)/logs/$(1)_$*.log; exit 1; }
	@LEVEL=$(1) OUT=$(2)/ MODE=$* VIEWS=$(HANDOFF) READBACK=1 $(OPENROAD) flow/views.tcl \
		> $(HANDOFF)/logs/$(1)_$*.readback.log 2>&1 || { tail -20 $(HANDOFF)/logs/$(1)_$*.readback.log; exit 1; }
endef

$(HANDOFF)/ack_bank_%.sdc: $(BANK)/final.gds constraints/ack_bank.%.sdc flow/views.tcl $(BANK_BACKEND)
	$(call handoff_sdc,ack_bank,$(BANK))

$(HANDOFF)/ack_tracker_%.sdc: $(TOP)/final.gds constraints/ack_tracker.%.sdc flow/views.tcl $(TOP_BACKEND)
	$(call handoff_sdc,ack_tracker,$(TOP))

# pin order, port budgets and views, and the bad inputs that must stop them
.PHONY: handoff
handoff: $(BANK)/ack_bank.lef $(BANK)/final.gds $(TOP)/final.gds $(HANDOFF_SDC)
	python3 scripts/handoff.py --out $(HANDOFF)
	python3 scripts/handoff.py --views --out $(HANDOFF)
	@while IFS='|' read -r -a fields; do \
		if python3 scripts/handoff.py $${fields[0]} --out build/handoff_bad > build/handoff_bad.log; then \
			echo "handoff passed the bad case $${fields[0]}"; exit 1; fi; \
		for expected in "$${fields[@]:1}"; do \
			grep -qF -- "$$expected" build/handoff_bad.log || \
				{ echo "handoff stopped on $${fields[0]} without: $$expected"; exit 1; }; \
		done; \
	done < tests/cases/handoff/cases.txt
	@mkdir -p build/handoff_bad/logs
	@sed '/^set_propagated_clock/d' $(HANDOFF)/ack_bank_func.sdc > build/handoff_bad/ack_bank_func.sdc
	@cp $(HANDOFF)/logs/ack_bank_func.slack build/handoff_bad/logs/
	@if LEVEL=ack_bank OUT=$(BANK)/ MODE=func VIEWS=build/handoff_bad READBACK=1 $(OPENROAD) flow/views.tcl \
		> build/handoff_bad/logs/ack_bank_func.readback.log 2>&1; then \
		echo "views.tcl read back constraints without the propagated clock"; exit 1; fi
	@grep -qF "ack_bank_func.sdc gives" build/handoff_bad/logs/ack_bank_func.readback.log || \
		{ echo "views.tcl stopped on constraints without the propagated clock for another reason"; exit 1; }

# Sign-off of both levels from their final databases, then the project's own checks. A failing
# check does not stop the others, and the target fails at the end when any did. The bank's sign-off
# runs beside the top's flow, and the own checks that need no sign-off result beside the top's sign-off,
# so that the whole takes one working day from an empty build folder.
.PHONY: signoff signoff-bank signoff-top
SIGNOFF_JOBS ?= 8
SIGNOFF_BANK_JOBS ?= 6
OWN_CHECKS := flat-timing scan-shift four-state bench-starts rtl-compare slvt-share check-floorplan handoff
signoff-bank: $(BANK)/final.gds
	signoff run signoff/ack_bank.toml -j $(SIGNOFF_BANK_JOBS)
signoff-top: $(TOP)/final.gds
	signoff run signoff/ack_tracker.toml -j $(SIGNOFF_JOBS)
# The top's sign-off takes each bank's power and verdict from the bank's sign-off, so it starts only
# once that has ended, even where the top's flow has nothing left to build.
signoff:
	@mkdir -p build/logs
	$(MAKE) bank-final
	@failed=""; \
	$(MAKE) signoff-bank > build/logs/signoff_bank.log 2>&1 & bank=$$!; \
	top_built=0; $(MAKE) top-final && top_built=1; \
	wait $$bank || failed="$$failed ack_bank"; tail -3 build/logs/signoff_bank.log; \
	if [ $$top_built = 1 ]; then \
		$(MAKE) signoff-top > build/logs/signoff_top.log 2>&1 & top=$$!; \
		for check in $(OWN_CHECKS); do \
			$(MAKE) $$check || failed="$$failed $$check"; \
		done; \
		wait $$top || failed="$$failed ack_tracker"; tail -3 build/logs/signoff_top.log; \
	else failed="$$failed top-final"; fi; \
	for check in ir-cells ir-flat; do \
		$(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and check passed"

# scan shift through every chain of both levels, and a chain file that must fail in simulation
.PHONY: scan-shift scan-shift-bank scan-shift-top
scan-shift: scan-shift-bank scan-shift-top

# The bad case claims one flop more in chain 0 and one fewer in chain 1, so that the total still
# matches the netlist and only the shift itself can find it.
scan-shift-bank: $(BANK)/final.gds
	python3 scripts/scan_shift.py --level ack_bank --netlist $(BANK)/final.v --chains $(BANK)/scan_chains.txt
	@mkdir -p build/scan_shift
	@awk '$$2 == 0 {$$3 += 1} $$2 == 1 {$$3 -= 1} {print}' $(BANK)/scan_chains.txt > build/scan_shift/bank_chain0_long.txt
	@if python3 scripts/scan_shift.py --level ack_bank --netlist $(BANK)/final.v \
		--chains build/scan_shift/bank_chain0_long.txt --work build/scan_shift/bank_chain0_long \
		> build/scan_shift/bank_chain0_long.log; then \
		echo "scan_shift passed a chain 0 one flop too long"; exit 1; fi
	@grep -qF "FAIL at scan_out" build/scan_shift/bank_chain0_long.log || \
		{ echo "scan_shift stopped on a chain 0 one flop too long before its simulation"; exit 1; }

scan-shift-top: $(BANK)/final.gds $(TOP)/final.gds
	python3 scripts/scan_shift.py --level ack_tracker --netlist $(TOP)/final.v --chains $(TOP)/scan_chains.txt \
		--bank-netlist $(BANK)/final.v --bank-chains $(BANK)/scan_chains.txt

# flat timing of both levels with the banks' parasitics by instance, and its bad case
.PHONY: flat-timing
flat-timing: $(BANK)/final.gds $(TOP)/final.gds
	@mkdir -p build/flat/bad_case
	@python3 scripts/flat_timing.py --levels ack_bank --modes func --corners fast \
		--extra-sdc tests/cases/flat_timing/source_latency_700ps.sdc --out build/flat/bad_case > build/flat/bad_case/run.log; \
	status=$$?; if [ $$status -ne 1 ] || ! grep -q "^MISS .* insertion" build/flat/bad_case/run.log; then \
		echo "flat_timing passed tests/cases/flat_timing/source_latency_700ps.sdc"; exit 1; fi
	python3 scripts/flat_timing.py --out build/flat

# supply bump sites of the top, written into its sign-off configuration
.PHONY: bump-sites
bump-sites: $(TOP)/pdn.odb
	LEVEL=ack_tracker OUT=$(TOP)/ $(OPENROAD) flow/bump_sites.tcl

# the received-range memory's write data in the bank netlist proved against the RTL, and its bad case
.PHONY: rtl-compare
RTL_COMPARE_WORK ?= build/rtl_compare
rtl-compare:
	python3 scripts/rtl_compare.py --netlist $(BANK)/final.v --work $(RTL_COMPARE_WORK)
	@python3 scripts/rtl_compare.py --netlist $(BANK)/final.v --work $(RTL_COMPARE_WORK)_bad \
		--replace received_ranges.sv=tests/cases/rtl_compare/received_ranges_no_length_limit.sv \
		> $(RTL_COMPARE_WORK)_bad.log; \
	status=$$?; if [ $$status -ne 1 ] || ! grep -q "^MISS " $(RTL_COMPARE_WORK)_bad.log; then \
		echo "rtl_compare passed tests/cases/rtl_compare/received_ranges_no_length_limit.sv"; exit 1; fi

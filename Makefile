# ============================================================================
# Makefile    Build targets of the pimc block
# ============================================================================

SHELL     := /bin/bash
.SHELLFLAGS := -eo pipefail -c

THREADS        ?= 8
TAPS           ?= 2
GPL_MODE       ?= timing
FIR_OPERANDS   ?= 1
OPENROAD       ?= openroad
SIGNOFF_CONFIG ?= signoff/pimc.toml
RTL_FILES      ?= $(wildcard $(shell jq -r '.files[]' design.json 2>/dev/null))

FLOW      := build/flow
ORFS_WORK := $(FLOW)/orfs
ORFS_OUT  := $(ORFS_WORK)/results/asap7/pimc/base
DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# A stage's result depends on its thread count, so each stage runs on a
# pinned count whatever THREADS says: four up to global route, eight from
# detailed route on. THREADS sets only the checks and the sign-off command.
EARLY_THREADS := 4
LATE_THREADS  := 8

ORFS      := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=flow/config.mk WORK_HOME=$(ORFS_WORK) \
             NUM_CORES=$(EARLY_THREADS) TAPS=$(TAPS) \
             VERILOG_FILES="$(RTL_FILES)" DONT_USE_CELLS="$(DONT_USE)"

STAGE     := THREADS=$(THREADS) $(OPENROAD) -exit -no_init -threads $(THREADS)
STAGE_EARLY := THREADS=$(EARLY_THREADS) $(OPENROAD) -exit -no_init -threads $(EARLY_THREADS)
STAGE_LATE  := THREADS=$(LATE_THREADS) $(OPENROAD) -exit -no_init -threads $(LATE_THREADS)
STAMP     := flow/stamp.sh

.PHONY: synth synth-units synth-timing scan floorplan pdn gpl place stitch cts grt route eco eco-clock eco-hold eco-mend final gds \
        ci-flow check-floorplan check-floorplan-bad check-floorplan-stale clean-flow FORCE

# ----------------------------------------------------------------------------
# Stage keys
# ----------------------------------------------------------------------------
# A stage reruns when the checksum of its inputs changes, never on dates alone.

COMMON := flow/setup.tcl flow/pimc_flow.sdc constraints/pimc_func.sdc

$(FLOW)/synth.key: FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL files in design.json"; exit 1; }
	@$(STAMP) $@ "TAPS=$(TAPS) DONT_USE=$(DONT_USE)" $(RTL_FILES) flow/config.mk flow/flatten.tcl \
	    constraints/pimc_func.sdc

$(FLOW)/scan.key: $(FLOW)/synth.key FORCE
	@$(STAMP) $@ "" $< flow/scan.tcl $(COMMON)

$(FLOW)/floorplan.key: $(FLOW)/scan.key FORCE
	@$(STAMP) $@ "" $< flow/floorplan.tcl $(COMMON)

$(FLOW)/pdn.key: $(FLOW)/floorplan.key FORCE
	@$(STAMP) $@ "" $< flow/pdn.tcl $(COMMON)

$(FLOW)/gpl.key: $(FLOW)/pdn.key FORCE
	@$(STAMP) $@ "GPL_MODE=$(GPL_MODE) FIR_OPERANDS=$(FIR_OPERANDS)" $< flow/gpl.tcl flow/slices.tcl flow/slice_plan.tcl $(COMMON)

$(FLOW)/place.key: $(FLOW)/gpl.key FORCE
	@$(STAMP) $@ "" $< flow/place.tcl $(COMMON)

LATE := $(COMMON) flow/corners.tcl

$(FLOW)/stitch.key: $(FLOW)/place.key FORCE
	@$(STAMP) $@ "" $< flow/stitch.tcl $(COMMON)

$(FLOW)/cts.key: $(FLOW)/stitch.key FORCE
	@$(STAMP) $@ "" $< flow/cts.tcl flow/useful_skew.tcl $(LATE)

$(FLOW)/grt.key: $(FLOW)/cts.key FORCE
	@$(STAMP) $@ "" $< flow/grt.tcl $(LATE)

$(FLOW)/route.key: $(FLOW)/grt.key FORCE
	@$(STAMP) $@ "" $< flow/route.tcl $(COMMON)

$(FLOW)/eco.key: $(FLOW)/route.key FORCE
	@$(STAMP) $@ "ECO_ROUNDS=$(ECO_ROUNDS) ECO_SIZE=$(ECO_SIZE)" $< flow/extract.tcl flow/eco.tcl $(LATE)

$(FLOW)/eco_clock.key: $(FLOW)/eco.key FORCE
	@$(STAMP) $@ "LATE_SWAPS=1" $< flow/eco_clock.tcl flow/extract.tcl flow/eco.tcl $(LATE)

$(FLOW)/eco_hold.key: $(FLOW)/eco_clock.key FORCE
	@$(STAMP) $@ "" $< flow/eco_hold.tcl $(LATE)

$(FLOW)/eco_mend.key: $(FLOW)/eco_hold.key FORCE
	@$(STAMP) $@ "" $< flow/eco_mend.tcl flow/extract.tcl flow/eco_hold.tcl $(LATE)

$(FLOW)/final.key: $(FLOW)/eco_mend.key FORCE
	@$(STAMP) $@ "" $< flow/final.tcl $(LATE)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(FLOW)/1_synth.v

$(FLOW)/1_synth.v: $(FLOW)/synth.key
	rm -rf $(ORFS_WORK)
	$(ORFS) synth
	mkdir -p $(FLOW)/reports
	cp $(ORFS_WORK)/reports/asap7/pimc/base/synth_stat.txt $(FLOW)/reports/synth_stat_units.txt
	NETLIST_IN=$(ORFS_OUT)/1_2_yosys.v NETLIST_OUT=$@.flat STAT_OUT=$(FLOW)/reports/synth_stat.txt \
	    yosys -q -c flow/flatten.tcl
	mv $@.flat $@
	grep -m1 -E '^ +[0-9]+ +[0-9.E+-]+ +cells$$' $(FLOW)/reports/synth_stat.txt

# Cells, area and flops of each unit, from the statistics of the synthesis,
# which maps the units one at a time
synth-units: $(FLOW)/1_synth.v
	$(PYTHON) scripts/unit_cells.py $(FLOW)/reports/synth_stat_units.txt | tee $(FLOW)/reports/unit_cells.rpt

# Worst setup slack of each register on the synthesized netlist, with ideal
# wires, to compare synthesis settings before placement
synth-timing: $(FLOW)/1_synth.v
	mkdir -p $(FLOW)/logs
	NETLIST=$(FLOW)/1_synth.v REPORT=$(FLOW)/reports/synth_timing.rpt $(STAGE) scripts/synth_timing.tcl \
	    2>&1 | tee $(FLOW)/logs/synth_timing.log
	head -12 $(FLOW)/reports/synth_timing.rpt

# ----------------------------------------------------------------------------
# Physical stages
# ----------------------------------------------------------------------------

scan: $(FLOW)/2_scan.odb
floorplan: $(FLOW)/3_floorplan.odb
pdn: $(FLOW)/4_pdn.odb
gpl: $(FLOW)/5_gpl.odb
place: $(FLOW)/6_place.odb

$(FLOW)/2_scan.odb: $(FLOW)/scan.key $(FLOW)/1_synth.v
	$(STAGE_EARLY) flow/scan.tcl 2>&1 | tee $(FLOW)/logs/2_scan.log

$(FLOW)/3_floorplan.odb: $(FLOW)/floorplan.key $(FLOW)/2_scan.odb
	$(STAGE_EARLY) flow/floorplan.tcl 2>&1 | tee $(FLOW)/logs/3_floorplan.log

$(FLOW)/4_pdn.odb: $(FLOW)/pdn.key $(FLOW)/3_floorplan.odb
	$(STAGE_EARLY) flow/pdn.tcl 2>&1 | tee $(FLOW)/logs/4_pdn.log

$(FLOW)/5_gpl.odb: $(FLOW)/gpl.key $(FLOW)/4_pdn.odb
	GPL_MODE=$(GPL_MODE) FIR_OPERANDS=$(FIR_OPERANDS) $(STAGE_EARLY) flow/gpl.tcl 2>&1 | tee $(FLOW)/logs/5_gpl.log

$(FLOW)/6_place.odb: $(FLOW)/place.key $(FLOW)/5_gpl.odb
	$(STAGE_EARLY) flow/place.tcl 2>&1 | tee $(FLOW)/logs/6_place.log

stitch: $(FLOW)/7_stitch.odb
cts: $(FLOW)/8_cts.odb
grt: $(FLOW)/9_grt.odb
route: $(FLOW)/10_route.odb
eco: $(FLOW)/10_eco.odb
eco-clock: $(FLOW)/10_eco_clock.odb
eco-hold: $(FLOW)/10_eco_hold.odb
eco-mend: $(FLOW)/10_eco_mend.odb
final: $(FLOW)/11_final.odb
gds: $(FLOW)/11_final.gds

$(FLOW)/7_stitch.odb: $(FLOW)/stitch.key $(FLOW)/6_place.odb
	$(STAGE_EARLY) flow/stitch.tcl 2>&1 | tee $(FLOW)/logs/7_stitch.log

$(FLOW)/8_cts.odb: $(FLOW)/cts.key $(FLOW)/7_stitch.odb
	$(STAGE_EARLY) flow/cts.tcl 2>&1 | tee $(FLOW)/logs/8_cts.log

$(FLOW)/9_grt.odb: $(FLOW)/grt.key $(FLOW)/8_cts.odb
	$(STAGE_EARLY) flow/grt.tcl 2>&1 | tee $(FLOW)/logs/9_grt.log

$(FLOW)/10_route.odb: $(FLOW)/route.key $(FLOW)/9_grt.odb
	$(STAGE_LATE) flow/route.tcl 2>&1 | tee $(FLOW)/logs/10_route.log

# The routed block is extracted in a session of its own, since extraction
# strips the router's patches from the database in memory. The swap rounds
# run ECO_ROUNDS to a session, at most 30 in all (flow/eco.tcl), so that
# no session keeps more than a few readings of the SPEF.
ECO_ROUNDS := 6
ECO_SIZE   ?= 1
$(FLOW)/10_eco.odb: $(FLOW)/eco.key $(FLOW)/10_route.odb
	DB=$(FLOW)/10_route.odb SPEF=$(FLOW)/10_route.spef $(STAGE_LATE) flow/extract.tcl \
	    2>&1 | tee $(FLOW)/logs/10_extract.log
	rm -rf $(FLOW)/eco_state
	: > $(FLOW)/logs/10_eco.log
	for session in 1 2 3 4 5 6; do \
	    ECO_PHASE=swap ECO_ROUNDS=$(ECO_ROUNDS) $(STAGE_LATE) flow/eco.tcl 2>&1 | tee -a $(FLOW)/logs/10_eco.log; \
	    if test -e $(FLOW)/eco_state/done; then break; fi; \
	done
	test -e $(FLOW)/eco_state/done
	ECO_PHASE=finish ECO_SIZE=$(ECO_SIZE) $(STAGE_LATE) flow/eco.tcl 2>&1 | tee -a $(FLOW)/logs/10_eco.log

# The useful-skew delay buffers of the registers that still fail setup
# after the swap rounds take a slower flavor of the same outline
# (flow/eco_clock.tcl)
# The ECO's database is extracted again first, since its sizing, skew and
# hold steps routed some nets anew and judged them on placement estimates.
# After the delay buffers' flavors, Vt swap rounds of flow/eco.tcl take the
# endpoints that still fail on this extraction: its swap phase and a finish
# without sizing or skew, which routes nothing while hold at FF is positive.
# A swap keeps every wire, so the extraction stays valid.
LATE_SWAPS := $(FLOW)/eco_late
$(FLOW)/10_eco_clock.odb: $(FLOW)/eco_clock.key $(FLOW)/10_eco.odb
	DB=$(FLOW)/10_eco.odb SPEF=$(FLOW)/10_eco.spef $(STAGE_LATE) flow/extract.tcl \
	    2>&1 | tee $(FLOW)/logs/10_eco_extract.log
	rm -rf $(LATE_SWAPS)
	$(STAGE_LATE) flow/eco_clock.tcl 2>&1 | tee $(FLOW)/logs/10_eco_clock.log || { rm -f $@; exit 1; }
	: > $(FLOW)/logs/10_eco_late.log
	for session in 1 2 3; do \
	    ECO_PHASE=swap ECO_ROUNDS=$(ECO_ROUNDS) ECO_IN=$@ ECO_OUT=$(LATE_SWAPS)/10_eco_clock.odb \
	        ECO_SPEF=$(FLOW)/10_eco.spef $(STAGE_LATE) flow/eco.tcl 2>&1 | tee -a $(FLOW)/logs/10_eco_late.log; \
	    if test -e $(LATE_SWAPS)/eco_state/done; then break; fi; \
	done; \
	test -e $(LATE_SWAPS)/eco_state/done || { rm -f $@; exit 1; }
	ECO_PHASE=finish ECO_SIZE=0 ECO_SKEW=0 ECO_IN=$@ ECO_OUT=$(LATE_SWAPS)/10_eco_clock.odb \
	    ECO_SPEF=$(FLOW)/10_eco.spef $(STAGE_LATE) flow/eco.tcl 2>&1 | tee -a $(FLOW)/logs/10_eco_late.log \
	    || { rm -f $@; exit 1; }
	mv $(LATE_SWAPS)/10_eco_clock.odb $@

# Hold at FF with the fast corner alone, as the sign-off times it, to a
# margin of 3 ps by slower flavors on the data paths; then setup at SS is
# checked with both corners (flow/eco_hold.tcl)
$(FLOW)/10_eco_hold.odb: $(FLOW)/eco_hold.key $(FLOW)/10_eco_clock.odb
	HOLD_PHASE=fix $(STAGE_LATE) flow/eco_hold.tcl 2>&1 | tee $(FLOW)/logs/10_eco_hold.log
	HOLD_PHASE=check $(STAGE_LATE) flow/eco_hold.tcl 2>&1 | tee -a $(FLOW)/logs/10_eco_hold.log \
	    || { rm -f $@; exit 1; }

# Listed layout mends (flow/eco_mend.tcl): registers moved to a nearer
# clock leaf and nets routed again under a blockage; then the result is
# extracted, and hold at FF repaired and setup at SS checked on that
# extraction as in the hold stage
$(FLOW)/10_eco_mend.odb: $(FLOW)/eco_mend.key $(FLOW)/10_eco_hold.odb
	rm -f $@
	$(STAGE_LATE) flow/eco_mend.tcl 2>&1 | tee $(FLOW)/logs/10_eco_mend.log
	DB=$@ SPEF=$(FLOW)/10_eco_mend.spef $(STAGE_LATE) flow/extract.tcl \
	    2>&1 | tee $(FLOW)/logs/10_eco_mend_extract.log
	HOLD_PHASE=fix HOLD_IN=$@ HOLD_OUT=$@ HOLD_SPEF=$(FLOW)/10_eco_mend.spef \
	    HOLD_REPORT=$(FLOW)/reports/eco_mend_hold.rpt $(STAGE_LATE) flow/eco_hold.tcl \
	    2>&1 | tee -a $(FLOW)/logs/10_eco_mend.log || { rm -f $@; exit 1; }
	HOLD_PHASE=check HOLD_IN=$@ HOLD_OUT=$@ HOLD_SPEF=$(FLOW)/10_eco_mend.spef \
	    HOLD_REPORT=$(FLOW)/reports/eco_mend_hold.rpt $(STAGE_LATE) flow/eco_hold.tcl \
	    2>&1 | tee -a $(FLOW)/logs/10_eco_mend.log || { rm -f $@; exit 1; }

$(FLOW)/11_final.odb: $(FLOW)/final.key $(FLOW)/10_eco_mend.odb
	$(STAGE_LATE) flow/final.tcl 2>&1 | tee $(FLOW)/logs/11_final.log

# The GDS is merged by KLayout with the platform's layer map. The kit ships
# no layout for the fake SRAMs, so their cells stay empty.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
GDS_CELLS    := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# $(call merge_gds,FOLDER,STAGE): FOLDER/STAGE.def to FOLDER/STAGE.gds
define merge_gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(1)/klayout.lyt \
	    --lef-files $(GDS_LEFS) --reference-dir $(1)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=pimc \
	    -rd in_def=$(1)/$(2).def -rd in_files="$(GDS_CELLS)" -rd seal_file="" \
	    -rd out_file=$(1)/$(2)_merge.gds -rd tech_file=$(1)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(1)/logs/$(2)_gds.log
	mv $(1)/$(2)_merge.gds $(1)/$(2).gds
endef

$(FLOW)/11_final.gds: $(FLOW)/11_final.odb
	$(call merge_gds,$(FLOW),11_final)

$(FLOW)/2_scan.odb $(FLOW)/3_floorplan.odb $(FLOW)/4_pdn.odb $(FLOW)/5_gpl.odb $(FLOW)/6_place.odb \
$(FLOW)/7_stitch.odb $(FLOW)/8_cts.odb $(FLOW)/9_grt.odb $(FLOW)/10_route.odb $(FLOW)/10_eco.odb $(FLOW)/10_eco_clock.odb \
$(FLOW)/10_eco_hold.odb $(FLOW)/10_eco_mend.odb $(FLOW)/11_final.odb: | $(FLOW)/logs

$(FLOW)/logs:
	mkdir -p $@ $(FLOW)/reports

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The starting utilization is read from the floorplan database. A
# FLOORPLAN OPEN verdict is taken only when that item, on its pending row,
# is all that stays open.
FLOORPLAN_START_DB ?= $(FLOW)/3_floorplan.odb
FLOORPLAN_OPEN_ITEMS = ! grep '^open: ' $(1) | grep -v '^open: start_utilization: '

check-floorplan: $(FLOW)/5_gpl.odb
	FLOORPLAN_DB=$< FLOORPLAN_START_DB=$(FLOORPLAN_START_DB) $(OPENROAD) -exit -no_init \
	    -threads $(THREADS) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW)/logs/check_floorplan.log
	grep -qE '^FLOORPLAN (PASS|OPEN)$$' $(FLOW)/logs/check_floorplan.log
	$(call FLOORPLAN_OPEN_ITEMS,$(FLOW)/logs/check_floorplan.log)

# A small floorplan with a rotated macro, a pin on the wrong edge and a
# signal wire on M8. The check must fail on it.
check-floorplan-bad:
	mkdir -p build/scratch
	! FLOORPLAN_DB=tests/cases/floorplan_bad.def $(OPENROAD) -exit -no_init \
	    scripts/check_floorplan.tcl 2>&1 | tee build/scratch/check_floorplan_bad.log
	grep -q 'FLOORPLAN FAIL' build/scratch/check_floorplan_bad.log

# A copy of the floorplan trimmed to 52% utilization, against a pending list
# that still holds the starting utilization. The stale row must fail it.
check-floorplan-stale:
	mkdir -p build/scratch
	DB=$(FLOORPLAN_START_DB) BAD_DB=build/scratch/floorplan_trim.odb $(OPENROAD) -exit -no_init \
	    tests/faults/floorplan_trim.tcl
	printf 'start_utilization    52%% on the trimmed copy\n' > build/scratch/pending_stale
	! FLOORPLAN_DB=$(FLOW)/5_gpl.odb FLOORPLAN_START_DB=build/scratch/floorplan_trim.odb \
	    FLOORPLAN_PENDING=build/scratch/pending_stale $(OPENROAD) -exit -no_init -threads $(THREADS) \
	    scripts/check_floorplan.tcl > build/scratch/check_floorplan_stale.log 2>&1
	grep -q '^fail: pending row start_utilization: nothing fails under it' build/scratch/check_floorplan_stale.log
	@echo "check-floorplan-stale: the check failed on the stale pending row, as it must"

# CI stops at a wirelength-driven global placement
ci-flow:
	$(MAKE) --no-print-directory gpl GPL_MODE=wirelength
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/5_gpl.odb
	$(MAKE) --no-print-directory check-floorplan GPL_MODE=wirelength

clean-flow:
	rm -rf $(FLOW)

FORCE:

# ----------------------------------------------------------------------------
# Model, bench and own checks
# ----------------------------------------------------------------------------

PYTHON ?= python3
PYTHON_EXE ?= python3

.PHONY: cases cases-check bench bench-selftest xcheck xcheck-fault slices-check slices-check-bad ci \
        signoff check-floorplan-final check-floorplan-final-bad loop-latency handoff readback scan-shift scan-shift-bad \
        check-clock check-clock-bad check-cells check-cells-bad bump-map mutant-weights mutant-weights-bad \
        step-sweep step-sweep-floor

cases:
	$(PYTHON) model/gen_cases.py

# The committed cases equal a fresh generation, and the model passes its own tests
cases-check:
	$(PYTHON) model/gen_cases.py --check
	$(PYTHON) -m unittest model/test_model.py

# Lock, design, bench, coverage and mutants, the groups that need only sources
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/bench

# Four-state reset check in Icarus: no control output is unknown after reset
XCHECK_FILES := tb/macros/fakeram_256x64.sv tb/macros/fakeregfile_64x64.sv \
                tb/xcheck/icg_cell.v tb/xcheck/pimc_reset_x_tb.sv

xcheck:
	mkdir -p build/xcheck
	iverilog -g2012 -gsupported-assertions -o build/xcheck/sim -s pimc_reset_x_tb $(RTL_FILES) $(XCHECK_FILES)
	vvp -n build/xcheck/sim | tee build/xcheck/xcheck.log
	grep -q 'XCHECK PASS' build/xcheck/xcheck.log

# The same check on a copy of the RTL whose stat_ready has lost its reset
xcheck-fault:
	rm -rf build/xcheck-fault
	mkdir -p build/xcheck-fault
	cp -r rtl build/xcheck-fault/
	patch -d build/xcheck-fault -p1 < tests/faults/stat_ready_no_reset.patch
	iverilog -g2012 -gsupported-assertions -o build/xcheck-fault/sim -s pimc_reset_x_tb \
	    $(addprefix build/xcheck-fault/,$(RTL_FILES)) $(XCHECK_FILES)
	! vvp -n build/xcheck-fault/sim > build/xcheck-fault/xcheck.log 2>&1
	grep -q 'XCHECK FAIL' build/xcheck-fault/xcheck.log
	@echo "xcheck-fault: the four-state check failed on the broken copy, as it must"

# Every sliced flop within 1.5 um of its slot, in bit order
SLICES_DB ?= $(FLOW)/6_place.odb

slices-check:
	mkdir -p $(REPORTS)
	DB=$(SLICES_DB) $(OPENROAD) -exit -no_init scripts/check_slices.tcl 2>&1 | tee $(REPORTS)/slices_check.rpt

# The same check on a copy with two bits swapped
slices-check-bad:
	mkdir -p build/scratch
	DB=$(SLICES_DB) BAD_DB=build/scratch/slices_bad.odb $(OPENROAD) -exit -no_init tests/faults/slices_swap.tcl
	! DB=build/scratch/slices_bad.odb $(OPENROAD) -exit -no_init scripts/check_slices.tcl > build/scratch/slices_bad.log 2>&1
	grep -q 'SLICES FAIL' build/scratch/slices_bad.log
	@echo "slices-check-bad: the slice check failed on the swapped copy, as it must"

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci:
	$(MAKE) --no-print-directory cases-check bench bench-selftest xcheck xcheck-fault check-floorplan-bad \
	    mutant-weights mutant-weights-bad handoff-views-bad ci-flow
	$(MAKE) --no-print-directory slices-check SLICES_DB=$(FLOW)/5_gpl.odb
	@echo "ci: 11 passed, 0 failed"

# The survivor of the mutant draw in the W0 numerator (bit 8 of its first
# difference inverted) against pimc_weights over every envelope: the outputs
# must be equal. The same mutation on bit 14 must change them.
mutant-weights:
	scripts/mutant_weights.sh 8 build/mutant-weights

mutant-weights-bad:
	mkdir -p build
	! scripts/mutant_weights.sh 14 build/mutant-weights-bad > build/mutant-weights-bad.log 2>&1
	grep -q '^MUTANT DIFFERS' build/mutant-weights-bad.log
	@echo "mutant-weights-bad: the comparison found the bit-14 mutant, as it must"

# The testbench against a stand-in that replays the expected outputs: it must
# pass on the clean replay and fail on a corrupted one
bench-selftest:
	mkdir -p build/bench-selftest
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal --top-module pimc_tb \
	    --Mdir build/bench-selftest -o bench tb/pimc_tb.sv tb/replay/pimc_replay.sv > build/bench-selftest/build.log
	build/bench-selftest/bench +test=config +period_ns=0.889 | grep -q '^BENCH PASS'
	build/bench-selftest/bench +test=config +flip_residual=100 +period_ns=0.889 | grep -q '^BENCH FAIL'
	build/bench-selftest/bench +test=config +drop_alarm=2 +period_ns=0.889 | grep -q '^BENCH FAIL'
	build/bench-selftest/bench +test=loop,drift +period_ns=0.889 | grep -q '^BENCH PASS'
	build/bench-selftest/bench +test=loop,drift +flip_residual=3000 +period_ns=0.889 | grep -q '^BENCH FAIL'
	@echo "bench-selftest: the bench passed the clean replays and failed the three corrupted ones"

# ----------------------------------------------------------------------------
# Full sign-off
# ----------------------------------------------------------------------------

# make signoff builds the block to GDS, writes the hand-off, and runs the
# sign-off command beside the project's own checks on the final database.
# Every check runs even when an earlier one fails, and the target fails if
# any did. Every stage has its key, so a run that stops resumes from its
# last complete stage.
FINAL_DB := $(FLOW)/11_final.odb
OWN_CHECKS := slices-check scan-shift scan-shift-bad netlist-bench netlist-bench-bad xcheck \
              check-clock check-clock-bad check-cells check-floorplan-final check-floorplan-final-bad \
              check-floorplan-stale loop-latency step-sweep step-sweep-floor handoff-drive-bad

signoff:
	mkdir -p build/signoff
	date -u +"signoff: start %F %T"
	$(MAKE) --no-print-directory gds
	date -u +"signoff: layout built %F %T"
	failed=""; \
	$(MAKE) --no-print-directory handoff || failed="$$failed handoff"; \
	date -u +"signoff: hand-off written %F %T"; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --record --out build/signoff/full \
	    > build/signoff/full.log 2>&1 & command=$$!; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check SLICES_DB=$(FINAL_DB) CHECK_DB=$(FINAL_DB) \
	        || echo "own-check failed: $$check"; \
	done 2>&1 | tee build/signoff/own-checks.log; \
	if grep -q '^own-check failed:' build/signoff/own-checks.log; then failed="$$failed own-checks"; fi; \
	wait $$command || failed="$$failed signoff"; \
	tail -3 build/signoff/full.log; \
	date -u +"signoff: end %F %T"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: the command and every own check passed"

# The bench's twelve runs on the final netlist as scan-shift writes it for
# simulation, and on a copy with one residual flop's D pin tied low, which
# must fail
SCAN_WORK   ?= build/scan-shift
NETLIST_SIM ?= $(SCAN_WORK)/pimc_sim.v
BENCH_TB    ?= tb/pimc_tb.sv
BENCH_CASES ?= tests/cases
BENCH_TESTS ?= reset config paths workload errors modes load burst loop,drift,quiet depth random saturate
NETLIST_BENCH := BENCH_TB=$(BENCH_TB) BENCH_TESTS="$(BENCH_TESTS)" \
                 BENCH_CASES=$(filter-out tests/cases,$(BENCH_CASES)) scripts/netlist_bench.sh

netlist-bench:
	$(NETLIST_BENCH) $(NETLIST_SIM) build/netlist-bench | tee build/netlist-bench.log
	grep -q '^NETLIST BENCH PASS' build/netlist-bench.log

netlist-bench-bad:
	! $(NETLIST_BENCH) $(NETLIST_SIM) build/netlist-bench-bad \
	    'u_loop.u_residual.res_data[0]$$_DFFE_PP_' > build/netlist-bench-bad.log 2>&1
	grep -q '^NETLIST BENCH FAIL in:' build/netlist-bench-bad.log
	@echo "netlist-bench-bad: the bench failed on the netlist with a broken residual flop, as it must"

# Shift through all sixteen chains of the final netlist, and once through a
# copy with one flop taken out of chain 5, which must fail
CHECK_DB    ?= $(FINAL_DB)
REPORTS     ?= $(FLOW)/reports
SCAN_CHAINS ?= $(FLOW)/reports/chains.tsv
SCAN_STITCH ?= $(FLOW)/reports/stitch.rpt
SCAN_SHIFT  := $(PYTHON) scripts/scan_shift.py --db $(CHECK_DB) \
               --chains $(SCAN_CHAINS) --stitch-report $(SCAN_STITCH)

scan-shift:
	$(SCAN_SHIFT) --work $(SCAN_WORK) 2>&1 | tee $(REPORTS)/scan_shift.rpt
	grep -q '^SCAN PASS' $(REPORTS)/scan_shift.rpt

scan-shift-bad:
	mkdir -p build/scratch
	! $(SCAN_SHIFT) --work $(SCAN_WORK)-bad --skip-flop 5:400 > build/scratch/scan_shift_bad.log 2>&1
	grep -q '^SCAN FAIL 1 of 16 chains, first mismatch on chain 5' build/scratch/scan_shift_bad.log
	@echo "scan-shift-bad: the shift simulation failed on the broken chain, as it must"

# Insertion delay at every clock sink at SS, TT and FF, the skew and the
# latency table for integration, on the extracted final database
CHECK_SPEF ?= $(FLOW)/11_final.spef
PLACED     ?= $(FLOW)/6_place.odb

check-clock:
	CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) CHECK_REPORT=$(REPORTS)/clock_latency.rpt \
	    $(STAGE) scripts/check_clock.tcl 2>&1 | tee $(REPORTS)/check_clock.log

# The placed database has no tree, so the check must fail on it
check-clock-bad:
	mkdir -p build/scratch
	! CHECK_DB=$(PLACED) CHECK_SPEF= CHECK_REPORT=build/scratch/clock_latency_bad.rpt \
	    $(STAGE) scripts/check_clock.tcl > build/scratch/check_clock_bad.log 2>&1
	grep -q 'tree is not built' build/scratch/check_clock_bad.log
	grep -q 'CLOCK FAIL' build/scratch/check_clock_bad.log
	@echo "check-clock-bad: the clock check failed on the placed database, which has no tree, as it must"

# SLVT share and utilization
check-cells:
	CHECK_DB=$(CHECK_DB) $(OPENROAD) -exit -no_init scripts/check_cells.tcl \
	    2>&1 | tee $(REPORTS)/check_cells.log

# A 20% SLVT limit, below the design's share, so the check must fail
check-cells-bad:
	mkdir -p build/scratch
	! CHECK_DB=$(CHECK_DB) CHECK_SLVT_LIMIT_PCT=20 $(OPENROAD) -exit -no_init \
	    scripts/check_cells.tcl > build/scratch/check_cells_bad.log 2>&1
	grep -q 'CELLS FAIL' build/scratch/check_cells_bad.log
	@echo "check-cells-bad: the cell check failed against a 20% SLVT limit, as it must"

check-floorplan-final:
	FLOORPLAN_DB=$(CHECK_DB) FLOORPLAN_START_DB=$(FLOORPLAN_START_DB) $(OPENROAD) -exit -no_init \
	    -threads $(THREADS) scripts/check_floorplan.tcl 2>&1 | tee $(REPORTS)/check_floorplan_final.rpt
	grep -qE '^FLOORPLAN (PASS|OPEN)$$' $(REPORTS)/check_floorplan_final.rpt
	$(call FLOORPLAN_OPEN_ITEMS,$(REPORTS)/check_floorplan_final.rpt)

# The same check on a copy whose first scan flop has lost its scan input
check-floorplan-final-bad:
	mkdir -p build/scratch
	DB=$(CHECK_DB) BAD_DB=build/scratch/chain_break.odb $(OPENROAD) -exit -no_init tests/faults/chain_break.tcl
	! FLOORPLAN_DB=build/scratch/chain_break.odb FLOORPLAN_DEF=$(basename $(CHECK_DB)).def \
	    FLOORPLAN_START_DB=$(FLOORPLAN_START_DB) \
	    $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl \
	    > build/scratch/check_floorplan_final_bad.log 2>&1
	grep -q '^fail: .*chain' build/scratch/check_floorplan_final_bad.log
	@echo "check-floorplan-final-bad: the chain trace failed on the broken chain, as it must"

# The model's residual against receive power at every step, noise alone
# within 3 dB above and a third-order term never above, and the same with
# every truncation toward zero taken as a floor, which must fail
step-sweep:
	mkdir -p build/step-sweep
	$(PYTHON) model/step_sweep.py --jobs $(THREADS) | tee build/step-sweep/sweep.rpt
	grep -q '^STEP SWEEP PASS' build/step-sweep/sweep.rpt

step-sweep-floor:
	mkdir -p build/step-sweep
	! $(PYTHON) model/step_sweep.py --jobs $(THREADS) --variant floor > build/step-sweep/floor.rpt 2>&1
	grep -q '^STEP SWEEP FAIL' build/step-sweep/floor.rpt
	@echo "step-sweep-floor: the sweep failed with floors in place of the truncation toward zero, as it must"

# The loop-latency run of the bench alone, on the RTL
loop-latency:
	mkdir -p build/loop-latency
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal --top-module pimc_tb \
	    --Mdir build/loop-latency -o bench $(BENCH_TB) $(RTL_FILES) tb/macros/*.sv \
	    tb/xcheck/icg_cell.v > build/loop-latency/build.log
	build/loop-latency/bench +test=loop $(if $(filter tests/cases,$(BENCH_CASES)),,+cases=$(BENCH_CASES)) \
	    +period_ns=0.889 > build/loop-latency/loop.log
	grep -E '^BENCH (PASS|FAIL)' build/loop-latency/loop.log
	grep -q '^BENCH PASS' build/loop-latency/loop.log
	! grep -q '^BENCH FAIL' build/loop-latency/loop.log

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# GDS, LEF abstract, routed netlist, constraints, and SPEF and Liberty for
# each corner, each corner in a session of its own. The views are written
# again only when the layout or a script that writes them is newer than the
# last complete hand-off, so make signoff after make handoff does not write
# them twice. A later release hands off its own database into its own
# folder through the four HANDOFF variables.
HANDOFF_DB   ?= $(FLOW)/11_final.odb
HANDOFF_SPEF ?= $(FLOW)/11_final.spef
HANDOFF_GDS  ?= $(FLOW)/11_final.gds
HANDOFF_DIR  ?= $(FLOW)/handoff
HANDOFF_LOGS := $(dir $(HANDOFF_DIR))logs
HANDOFF_WORK := $(dir $(HANDOFF_DIR))handoff_sdc
HANDOFF_ENV  := HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_GDS=$(HANDOFF_GDS) \
                HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK)
HANDOFF_DONE := $(HANDOFF_DIR)/done
CHECK_SDC    := tclsh scripts/check_sdc.tcl
CHECK_VIEWS  := tclsh scripts/check_views.tcl

.PHONY: handoff-sdc-bad handoff-views-bad handoff-drive-bad release-views

handoff: $(HANDOFF_DONE)

# The timing views are of functional mode and may carry no arc on a scan
# port. The constraints are written by scripts/handoff_sdc.tcl in plain SDC,
# one block set for the netlist and a budget set for the timing views, and
# the check refuses any of them that would read another file.
$(HANDOFF_DONE): $(HANDOFF_GDS) $(HANDOFF_DB) $(HANDOFF_SPEF) flow/handoff.tcl flow/setup.tcl flow/corners.tcl \
                 flow/pimc_flow.sdc constraints/pimc_func.sdc constraints/pimc_shift.sdc \
                 scripts/check_clock.tcl scripts/handoff_sdc.tcl scripts/check_sdc.tcl scripts/check_views.tcl
	rm -f $@ $(HANDOFF_DIR)/*.sdc
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)
	for corner in SS TT FF; do \
	    CORNER=$$corner $(HANDOFF_ENV) $(STAGE) flow/handoff.tcl 2>&1 | tee $(HANDOFF_LOGS)/handoff_$$corner.log || exit 1; \
	done
	$(CHECK_VIEWS) $(HANDOFF_DIR)/pimc_SS.lib $(HANDOFF_DIR)/pimc_TT.lib $(HANDOFF_DIR)/pimc_FF.lib \
	    2>&1 | tee $(HANDOFF_LOGS)/handoff_check_views.log
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/pimc.gds
	CHECK_DB=$(HANDOFF_DB) CHECK_SPEF=$(HANDOFF_SPEF) CHECK_REPORT=$(HANDOFF_DIR)/pimc_clock_latency.rpt \
	    $(STAGE) scripts/check_clock.tcl 2>&1 | tee $(HANDOFF_LOGS)/handoff_clock.log
	for mode in func shift; do \
	    MODE=$$mode $(HANDOFF_ENV) $(STAGE) scripts/handoff_sdc.tcl 2>&1 | tee $(HANDOFF_LOGS)/handoff_sdc_$$mode.log || exit 1; \
	done
	$(CHECK_SDC) $(HANDOFF_DIR)/*.sdc 2>&1 | tee $(HANDOFF_LOGS)/handoff_check_sdc.log
	touch $@

# A copy of the delivered block constraints that sources the sign-off
# helper again and takes its reference pin from it. The check must fail on
# it, after passing the file that it was made from.
HANDOFF_BAD := $(dir $(HANDOFF_DIR))handoff-sdc-bad

handoff-sdc-bad:
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	$(CHECK_SDC) $(HANDOFF_DIR)/pimc_func.sdc
	sed -e '/^create_clock /a source /opt/signoff/sdc.tcl\nset outside [at_mean_arrival clk]' \
	    -e '0,/-clock clk -reference_pin \[get_pins {[^}]*}\]/s//{*}$$outside/' \
	    $(HANDOFF_DIR)/pimc_func.sdc > $(HANDOFF_BAD)/pimc_func.sdc
	! $(CHECK_SDC) $(HANDOFF_BAD)/pimc_func.sdc > $(HANDOFF_BAD)/check_sdc.log 2>&1
	cat $(HANDOFF_BAD)/check_sdc.log
	grep -q 'names a path (/opt/signoff/sdc.tcl)' $(HANDOFF_BAD)/check_sdc.log
	grep -q 'source is not a command of plain SDC' $(HANDOFF_BAD)/check_sdc.log
	grep -q 'at_mean_arrival is not a command of plain SDC' $(HANDOFF_BAD)/check_sdc.log
	grep -q 'can.t read "outside"' $(HANDOFF_BAD)/check_sdc.log
	grep -q '^SDC FAIL' $(HANDOFF_BAD)/check_sdc.log
	@echo "handoff-sdc-bad: the constraint check failed on the copy that sources the sign-off helper, as it must"

# Release 1.1's slow view was written with the flow constraints, which leave
# scan_en free, and carries arcs on scan_en and every scan_in bit. The view
# check must fail on it.
HANDOFF_VIEWS_BAD := $(dir $(HANDOFF_DIR))handoff-views-bad

handoff-views-bad:
	rm -rf $(HANDOFF_VIEWS_BAD)
	mkdir -p $(HANDOFF_VIEWS_BAD)
	! $(CHECK_VIEWS) views/1.1/pimc_SS.lib > $(HANDOFF_VIEWS_BAD)/check_views.log 2>&1
	cat $(HANDOFF_VIEWS_BAD)/check_views.log
	grep -q 'timing arcs on scan_en (hold_rising, setup_rising)' $(HANDOFF_VIEWS_BAD)/check_views.log
	grep -q 'timing arcs on scan_in\[0\] (hold_rising, setup_rising)' $(HANDOFF_VIEWS_BAD)/check_views.log
	grep -q '^VIEW FAIL views/1.1/pimc_SS.lib' $(HANDOFF_VIEWS_BAD)/check_views.log
	@echo "handoff-views-bad: the view check failed on release 1.1's slow view, as it must"

# The timing views are written with the clock port driven ideally. A copy of
# the functional constraints that drives clk by a cell of its own must stop
# the hand-off before it writes a view.
HANDOFF_DRIVE_BAD := $(dir $(HANDOFF_DIR))handoff-drive-bad

handoff-drive-bad: $(HANDOFF_DB)
	rm -rf $(HANDOFF_DRIVE_BAD)
	mkdir -p $(HANDOFF_DRIVE_BAD)/views
	{ cat constraints/pimc_func.sdc; echo 'set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]'; } \
	    > $(HANDOFF_DRIVE_BAD)/pimc_func.sdc
	! CORNER=SS HANDOFF_SDC=$(HANDOFF_DRIVE_BAD)/pimc_func.sdc HANDOFF_DB=$(HANDOFF_DB) \
	    HANDOFF_DIR=$(HANDOFF_DRIVE_BAD)/views $(STAGE) flow/handoff.tcl > $(HANDOFF_DRIVE_BAD)/handoff.log 2>&1
	grep "drive clk by a cell" $(HANDOFF_DRIVE_BAD)/handoff.log
	test ! -e $(HANDOFF_DRIVE_BAD)/views/pimc_SS.lib
	@echo "handoff-drive-bad: the hand-off stopped on constraints that drive clk by a cell, as it must"

# The released views of VIEWS_DIR from the last hand-off; each names its
# generator
VIEWS_DIR ?= views/1.2

release-views:
	$(CHECK_VIEWS) $(HANDOFF_DIR)/pimc_SS.lib $(HANDOFF_DIR)/pimc_TT.lib $(HANDOFF_DIR)/pimc_FF.lib
	mkdir -p $(VIEWS_DIR)
	cp $(HANDOFF_DIR)/pimc.lef $(HANDOFF_DIR)/pimc_SS.lib $(HANDOFF_DIR)/pimc_TT.lib \
	    $(HANDOFF_DIR)/pimc_FF.lib $(HANDOFF_DIR)/pimc_clock_latency.rpt $(VIEWS_DIR)/

# The hand-off read back at each corner in a session of its own: the
# abstract and timing view in a top netlist with the budget constraints,
# and the routed netlist with its parasitics and the block constraints of
# each mode
READBACK_DIR := $(dir $(HANDOFF_DIR))readback
READBACK_SETS := timing:func netlist:func netlist:shift

readback:
	mkdir -p $(HANDOFF_LOGS) $(READBACK_DIR)
	for corner in SS TT FF; do \
	    for set in $(READBACK_SETS); do \
	        views=$${set%:*}; mode=$${set#*:}; \
	        VIEWS=$$views MODE=$$mode CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) \
	            OUT=$(READBACK_DIR) $(STAGE) scripts/readback.tcl \
	            2>&1 | tee $(HANDOFF_LOGS)/readback_$${views}_$${mode}_$$corner.log || exit 1; \
	    done; \
	done
	grep -h -E '_slack' $(READBACK_DIR)/readback_*_*_*.tsv | column -t

# The [power] source lists of signoff/pimc.toml, from the power grid
bump-map: $(FLOW)/4_pdn.odb
	DB=$(FLOW)/4_pdn.odb $(OPENROAD) -exit -no_init scripts/bump_map.tcl 2>&1 | grep -E '^(#|sources|    |\])'

# Layout picture of the final database, written to runs/layout.png for the
# README at 640 pixels and 64 colours
picture: $(FLOW)/11_final.odb
	DB=$(FLOW)/11_final.odb PNG=$(FLOW)/reports/layout.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit -no_init flow/picture.tcl
	convert $(FLOW)/reports/layout.png -resize 640x -colors 64 PNG8:runs/layout.png

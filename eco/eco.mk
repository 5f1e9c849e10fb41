# ============================================================================
# eco.mk    Release 1.1 as a functional ECO on release 1.0
# ============================================================================

ECO       := build/eco
ECO_TREE  := $(ECO)/tree
ECO_WORK  := $(ECO)/orfs
ECO_OUT   := $(ECO_WORK)/results/asap7/pimc/base
ECO_PATCHES := eco/rtl.patch $(wildcard eco/model.patch eco/bench.patch)

.PHONY: eco-tree eco-synth eco-cones eco-place eco-stitch eco-route eco-timing eco-final eco-gds

# ----------------------------------------------------------------------------
# Patched copy of the frozen sources
# ----------------------------------------------------------------------------

# RTL, model, bench and cases of release 1.0 with the patches of eco/, and
# the cases generated again by the patched model
ECO_TREE_DONE := $(ECO_TREE)/done
eco-tree: $(ECO_TREE_DONE)

$(ECO)/tree.key: FORCE
	@$(STAMP) $@ "" $(RTL_FILES) tb/pimc_tb.sv model/pimc_model.py model/gen_cases.py $(ECO_PATCHES)

$(ECO_TREE_DONE): $(ECO)/tree.key
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cp -r rtl tb model tests $(ECO_TREE)/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_TREE) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(ECO_TREE) && $(PYTHON) model/gen_cases.py
	touch $@

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL with the settings of release 1.0
# ----------------------------------------------------------------------------

ECO_RTL_FILES = $(addprefix $(ECO_TREE)/,$(RTL_FILES))

$(ECO)/synth.key: $(ECO_TREE_DONE) FORCE
	@$(STAMP) $@ "TAPS=$(TAPS) DONT_USE=$(DONT_USE)" $(ECO_RTL_FILES) flow/config.mk flow/flatten.tcl \
	    constraints/pimc_func.sdc

eco-synth: $(ECO)/1_synth.v

$(ECO)/1_synth.v: $(ECO)/synth.key
	rm -rf $(ECO_WORK)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=flow/config.mk WORK_HOME=$(ECO_WORK) \
	    NUM_CORES=$(EARLY_THREADS) TAPS=$(TAPS) \
	    VERILOG_FILES="$(ECO_RTL_FILES)" DONT_USE_CELLS="$(DONT_USE)" synth
	mkdir -p $(ECO)/reports $(ECO)/logs
	NETLIST_IN=$(ECO_OUT)/1_2_yosys.v NETLIST_OUT=$@.flat STAT_OUT=$(ECO)/reports/synth_stat.txt \
	    yosys -q -c flow/flatten.tcl
	mv $@.flat $@
	grep -m1 -E '^ +[0-9]+ +[0-9.E+-]+ +cells$$' $(ECO)/reports/synth_stat.txt

# ----------------------------------------------------------------------------
# Cones of the changed registers in the released database
# ----------------------------------------------------------------------------

# The new registers' cones are cut at the released registers' outputs, so
# they load only those outputs. The alarm registers' cones may take any
# released net that synthesis built the same way.
ECO_START := $(FLOW)/11_final.odb
ECO_CONES := --register 'u_loop.u_residual.saturated[*' --reuse 'u_config.stat_alarm[*'

$(ECO)/cones.key: $(ECO)/synth.key FORCE
	@$(STAMP) $@ "$(ECO_CONES)" $(ECO)/synth.key $(FLOW)/final.key eco/cones.py eco/cones.tcl flow/setup.tcl

eco-cones: $(ECO)/12_cones.odb

$(ECO)/12_cones.odb: $(ECO)/cones.key $(ECO)/1_synth.v $(ECO_START)
	mkdir -p $(ECO)/reports $(ECO)/logs
	$(PYTHON) eco/cones.py --released $(FLOW)/1_synth.v --patched $(ECO)/1_synth.v --final $(FLOW)/11_final.v \
	    $(ECO_CONES) --out $(ECO)/cones_list.tcl | tee $(ECO)/logs/12_cones.log
	ECO_START=$(ECO_START) $(STAGE_EARLY) eco/cones.tcl 2>&1 | tee -a $(ECO)/logs/12_cones.log

# ----------------------------------------------------------------------------
# Placement, chains and clock pins of the new cells
# ----------------------------------------------------------------------------

$(ECO)/place.key: $(ECO)/cones.key FORCE
	@$(STAMP) $@ "" $(ECO)/cones.key eco/place.tcl flow/setup.tcl

eco-place: $(ECO)/12_place.odb

$(ECO)/12_place.odb: $(ECO)/place.key $(ECO)/12_cones.odb
	ECO_IN=$(ECO)/12_cones.odb $(STAGE_EARLY) eco/place.tcl 2>&1 | tee $(ECO)/logs/12_place.log

$(ECO)/stitch.key: $(ECO)/place.key FORCE
	@$(STAMP) $@ "" $(ECO)/place.key eco/stitch.tcl flow/setup.tcl

eco-stitch: $(ECO)/12_stitch.odb

$(ECO)/12_stitch.odb: $(ECO)/stitch.key $(ECO)/12_place.odb
	ECO_IN=$(ECO)/12_place.odb ECO_CHAINS=$(FLOW)/reports/chains.tsv ECO_STITCH_REPORT=$(FLOW)/reports/stitch.rpt \
	    $(STAGE_EARLY) eco/stitch.tcl 2>&1 | tee $(ECO)/logs/12_stitch.log

# ----------------------------------------------------------------------------
# Route of the changed nets, every other net held
# ----------------------------------------------------------------------------

# The router's pin access runs on the whole block first, in a session of its
# own (eco/access.tcl), and the route session takes the stored points
$(ECO)/access.key: $(ECO)/stitch.key FORCE
	@$(STAMP) $@ "" $(ECO)/stitch.key eco/access.tcl flow/setup.tcl

$(ECO)/12_access.odb: $(ECO)/access.key $(ECO)/12_stitch.odb
	ECO_IN=$(ECO)/12_stitch.odb ECO_OUT=$@ $(STAGE_LATE) eco/access.tcl 2>&1 | tee $(ECO)/logs/12_access.log

$(ECO)/route.key: $(ECO)/access.key FORCE
	@$(STAMP) $@ "" $(ECO)/access.key $(wildcard eco/route_*.tcl eco/hold_*.py) eco/route_extra.txt flow/setup.tcl

eco-route: $(ECO)/12_route.odb

$(ECO)/12_route.odb: $(ECO)/route.key $(ECO)/12_access.odb
	grep -v '^#' eco/route_extra.txt | sort -u - $(ECO)/reports/cones_nets.txt $(ECO)/reports/stitch_nets.txt \
	    > $(ECO)/reports/route_nets.txt
	DB=$(ECO)/12_access.odb NETS=$(ECO)/reports/route_nets.txt NEAR_CELLS=$(ECO)/reports/cones_cells.txt \
	    OUT=$@ WORK=$(ECO)/route \
	    $(STAGE_LATE) eco/route_nets.tcl 2>&1 | tee $(ECO)/logs/12_route.log

# ----------------------------------------------------------------------------
# Timing ECO of release 1.0 on the routed ECO
# ----------------------------------------------------------------------------

# The swap rounds of flow/eco.tcl, on this database and its own SPEF. Swaps
# keep every outline and pin, so no wire moves.
$(ECO)/timing.key: $(ECO)/route.key FORCE
	@$(STAMP) $@ "ECO_ROUNDS=$(ECO_ROUNDS)" $(ECO)/route.key flow/extract.tcl flow/eco.tcl $(LATE)

eco-timing: $(ECO)/12_eco.odb

$(ECO)/12_eco.odb: $(ECO)/timing.key $(ECO)/12_route.odb
	DB=$(ECO)/12_route.odb SPEF=$(ECO)/12_route.spef $(STAGE_LATE) flow/extract.tcl \
	    2>&1 | tee $(ECO)/logs/12_extract.log
	rm -rf $(ECO)/eco_state
	: > $(ECO)/logs/12_eco.log
	for session in 1 2 3 4 5 6; do \
	    ECO_PHASE=swap ECO_ROUNDS=$(ECO_ROUNDS) ECO_IN=$(ECO)/12_route.odb ECO_OUT=$@ ECO_SPEF=$(ECO)/12_route.spef \
	        $(STAGE_LATE) flow/eco.tcl 2>&1 | tee -a $(ECO)/logs/12_eco.log; \
	    if test -e $(ECO)/eco_state/done; then break; fi; \
	done
	test -e $(ECO)/eco_state/done
	ECO_PHASE=finish ECO_IN=$(ECO)/12_route.odb ECO_OUT=$@ ECO_SPEF=$(ECO)/12_route.spef \
	    $(STAGE_LATE) flow/eco.tcl 2>&1 | tee -a $(ECO)/logs/12_eco.log

# ----------------------------------------------------------------------------
# Final database and GDS
# ----------------------------------------------------------------------------

$(ECO)/final.key: $(ECO)/timing.key FORCE
	@$(STAMP) $@ "" $(ECO)/timing.key eco/final.tcl $(LATE)

eco-final: $(ECO)/13_final.odb
eco-gds: $(ECO)/13_final.gds

$(ECO)/13_final.odb: $(ECO)/final.key $(ECO)/12_eco.odb
	$(STAGE_LATE) eco/final.tcl 2>&1 | tee $(ECO)/logs/13_final.log

$(ECO)/13_final.gds: $(ECO)/13_final.odb
	$(call merge_gds,$(ECO),13_final)

# ----------------------------------------------------------------------------
# Full sign-off of release 1.1
# ----------------------------------------------------------------------------

# The patched synthesis runs beside the chain of release 1.0, and the
# sign-off command beside the own checks. Every stage has its key, so a
# run that stops resumes from its last complete stage.
ECO_FINAL_DB := $(ECO)/13_final.odb
ECO_HANDOFF  := HANDOFF_DB=$(ECO_FINAL_DB) HANDOFF_SPEF=$(ECO)/13_final.spef HANDOFF_GDS=$(ECO)/13_final.gds \
                HANDOFF_DIR=$(ECO)/handoff
ECO_CHECKS   := SLICES_DB=$(ECO_FINAL_DB) CHECK_DB=$(ECO_FINAL_DB) CHECK_SPEF=$(ECO)/13_final.spef \
                REPORTS=$(ECO)/reports SCAN_CHAINS=$(ECO)/reports/chains.tsv SCAN_STITCH=$(ECO)/reports/stitch.rpt \
                SCAN_WORK=build/scan-shift-eco RTL_FILES="$(ECO_RTL_FILES)" BENCH_TB=$(ECO_TREE)/tb/pimc_tb.sv \
                BENCH_CASES=$(ECO_TREE)/tests/cases BENCH_TESTS="$(BENCH_TESTS) saturate"

.PHONY: eco-handoff eco-checks

eco-handoff: $(ECO)/13_final.gds
	$(MAKE) --no-print-directory handoff $(ECO_HANDOFF)

# The own checks on the ECO's final database, each run even when an earlier
# one fails
eco-checks: $(ECO)/13_final.gds
	failed=""; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check $(ECO_CHECKS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-checks: failed:$$failed"; exit 1; fi; \
	echo "eco-checks: every own check passed on $(ECO_FINAL_DB)"

signoff:
	mkdir -p build/signoff $(ECO)/logs
	date -u +"signoff: start %F %T"
	$(MAKE) --no-print-directory eco-synth > $(ECO)/logs/eco_synth.out 2>&1 & synth=$$!; \
	$(MAKE) --no-print-directory gds || { wait $$synth; exit 1; }; \
	wait $$synth || { cat $(ECO)/logs/eco_synth.out; exit 1; }
	date -u +"signoff: release 1.0 built %F %T"
	$(MAKE) --no-print-directory eco-gds
	date -u +"signoff: release 1.1 built %F %T"
	failed=""; \
	$(MAKE) --no-print-directory handoff || failed="$$failed handoff-1.0"; \
	$(MAKE) --no-print-directory eco-handoff || failed="$$failed handoff-1.1"; \
	signoff run signoff/pimc_eco.toml -j $(THREADS) --record --out build/signoff/eco-full \
	    > build/signoff/eco-full.log 2>&1 & command=$$!; \
	$(MAKE) --no-print-directory eco-checks 2>&1 | tee build/signoff/eco-checks.log || failed="$$failed own-checks"; \
	wait $$command || failed="$$failed signoff"; \
	tail -3 build/signoff/eco-full.log; \
	date -u +"signoff: end %F %T"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: the command and every own check passed on release 1.1"

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# The new cells at their first places, before legalization, and in the
# final layout, written to runs/ at 640 pixels and 64 colours
.PHONY: eco-pictures
eco-pictures: $(ECO)/12_cones.odb $(ECO)/13_final.odb
	for stage in 12_cones 13_final; do \
	    DB=$(ECO)/$$stage.odb PNG=$(ECO)/reports/$$stage.png QT_QPA_PLATFORM=offscreen \
	        $(OPENROAD) -exit -no_init eco/picture.tcl || exit 1; \
	done
	convert $(ECO)/reports/12_cones.png -resize 640x -colors 64 PNG8:runs/eco_1_1_first_places.png
	convert $(ECO)/reports/13_final.png -resize 640x -colors 64 PNG8:runs/eco_1_1_layout.png

# ----------------------------------------------------------------------------
# Continuous integration of release 1.1
# ----------------------------------------------------------------------------

.PHONY: eco-bench eco-cones-check eco-cones-bad eco-ci

# Lock, design, bench, coverage and mutants on the patched copy
eco-bench: $(ECO_TREE_DONE)
	signoff run signoff/pimc_eco.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	    --out build/signoff/eco-bench

# The cones of the ECO from the two synthesized netlists, with release 1.0's
# synthesized netlist standing for its final one, within the 200-cell target
eco-cones-check: $(ECO)/1_synth.v
	mkdir -p $(ECO)/ci
	$(PYTHON) eco/cones.py --released $(FLOW)/1_synth.v --patched $(ECO)/1_synth.v --final $(FLOW)/1_synth.v \
	    $(ECO_CONES) --max-cells 200 --out $(ECO)/ci/cones_list.tcl

# A register that the patched netlist lacks must stop the copy
eco-cones-bad: $(ECO)/1_synth.v
	mkdir -p $(ECO)/ci
	! $(PYTHON) eco/cones.py --released $(FLOW)/1_synth.v --patched $(ECO)/1_synth.v --final $(FLOW)/1_synth.v \
	    --register 'u_loop.u_residual.clipped[*' --out $(ECO)/ci/cones_bad.tcl > $(ECO)/ci/cones_bad.log 2>&1
	grep -q 'no register of the patched netlist matches' $(ECO)/ci/cones_bad.log
	@echo "eco-cones-bad: the cone copy stopped on a register that the netlist lacks, as it must"

# The patched synthesis and bench, run beside release 1.0's part of make ci
eco-ci: eco-bench eco-synth

# Slack of the FIR scaling, residual and alarm paths in both releases
.PHONY: eco-paths
eco-paths: $(ECO)/13_final.odb
	DB=$(FLOW)/11_final.odb SPEF=$(FLOW)/11_final.spef REPORT=$(ECO)/reports/paths_1_0.rpt \
	    $(STAGE) eco/paths.tcl > $(ECO)/logs/paths_1_0.log 2>&1
	DB=$(ECO)/13_final.odb SPEF=$(ECO)/13_final.spef REPORT=$(ECO)/reports/paths_1_1.rpt \
	    $(STAGE) eco/paths.tcl > $(ECO)/logs/paths_1_1.log 2>&1
	paste -d '\n' $(ECO)/reports/paths_1_0.rpt $(ECO)/reports/paths_1_1.rpt

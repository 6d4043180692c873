CHECK_OUT := build/dbb/checks
CHECK_CASES := tests/cases/own
RCX_RULES ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
ROUTED_ODB ?= build/dbb/6_final.odb

.PHONY: doc-tables checks test-checks check-scan-flush check-reset-known check-targets check-rc check-stage-margins rc-fit \
	test-scan-flush test-reset-known test-targets test-targets-annotation test-rc test-stage-margins check-tech-setup \
	test-tech-setup check-gating test-check-gating

checks: check-tech-setup check-scan-flush check-reset-known check-targets check-rc check-stage-margins check-gating

test-checks: test-tech-setup test-scan-flush test-reset-known test-targets test-targets-annotation test-rc test-power-split \
	test-stage-margins test-check-gating

# technology set-up only tightens or removes what the kit gives
check-tech-setup: $(KIT)
	python3 checks/tech_setup_check.py --setup build/kit

test-tech-setup:
	python3 checks/tech_setup_check.py --test $(CHECK_CASES)/tech_setup

# scan chains
check-scan-flush:
	@mkdir -p $(CHECK_OUT)
	python3 checks/scan_flush.py --chains build/dbb/reports/scan_chains.txt --work $(CHECK_OUT)/scan_flush

test-scan-flush:
	@mkdir -p $(CHECK_OUT)
	python3 checks/scan_flush.py --top scan_small --netlist $(CHECK_CASES)/scan_small.v \
		--chains $(CHECK_CASES)/scan_small_chains.txt --work $(CHECK_OUT)/test_scan_good
	@if python3 checks/scan_flush.py --top scan_small --netlist $(CHECK_CASES)/scan_small.v \
		--chains $(CHECK_CASES)/scan_small_wrong_length.txt --work $(CHECK_OUT)/test_scan_length \
		> $(CHECK_OUT)/test_scan_length.log 2>&1; then \
		echo "scan_flush passed a chain report with a wrong length"; exit 1; fi
	@grep -q "chain 0: .* bits differ after 3 shifts" $(CHECK_OUT)/test_scan_length.log
	@if python3 checks/scan_flush.py --top scan_small --netlist $(CHECK_CASES)/scan_small_swapped.v \
		--chains $(CHECK_CASES)/scan_small_chains.txt --work $(CHECK_OUT)/test_scan_swapped \
		> $(CHECK_OUT)/test_scan_swapped.log 2>&1; then \
		echo "scan_flush passed a netlist with two links swapped"; exit 1; fi
	@grep -q "chain 0 position 1: report" $(CHECK_OUT)/test_scan_swapped.log
	python3 checks/scan_flush.py --top scan_gated --netlist $(CHECK_CASES)/scan_gated.v \
		--chains $(CHECK_CASES)/scan_gated_chains.txt --work $(CHECK_OUT)/test_scan_gated
	@if python3 checks/scan_flush.py --top scan_gated --netlist $(CHECK_CASES)/scan_gated_wrong_clock.v \
		--chains $(CHECK_CASES)/scan_gated_chains.txt --work $(CHECK_OUT)/test_scan_wrong_clock \
		> $(CHECK_OUT)/test_scan_wrong_clock.log 2>&1; then \
		echo "scan_flush passed a ring_clk chain whose gate is clocked from clk"; exit 1; fi
	@grep -q "chain 1: report says ring_clk, flops are clocked by \['clk', 'ring_clk'\]" $(CHECK_OUT)/test_scan_wrong_clock.log
	@echo "scan_flush rejected the wrong length, the swapped links and the gate on the wrong clock as expected"

# outputs known after reset
check-reset-known:
	@mkdir -p $(CHECK_OUT)
	python3 checks/reset_known.py --work $(CHECK_OUT)/reset_known

test-reset-known:
	@mkdir -p $(CHECK_OUT)
	sed -f $(CHECK_CASES)/reset_removed.sed build/dbb/1_synth.v > $(CHECK_OUT)/reset_removed.v
	@if cmp -s build/dbb/1_synth.v $(CHECK_OUT)/reset_removed.v; then \
		echo "$(CHECK_CASES)/reset_removed.sed found no byte_valid flop to change"; exit 1; fi
	@if python3 checks/reset_known.py --netlist $(CHECK_OUT)/reset_removed.v --work $(CHECK_OUT)/test_reset_removed \
		> $(CHECK_OUT)/test_reset_removed.log 2>&1; then \
		echo "reset_known passed a byte_valid flop without reset"; exit 1; fi
	@grep -q "byte_valid x" $(CHECK_OUT)/test_reset_removed.log
	@echo "reset_known rejected the byte_valid flop without reset as expected"

# floorplan, clock tree and layer targets
check-targets:
	@mkdir -p $(CHECK_OUT)
	python3 checks/targets.py --work $(CHECK_OUT)/targets

test-targets:
	@mkdir -p $(CHECK_OUT)
	@if python3 checks/targets.py --figures $(CHECK_CASES)/targets_sram_late.txt --work $(CHECK_OUT)/test_targets \
		> $(CHECK_OUT)/test_targets.log 2>&1; then \
		echo "targets passed an SRAM clock 0.3 ns early"; exit 1; fi
	@grep -q "surv0.u_macro clock at slow .* MISSED" $(CHECK_OUT)/test_targets.log
	@echo "targets rejected $(CHECK_CASES)/targets_sram_late.txt as expected"

# extraction guard, on a small routed case built at test time
# The case misses the block's other targets, so only its extraction lines are judged.
ROUTED_CASE := $(CHECK_OUT)/targets_routed

test-targets-annotation: $(KIT)
	@rm -rf $(ROUTED_CASE)
	@mkdir -p $(ROUTED_CASE)
	OUT=$(ROUTED_CASE) openroad -no_init -no_splash -exit $(CHECK_CASES)/targets_routed/make_case.tcl \
		> $(ROUTED_CASE)/make_case.log 2>&1 || { tail -20 $(ROUTED_CASE)/make_case.log; exit 1; }
	@python3 checks/targets.py --floorplan $(ROUTED_CASE)/dbb_small.odb --clock-odb $(ROUTED_CASE)/dbb_small.odb \
		--work $(ROUTED_CASE)/good > $(ROUTED_CASE)/good.log 2>&1 || true
	@grep -q "^targets: slow: parasitics extracted" $(ROUTED_CASE)/good.log && \
		grep -q "^targets: typ: parasitics extracted" $(ROUTED_CASE)/good.log || \
		{ echo "targets did not take the extraction of the routed case"; tail -20 $(ROUTED_CASE)/good.log; exit 1; }
	@if python3 checks/targets.py --floorplan $(ROUTED_CASE)/dbb_small_wire_removed.odb \
		--clock-odb $(ROUTED_CASE)/dbb_small_wire_removed.odb --work $(ROUTED_CASE)/wire_removed \
		> $(ROUTED_CASE)/wire_removed.log 2>&1; then \
		echo "targets passed a routed database with the wire of ring_next removed"; exit 1; fi
	@grep -q "FLW-0061\] .*clock_slow.spef: 1 loaded drivers unannotated and 0 partially annotated: ring_gate/X" \
		$(ROUTED_CASE)/wire_removed/clock_slow.log || \
		{ echo "targets missed the unannotated driver of ring_next"; tail -5 $(ROUTED_CASE)/wire_removed.log; exit 1; }
	@echo "targets rejected the routed case with the wire of ring_next removed as expected"

# layer RC correlation
$(CHECK_OUT)/rc_layers.tsv: $(ROUTED_ODB) checks/rc_layers.tcl
	@mkdir -p $(CHECK_OUT)
	ODB=$(ROUTED_ODB) RCX_RULES=$(RCX_RULES) OUT=$@ openroad -no_init -no_splash -exit checks/rc_layers.tcl \
		> $(CHECK_OUT)/rc_layers.log 2>&1 || { tail -20 $(CHECK_OUT)/rc_layers.log; exit 1; }

check-rc: $(CHECK_OUT)/rc_layers.tsv
	python3 checks/rc_fit.py --layers $< --rc flow/rc_table.tcl --min-length 100

# The corner factors are those of flow/parasitics.tcl. The clock wire RC was
# fitted on run 04 so that the placement estimate gives the registers' mean
# clock arrival at slow of the extraction (2.342 against 2.349 ns).
RC_CORNERS := --corner-scale slow=1.12 --corner-scale typ=1 --corner-scale fast=0.88
CLOCK_WIRE_RC := 2.5178E-03,9.1160E-05

rc-fit: $(CHECK_OUT)/rc_layers.tsv
	python3 checks/rc_fit.py --layers $< --rc flow/rc_table.tcl --min-length 100 --write flow/rc_table.tcl --source $(ROUTED_ODB) \
		$(RC_CORNERS) --clock-wire $(CLOCK_WIRE_RC)

test-rc:
	@mkdir -p $(CHECK_OUT)
	python3 checks/rc_fit.py --layers $(CHECK_CASES)/rc_layers_small.tsv --rc $(CHECK_CASES)/rc_table_good.tcl
	@if python3 checks/rc_fit.py --layers $(CHECK_CASES)/rc_layers_small.tsv --rc $(CHECK_CASES)/rc_table_metal3_low.tcl \
		> $(CHECK_OUT)/test_rc.log 2>&1; then \
		echo "rc_fit passed a Metal3 capacitance 23% low"; exit 1; fi
	@grep -q "Metal3: estimate" $(CHECK_OUT)/test_rc.log
	@echo "rc_fit rejected $(CHECK_CASES)/rc_table_metal3_low.tcl as expected"

# margin and RC tables of the hand-off documents, from the run in the build folder
# (make doc-tables RUN="run NN (commit ...)")
doc-tables: $(CHECK_OUT)/rc_layers.tsv
	@test -n "$(RUN)" || { echo "doc-tables needs RUN, the run and commit that the figures come from"; exit 1; }
	python3 checks/rc_fit.py --layers $< --rc flow/rc_table.tcl --min-length 100 --rst doc/generated/rc_correlation.rst --run "$(RUN)"
	python3 checks/stage_margins.py --reports build/dbb/reports --signoff build/signoff/dbb/report.json \
		--rst doc/generated/margins.rst --run "$(RUN)"

# stage margins against the extracted slack
check-stage-margins:
	python3 checks/stage_margins.py --reports build/dbb/reports --signoff build/signoff/dbb/report.json

test-stage-margins:
	@mkdir -p $(CHECK_OUT)
	@if python3 checks/stage_margins.py --reports $(CHECK_CASES)/margins --signoff $(CHECK_CASES)/margins/report.json \
		--stages 4_place 5_2_cts > $(CHECK_OUT)/test_margins.log 2>&1; then \
		echo "stage_margins passed a stage that read optimistic beyond its margin"; exit 1; fi
	@grep -q "5_2_cts .* MISSED .*(optimistic)" $(CHECK_OUT)/test_margins.log
	@grep -q "4_place .* held" $(CHECK_OUT)/test_margins.log
	@if python3 checks/stage_margins.py --reports $(CHECK_CASES)/margins_pessimistic \
		--signoff $(CHECK_CASES)/margins_pessimistic/report.json --stages 6_1_grt \
		> $(CHECK_OUT)/test_margins_pessimistic.log 2>&1; then \
		echo "stage_margins passed a stage that read pessimistic beyond its margin"; exit 1; fi
	@grep -q "6_1_grt .* MISSED .*(pessimistic)" $(CHECK_OUT)/test_margins_pessimistic.log
	@echo "stage_margins rejected an optimistic 5_2_cts and a pessimistic 6_1_grt as expected"

# gated register groups against the RTL before gating, in lock-step
GATING_OUT := $(CHECK_OUT)/gating
GATING_PLANTED := $(CHECK_OUT)/gating_planted

check-gating:
	@mkdir -p $(GATING_OUT)
	python3 tests/gating/compare.py --work $(GATING_OUT)

test-check-gating:
	@rm -rf $(GATING_PLANTED)
	@mkdir -p $(GATING_PLANTED)/rtl
	cp rtl/*.sv $(GATING_PLANTED)/rtl/
	sed -f tests/gating/planted_frame_sync.sed rtl/frame_sync.sv > $(GATING_PLANTED)/rtl/frame_sync.sv
	@if cmp -s rtl/frame_sync.sv $(GATING_PLANTED)/rtl/frame_sync.sv; then \
		echo "tests/gating/planted_frame_sync.sed found no ring gate enable to narrow"; exit 1; fi
	@if python3 tests/gating/compare.py --rtl $(GATING_PLANTED)/rtl --work $(GATING_PLANTED) --tops frame_sync \
		--seeds 1 > $(GATING_PLANTED)/compare.log 2>&1; then \
		echo "the comparison passed a frame_sync whose rings turn for locked units only"; exit 1; fi
	@grep -q "^frame_sync seed 1: mismatch at .* frozen .* current " $(GATING_PLANTED)/compare.log || \
		{ echo "the comparison failed without a mismatch line"; tail -5 $(GATING_PLANTED)/compare.log; exit 1; }
	@echo "the comparison rejected the rings turning for locked units only as expected"

# power by kind, clock branch and register unit, from the sign-off's per-instance
# power table and the final netlist (make power-split POWER_TABLE=... POWER_NETLIST=...)
POWER_TABLE ?= build/signoff/dbb/power/instances.tsv
POWER_NETLIST ?= build/dbb/6_final.v
POWER_ACTIVITY ?= build/signoff/dbb/activity/activity.tcl
POWER_CASE := $(CHECK_CASES)/power_split
POWER_TEST := $(CHECK_OUT)/test_power_split

.PHONY: power-split test-power-split workload-states test-workload-states

power-split:
	@mkdir -p $(CHECK_OUT)
	python3 checks/power_split.py --power $(POWER_TABLE) --netlist $(POWER_NETLIST) --activity $(POWER_ACTIVITY) \
		--rst $(CHECK_OUT)/power_split.rst

test-power-split:
	@mkdir -p $(POWER_TEST)
	python3 checks/power_split.py --power $(POWER_CASE)/instances.tsv --netlist $(POWER_CASE)/dbb_small.v \
		> $(POWER_TEST)/good.log 2>&1 || { cat $(POWER_TEST)/good.log; exit 1; }
	@grep -q "^frame_sync  *clk  *1  *0.010  *10.00 " $(POWER_TEST)/good.log
	@grep -q "^clk behind u_search.u_bank_gate.u_cell  *2  *1 " $(POWER_TEST)/good.log
	awk 'BEGIN {FS = OFS = "\t"} NR == 3 {NF = 5} {print}' $(POWER_CASE)/instances.tsv > $(POWER_TEST)/missing_column.tsv
	@if python3 checks/power_split.py --power $(POWER_TEST)/missing_column.tsv --netlist $(POWER_CASE)/dbb_small.v \
		> $(POWER_TEST)/missing_column.log 2>&1; then \
		echo "power_split passed a row with a missing column"; exit 1; fi
	@grep -q "missing_column.tsv:3: 5 fields, expected 6" $(POWER_TEST)/missing_column.log
	sed 's/u_frame_sync\.history/u_mystery.history/' $(POWER_CASE)/instances.tsv > $(POWER_TEST)/no_unit.tsv
	sed 's/u_frame_sync\.history/u_mystery.history/' $(POWER_CASE)/dbb_small.v > $(POWER_TEST)/no_unit.v
	@if python3 checks/power_split.py --power $(POWER_TEST)/no_unit.tsv --netlist $(POWER_TEST)/no_unit.v \
		> $(POWER_TEST)/no_unit.log 2>&1; then \
		echo "power_split passed a register of no unit"; exit 1; fi
	@grep -q "cannot place register u_mystery.history\[0\]" $(POWER_TEST)/no_unit.log
	printf 'set "::so::activity(clk)" {1e8 0.5}\n' > $(POWER_TEST)/no_gate.tcl
	@if python3 checks/power_split.py --power $(POWER_CASE)/instances.tsv --netlist $(POWER_CASE)/dbb_small.v \
		--activity $(POWER_TEST)/no_gate.tcl > $(POWER_TEST)/no_gate.log 2>&1; then \
		echo "power_split passed an activity file without the gate's output"; exit 1; fi
	@grep -q "gives no toggle rate for u_search.u_bank_gate.u_cell.GCLK" $(POWER_TEST)/no_gate.log
	@echo "power_split rejected the missing column, the register of no unit and the gate without activity as expected"

# the share of cycles of the bench's workload run in each state and with each
# enable high, on the RTL with checks/workload_states.sv bound to dbb
WORKLOAD_OUT := $(CHECK_OUT)/workload_states

workload-states:
	@mkdir -p $(CHECK_OUT)
	python3 checks/workload_states.py --work $(WORKLOAD_OUT) --rst $(CHECK_OUT)/workload_states.rst

# the counts of a real run with one count removed, and with the bench's verdict changed
test-workload-states: workload-states
	grep -v "^WORKLOAD clk bank_enable " $(WORKLOAD_OUT)/run_workload.log > $(WORKLOAD_OUT)/count_removed.log
	@if python3 checks/workload_states.py --log $(WORKLOAD_OUT)/count_removed.log > $(WORKLOAD_OUT)/count_removed.out 2>&1; then \
		echo "workload_states passed a run without the bank_enable count"; exit 1; fi
	@grep -q "no count for clk bank_enable" $(WORKLOAD_OUT)/count_removed.out
	sed 's/^BENCH PASS$$/BENCH FAIL workload: 1 errors/' $(WORKLOAD_OUT)/run_workload.log > $(WORKLOAD_OUT)/bench_failed.log
	@if python3 checks/workload_states.py --log $(WORKLOAD_OUT)/bench_failed.log > $(WORKLOAD_OUT)/bench_failed.out 2>&1; then \
		echo "workload_states passed a run that did not end in BENCH PASS"; exit 1; fi
	@grep -q "did not end in BENCH PASS" $(WORKLOAD_OUT)/bench_failed.out
	@echo "workload_states rejected the missing count and the failed bench as expected"

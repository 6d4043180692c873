SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

export TMPDIR ?= /tmp

B := build/dbb
KIT := build/kit/kit.tcl
OPENROAD := openroad -no_init -no_splash -exit
SDC := constraints/func.sdc constraints/shift.sdc
RTL := $(wildcard rtl/*.sv) $(wildcard design.json)
LANES ?=
export LANES

# runs a tool with its log in build/dbb/logs, and records the elapsed time
define run
	@mkdir -p $(B)/logs $(B)/reports
	@echo "== $(1)"
	@start=$$(date +%s); \
	if ! $(2) > $(B)/logs/$(1).log 2>&1; then tail -30 $(B)/logs/$(1).log; echo "$(1) failed, log in $(B)/logs/$(1).log"; exit 1; fi; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(B)/logs/$(1).time
endef

.PHONY: all kit synth floorplan pdn global_place place ci ci-place ci-flow check-floorplan test-check-floorplan times clean

all: place

ci:
	bash tests/ci.sh

ci-place: ci-flow test-check-floorplan

ci-flow: $(B)/reports/1_synth.txt $(B)/reports/2_floorplan.txt $(B)/reports/3_pdn.txt \
	$(B)/reports/4_1_place_gp.txt check-floorplan
	@cat $(B)/logs/*.time

kit: $(KIT)
synth: $(B)/reports/1_synth.txt
floorplan: $(B)/reports/2_floorplan.txt
pdn: $(B)/reports/3_pdn.txt
global_place: $(B)/reports/4_1_place_gp.txt
place: $(B)/reports/4_place.txt

$(KIT): flow/tech_setup.py $(wildcard rtl/sram_*.sv)
	$(call run,0_kit,python3 flow/tech_setup.py --out build/kit)

$(B)/1_synth.v: flow/synth.tcl flow/abc.script flow/rtl_files.py $(KIT) $(RTL)
	@mkdir -p $(B)
	$(call run,1_synth,RTL_FILES="$$(python3 flow/rtl_files.py)" yosys -c flow/synth.tcl)

$(B)/1_synth.odb: $(B)/1_synth.v flow/synth_odb.tcl flow/load.tcl
	$(call run,1_synth_odb,$(OPENROAD) flow/synth_odb.tcl)

$(B)/2_floorplan.odb: $(B)/1_synth.odb flow/floorplan.tcl $(SDC)
	$(call run,2_floorplan,$(OPENROAD) flow/floorplan.tcl)

$(B)/3_pdn.odb: $(B)/2_floorplan.odb flow/pdn.tcl
	$(call run,3_pdn,$(OPENROAD) flow/pdn.tcl)

$(B)/4_1_place_gp.odb: $(B)/3_pdn.odb flow/global_place.tcl $(SDC)
	$(call run,4_1_place_gp,$(OPENROAD) flow/global_place.tcl)

$(B)/4_place.odb: $(B)/4_1_place_gp.odb flow/place.tcl $(SDC)
	$(call run,4_place,$(OPENROAD) flow/place.tcl)

# stage reports, one session for each mode
$(B)/reports/%.func.txt: $(B)/%.odb flow/report.tcl $(SDC)
	$(call run,$*_report_func,STAGE=$* MODE=func $(OPENROAD) flow/report.tcl)

$(B)/reports/%.shift.txt: $(B)/%.odb flow/report.tcl $(SDC)
	$(call run,$*_report_shift,STAGE=$* MODE=shift $(OPENROAD) flow/report.tcl)

$(B)/reports/%.txt: $(B)/reports/%.func.txt $(B)/reports/%.shift.txt
	cat $(B)/reports/$*.notes.txt $^ > $@
	@cat $@

check-floorplan: $(B)/4_1_place_gp.odb $(B)/reports/2_floorplan.txt
	python3 flow/check_floorplan.py --def $(B)/4_1_place_gp.def --report $(B)/reports/2_floorplan.txt --kit $(KIT)

# the check must reject a design whose pins sit on the wrong edge
test-check-floorplan: $(KIT)
	@mkdir -p $(B)/logs
	python3 flow/check_floorplan.py --def tests/cases/floorplan_good.def --report tests/cases/floorplan_good.txt --kit $(KIT)
	@if python3 flow/check_floorplan.py --def tests/cases/floorplan_wrong_pin_side.def --report tests/cases/floorplan_good.txt \
		--kit $(KIT) > $(B)/logs/wrong_pin_side.log 2>&1; then \
		echo "check_floorplan passed a pin on the wrong edge"; exit 1; fi
	@grep -q "rx_valid" $(B)/logs/wrong_pin_side.log
	@echo "check_floorplan rejected tests/cases/floorplan_wrong_pin_side.def as expected"

times:
	@cat $(B)/logs/*.time

clean:
	rm -rf build/dbb build/kit

# ==============================================================================
# Makefile    Brayer-ILP build, flow and check targets
# ==============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

.DEFAULT_GOAL := all

ROOT      := $(abspath .)
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

LANES     ?= 4
RTL_FILES ?= rtl/brayer_pkg.sv $(filter-out rtl/brayer_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL_PATHS  = $(abspath $(RTL_FILES))

# ==============================================================================
# Model and testbench
# ==============================================================================

SIGNOFF_CONFIG = signoff/brayer_ilp.toml
SDC_FILES      = $(wildcard constraints/*.sdc)
SIGNOFF_JOBS  ?= 8

.PHONY: model vectors bench early ci

# Self-checks of the reference model, then the vectors written again from it;
# the committed vectors must come out unchanged.
model:
	python3 model/check_model.py
	python3 model/gen_vectors.py
	git diff --exit-code --stat -- tests/cases

vectors:
	python3 model/gen_vectors.py

bench: macro-views
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/bench

.PHONY: minrate2-picture minrate2-picture-fails wide15-picture wide15-picture-fails

# Full-size pictures, outside CI. Their vectors are too large for tests/cases,
# so the model writes them into the build folder.
PICTURE_RUN   = build/pictures
PICTURE_FILES = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
PICTURE_SIZES = -GBASE_MAX=786432 -GINFO_MAX=8192 -GPRED_MAX=786432 -GREQUEST_MAX=32768 -GSTREAM_MAX=36864
picture_bench = $(PICTURE_RUN)/obj/bench +test=$(1) +cases=$(PICTURE_RUN)/cases +period_ns=1

$(PICTURE_RUN)/cases/%/pred.hex: model/gen_vectors.py model/brayer_model.py
	python3 model/gen_vectors.py --out $(PICTURE_RUN)/cases $*

$(PICTURE_RUN)/obj/bench: design.json $(PICTURE_FILES) $(wildcard tb/models/*.sv)
	@mkdir -p $(PICTURE_RUN)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  --top-module brayer_ilp_tb $(PICTURE_SIZES) --Mdir $(PICTURE_RUN)/obj -o bench \
	  $(PICTURE_FILES) tb/models/*.sv -v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  > $(PICTURE_RUN)/compile.log 2>&1 || { tail -n 30 $(PICTURE_RUN)/compile.log; exit 1; }

# The verdict is the bench's last line ahead of Verilator's own report
bench_passed   = ! grep -q 'BENCH FAIL' $(1) && [[ $$(grep -v '^- ' $(1) | tail -n 1) == "BENCH PASS" ]]
picture_passed = grep -q '^FIGURE $(2) ' $(1) && $(call bench_passed,$(1))

# Test $(1), passed on its figure $(2)
define picture_run
	@start=$$(date +%s); \
	$(call picture_bench,$(1)) > $(PICTURE_RUN)/$(1).log 2>&1 || true; \
	echo "$(1)-picture: $$(( $$(date +%s) - start )) s"
	@grep -E '^(error|mismatch|longest|summary|FIGURE)' $(PICTURE_RUN)/$(1).log || true
	@if $(call picture_passed,$(PICTURE_RUN)/$(1).log,$(2)); then echo "PASS"; else echo "FAIL"; exit 1; fi
endef

# Test $(1) with the plusargs of tests/cases/$(1)_slow.plusargs must fail
# with the error $(3) and no other
define picture_fails
	@$(call picture_bench,$(1)) $$(cat tests/cases/$(1)_slow.plusargs) > $(PICTURE_RUN)/$(1)_slow.log 2>&1 || true
	@grep -E '^(error|FIGURE)' $(PICTURE_RUN)/$(1)_slow.log || true
	@if $(call picture_passed,$(PICTURE_RUN)/$(1)_slow.log,$(2)); then \
	  echo "$(1)-picture passed its slow run"; exit 1; fi
	@grep -q '^error: .* $(3)' $(PICTURE_RUN)/$(1)_slow.log \
	  || { echo "$(1)-picture failed its slow run for another reason"; exit 1; }
	@echo "$(1)-picture rejects its slow run"
endef

# Full ratio-2 picture and the next one's first rows at 253 cycles a base MB.
# A source slower than the minimum must fail on the row figure.
MINRATE2_SLOW = cycles an MB over the worst row at a source of

minrate2-picture: $(PICTURE_RUN)/obj/bench $(PICTURE_RUN)/cases/minrate2/pred.hex
	$(call picture_run,minrate2,row_mb_cycles)

minrate2-picture-fails: $(PICTURE_RUN)/obj/bench $(PICTURE_RUN)/cases/minrate2/pred.hex
	$(call picture_fails,minrate2,row_mb_cycles,$(MINRATE2_SLOW))

# Full-width ratio-1.5 picture at one base beat a cycle. Requests slower than
# 384 / LANES cycles must fail on the MB figure.
WIDE15_SLOW = cycles an MB over the worst row, expected at most

wide15-picture: $(PICTURE_RUN)/obj/bench $(PICTURE_RUN)/cases/wide15/pred.hex
	$(call picture_run,wide15,mb_cycles)

wide15-picture-fails: $(PICTURE_RUN)/obj/bench $(PICTURE_RUN)/cases/wide15/pred.hex
	$(call picture_fails,wide15,mb_cycles,$(WIDE15_SLOW))

# ==============================================================================
# Physical flow
# ==============================================================================

FLOW      = build/flow
ORFS_WORK = $(ROOT)/$(FLOW)/orfs
THREADS  ?= 8
OPENROAD  = openroad -threads $(THREADS) -no_init -no_splash -exit

# The platform sets DONT_USE_CELLS itself, so the full list goes on make's command line.
# DFFHQx4 has no scan twin, and without it flops map to DFFHQN.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS_ARGS = -C $(FLOW_HOME) \
            DESIGN_CONFIG=$(ROOT)/flow/config.mk \
            WORK_HOME=$(ORFS_WORK) \
            BRAYER_ROOT=$(ROOT) \
            BRAYER_RTL_FILES="$(RTL_PATHS)" \
            BRAYER_LANES=$(LANES) \
            DONT_USE_CELLS="$(DONT_USE)" \
            NUM_CORES=$(THREADS)

# A stage is redone when the content of its inputs changes, not their dates:
# each stage depends on a stamp holding the checksums of its inputs, and the
# stamp is rewritten only when a checksum differs. A stamp waits for the
# databases that it sums, so that a parallel make sums them once built.
STAMPS = $(FLOW)/stamps

define content_stamp
$(STAMPS)/$(1).sha: FORCE | $(filter $(FLOW)/%,$(2))
	@mkdir -p $(STAMPS)
	@tmp=$$$$(mktemp $$@.XXXXXX); sha256sum $(2) > $$$$tmp; \
	if cmp -s $$$$tmp $$@; then rm $$$$tmp; else mv $$$$tmp $$@; fi
endef

.PHONY: FORCE
FORCE:

# Each stage reads the previous database and writes its own.
STAGE_ENV = BRAYER_ROOT=$(ROOT) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(ROOT)/$(FLOW) THREADS=$(THREADS)

define run_stage
	@mkdir -p $(FLOW)/logs
	@start=$$(date +%s); \
	$(STAGE_ENV) $(OPENROAD) flow/$(1).tcl > $(FLOW)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(FLOW)/logs/$(1).log; exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(FLOW)/logs/times.txt
endef

.PHONY: synth floorplan pdn scan global-place scan-stitch detail-place cts hold hold-shift global-route detail-route eco eco-electrical eco-hold eco-shift eco-slew eco-final-hold finish gds check-floorplan check-floorplan-fails check-placed check-placed-fails layout-image ci-flow clean-flow

synth: $(FLOW)/1_synth.v
floorplan: $(FLOW)/2_floorplan.odb
pdn: $(FLOW)/3_pdn.odb
scan: $(FLOW)/4_scan.odb
global-place: $(FLOW)/5_global_place.odb
scan-stitch: $(FLOW)/5_1_scan_stitch.odb
detail-place: $(FLOW)/6_detail_place.odb
cts: $(FLOW)/7_cts.odb
hold: $(FLOW)/7_1_hold.odb
hold-shift: $(FLOW)/7_2_hold_shift.odb
global-route: $(FLOW)/8_global_route.odb
detail-route: $(FLOW)/9_detail_route.odb
eco: $(FLOW)/9_1_eco.odb
eco-electrical: $(FLOW)/9_2_eco_electrical.odb
eco-hold: $(FLOW)/9_3_eco_hold.odb
eco-shift: $(FLOW)/9_4_eco_shift.odb
eco-slew: $(FLOW)/9_5_eco_slew.odb
eco-final-hold: $(FLOW)/9_7_eco_final_hold_2.odb
finish: $(FLOW)/final.odb
gds: $(FLOW)/final.gds

# ------------------------------------------------------------------------------
# Synthesis (ORFS)
# ------------------------------------------------------------------------------

$(eval $(call content_stamp,synth,$(RTL_FILES) flow/config.mk constraints/brayer_ilp_mbist.sdc constraints/brayer_ilp_common.sdc))
$(FLOW)/1_synth.v: $(STAMPS)/synth.sha
	@mkdir -p $(FLOW)/logs
	@start=$$(date +%s); \
	$(MAKE) $(ORFS_ARGS) $(ORFS_WORK)/results/asap7/brayer_ilp/base/1_2_yosys.v > $(FLOW)/logs/synth.log 2>&1 \
	  || { tail -n 30 $(FLOW)/logs/synth.log; exit 1; }; \
	echo "synth: $$(( $$(date +%s) - start )) s" | tee -a $(FLOW)/logs/times.txt
	cp $(ORFS_WORK)/results/asap7/brayer_ilp/base/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/asap7/brayer_ilp/base/synth_stat.txt $(FLOW)/1_synth_stat.txt

# ------------------------------------------------------------------------------
# Project stages (OpenROAD)
# ------------------------------------------------------------------------------

$(eval $(call content_stamp,floorplan,$(FLOW)/1_synth.v flow/floorplan.tcl flow/common.tcl))
$(FLOW)/2_floorplan.odb: $(FLOW)/1_synth.v $(STAMPS)/floorplan.sha
	$(call run_stage,floorplan)

$(eval $(call content_stamp,pdn,$(FLOW)/2_floorplan.odb flow/pdn.tcl flow/common.tcl))
$(FLOW)/3_pdn.odb: $(FLOW)/2_floorplan.odb $(STAMPS)/pdn.sha
	$(call run_stage,pdn)

$(eval $(call content_stamp,scan_swap,$(FLOW)/3_pdn.odb flow/scan_swap.tcl flow/common.tcl))
$(FLOW)/4_scan.odb: $(FLOW)/3_pdn.odb $(STAMPS)/scan_swap.sha
	$(call run_stage,scan_swap)

$(eval $(call content_stamp,global_place,$(FLOW)/4_scan.odb flow/global_place.tcl flow/common.tcl))
$(FLOW)/5_global_place.odb: $(FLOW)/4_scan.odb $(STAMPS)/global_place.sha
	$(call run_stage,global_place)

$(eval $(call content_stamp,scan_stitch,$(FLOW)/5_global_place.odb flow/scan_stitch.tcl flow/common.tcl))
$(FLOW)/5_1_scan_stitch.odb: $(FLOW)/5_global_place.odb $(STAMPS)/scan_stitch.sha
	$(call run_stage,scan_stitch)

$(eval $(call content_stamp,detail_place,$(FLOW)/5_1_scan_stitch.odb flow/detail_place.tcl flow/common.tcl))
$(FLOW)/6_detail_place.odb: $(FLOW)/5_1_scan_stitch.odb $(STAMPS)/detail_place.sha
	$(call run_stage,detail_place)

$(eval $(call content_stamp,cts,$(FLOW)/6_detail_place.odb flow/cts.tcl flow/common.tcl $(SDC_FILES)))
$(FLOW)/7_cts.odb: $(FLOW)/6_detail_place.odb $(STAMPS)/cts.sha
	$(call run_stage,cts)

$(eval $(call content_stamp,hold,$(FLOW)/7_cts.odb flow/hold.tcl flow/common.tcl $(SDC_FILES)))
$(FLOW)/7_1_hold.odb: $(FLOW)/7_cts.odb $(STAMPS)/hold.sha
	$(call run_stage,hold)

$(eval $(call content_stamp,hold_shift,$(FLOW)/7_1_hold.odb flow/hold_shift.tcl flow/hold.tcl flow/common.tcl $(SDC_FILES)))
$(FLOW)/7_2_hold_shift.odb: $(FLOW)/7_1_hold.odb $(STAMPS)/hold_shift.sha
	$(call run_stage,hold_shift)

$(eval $(call content_stamp,global_route,$(FLOW)/7_2_hold_shift.odb flow/global_route.tcl flow/common.tcl $(SDC_FILES)))
$(FLOW)/8_global_route.odb: $(FLOW)/7_2_hold_shift.odb $(STAMPS)/global_route.sha
	@mkdir -p $(FLOW)/reports
	$(call run_stage,global_route)

$(eval $(call content_stamp,detail_route,$(FLOW)/8_global_route.odb flow/detail_route.tcl flow/common.tcl))
$(FLOW)/9_detail_route.odb: $(FLOW)/8_global_route.odb $(STAMPS)/detail_route.sha
	@mkdir -p $(FLOW)/reports
	$(call run_stage,detail_route)

# Extraction drops the router's patches, so it runs in a session of its own
# and each ECO pass reads the SPEF of its input database.
define run_extract
	@mkdir -p $(FLOW)/logs
	@start=$$(date +%s); \
	$(STAGE_ENV) EXTRACT_STAGE=$(1) $(OPENROAD) flow/eco_extract.tcl > $(FLOW)/logs/extract_$(1).log 2>&1 \
	  || { tail -n 30 $(FLOW)/logs/extract_$(1).log; exit 1; }; \
	echo "extract $(1): $$(( $$(date +%s) - start )) s" | tee -a $(FLOW)/logs/times.txt
endef

$(eval $(call content_stamp,eco,$(FLOW)/9_detail_route.odb flow/eco_extract.tcl flow/eco.tcl flow/eco_common.tcl flow/common.tcl $(SDC_FILES)))
$(FLOW)/9_1_eco.odb: $(FLOW)/9_detail_route.odb $(STAMPS)/eco.sha
	$(call run_extract,9_detail_route)
	$(call run_stage,eco)

# Electrical edits, routed and extracted, then hold at FF in mbist mode and in
# shift mode, both on the SPEF of the electrical pass and routed once at the
# end. The SEQ views of the passes have clock gate arcs without condition.
ICG_LIBS = $(foreach vt,LVT RVT SLVT,$(FLOW)/liberty/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib)
ECO_SCRIPTS = $(ICG_LIBS) flow/eco_extract.tcl flow/eco_hold.tcl flow/eco_common.tcl flow/common.tcl $(SDC_FILES)

$(FLOW)/liberty/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib scripts/icg_liberty.py
	@mkdir -p $(FLOW)/liberty
	python3 scripts/icg_liberty.py $< $@

# An ECO pass that routes runs again, up to four times in all, while each
# attempt lists one more pin that the router could not reach (DRT-1231). The
# list starts empty in every build.
define run_eco_stage
	@rm -f $(FLOW)/reports/$(2)_reroute_pins.txt
	@list=$(FLOW)/reports/$(2)_reroute_pins.txt; touch $$list; \
	for attempt in 1 2 3 4; do \
	  pins=$$(wc -l < $$list); \
	  $(MAKE) --no-print-directory run-stage-once STAGE=$(1) && exit 0; \
	  now=$$(wc -l < $$list); \
	  [ $$now -gt $$pins ] || exit 1; \
	  mv $(FLOW)/logs/$(1).log $(FLOW)/logs/$(1)_attempt$$attempt.log; \
	done; exit 1
endef

.PHONY: run-stage-once
run-stage-once:
	$(call run_stage,$(STAGE))

$(eval $(call content_stamp,eco_electrical,$(FLOW)/9_1_eco.odb flow/eco_electrical.tcl $(ECO_SCRIPTS)))
$(FLOW)/9_2_eco_electrical.odb: $(FLOW)/9_1_eco.odb $(ICG_LIBS) $(STAMPS)/eco_electrical.sha
	$(call run_extract,9_1_eco)
	$(call run_eco_stage,eco_electrical,electrical)

$(eval $(call content_stamp,eco_hold,$(FLOW)/9_2_eco_electrical.odb $(ECO_SCRIPTS)))
$(FLOW)/9_3_eco_hold.odb: $(FLOW)/9_2_eco_electrical.odb $(STAMPS)/eco_hold.sha
	$(call run_extract,9_2_eco_electrical)
	$(call run_stage,eco_hold)

$(eval $(call content_stamp,eco_shift,$(FLOW)/9_3_eco_hold.odb flow/eco_shift.tcl $(ECO_SCRIPTS)))
$(FLOW)/9_4_eco_shift.odb: $(FLOW)/9_3_eco_hold.odb $(STAMPS)/eco_shift.sha
	$(call run_eco_stage,eco_shift,shift)

# Slew at SS, by drivers of the same footprint, so without routing
$(eval $(call content_stamp,eco_slew,$(FLOW)/9_4_eco_shift.odb flow/eco_extract.tcl flow/eco_slew.tcl flow/eco_common.tcl flow/common.tcl $(SDC_FILES)))
$(FLOW)/9_5_eco_slew.odb: $(FLOW)/9_4_eco_shift.odb $(STAMPS)/eco_slew.sha
	$(call run_extract,9_4_eco_shift)
	$(call run_stage,eco_slew)

# Hold at FF in mbist mode on the routed block's own extraction, with more
# margin at the SRAM inputs, in two rounds: the second keeps the first's block
# when it meets hold at every endpoint (flow/eco_final_hold.tcl).
FINAL_HOLD_SCRIPTS = $(ICG_LIBS) flow/eco_extract.tcl flow/eco_final_hold.tcl flow/eco_common.tcl flow/common.tcl constraints/brayer_ilp_common.sdc $(SDC_FILES)

$(eval $(call content_stamp,eco_final_hold_1,$(FLOW)/9_5_eco_slew.odb flow/eco_final_hold_1.tcl $(FINAL_HOLD_SCRIPTS)))
$(FLOW)/9_6_eco_final_hold_1.odb: $(FLOW)/9_5_eco_slew.odb $(ICG_LIBS) $(STAMPS)/eco_final_hold_1.sha
	$(call run_extract,9_5_eco_slew)
	$(call run_eco_stage,eco_final_hold_1,final_hold_1)

$(eval $(call content_stamp,eco_final_hold_2,$(FLOW)/9_6_eco_final_hold_1.odb flow/eco_final_hold_2.tcl $(FINAL_HOLD_SCRIPTS)))
$(FLOW)/9_7_eco_final_hold_2.odb: $(FLOW)/9_6_eco_final_hold_1.odb $(ICG_LIBS) $(STAMPS)/eco_final_hold_2.sha
	$(call run_extract,9_6_eco_final_hold_1)
	$(call run_eco_stage,eco_final_hold_2,final_hold_2)

$(eval $(call content_stamp,finish,$(FLOW)/9_7_eco_final_hold_2.odb flow/finish.tcl flow/common.tcl))
$(FLOW)/final.odb: $(FLOW)/9_7_eco_final_hold_2.odb $(STAMPS)/finish.sha
	$(call run_stage,finish)

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

# The technology file's LEF paths count from the DEF's folder, so a copy with
# this build's paths is made beside the DEF. The fakeram views have no layout
# and stay empty cells.
CELL_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CELL_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS = $(foreach m,fakeram7_2048x39 fakeram7_256x32 fakeram7_64x256 fakeram_256x128,$(PLATFORM_DIR)/lef/$(m).lef)

$(FLOW)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $< --output $@ \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --reference-dir $(ROOT)/$(FLOW)

# The stream reads a copy of the DEF without the router's short zero-extension
# end points, which KLayout's reader would join into paths that lose metal
# (scripts/def_for_stream.py); a join that is still reported fails the stage.
$(FLOW)/final.gds: $(FLOW)/final.odb $(FLOW)/klayout.lyt scripts/def_for_stream.py
	@start=$$(date +%s); \
	python3 scripts/def_for_stream.py $(FLOW)/final.def $(FLOW)/final_stream.def > $(FLOW)/logs/gds.log 2>&1 \
	  || { tail -n 30 $(FLOW)/logs/gds.log; exit 1; }; \
	GDS_ALLOW_EMPTY="fakeram.*" klayout -zz -rd design_name=brayer_ilp \
	  -rd in_def=$(ROOT)/$(FLOW)/final_stream.def \
	  -rd in_files="$(CELL_GDS)" \
	  -rd seal_file="" \
	  -rd out_file=$(ROOT)/$@ \
	  -rd tech_file=$(ROOT)/$(FLOW)/klayout.lyt \
	  -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(FLOW)/logs/gds.log 2>&1 \
	  || { tail -n 30 $(FLOW)/logs/gds.log; exit 1; }; \
	if grep -q "Joining path" $(FLOW)/logs/gds.log; then \
	  grep "Joining path" $(FLOW)/logs/gds.log | head -n 5; rm -f $@; \
	  echo "gds: the DEF reader joined paths, so the GDS lacks metal of the database"; exit 1; fi; \
	echo "gds: $$(( $$(date +%s) - start )) s" | tee -a $(FLOW)/logs/times.txt

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

VIEWS = build/views
VIEW_ENV = $(STAGE_ENV) VIEW_DIR=$(ROOT)/$(VIEWS)
VIEW_LIBS = $(foreach corner,SS TT FF,$(VIEWS)/brayer_ilp_$(corner).lib)

.PHONY: views views-commit abstract-check abstract-check-fails

# One session writes the LEF, the netlist and the SPEF.
$(VIEWS)/brayer_ilp.spef: $(FLOW)/final.odb flow/views_abstract.tcl flow/common.tcl
	@mkdir -p $(VIEWS)
	$(VIEW_ENV) $(OPENROAD) flow/views_abstract.tcl > $(FLOW)/logs/views_abstract.log 2>&1 \
	  || { tail -n 30 $(FLOW)/logs/views_abstract.log; exit 1; }

$(VIEWS)/brayer_ilp.lef $(VIEWS)/brayer_ilp.v: $(VIEWS)/brayer_ilp.spef ;

$(VIEWS)/brayer_ilp_%.lib: $(VIEWS)/brayer_ilp.spef flow/views_timing.tcl
	$(VIEW_ENV) VIEW_CORNER=$* $(OPENROAD) flow/views_timing.tcl > $(FLOW)/logs/views_$*.log 2>&1 \
	  || { tail -n 30 $(FLOW)/logs/views_$*.log; exit 1; }

$(VIEWS)/brayer_ilp_%.sdc: $(VIEWS)/brayer_ilp.spef $(SDC_FILES)
	$(VIEW_ENV) VIEW_MODE=$* $(OPENROAD) flow/views_sdc.tcl > $(FLOW)/logs/views_sdc_$*.log 2>&1 \
	  || { tail -n 30 $(FLOW)/logs/views_sdc_$*.log; exit 1; }

$(VIEWS)/brayer_ilp.gds: $(FLOW)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

# Keep-out, pin edges and supply pins of the written abstract
abstract-check: $(VIEWS)/brayer_ilp.lef
	python3 scripts/check_abstract.py $< | tee $(VIEWS)/check_abstract.rpt

# A damaged excerpt of the abstract must fail the check.
abstract-check-fails:
	@mkdir -p build
	@if python3 scripts/check_abstract.py tests/cases/bad_abstract.lef > build/check_abstract_bad.rpt 2>&1; then \
	  echo "check_abstract passed a damaged abstract"; exit 1; fi
	@for check in keepout pin_sides; do \
	  grep "^FAIL $$check:" build/check_abstract_bad.rpt || { echo "check_abstract missed $$check"; exit 1; }; done
	@echo "check_abstract rejects the damaged abstract"

views: abstract-check $(VIEWS)/brayer_ilp.gds $(VIEW_LIBS) \
       $(foreach mode,func mbist shift capture,$(VIEWS)/brayer_ilp_$(mode).sdc)

# The LEF and the Liberty views are committed, and sign-off compares them with
# the ones just built ([[rebuilt]] in the sign-off configuration).
views-commit: views
	@mkdir -p views
	cp $(VIEWS)/brayer_ilp.lef $(VIEW_LIBS) views/

# ------------------------------------------------------------------------------
# IR maps
# ------------------------------------------------------------------------------

.PHONY: ir-maps

# IR_DIR holds a sign-off run's voltage tables, and RUN names that run in the
# titles and file names (make ir-maps RUN=r09).
IR_DIR   ?= build/signoff/full/ir
SUPPLY_V  = 0.7

$(FLOW)/ir_layout.txt: $(FLOW)/final.odb scripts/ir_layout.tcl
	@mkdir -p $(FLOW)/logs
	LAYOUT_ODB=$< LAYOUT_TXT=$@ $(OPENROAD) scripts/ir_layout.tcl > $(FLOW)/logs/ir_layout.log 2>&1 \
	  || { tail -n 30 $(FLOW)/logs/ir_layout.log; exit 1; }

ir-maps: $(FLOW)/ir_layout.txt
	@test -n "$(RUN)" || { echo "ir-maps: RUN names the run of the voltage tables"; exit 1; }
	python3 scripts/ir_map.py $(IR_DIR)/VDD.voltage.csv build/$(RUN)_ir_vdd.png \
	  --net VDD --supply $(SUPPLY_V) --run $(RUN) --layout $<
	python3 scripts/ir_map.py $(IR_DIR)/VSS.voltage.csv build/$(RUN)_ir_vss.png \
	  --net VSS --ground --supply $(SUPPLY_V) --run $(RUN) --layout $<

# ------------------------------------------------------------------------------
# Sign-off inputs
# ------------------------------------------------------------------------------

.PHONY: macro-views bumps bumps-check bumps-fails

# Run-time copies of the SRAM Liberty without internal power, since the power
# budget gives each macro a fixed figure
MACRO_VIEWS = $(foreach m,fakeram7_2048x39 fakeram7_256x32 fakeram7_64x256 fakeram_256x128,build/macros/$(m).lib)

build/macros/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib scripts/strip_internal_power.py
	@mkdir -p build/macros
	python3 scripts/strip_internal_power.py $< $@

macro-views: $(MACRO_VIEWS)

# Feed points of the bumps, from the grid of the power-grid stage
BUMP_TOML = signoff/brayer_ilp.bumps.toml

bumps: $(FLOW)/3_pdn.odb
	BUMP_ODB=$< BUMP_TOML=$(BUMP_TOML) $(OPENROAD) scripts/bump_sources.tcl

bumps-check: $(FLOW)/3_pdn.odb
	BUMP_ODB=$< BUMP_TOML=$(FLOW)/bumps.toml $(OPENROAD) scripts/bump_sources.tcl > $(FLOW)/logs/bumps.log 2>&1 \
	  || { tail -n 30 $(FLOW)/logs/bumps.log; exit 1; }
	diff -u $(BUMP_TOML) $(FLOW)/bumps.toml
	@echo "$(BUMP_TOML) matches the power grid"

# A grid with a strap cut away under one pad must stop the generator.
bumps-fails: $(FLOW)/3_pdn.odb
	$(STAGE_ENV) BAD_ODB=$(FLOW)/bad_bumps.odb $(OPENROAD) tests/cases/bad_bumps.tcl > $(FLOW)/logs/bad_bumps.log 2>&1
	@if BUMP_ODB=$(FLOW)/bad_bumps.odb BUMP_TOML=$(FLOW)/bad_bumps.toml $(OPENROAD) scripts/bump_sources.tcl \
	    > $(FLOW)/bad_bumps.rpt 2>&1; then echo "bump_sources passed a grid without a strap under a pad"; exit 1; fi
	@grep "no VDD strap on M9 crosses the bump pad" $(FLOW)/bad_bumps.rpt
	@echo "bump_sources rejects the damaged grid"

# ------------------------------------------------------------------------------
# Floorplan checks
# ------------------------------------------------------------------------------

CHECK_FLOORPLAN = $(STAGE_ENV) $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan: $(FLOW)/6_detail_place.odb
	CHECK_ODB=$< $(CHECK_FLOORPLAN) 2>&1 | tee $(FLOW)/check_floorplan.rpt

# A damaged copy of the placed database must fail the check.
check-floorplan-fails: $(FLOW)/6_detail_place.odb
	$(STAGE_ENV) BAD_ODB=$(FLOW)/bad_floorplan.odb $(OPENROAD) tests/cases/bad_floorplan.tcl > $(FLOW)/logs/bad_floorplan.log 2>&1
	@if CHECK_ODB=$(FLOW)/bad_floorplan.odb $(CHECK_FLOORPLAN) > $(FLOW)/check_floorplan_bad.rpt 2>&1; then \
	  echo "check_floorplan passed a damaged floorplan"; exit 1; fi
	@for check in line_buffer_upright keepout_cells keepout_routing slvt_share utilization pin_sides; do \
	  grep "^FAIL $$check:" $(FLOW)/check_floorplan_bad.rpt || { echo "check_floorplan missed $$check"; exit 1; }; done
	@echo "check_floorplan rejects the damaged floorplan"

CHECK_PLACED = $(STAGE_ENV) $(OPENROAD) scripts/check_placed.tcl

# Constraints read cleanly in every mode, every endpoint is constrained,
# macros are legal and every supply pin is connected; placed timing at SS
check-placed: $(FLOW)/6_detail_place.odb
	CHECK_ODB=$< REPORT_DIR=$(FLOW)/reports $(CHECK_PLACED) 2>&1 | tee $(FLOW)/check_placed.rpt

# A damaged copy of the placed database must fail the check.
check-placed-fails: $(FLOW)/6_detail_place.odb
	$(STAGE_ENV) BAD_ODB=$(FLOW)/bad_placed.odb $(OPENROAD) tests/cases/bad_placed.tcl > $(FLOW)/logs/bad_placed.log 2>&1
	@if CHECK_ODB=$(FLOW)/bad_placed.odb CHECK_FUNC_SDC=$(FLOW)/bad_placed.sdc REPORT_DIR=$(FLOW)/reports_bad \
	    $(CHECK_PLACED) > $(FLOW)/check_placed_bad.rpt 2>&1; then \
	  echo "check_placed passed a damaged placement"; exit 1; fi
	@for check in sdc_func unconstrained_func unclocked_func macro_overlap supply_pins; do \
	  grep "^FAIL $$check:" $(FLOW)/check_placed_bad.rpt || { echo "check_placed missed $$check"; exit 1; }; done
	@echo "check_placed rejects the damaged placement"

layout-image: $(FLOW)/6_detail_place.odb
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON_EXE) scripts/layout_image.py $< $(FLOW)/layout.png

ci-flow: check-floorplan check-floorplan-fails check-placed check-placed-fails

# ------------------------------------------------------------------------------
# Own checks: scan flush and four-state reset
# ------------------------------------------------------------------------------

.PHONY: scan-sim scan-sim-fails scan-sim-final scan-sim-final-fails xcheck xcheck-fails

# The chains of a database are traced and held to the stitch's, then flushed.
# Every stage after the placement puts buffers into them, so the sign-off
# runs both on the final database.
SCAN_SIM_DIR ?= build/dft/scan_sim
SCAN_STITCHED = $(FLOW)/5_1_scan_stitch.odb

scan-sim: $(FLOW)/6_detail_place.odb $(SCAN_STITCHED)
	SCAN_SIM_DIR=$(SCAN_SIM_DIR)/placed scripts/scan_shift_sim.sh $< $(SCAN_STITCHED)

scan-sim-fails: $(FLOW)/6_detail_place.odb $(SCAN_STITCHED)
	SCAN_SIM_DIR=$(SCAN_SIM_DIR)/placed_fails scripts/scan_shift_sim.sh --fails $< $(SCAN_STITCHED)

scan-sim-final: $(FLOW)/final.odb $(SCAN_STITCHED)
	SCAN_SIM_DIR=$(SCAN_SIM_DIR)/final scripts/scan_shift_sim.sh $< $(SCAN_STITCHED)

scan-sim-final-fails: $(FLOW)/final.odb $(SCAN_STITCHED)
	SCAN_SIM_DIR=$(SCAN_SIM_DIR)/final_fails scripts/scan_shift_sim.sh --fails $< $(SCAN_STITCHED)

# Icarus cannot read all of the RTL's SystemVerilog, so the RTL is elaborated
# by the synthesis front end first
xcheck:
	scripts/xcheck.sh --slang

xcheck-fails:
	scripts/xcheck.sh --slang --fails

# Constraints and taps in every mode on the placed database
early: $(FLOW)/6_detail_place.odb macro-views
	signoff run $(SIGNOFF_CONFIG) --early $< -j $(SIGNOFF_JOBS) --out build/signoff/early

# The DEF copy for the GDS stream, on a hand-written case with an expected result
.PHONY: def-stream-check
def-stream-check:
	@mkdir -p build
	python3 scripts/def_for_stream.py tests/cases/def_short_ends.def build/def_short_ends.def
	diff tests/cases/def_short_ends.expected.def build/def_short_ends.def

# ------------------------------------------------------------------------------
# Cell census
# ------------------------------------------------------------------------------

.PHONY: census census-fails

CENSUS_ODB     ?= $(FLOW)/final.odb
CENSUS_OPENROAD = openroad -threads 1 -no_init -no_splash -exit
CENSUS          = $(CENSUS_OPENROAD) scripts/cell_census.tcl

census: $(CENSUS_ODB)
	@mkdir -p $(FLOW)
	CENSUS_ODB=$(CENSUS_ODB) CENSUS_RPT=$(FLOW)/census.rpt $(CENSUS)

# A small block with a latch, two buffers of ambiguous name and a tied flop
census-fails:
	@mkdir -p $(FLOW)/logs
	$(STAGE_ENV) BAD_ODB=$(FLOW)/bad_census.odb $(CENSUS_OPENROAD) tests/cases/bad_census.tcl \
	  > $(FLOW)/logs/bad_census.log 2>&1 || { tail -n 30 $(FLOW)/logs/bad_census.log; exit 1; }
	@if CENSUS_ODB=$(FLOW)/bad_census.odb $(CENSUS) > $(FLOW)/census_bad.rpt 2>&1; then \
	  echo "cell_census passed a block with cells of no kind"; exit 1; fi
	@for check in unclassified overlaps kinds_total; do \
	  grep "^FAIL $$check:" $(FLOW)/census_bad.rpt || { echo "cell_census missed $$check"; exit 1; }; done
	@grep -E "^  u_regs.tied_q/D +low " $(FLOW)/census_bad.rpt
	@grep -E "^  u_regs.tied_q/SI +low " $(FLOW)/census_bad.rpt
	@echo "cell_census rejects the bad block and lists its tied flop"

ci: model bench xcheck xcheck-fails ci-flow scan-sim early bumps-check bumps-fails def-stream-check census-fails abstract-check-fails

# ------------------------------------------------------------------------------
# Build and sign-off
# ------------------------------------------------------------------------------

# Cells of each unit from a hierarchical mapping of the RTL
.PHONY: unit-cells
unit-cells:
	scripts/unit_cells.sh

.PHONY: all signoff signoff-scripts

all: $(FLOW)/final.gds

# The full sign-off run, then the project's own checks of what it does not
# measure. Every stage is rebuilt where its inputs changed, and the views are
# written first, because the run holds the committed ones to them.
signoff: $(FLOW)/final.gds views macro-views
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/full
	$(MAKE) signoff-scripts

signoff-scripts: $(FLOW)/final.odb
	CHECK_ODB=$(FLOW)/final.odb $(CHECK_FLOORPLAN) 2>&1 | tee $(FLOW)/check_floorplan_final.rpt
	$(MAKE) xcheck scan-sim-final scan-sim-final-fails bumps-check

clean-flow:
	rm -rf $(FLOW)

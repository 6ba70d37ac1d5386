THREADS ?= 8
PYTHON ?= python3
FLOW_DIR ?= build/flow
EARLY_DIR ?= build/flow/early
GROUP_MAP ?= runs/stagger_group_map.csv
OFFSETS ?= signoff/wapiti.offsets.toml
SDC_FILE ?= sdc/wapiti_flow.sdc
SDC_DEPS = $(SDC_FILE) sdc/wapiti_func.sdc sdc/wapiti_ports.tcl
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

OPENROAD = openroad -exit -no_init -threads $(THREADS)
OPENROAD_PYTHON = openroad -python -exit -threads $(THREADS)
FLOW_ENV = FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) SDC_FILE=$(SDC_FILE)
SETTINGS = flow/settings.tcl flow/settings.py
COMMON = flow/common.tcl $(SETTINGS)
LOGS = $(FLOW_DIR)/logs
STAMPS = $(FLOW_DIR)/stamps

# a stage runs with its log and its time in seconds
define run_stage
	@mkdir -p $(LOGS)
	@echo "stage $(1)"
	@start=$$(date +%s); \
	( $(2) ) > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start ))" >> $(FLOW_DIR)/stage_times.txt
	@grep -E '^(floorplan|pads|macros|regions|scan|pdn|timing|place|checks)[ :]' $(LOGS)/$(1).log || true
endef

.PHONY: synth floorplan pads macros regions scan pdn global-place stitch place ci-flow ci-early \
	check-floorplan test-check-floorplan picture clean-flow FORCE

synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
pads: $(FLOW_DIR)/3_pads.odb
macros: $(FLOW_DIR)/4_macros.odb
regions: $(FLOW_DIR)/5_regions.odb
scan: $(FLOW_DIR)/6_scan.odb
pdn: $(FLOW_DIR)/7_pdn.odb
global-place: $(FLOW_DIR)/8_global_place.odb
stitch: $(FLOW_DIR)/9_stitch.odb
place: $(FLOW_DIR)/10_place.odb

# content stamps: a stage reruns when its inputs change, whatever their dates
$(STAMPS)/synth.sha: $(RTL_FILES) flow/synth.tcl flow/abc.script flow/area_report.py $(SETTINGS) FORCE
	@$(PYTHON) flow/stamp.py $@ "$(RTL_FILES)" $(filter-out FORCE,$^)
$(STAMPS)/floorplan.sha: $(FLOW_DIR)/synth.v flow/derive_floorplan.py flow/floorplan.tcl $(COMMON) $(SDC_DEPS) FORCE
	@$(PYTHON) flow/stamp.py $@ "" $(filter-out FORCE,$^) $(FLOW_DIR)/synth_area.json
$(STAMPS)/pads.sha: $(FLOW_DIR)/2_floorplan.odb flow/pads.py $(SETTINGS) FORCE
	@$(PYTHON) flow/stamp.py $@ "" $(filter-out FORCE,$^)
$(STAMPS)/macros.sha: $(FLOW_DIR)/3_pads.odb flow/macros.py flow/check_macros.py $(SETTINGS) FORCE
	@$(PYTHON) flow/stamp.py $@ "" $(filter-out FORCE,$^) $(FLOW_DIR)/floorplan.json
$(STAMPS)/regions.sha: $(FLOW_DIR)/4_macros.odb flow/regions.py $(SETTINGS) FORCE
	@$(PYTHON) flow/stamp.py $@ "" $(filter-out FORCE,$^) $(FLOW_DIR)/floorplan.json
$(STAMPS)/scan.sha: $(FLOW_DIR)/5_regions.odb flow/scan.tcl $(COMMON) $(SDC_DEPS) FORCE
	@$(PYTHON) flow/stamp.py $@ "" $(filter-out FORCE,$^)
$(STAMPS)/pdn.sha: $(FLOW_DIR)/6_scan.odb flow/pdn.tcl $(COMMON) $(SDC_DEPS) FORCE
	@$(PYTHON) flow/stamp.py $@ "" $(filter-out FORCE,$^)
$(STAMPS)/global_place.sha: $(FLOW_DIR)/7_pdn.odb flow/global_place.tcl $(COMMON) $(SDC_DEPS) FORCE
	@$(PYTHON) flow/stamp.py $@ "" $(filter-out FORCE,$^)
$(STAMPS)/stitch.sha: $(FLOW_DIR)/8_global_place.odb flow/stitch.py $(SETTINGS) FORCE
	@$(PYTHON) flow/stamp.py $@ "$(GROUP_MAP) $(OFFSETS)" $(filter-out FORCE,$^)
$(STAMPS)/place.sha: $(FLOW_DIR)/9_stitch.odb flow/detail_place.tcl $(COMMON) $(SDC_DEPS) FORCE
	@$(PYTHON) flow/stamp.py $@ "" $(filter-out FORCE,$^)

# synthesis, with cell area by module before flattening
$(FLOW_DIR)/synth.v: $(STAMPS)/synth.sha
	$(call run_stage,1_synth,FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) RTL_FILES="$(RTL_FILES)" yosys -c flow/synth.tcl && \
	  $(PYTHON) flow/area_report.py --netlist $(FLOW_DIR)/synth_hierarchy.json --top wapiti_chip \
	    --cell-lib $$(tclsh flow/print_setting.tcl cell_lib) \
	    --macro-lib $$(tclsh flow/print_setting.tcl macro_libs) \
	    --scan-twins $$(tclsh flow/print_setting.tcl scan_twins) \
	    --json $(FLOW_DIR)/synth_area.json --table $(FLOW_DIR)/synth_area.txt)
	@cat $(FLOW_DIR)/synth_area.txt

# die, core, rows and tracks from the trial area and the macro sizes
$(FLOW_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	$(call run_stage,2_floorplan,cd flow && $(PYTHON) derive_floorplan.py --area ../$(FLOW_DIR)/synth_area.json \
	  --out ../$(FLOW_DIR)/floorplan.json --tcl ../$(FLOW_DIR)/floorplan_figures.tcl && cd .. && \
	  $(FLOW_ENV) $(OPENROAD) flow/floorplan.tcl)

$(FLOW_DIR)/3_pads.odb: $(STAMPS)/pads.sha
	$(call run_stage,3_pads,$(FLOW_ENV) $(OPENROAD_PYTHON) flow/pads.py && test -f $@)

$(FLOW_DIR)/4_macros.odb: $(STAMPS)/macros.sha
	$(call run_stage,4_macros,$(FLOW_ENV) $(OPENROAD_PYTHON) flow/macros.py && \
	  $(OPENROAD_PYTHON) flow/check_macros.py $(FLOW_DIR)/4_macros.odb)

$(FLOW_DIR)/5_regions.odb: $(STAMPS)/regions.sha
	$(call run_stage,5_regions,$(FLOW_ENV) $(OPENROAD_PYTHON) flow/regions.py && test -f $@)

$(FLOW_DIR)/6_scan.odb: $(STAMPS)/scan.sha
	$(call run_stage,6_scan,$(FLOW_ENV) $(OPENROAD) flow/scan.tcl)

$(FLOW_DIR)/7_pdn.odb: $(STAMPS)/pdn.sha
	$(call run_stage,7_pdn,$(FLOW_ENV) $(OPENROAD) flow/pdn.tcl)

$(FLOW_DIR)/8_global_place.odb: $(STAMPS)/global_place.sha
	$(call run_stage,8_global_place,$(FLOW_ENV) $(OPENROAD) flow/global_place.tcl)

# chains by stagger group, with the group map and the timing offsets of the scan port registers
$(FLOW_DIR)/9_stitch.odb: $(STAMPS)/stitch.sha
	$(call run_stage,9_stitch,$(FLOW_ENV) GROUP_MAP=$(GROUP_MAP) OFFSETS=$(OFFSETS) $(OPENROAD_PYTHON) flow/stitch.py && \
	  test -f $@)

$(FLOW_DIR)/10_place.odb: $(STAMPS)/place.sha
	$(call run_stage,10_place,$(FLOW_ENV) $(OPENROAD) flow/detail_place.tcl)

# for ci: through stitching and detailed placement, then constraints, macros, supplies, floorplan and chains
ci-flow: $(FLOW_DIR)/10_place.odb
	$(call run_stage,ci_checks,$(FLOW_ENV) CHECK_STAGE=10_place $(OPENROAD) flow/checks.tcl && \
	  $(OPENROAD_PYTHON) flow/check_macros.py $(FLOW_DIR)/10_place.odb)
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_DIR)/10_place.def

# sign-off's early run on the stitched placement
ci-early: $(FLOW_DIR)/10_place.odb
	@mkdir -p $(LOGS)
	signoff run signoff/wapiti.toml --early $(FLOW_DIR)/10_place.odb --out $(EARLY_DIR) > $(LOGS)/ci_early.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|N/A|SIGNOFF)' $(LOGS)/ci_early.log; exit $$status

check-floorplan: $(FLOW_DIR)/10_place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_DIR)/10_place.def

# the checker must fail on each bad case, on the item that the case names
test-check-floorplan:
	@mkdir -p $(FLOW_DIR)
	@for case in tests/cases/floorplan_*; do \
	  log=$(FLOW_DIR)/$$(basename $$case).log; item=$$(cat $$case/expected_failure); \
	  if $(PYTHON) scripts/check_floorplan.py --def $$case/design.def --settings $$case/settings.tcl > $$log 2>&1; then \
	    echo "$$case: the checker passed a bad input"; exit 1; \
	  elif ! grep -q "^FAIL: $$item:" $$log; then \
	    echo "$$case: the checker failed, but not on $$item"; cat $$log; exit 1; \
	  else \
	    echo "$$case: failed as expected: $$(grep -m1 "^FAIL: $$item:" $$log)"; \
	  fi; \
	done

# clock trees, routing and the final database
.PHONY: cts global-route route eco area final
cts: $(FLOW_DIR)/11_cts.odb
global-route: $(FLOW_DIR)/12_grt.odb
route: $(FLOW_DIR)/13_route.odb
eco: $(FLOW_DIR)/13_eco.odb
area: $(FLOW_DIR)/13_area.odb
final: $(FLOW_DIR)/final.odb

$(STAMPS)/cts.sha: $(FLOW_DIR)/10_place.odb flow/cts.tcl flow/corner_timing.tcl $(COMMON) $(SDC_DEPS) FORCE
	@$(PYTHON) flow/stamp.py $@ "" $(filter-out FORCE,$^)
$(STAMPS)/grt.sha: $(FLOW_DIR)/11_cts.odb flow/global_route.tcl flow/routing.tcl flow/congestion.py $(COMMON) $(SDC_DEPS) FORCE
	@$(PYTHON) flow/stamp.py $@ "" $(filter-out FORCE,$^)
$(STAMPS)/route.sha: $(FLOW_DIR)/12_grt.odb flow/detail_route.tcl flow/routing.tcl $(COMMON) FORCE
	@$(PYTHON) flow/stamp.py $@ "" $(filter-out FORCE,$^)
$(STAMPS)/eco.sha: $(FLOW_DIR)/13_route.odb flow/eco.tcl flow/routing.tcl $(COMMON) $(SDC_DEPS) \
  sdc/wapiti_shift.sdc sdc/wapiti_capture.sdc FORCE
	@$(PYTHON) flow/stamp.py $@ "" $(filter-out FORCE,$^)
$(STAMPS)/area.sha: $(FLOW_DIR)/13_eco.odb flow/area_eco.tcl flow/eco.tcl flow/routing.tcl $(COMMON) $(SDC_DEPS) \
  sdc/wapiti_shift.sdc sdc/wapiti_capture.sdc FORCE
	@$(PYTHON) flow/stamp.py $@ "" $(filter-out FORCE,$^)
$(STAMPS)/final.sha: $(FLOW_DIR)/13_area.odb flow/final.tcl flow/routing.tcl $(COMMON) $(SDC_DEPS) FORCE
	@$(PYTHON) flow/stamp.py $@ "" $(filter-out FORCE,$^)

# the tree, then timing at each corner in a session of its own
$(FLOW_DIR)/11_cts.odb: $(STAMPS)/cts.sha
	$(call run_stage,11_cts,$(FLOW_ENV) PLACE_DB=$(FLOW_DIR)/10_place.odb $(OPENROAD) flow/cts.tcl && \
	  for corner in slow fast; do $(FLOW_ENV) CHECK_STAGE=11_cts CORNER=$$corner $(OPENROAD) flow/corner_timing.tcl || exit 1; done)
	@grep -E '^(timing|insertion|advance|hold buffers)' $(LOGS)/11_cts.log

# global route, repair on its parasitics, antennas; any overflow stops the flow here
$(FLOW_DIR)/12_grt.odb: $(STAMPS)/grt.sha
	$(call run_stage,12_grt,$(FLOW_ENV) $(OPENROAD) flow/global_route.tcl && \
	  $(OPENROAD_PYTHON) flow/congestion.py --odb $(FLOW_DIR)/12_grt.odb \
	    --guides $(FLOW_DIR)/12_grt.guide --png $(FLOW_DIR)/12_grt_congestion.png)
	@grep -E '^(timing|congestion|antenna|overflow)' $(LOGS)/12_grt.log

# fill cells, then detailed route
$(FLOW_DIR)/13_route.odb: $(STAMPS)/route.sha
	$(call run_stage,13_route,$(FLOW_ENV) $(OPENROAD) flow/detail_route.tcl)
	@grep -E '^(route|antenna|fill)' $(LOGS)/13_route.log

# hold and electrical misses in every mode at both corners and setup by sizing, on extracted parasitics,
# fixed in place, then an incremental route; the timing views run in sessions of their own
$(FLOW_DIR)/13_eco.odb: $(STAMPS)/eco.sha
	$(call run_stage,13_eco,$(FLOW_ENV) $(OPENROAD) flow/eco.tcl)
	@grep -E '^(eco (round|summary|sizing)|route|antenna|hold buffers)' $(LOGS)/13_eco.log

# synthesized cells with room made smaller where a region is over the floorplan check's bound, since the
# repairs of the tree and global route stages resize them too; then their nets are routed again
$(FLOW_DIR)/13_area.odb: $(STAMPS)/area.sha
	$(call run_stage,13_area,$(FLOW_ENV) $(OPENROAD) flow/area_eco.tcl)
	@grep -E '^(area|route|antenna)' $(LOGS)/13_area.log

# the final database, DEF and netlists, with slow-corner timing on extracted parasitics
$(FLOW_DIR)/final.odb: $(STAMPS)/final.sha
	$(call run_stage,14_final,$(FLOW_ENV) $(OPENROAD) flow/final.tcl)
	@grep -E '^(timing|final)' $(LOGS)/14_final.log || true

picture: $(FLOW_DIR)/10_place.odb
	$(OPENROAD_PYTHON) scripts/layout_picture.py --odb $(FLOW_DIR)/10_place.odb --png runs/placed_layout.png
	@ls -l runs/placed_layout.png

clean-flow:
	rm -rf $(FLOW_DIR)/*.odb $(FLOW_DIR)/stamps $(FLOW_DIR)/logs $(FLOW_DIR)/stage_times.txt

# reference model and testbench vectors
.PHONY: model model-check bench ci ci-bench ci-own-checks

model:
	$(PYTHON) model/gen_vectors.py

model-check:
	$(PYTHON) model/self_test.py
	$(PYTHON) model/gen_vectors.py --check

# the testbench on the RTL, through sign-off's design and bench checks
BENCH_CHECKS ?= lock,design,bench,coverage,mutants
bench:
	signoff run signoff/wapiti.toml -j $(THREADS) --only $(BENCH_CHECKS) --out build/bench

# the placed netlist for the gate-level runs in ci
$(FLOW_DIR)/10_place.v: $(FLOW_DIR)/10_place.odb flow/write_netlist.tcl
	$(FLOW_ENV) STAGE=10_place $(OPENROAD) flow/write_netlist.tcl > $(LOGS)/10_place_netlist.log 2>&1

# the own checks of the final layout, on the placed netlist and on their bad inputs; each gate-level run is a
# target of its own in its own folder, so that they can run side by side
.PHONY: ci-gatesim ci-gatesim-bad ci-bench-flow ci-own-checks
ci-own-checks: ci-gatesim ci-gatesim-bad final-checks-test-bad test-gds-checks
ci-gatesim: $(FLOW_DIR)/10_place.v
	$(MAKE) gatesim GATESIM_NETLIST=$(FLOW_DIR)/10_place.v GATESIM_DIR=$(FLOW_DIR)/gatesim
ci-gatesim-bad: $(FLOW_DIR)/10_place.v
	$(MAKE) gatesim-test-bad GATESIM_NETLIST=$(FLOW_DIR)/10_place.v GATESIM_DIR=$(FLOW_DIR)/gatesim

# the bench reads only the RTL and the flow only writes under build/flow, so the two run side by side
ci-bench-flow: bench ci-flow

# the test command: the bench beside the flow through placement, then the checks on the placed database, then the
# gate-level runs and the bad inputs CI_JOBS at a time (each is one single-threaded simulator)
CI_JOBS ?= $(THREADS)
ci:
	$(MAKE) model-check
	$(MAKE) -j 2 -O ci-bench-flow
	$(MAKE) test-check-floorplan ci-early
	$(MAKE) -j $(CI_JOBS) -O ci-own-checks
	$(MAKE) test-handoff-docs

# finishing, hand-off views and the own checks on the final layout
-include mk/finish.mk mk/handoff.mk mk/gatesim.mk mk/final_checks.mk
include mk/handoff_docs.mk

# the level from a clean checkout to GDS, the sign-off command and the own checks; a failing step stops here
SIGNOFF_DIR ?= build/signoff/wapiti
SIGNOFF_CORES ?= $(THREADS)
.PHONY: signoff signoff-run own-checks
signoff: final-gds own-checks signoff-run

own-checks: $(FLOW_DIR)/final.odb
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_DIR)/final.def
	$(MAKE) gatesim-shift gatesim-xreset gatesim-bist final-checks

signoff-run: $(FLOW_DIR)/final.odb
	signoff run signoff/wapiti.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR) --record

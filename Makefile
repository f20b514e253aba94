# Peak canceller build

LEVEL ?= cfr_slice
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD := build/$(LEVEL)
HASH := build/.hash
DESIGN := designs/$(LEVEL).json

ifeq ($(wildcard $(DESIGN)),)
$(error $(DESIGN) is missing)
endif

# Sources named by the design description
json_list = $(shell python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join(eval("d" + sys.argv[2])))' $(DESIGN) '$(1)')
RTL_FILES ?= $(call json_list,["files"])
SDC_FILES ?= $(call json_list,["flow"]["sdc"])
SDC_DEPENDS := $(SDC_FILES) $(filter-out $(SDC_FILES),$(wildcard constraints/*.sdc))

# Stages rerun when the content of an input changes, not its timestamp
hashed = $(patsubst %,$(HASH)/%.sha,$(1))
$(HASH)/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $* > $@.new && if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Write a file only when its content changes
define write_if_changed
	@mkdir -p $(@D)
	@$(1) > $@.new && if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOW_ENV := FLOW_HOME=$(FLOW_HOME) FLOW_DIR=flow LEVEL=$(LEVEL) BUILD_DIR=$(BUILD) SDC_FILES="$(SDC_FILES)" \
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-flow
OPENROAD := openroad -threads $(THREADS) -no_init -no_splash -exit
YOSYS := TMPDIR=/tmp yosys -q

# Lines of a stage's log shown on the console
STAGE_LINES := '^(Floorplan|Scan|Check|Clock|Timing|Routing|Fill|GDS|Constraints|Wrote|Cell|cells|flops|tns|wns|Design area|Error|ERROR|Reading|\[ERROR)'

# Run a stage script, keep its log and its run time
define run_stage
	@mkdir -p $(BUILD) /tmp/runtime-flow
	@echo "== $(LEVEL) $(2)"
	@start=$$(date +%s); \
	$(FLOW_ENV) $(1) 2>&1 | tee $(BUILD)/$(2).log | { grep -E --line-buffered $(STAGE_LINES) || true; } ; \
	status=$$?; \
	echo "Stage $(2) took $$(( $$(date +%s) - start )) s, status $$status" | tee -a $(BUILD)/$(2).log; \
	exit $$status
endef

# Run an ECO round; where its router stops on a pin without an access point, the round runs again
# with that pin's net routed again too (flow/eco.tcl lists it), at most three attempts in all
define run_eco
	@mkdir -p $(BUILD) /tmp/runtime-flow
	@rm -f $(BUILD)/$(2)_noaccess.txt
	@for attempt in 1 2 3; do \
		echo "== $(LEVEL) $(2), attempt $$attempt"; \
		start=$$(date +%s); \
		$(FLOW_ENV) $(1) 2>&1 | tee $(BUILD)/$(2).log | { grep -E --line-buffered $(STAGE_LINES) || true; } ; \
		status=$$?; \
		echo "Stage $(2) took $$(( $$(date +%s) - start )) s, status $$status" | tee -a $(BUILD)/$(2).log; \
		if [ $$status -eq 0 ]; then exit 0; fi; \
		grep -q 'ECO: the router found pins without an access point' $(BUILD)/$(2).log || exit $$status; \
		mv $(BUILD)/$(2).log $(BUILD)/$(2)_attempt$$attempt.log; \
	done; \
	echo "ECO round $(2): the router found pins without an access point in three attempts"; \
	exit 1
endef

COMMON := $(call hashed,flow/common.tcl flow/load.tcl flow/$(LEVEL).tcl)

# ECO rounds by level
# The slice's first round routes every net again, as in slice run 10, and its second routes again only
# the nets that it changed (flow/eco_2.tcl), since the first round's extraction read 68 ps worse than
# its repair (slice run 13). The top repairs in two rounds, each routing again only the nets that it
# changed and those with markers, so that each round's extraction keeps the wires that its repair was
# timed on (top run 18).
ECO_ROUNDS_cfr_slice := 2
ECO_ROUNDS_cfr_top := 2
ECO_REROUTE_cfr_slice := all
ECO_REROUTE_cfr_top := changed
ECO_REROUTE := $(ECO_REROUTE_$(LEVEL))
ECO_MARKERS_ARG = $(if $(filter changed,$(ECO_REROUTE)),ECO_MARKERS=$(1))
SWAP_RESULT := $(if $(filter 2,$(ECO_ROUNDS_$(LEVEL))),7_vt_swap_2,7_vt_swap)
ROUTE_MARKERS := $(if $(filter 2,$(ECO_ROUNDS_$(LEVEL))),7_eco_2_drc.rpt,7_eco_drc.rpt)
FINAL_SOURCE := 7_route_fix

.PHONY: synth floorplan pdn global-place place cts global-route route eco final gds abstract ci-place check clean FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
global-place: $(BUILD)/4_global_place.odb
place: $(BUILD)/5_place.odb
cts: $(BUILD)/6_cts.odb
global-route: $(BUILD)/7_global_route.odb
route: $(BUILD)/7_route.odb
eco: $(BUILD)/$(FINAL_SOURCE).odb
final: $(BUILD)/8_final.odb
gds: $(BUILD)/8_final.gds

# Synthesis
$(BUILD)/rtl_files.txt: FORCE
	$(call write_if_changed,printf '%s\n' $(RTL_FILES))

# Synthesis reads only these settings, so placement settings leave the netlist alone.
$(BUILD)/synth_settings.txt: FORCE
	$(call write_if_changed,grep -E '^set (top_module|vt_list|slvt_limit|clock_period_ps|synth_blackboxes) ' flow/$(LEVEL).tcl)

$(BUILD)/1_synth.v: $(BUILD)/rtl_files.txt $(BUILD)/synth_settings.txt \
		$(call hashed,flow/synth.tcl flow/common.tcl $(RTL_FILES))
	$(call run_stage,RTL_LIST=$(BUILD)/rtl_files.txt $(YOSYS) -l $(BUILD)/1_synth.yosys.log -c flow/synth.tcl,1_synth)

# Floorplan, with scan flops swapped in
FLOORPLAN_INPUTS := $(BUILD)/1_synth.v $(COMMON) \
	$(call hashed,flow/floorplan.tcl flow/scan.tcl flow/$(LEVEL)_floorplan.tcl $(SDC_DEPENDS))

ifeq ($(LEVEL),cfr_top)
BLOCK_VIEWS := build/cfr_slice/cfr_slice.lef build/cfr_slice/cfr_slice_SS.lib \
	build/cfr_slice/cfr_slice_TT.lib build/cfr_slice/cfr_slice_FF.lib
FLOORPLAN_INPUTS += $(BLOCK_VIEWS)
# The top is built on the routed slice's views unless told otherwise
BLOCK_SOURCE ?= 8_final
$(BLOCK_VIEWS) &: FORCE
	$(MAKE) --no-print-directory LEVEL=cfr_slice ABSTRACT_SOURCE=$(BLOCK_SOURCE) abstract
endif

$(BUILD)/2_floorplan.odb: $(FLOORPLAN_INPUTS)
	$(call run_stage,$(OPENROAD) flow/floorplan.tcl,2_floorplan)

# Power grid
$(BUILD)/3_pdn.odb: $(BUILD)/2_floorplan.odb $(COMMON) $(call hashed,flow/pdn.tcl flow/checks.tcl flow/$(LEVEL)_pdn.tcl)
	$(call run_stage,$(OPENROAD) flow/pdn.tcl,3_pdn)

# Global placement and scan stitching
$(BUILD)/4_global_place.odb: $(BUILD)/3_pdn.odb $(COMMON) $(call hashed,flow/global_place.tcl flow/scan.tcl $(wildcard flow/$(LEVEL)_place.tcl) $(SDC_DEPENDS))
	$(call run_stage,$(OPENROAD) flow/global_place.tcl,4_global_place)

# Repair, legalization and the timing report at SS
$(BUILD)/5_place.odb: $(BUILD)/4_global_place.odb $(COMMON) $(call hashed,flow/place.tcl flow/split.tcl flow/checks.tcl $(wildcard flow/$(LEVEL)_place.tcl) $(SDC_DEPENDS))
	$(call run_stage,$(OPENROAD) flow/place.tcl,5_place)

# Clock tree, with setup and hold repaired on the propagated clocks
$(BUILD)/6_cts.odb: $(BUILD)/5_place.odb $(COMMON) $(call hashed,flow/cts.tcl $(wildcard flow/$(LEVEL)_cts.tcl) flow/checks.tcl flow/reports.tcl $(SDC_DEPENDS))
	$(call run_stage,$(OPENROAD) flow/cts.tcl,6_cts)

# Global route, repaired on its parasitics
$(BUILD)/7_global_route.odb: $(BUILD)/6_cts.odb $(COMMON) $(call hashed,flow/global_route.tcl $(wildcard flow/$(LEVEL)_route.tcl) flow/checks.tcl flow/reports.tcl $(SDC_DEPENDS))
	$(call run_stage,$(OPENROAD) flow/global_route.tcl,7_global_route)

# Detailed route
$(BUILD)/7_route.odb: $(BUILD)/7_global_route.odb $(COMMON) $(call hashed,flow/detail_route.tcl)
	$(call run_stage,$(OPENROAD) flow/detail_route.tcl,7_route)

# Timing ECO on the extracted routed database
$(BUILD)/7_route.spef: $(BUILD)/7_route.odb $(COMMON) $(call hashed,flow/extract.tcl)
	$(call run_stage,EXTRACT_SOURCE=7_route $(OPENROAD) flow/extract.tcl,7_extract)

$(BUILD)/7_eco.odb: $(BUILD)/7_route.odb $(BUILD)/7_route.spef $(COMMON) $(call hashed,flow/eco.tcl flow/split.tcl $(wildcard flow/$(LEVEL)_cts.tcl flow/$(LEVEL)_route.tcl) flow/checks.tcl flow/reports.tcl $(SDC_DEPENDS))
	$(call run_eco,ECO_REROUTE=$(ECO_REROUTE) $(call ECO_MARKERS_ARG,7_route_drc.rpt) $(OPENROAD) flow/eco.tcl,7_eco)

# Threshold-voltage swap on the extracted ECO database, which moves no wire
$(BUILD)/7_eco.spef: $(BUILD)/7_eco.odb $(COMMON) $(call hashed,flow/extract.tcl)
	$(call run_stage,EXTRACT_SOURCE=7_eco $(OPENROAD) flow/extract.tcl,7_extract_eco)

$(BUILD)/7_vt_swap.odb: $(BUILD)/7_eco.odb $(BUILD)/7_eco.spef $(COMMON) $(call hashed,flow/vt_swap.tcl flow/checks.tcl flow/reports.tcl $(SDC_DEPENDS))
	$(call run_stage,SWAP_SOURCE=7_eco $(OPENROAD) flow/vt_swap.tcl,7_vt_swap)

# A second ECO round, on the swapped database and its extraction (the swap moves no wire), swapped again
$(BUILD)/7_eco_2.odb: $(BUILD)/7_vt_swap.odb $(BUILD)/7_eco.spef $(COMMON) $(call hashed,flow/eco_2.tcl flow/eco.tcl flow/split.tcl $(wildcard flow/$(LEVEL)_eco_2.tcl flow/$(LEVEL)_cts.tcl flow/$(LEVEL)_route.tcl) flow/checks.tcl flow/reports.tcl $(SDC_DEPENDS))
	$(call run_eco,ECO_SOURCE=7_vt_swap ECO_SPEF=7_eco ECO_OUTPUT=7_eco_2 ECO_REROUTE=changed ECO_MARKERS=7_eco_drc.rpt $(OPENROAD) flow/eco_2.tcl,7_eco_2)

$(BUILD)/7_eco_2.spef: $(BUILD)/7_eco_2.odb $(COMMON) $(call hashed,flow/extract.tcl)
	$(call run_stage,EXTRACT_SOURCE=7_eco_2 $(OPENROAD) flow/extract.tcl,7_extract_eco_2)

$(BUILD)/7_vt_swap_2.odb: $(BUILD)/7_eco_2.odb $(BUILD)/7_eco_2.spef $(COMMON) $(call hashed,flow/vt_swap.tcl flow/checks.tcl flow/reports.tcl $(SDC_DEPENDS))
	$(call run_stage,SWAP_SOURCE=7_eco_2 SWAP_OUTPUT=7_vt_swap_2 $(OPENROAD) flow/vt_swap.tcl,7_vt_swap_2)

# Move the cells that the level lists onto other supply rails, and route again their nets and those
# that the last ECO round's router left with markers
$(BUILD)/7_route_fix.odb: $(BUILD)/$(SWAP_RESULT).odb $(COMMON) $(call hashed,flow/route_fix.tcl $(wildcard flow/$(LEVEL)_route.tcl flow/$(LEVEL)_rail_moves.tcl))
	$(call run_stage,FIX_SOURCE=$(SWAP_RESULT) FIX_REPORT=$(ROUTE_MARKERS) FIX_OUTPUT=7_route_fix $(OPENROAD) flow/route_fix.tcl,7_route_fix)

# Fill, netlist, DEF, SPEF and timing on extracted parasitics, from the last ECO round with its markers repaired
FINAL_VIEWS := $(foreach view,odb def v spef sdc,$(BUILD)/8_final.$(view))
$(FINAL_VIEWS) &: $(BUILD)/$(FINAL_SOURCE).odb $(COMMON) $(call hashed,flow/finish.tcl flow/checks.tcl flow/reports.tcl $(SDC_DEPENDS))
	$(call run_stage,FINAL_SOURCE=$(FINAL_SOURCE) $(OPENROAD) flow/finish.tcl,8_final)

# Stream out with KLayout
$(BUILD)/8_final.gds: $(BUILD)/8_final.def $(COMMON) $(call hashed,flow/gds.tcl)
	$(call run_stage,$(OPENROAD) flow/gds.tcl,8_gds)

# CI gate on the globally placed database
$(BUILD)/4_global_place.passed: $(BUILD)/4_global_place.odb $(COMMON) $(call hashed,flow/ci_check.tcl flow/checks.tcl $(SDC_DEPENDS))
	$(call run_stage,$(OPENROAD) flow/ci_check.tcl,4_global_place_check)
	@grep -q '^Check: PASS' $(BUILD)/4_global_place_check.log
	@touch $@

ci-place: $(BUILD)/4_global_place.passed

# Abstract of a placed or routed block, one session for each corner
# A routed source (8_final) is timed on its extracted parasitics.
ABSTRACT_SOURCE ?= 5_place
ABSTRACT_VIEWS := $(BUILD)/$(LEVEL).lef $(foreach corner,SS TT FF,$(BUILD)/$(LEVEL)_$(corner).lib)
ABSTRACT_INPUTS := $(BUILD)/$(ABSTRACT_SOURCE).odb $(BUILD)/abstract_source.txt $(COMMON) \
	$(if $(filter 8_final,$(ABSTRACT_SOURCE)),$(BUILD)/8_final.spef)
abstract: $(ABSTRACT_VIEWS)

$(BUILD)/abstract_source.txt: FORCE
	$(call write_if_changed,echo $(ABSTRACT_SOURCE))

$(BUILD)/$(LEVEL).lef: $(ABSTRACT_INPUTS) $(call hashed,flow/abstract.tcl)
	$(call run_stage,ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) VIEW=lef $(OPENROAD) flow/abstract.tcl,abstract_lef)

$(BUILD)/$(LEVEL)_%.lib: $(ABSTRACT_INPUTS) $(call hashed,flow/abstract.tcl $(SDC_DEPENDS))
	$(call run_stage,ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) VIEW=$* $(OPENROAD) flow/abstract.tcl,abstract_$*)

include flow/handoff.mk

# Project checks in CI
check:
	bash scripts/ci_checks.sh

# Netlist simulation of the loop and the sample latencies, and flat timing of both levels
TOP_NETLIST ?= build/cfr_top/8_final.v
SLICE_NETLIST ?= build/cfr_slice/8_final.v

.PHONY: netlist-sim netlist-sim-self-test flat-timing

netlist-sim:
	bash scripts/netlist_latency.sh --top $(TOP_NETLIST) --slice $(SLICE_NETLIST)

netlist-sim-self-test:
	bash scripts/netlist_latency.sh --top $(TOP_NETLIST) --slice $(SLICE_NETLIST) --self-test

flat-timing:
	@mkdir -p build/netsim/flat_timing
	@status=0; \
	for mode in func shift; do \
		for corner in SS FF; do \
			MODE=$$mode CORNER=$$corner TOP_NETLIST=$(TOP_NETLIST) SLICE_NETLIST=$(SLICE_NETLIST) \
				sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl \
				| tee build/netsim/flat_timing/$${mode}_$$corner.log || status=1; \
		done; \
	done; \
	exit $$status

# Own scripts on the routed level: scan shift, four-state reset and layout targets
SCAN_NETLIST ?= build/$(LEVEL)/8_final.v
SLICE_NETLIST ?= build/cfr_slice/8_final.v
TARGETS_DB ?= build/$(LEVEL)/8_final.odb
.PHONY: scan-sim four-state targets script-tests probes drc-black-boxes

# The top's DRC markers of the M4 rules against the SRAM pins nested in the slices, which the
# sign-off stands in at the slice's level and not at the top's; reads the sign-off's drc results
SRAM_LEFS := $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x28.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
DRC_VIOLATIONS ?= build/signoff/cfr_top/drc/violations.txt
BLACK_BOX_ARGS = build/cfr_top/8_final.def build/cfr_slice/8_final.def build/cfr_slice/cfr_slice.lef $(SRAM_LEFS) \
	--rules M4.W.3,M4.S.2 --layer M4
drc-black-boxes:
	python3 scripts/check_drc_black_boxes.py $(DRC_VIOLATIONS) $(BLACK_BOX_ARGS)

probes:
	bash scripts/probe_checks.sh

scan-sim:
	THREADS=2 bash scripts/scan_shift.sh $(LEVEL) $(SCAN_NETLIST) $(SLICE_NETLIST)

four-state:
	bash scripts/four_state.sh

targets:
	TARGETS_LEVEL=$(LEVEL) TARGETS_DB=$(TARGETS_DB) FLOW_HOME=$(FLOW_HOME) \
		openroad -threads 2 -no_init -no_splash -exit scripts/check_targets.tcl

# The same scripts on damaged inputs, each of which must fail
BAD_TARGETS := build/scripts/check_targets/targets_bad
BAD_FLAT := build/scripts/flat_timing/damaged
script-tests:
	THREADS=2 bash scripts/scan_shift.sh --self-test cfr_slice build/cfr_slice/5_place.odb
	bash scripts/four_state.sh --self-test
	@mkdir -p $(dir $(BAD_TARGETS))
	GOOD_DB=build/cfr_top/5_place.odb BAD_DB=$(BAD_TARGETS).odb \
		openroad -threads 2 -no_init -no_splash -exit tests/cases/targets_bad/damage.tcl
	! TARGETS_LEVEL=cfr_top TARGETS_DB=$(BAD_TARGETS).odb FLOW_HOME=$(FLOW_HOME) \
		openroad -threads 2 -no_init -no_splash -exit scripts/check_targets.tcl | tee $(BAD_TARGETS).log
	grep -q '^FAIL channel_width' $(BAD_TARGETS).log
	grep -q '^FAIL slvt_share' $(BAD_TARGETS).log
	@mkdir -p $(dir $(BAD_FLAT))
	python3 tests/cases/flat_timing_bad/damage.py build/cfr_top/8_final.spef $(BAD_FLAT).spef
	! MODE=func CORNER=SS OUT=$(BAD_FLAT) TOP_SPEF=$(BAD_FLAT).spef TOP_NETLIST=$(TOP_NETLIST) SLICE_NETLIST=$(SLICE_NETLIST) \
		sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl > $(BAD_FLAT).log
	grep -q '^FAIL 1 drivers with loads unannotated' $(BAD_FLAT).log
	! python3 scripts/check_drc_black_boxes.py tests/cases/drc_black_boxes/off_pins.txt $(BLACK_BOX_ARGS) \
		| tee build/scripts/drc_black_boxes_bad.log
	grep -q '^DRC BLACK BOXES FAIL: 1 of 2 markers lie off' build/scripts/drc_black_boxes_bad.log
	bash tests/cases/handoff_missing/stand_in.sh build/scripts/handoff_missing
	! $(MAKE) --no-print-directory HANDOFF_NO_BUILD=1 HANDOFF_DIR=build/scripts/handoff_missing/handoff \
		HANDOFF_SLICE=build/scripts/handoff_missing/cfr_slice HANDOFF_TOP=build/scripts/handoff_missing/cfr_top \
		handoff | tee build/scripts/handoff_missing.log
	grep -q '^Hand-off: view cfr_slice_TT.lib is missing' build/scripts/handoff_missing.log
	grep -q '^Hand-off: view cfr_top.spef is empty' build/scripts/handoff_missing.log
	grep -q "^Hand-off: views cfr_slice.lef and cfr_slice_\*.lib come from '5_place'" build/scripts/handoff_missing.log
	bash tests/cases/handoff_sdc/stand_in.sh build/scripts/handoff_sdc/views
	! bash scripts/check_handoff_sdc.sh build/scripts/handoff_sdc/views cfr_slice func build/scripts/handoff_sdc/check \
		| tee build/scripts/handoff_sdc.log
	grep -q 'FAIL read_sdc: .* source of /opt/signoff/sdc.tcl, which is not a hand-off view' build/scripts/handoff_sdc.log
	grep -q '^Hand-off SDC: cfr_slice_func holds set_input_delay [1-9][0-9]* as the flow reads it, set_input_delay 0 as handed off' \
		build/scripts/handoff_sdc.log
	bash tests/cases/view_paths/stand_in.sh build/scripts/view_paths
	bash scripts/check_view_paths.sh build/scripts/view_paths/views build/scripts/view_paths/cfr_slice \
		build/scripts/view_paths/cfr_top clean.sdc clean.lib | tee build/scripts/view_paths_clean.log
	! bash scripts/check_view_paths.sh build/scripts/view_paths/views build/scripts/view_paths/cfr_slice \
		build/scripts/view_paths/cfr_top clean.sdc clean.lib named.spef | tee build/scripts/view_paths.log
	grep -q '^View paths: named.spef names /opt/signoff or a build folder' build/scripts/view_paths.log
	! grep -q '^View paths: clean' build/scripts/view_paths.log
	! python3 scripts/flat_netlist.py $(SLICE_NETLIST) $(SLICE_NETLIST) build/scripts/flat_netlist_clash.v \
		| tee build/scripts/flat_netlist_clash.log
	grep -q '^FAIL module cfr_slice is defined 2 times' build/scripts/flat_netlist_clash.log
	! FLAT_NETLIST=$(TOP_NETLIST) sta -no_init -no_splash -threads 2 -exit scripts/flat_link.tcl \
		| tee build/scripts/flat_link_bad.log
	grep -q '^FAIL linker: .*module cfr_slice not found' build/scripts/flat_link_bad.log
	$${PYTHON_EXE:-python3} tests/cases/top_gds_bad/layouts.py build/scripts/top_gds_bad
	! $${PYTHON_EXE:-python3} scripts/check_top_gds.py build/scripts/top_gds_bad/top.gds build/scripts/top_gds_bad/slice.gds \
		| tee build/scripts/top_gds_bad.log
	grep -q '^FAIL cfr_slice in .* holds no shapes' build/scripts/top_gds_bad.log
	$(MAKE) --no-print-directory as-built-bad

clean:
	rm -rf build/cfr_slice build/cfr_top build/handoff $(HASH)

# Whole sign-off from a clean checkout: both levels to GDS, the hand-off views, the command at each
# level, then the project's own scripts. Every step after the build runs, and any failure fails the target.
# The slice's sign-off and scripts run beside the top's build, and the scripts on the top beside the
# top's sign-off, so each side's log is printed when it ends. The top's sign-off takes most cores, since
# its drc runs one deck a window and the scripts beside it use two threads each. The drc markers are placed last, since
# they are read from the top's sign-off.
SIDE_JOBS ?= 6
TOP_SIGNOFF_JOBS ?= 12
SIGNOFF_LOGS := build/signoff_logs
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory LEVEL=cfr_slice THREADS=$(THREADS) gds
	$(MAKE) --no-print-directory -j 4 LEVEL=cfr_slice THREADS=2 ABSTRACT_SOURCE=8_final abstract
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	( side=0; \
	  signoff run signoff/cfr_slice.toml -j $(SIDE_JOBS) || side=1; \
	  $(MAKE) --no-print-directory LEVEL=cfr_slice scan-sim || side=1; \
	  $(MAKE) --no-print-directory LEVEL=cfr_slice targets || side=1; \
	  exit $$side ) > $(SIGNOFF_LOGS)/slice.log 2>&1 & slice=$$!; \
	built=0; \
	$(MAKE) --no-print-directory LEVEL=cfr_top THREADS=$(THREADS) gds || built=1; \
	wait $$slice || status=1; \
	cat $(SIGNOFF_LOGS)/slice.log; \
	[ $$built = 0 ] || exit 1; \
	signoff run signoff/cfr_top.toml -j $(TOP_SIGNOFF_JOBS) > $(SIGNOFF_LOGS)/top.log 2>&1 & top=$$!; \
	$(MAKE) --no-print-directory HANDOFF_NO_BUILD=1 handoff || status=1; \
	$(MAKE) --no-print-directory LEVEL=cfr_top scan-sim || status=1; \
	$(MAKE) --no-print-directory four-state || status=1; \
	$(MAKE) --no-print-directory LEVEL=cfr_top targets || status=1; \
	$(MAKE) --no-print-directory netlist-sim || status=1; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	$(MAKE) --no-print-directory script-tests || status=1; \
	$(MAKE) --no-print-directory probes || status=1; \
	wait $$top || status=1; \
	cat $(SIGNOFF_LOGS)/top.log; \
	$(MAKE) --no-print-directory drc-black-boxes || status=1; \
	exit $$status

include flow/as_built.mk

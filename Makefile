# redgum_iotlb build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

TOP := redgum_iotlb
PROJECT := $(CURDIR)
BUILD := $(PROJECT)/build/$(TOP)
PLATFORM := /opt/orfs/flow/platforms/asap7
LIB_DIR := $(BUILD)/lib

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
PERIOD_PS := $(shell python3 -c 'import json; print(round(1000 * json.load(open("design.json"))["clocks"][0]["period_ns"]))')
SDC_FILES := $(wildcard constraints/*.sdc)
MODE_SDC := constraints/$(TOP)_func.sdc constraints/$(TOP)_shift.sdc
SETUP := flow/setup.tcl flow/config.tcl flow/stage.sh

STAGE := flow/stage.sh
OPENROAD := openroad -no_init -no_splash -exit
export PROJECT TOP PLATFORM LIB_DIR PERIOD_PS
export BUILD
export TMPDIR := /tmp

.PHONY: ci all synth floorplan power tap scan global_place repair place reports image \
        cts stitch clock_repair global_route detail_route eco_place eco eco_vt eco_drc eco_hold eco_report route final gds views views-spef views-sdc views-lib views-layout views-activity views-ir signoff check-ir power-reports check-scan check-insertion check-xcheck check-slvt-final check-memory model ci-place check check-constraints check-floorplan check-slvt \
        test-cases bumps ir-estimate clean

all: place reports image check

# Libraries
# The flow reads uncompressed copies of the kit's SS, TT and FF views.
$(LIB_DIR)/stamp:
	mkdir -p $(LIB_DIR)
	for file in $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_nldm_2*.lib*; do \
	    case $$file in *250407*|*SRAM*) continue;; esac; \
	    name=$$(basename $$file .gz); \
	    case $$file in *.gz) zcat $$file > $(LIB_DIR)/$$name;; *) cp $$file $(LIB_DIR)/$$name;; esac; \
	done
	touch $@

# Synthesis
synth: $(LIB_DIR)/stamp
	@RTL_FILES="$(RTL_FILES)" OUT=$(BUILD)/synth $(STAGE) $(BUILD)/synth \
	    -- flow/synth.tcl $(RTL_FILES) \
	    -- env PERIOD_PS=$(PERIOD_PS) yosys -c flow/synth.tcl
	@python3 scripts/cell_count.py $(BUILD)/synth/$(TOP).v
	@python3 scripts/slvt_share.py $(BUILD)/synth/$(TOP).v

# Floorplan, power grid, taps and scan
floorplan: synth
	@$(STAGE) $(BUILD)/floorplan -- $(SETUP) flow/floorplan.tcl $(SDC_FILES) $(BUILD)/synth/stamp \
	    -- $(OPENROAD) flow/floorplan.tcl

power: floorplan
	@$(STAGE) $(BUILD)/power -- $(SETUP) flow/power.tcl flow/power_grid.tcl $(BUILD)/floorplan/stamp \
	    -- $(OPENROAD) flow/power.tcl

tap: power
	@$(STAGE) $(BUILD)/tap -- $(SETUP) flow/tap.tcl $(BUILD)/power/stamp \
	    -- $(OPENROAD) flow/tap.tcl

scan: tap
	@$(STAGE) $(BUILD)/scan -- $(SETUP) flow/scan.tcl $(BUILD)/tap/stamp \
	    -- $(OPENROAD) flow/scan.tcl

# Placement
global_place: scan
	@$(STAGE) $(BUILD)/global_place -- $(SETUP) flow/global_place.tcl $(SDC_FILES) $(BUILD)/scan/stamp \
	    -- $(OPENROAD) flow/global_place.tcl

repair: global_place
	@$(STAGE) $(BUILD)/repair -- $(SETUP) flow/repair.tcl $(SDC_FILES) $(BUILD)/global_place/stamp \
	    -- $(OPENROAD) flow/repair.tcl

place: repair
	@$(STAGE) $(BUILD)/place -- $(SETUP) flow/detail_place.tcl $(SDC_FILES) $(BUILD)/repair/stamp \
	    -- $(OPENROAD) flow/detail_place.tcl

# Timing at SS in both modes
reports: place
	@for mode in func shift; do \
	    MODE=$$mode $(STAGE) $(BUILD)/report_$$mode -- $(SETUP) flow/report.tcl $(SDC_FILES) $(BUILD)/place/stamp \
	        -- $(OPENROAD) flow/report.tcl || exit 1; \
	done
	@grep -h "^timing:" $(BUILD)/report_func/report_func.log $(BUILD)/report_shift/report_shift.log
	@$(STAGE) $(BUILD)/report_congestion -- $(SETUP) flow/congestion.tcl $(BUILD)/place/stamp \
	    -- $(OPENROAD) flow/congestion.tcl
	@grep -h -A12 "Final congestion report" $(BUILD)/report_congestion/report_congestion.log | grep "^[MT]"

image: place
	@$(STAGE) $(BUILD)/image -- flow/image.py $(BUILD)/place/stamp \
	    -- klayout -zz -rd source=$(BUILD)/place/$(TOP).def -rd png=$(BUILD)/place/$(TOP).png \
	       -rd lefs="$(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeregfile_128x64.lef" \
	       -r flow/image.py

# Clock tree, scan stitching and repair
# Chains are stitched after the tree, so that neighbours in a chain share a leaf. From the repair on, each stage reads the SS and FF corners.
cts: place
	@$(STAGE) $(BUILD)/cts -- $(SETUP) flow/cts.tcl $(SDC_FILES) $(BUILD)/place/stamp \
	    -- $(OPENROAD) flow/cts.tcl

stitch: cts
	@$(STAGE) $(BUILD)/stitch -- $(SETUP) flow/stitch.tcl $(SDC_FILES) $(BUILD)/cts/stamp \
	    -- $(OPENROAD) flow/stitch.tcl

clock_repair: stitch
	@CORNERS="ss ff" $(STAGE) $(BUILD)/clock_repair -- $(SETUP) flow/clock_repair.tcl $(SDC_FILES) $(BUILD)/stitch/stamp \
	    -- $(OPENROAD) flow/clock_repair.tcl

# Routing
global_route: clock_repair
	@CORNERS="ss ff" $(STAGE) $(BUILD)/global_route -- $(SETUP) flow/global_route.tcl $(SDC_FILES) $(BUILD)/clock_repair/stamp \
	    -- $(OPENROAD) flow/global_route.tcl

detail_route: global_route
	@$(STAGE) $(BUILD)/detail_route -- $(SETUP) flow/router.tcl flow/detail_route.tcl flow/decaps.tcl $(BUILD)/global_route/stamp \
	    -- $(OPENROAD) flow/detail_route.tcl

# Setup, hold and slew repair on the extracted routed database, then a detailed route of every net
# Extraction runs in a session of its own (flow/eco_extract.tcl), since it rewrites the wires that the router reads.
# The route (flow/eco_route.tcl) is a stage of its own, from a whole global route. Routing only the changed nets
# stopped in run r15 on pins of untouched nets (DRT-1231), so every net is routed.
eco_place: detail_route
	@CORNERS="ss ff" $(STAGE) $(BUILD)/eco_place -- $(SETUP) flow/eco_config.tcl flow/eco_extract.tcl flow/eco.tcl \
	    $(SDC_FILES) $(BUILD)/detail_route/stamp \
	    -- bash -c '$(OPENROAD) flow/eco_extract.tcl && $(OPENROAD) flow/eco.tcl'
	@grep -A4 "^eco: before" $(BUILD)/eco_place/eco_place.log

eco: eco_place
	@CORNERS="ss ff" $(STAGE) $(BUILD)/eco -- $(SETUP) flow/eco_config.tcl flow/router.tcl flow/eco_route.tcl \
	    $(SDC_FILES) $(BUILD)/eco_place/stamp \
	    -- env ECO_ROUTE_ALL=1 $(OPENROAD) flow/eco_route.tcl
	@grep -A4 "^eco: after" $(BUILD)/eco/eco.log

# Threshold-voltage swaps for what setup and hold misses remain, with no wire changed
# The choice (flow/eco_vt_pick.tcl) and the swaps (flow/eco_vt.tcl) run in sessions of their own: the resizer's
# global router drops the wires of the nets it touches.
eco_vt: eco
	@CORNERS="ss ff" $(STAGE) $(BUILD)/eco_vt -- $(SETUP) flow/eco_config.tcl flow/eco_vt_pick.tcl flow/eco_vt.tcl $(SDC_FILES) $(BUILD)/eco/stamp \
	    -- bash -c '$(OPENROAD) flow/eco_vt_pick.tcl && $(OPENROAD) flow/eco_vt.tcl'
	@grep -A4 "^eco_vt: before" $(BUILD)/eco_vt/eco_vt.log; grep -B1 -A4 "^eco_vt: after" $(BUILD)/eco_vt/eco_vt.log

# Detailed route again of the nets at sign-off's DRC markers (flow/eco_drc_markers.txt), with every other wire kept
eco_drc: eco_vt
	@$(STAGE) $(BUILD)/eco_drc -- $(SETUP) flow/eco_config.tcl flow/router.tcl flow/eco_drc.tcl flow/eco_drc_checks.tcl \
	    flow/eco_drc_markers.txt $(BUILD)/eco_vt/stamp \
	    -- $(OPENROAD) flow/eco_drc.tcl
	@grep "^eco_drc:" $(BUILD)/eco_drc/eco_drc.log

# Hold repair on the routed database: buffer chains at the endpoints under the margin in either mode at SS or FF,
# in place of decaps and fillers, with only their nets routed again (flow/eco_hold.tcl)
eco_hold: eco_drc
	@$(STAGE) $(BUILD)/eco_hold -- $(SETUP) flow/eco_config.tcl flow/router.tcl flow/eco_drc_checks.tcl flow/eco_hold.tcl \
	    $(SDC_FILES) $(BUILD)/eco_drc/stamp \
	    -- bash -c 'ECO_HOLD_STEP=extract $(OPENROAD) flow/eco_hold.tcl && \
	       for corner in ff ss; do for mode in func shift; do \
	           ECO_HOLD_STEP=find CORNERS=$$corner MODE=$$mode $(OPENROAD) flow/eco_hold.tcl || exit 1; \
	       done; done && \
	       CORNERS="ss ff" ECO_HOLD_STEP=repair $(OPENROAD) flow/eco_hold.tcl'
	@grep "^eco_hold:" $(BUILD)/eco_hold/eco_hold.log | grep -v " buffers$$" | tail -n 12

# Timing of the finished route, one corner and one mode per session, as sign-off reads it
eco_report: eco_hold
	@$(STAGE) $(BUILD)/eco_report -- $(SETUP) flow/eco_report.tcl $(SDC_FILES) $(BUILD)/eco_hold/stamp \
	    -- bash -c 'CORNERS=ss MODE=extract $(OPENROAD) flow/eco_report.tcl && \
	       for corner in ss ff; do for mode in func shift; do \
	           CORNERS=$$corner MODE=$$mode $(OPENROAD) flow/eco_report.tcl || exit 1; \
	       done; done'
	@grep "^eco_report:" $(BUILD)/eco_report/eco_report.log

# The ECO stages finish the route
route: eco_hold eco_report

# Fill, final views and GDS
# The macros have no layout, so their cells stay empty in the GDS.
final: route
	@$(STAGE) $(BUILD)/final -- $(SETUP) flow/final.tcl $(BUILD)/eco_hold/stamp \
	    -- $(OPENROAD) flow/final.tcl

gds: final
	@$(STAGE) $(BUILD)/gds -- $(BUILD)/final/stamp \
	    -- bash -c 'set -e; \
	       $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
	           --output $(BUILD)/final/klayout.lyt --lef-files $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	           $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	           $(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeregfile_128x64.lef \
	           --reference-dir $(BUILD)/final; \
	       GDS_ALLOW_EMPTY="fake.*" klayout -zz -rd design_name=$(TOP) -rd in_def=$(BUILD)/final/$(TOP).def \
	           -rd in_files="$(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	           -rd seal_file="" -rd out_file=$(BUILD)/final/$(TOP).gds \
	           -rd tech_file=$(BUILD)/final/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py'

# Hand-off views
# Each corner's SPEF and timing model come from a session of their own: with several corners loaded, the fast model takes the slow clock-to-output delays.
VIEW_CORNERS := ss tt ff
VIEW_FILES = $(addprefix $(BUILD)/views/$(TOP),.gds .lef .v _power.v _func.sdc _shift.sdc _virus.saif _ir_VDD.csv _ir_VSS.csv \
    $(foreach corner,$(VIEW_CORNERS),_$(corner).spef _$(corner).lib))

views-spef: final
	@for corner in $(VIEW_CORNERS); do \
	    CORNERS=$$corner $(STAGE) $(BUILD)/views_spef_$$corner -- $(SETUP) flow/views.tcl $(BUILD)/final/stamp \
	        -- $(OPENROAD) flow/views.tcl || exit 1; \
	done

views-sdc: views-spef
	@for mode in func shift; do \
	    MODE=$$mode CORNERS="$(VIEW_CORNERS)" $(STAGE) $(BUILD)/views_sdc_$$mode -- $(SETUP) flow/views_sdc.tcl $(SDC_FILES) \
	        $(foreach corner,$(VIEW_CORNERS),$(BUILD)/views_spef_$(corner)/stamp) \
	        -- $(OPENROAD) flow/views_sdc.tcl || exit 1; \
	done

views-lib: views-sdc
	@for corner in $(VIEW_CORNERS); do \
	    CORNERS=$$corner $(STAGE) $(BUILD)/views_model_$$corner -- $(SETUP) flow/views_model.tcl \
	        $(BUILD)/views_sdc_func/stamp $(BUILD)/views_spef_$$corner/stamp \
	        -- $(OPENROAD) flow/views_model.tcl || exit 1; \
	done

views-layout: gds
	@$(STAGE) $(BUILD)/views_layout -- $(SETUP) flow/views_layout.tcl $(BUILD)/final/stamp $(BUILD)/gds/stamp \
	    -- $(OPENROAD) flow/views_layout.tcl

# Power-virus activity and static IR drop map
# The activity is the testbench's virus window on the final netlist. The map is OpenROAD's own solution of the final
# grid with every instance at 1.25 times its virus power, fed at the bumps of flow/bumps.toml.
views-activity: final
	@$(STAGE) $(BUILD)/views_activity -- scripts/activity/run.sh scripts/activity/window.cpp scripts/activity/saif.py \
	    scripts/scan/cells.v design.json $(wildcard tb/*) $(wildcard models/*.v) $(BUILD)/final/stamp \
	    -- bash scripts/activity/run.sh $(BUILD)/final/$(TOP).v $(BUILD)/views/$(TOP)_virus.saif $(BUILD)/views_activity
	@grep -h "^activity: wrote" $(BUILD)/views_activity/views_activity.log

views-ir: views-activity views-spef
	@$(STAGE) $(BUILD)/views_ir -- flow/views_ir.tcl scripts/ir_table.py flow/config.tcl flow/bumps.toml \
	    signoff/$(TOP).limits.toml constraints/$(TOP)_func.sdc $(BUILD)/views_activity/stamp $(BUILD)/views_spef_tt/stamp \
	    -- bash -c '$(OPENROAD) flow/views_ir.tcl && for net in VDD VSS; do \
	       python3 scripts/ir_table.py $(BUILD)/views_ir/$$net.voltage.csv $$net $(BUILD)/views/$(TOP)_ir_$$net.csv || exit 1; done'
	@grep -h "^views: virus power\|^ir: V" $(BUILD)/views_ir/views_ir.log

# Read every view back in the tool that takes it
views: views-lib views-layout views-ir
	@$(STAGE) $(BUILD)/views_check -- scripts/views_check.sh $(wildcard scripts/views_check_*) flow/config.tcl $(BUILD)/final/stamp $(VIEW_FILES) \
	    -- bash scripts/views_check.sh $(BUILD)/views
	@grep -h "^views:" $(BUILD)/views_check/views_check.log

# Sign-off: the signoff command on the final database, then the own checks
# SIGNOFF_FLAGS=--record writes runs/signoff.csv from a whole run.
# GNU time measures the sign-off run's time and peak memory as stage.sh does for the flow's stages.
signoff: gds
	@status=0; \
	mkdir -p $(BUILD)/signoff_run; rm -f $(BUILD)/signoff_run/stamp; start=$$(date +%s); \
	/usr/bin/time -v -o $(BUILD)/signoff_run/time.txt signoff run signoff/$(TOP).toml $(SIGNOFF_FLAGS) || status=1; \
	echo $$(( $$(date +%s) - start )) > $(BUILD)/signoff_run/seconds; \
	awk -F': ' '/Maximum resident set size/ {print $$2}' $(BUILD)/signoff_run/time.txt > $(BUILD)/signoff_run/peak_kb; \
	echo done > $(BUILD)/signoff_run/stamp; \
	$(MAKE) --no-print-directory -k check-scan check-insertion check-xcheck check-slvt-final check-ir power-reports check-memory || status=1; \
	exit $$status

# Time and peak memory of every stage, against three quarters of the machine's 48 GiB
check-memory:
	python3 scripts/stage_memory.py $(BUILD)

# Static IR drop at 1.25 times the virus load, from the sign-off run's solution, with its map
check-ir:
	python3 scripts/ir_map.py build/signoff/$(TOP)/ir $(BUILD)/final/ir_map

# Static IR estimate of the power grid on the placed database, before routing
# IR_POWER names the instance power report of an earlier sign-off run (power/instances.tsv).
ir-estimate: place
	@test -f "$(IR_POWER)" || { echo "ir-estimate: set IR_POWER to a sign-off instances.tsv"; exit 1; }
	@for net in VDD VSS; do \
	    IR_DB=$(BUILD)/place/$(TOP).odb IR_POWER=$(IR_POWER) IR_NET=$$net IR_OUT=$(BUILD)/ir_estimate \
	        $(OPENROAD) scripts/ir_estimate.tcl > $(BUILD)/ir_estimate_$$net.log 2>&1 || { tail $(BUILD)/ir_estimate_$$net.log; exit 1; }; \
	    grep "ir_estimate:\|Percentage drop" $(BUILD)/ir_estimate_$$net.log | sed "s/^/$$net /"; \
	done

# Power of the whole virus run and of the sustained workload, beside the virus window that sign-off judges
power-reports: gds
	@for name in virus_run sustained; do \
	    signoff run signoff/power/$(TOP)_$$name.toml --only power --out build/signoff/power_$$name | grep -v "^ *note" || exit 1; \
	    python3 -c "import json, sys; figures = json.load(open(sys.argv[1]))['figures']; print(sys.argv[2], {k: v for k, v in figures.items() if 'power' in k or 'workload' in k})" \
	        build/signoff/power_$$name/report.json $$name; \
	done

# Own checks of the stitched and final databases
check-scan: final
	bash scripts/scan/run.sh $(BUILD)/final/$(TOP).v $(BUILD)/stitch/chains.txt

check-insertion: views
	@status=0; \
	for corner in ss ff; do \
	    CHECK_DB=$(BUILD)/final/$(TOP).odb CHECK_CORNER=$$corner CHECK_SPEF=$(BUILD)/views/$(TOP)_$$corner.spef \
	        $(OPENROAD) scripts/check_insertion.tcl | grep "^insertion:" || status=1; \
	done; \
	exit $$status

check-xcheck:
	bash scripts/xcheck/run.sh

check-slvt-final: final
	python3 scripts/slvt_share.py $(BUILD)/final/$(TOP).v

# Protocol models
model:
	$(MAKE) -C model

# Bump sources for sign-off
bumps: power
	cp $(BUILD)/power/bumps.toml flow/bumps.toml

# Own checks
check: check-constraints check-floorplan check-slvt
	bash scripts/check_bumps.sh flow/bumps.toml $(BUILD)/power/bumps.toml

check-constraints: place
	@for sdc in $(MODE_SDC); do \
	    CHECK_DB=$(BUILD)/place/$(TOP).odb CHECK_SDC=$$sdc CHECK_LEGAL=1 $(OPENROAD) scripts/check_design.tcl | grep "^check:" || exit 1; \
	done

check-floorplan: place
	CHECK_DB=$(BUILD)/place/$(TOP).odb CHECK_LEGAL=1 $(OPENROAD) scripts/check_floorplan.tcl | grep "^check:"

check-slvt: place
	python3 scripts/slvt_share.py $(BUILD)/place/$(TOP).v

# Continuous integration: synthesis to global placement
ci-place: global_place
	@for sdc in $(MODE_SDC); do \
	    log=$(BUILD)/global_place/check_design_$$(basename $$sdc .sdc).log; \
	    CHECK_DB=$(BUILD)/global_place/$(TOP).odb CHECK_SDC=$$sdc $(OPENROAD) scripts/check_design.tcl > $$log 2>&1; \
	    status=$$?; grep "^check:" $$log; [ $$status -eq 0 ] || exit 1; \
	done
	@log=$(BUILD)/global_place/check_floorplan.log; \
	    CHECK_DB=$(BUILD)/global_place/$(TOP).odb $(OPENROAD) scripts/check_floorplan.tcl > $$log 2>&1; \
	    status=$$?; grep "^check:" $$log; [ $$status -eq 0 ]
	signoff run signoff/$(TOP).toml --early $(BUILD)/global_place/$(TOP).odb --out build/flow/early

# Bad inputs, each of which must fail its check
test-cases: global_place
	bash tests/cases/run.sh $(BUILD)/global_place/$(TOP).odb

clean:
	rm -rf $(BUILD)

# Continuous integration: bench, flow to global placement, own checks
ci:
	bash scripts/ci.sh

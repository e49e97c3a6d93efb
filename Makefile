# dcr_engine build
#
# A stage runs again only when the content of its inputs changes: each
# stage depends on a stamp holding the md5 of its inputs, and the stamp is
# rewritten only when that sum differs.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
PLATFORM := $(FLOW_HOME)/platforms/asap7
BUILD := build/flow
STACK := build/stack
THREADS := 8
# Detailed routing and the routed ECO get more threads; each count is fixed,
# since a run repeats exactly only at the same count
ROUTE_THREADS := 12
export FLOW_HOME
export STACK_DIR := $(STACK)
# Layout pictures are drawn without a display
export QT_QPA_PLATFORM := offscreen

YOSYS := yosys
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
OPENROAD_ROUTE := openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit
TCLSH := tclsh

# RTL, from design.json when it names the files
DESIGN_FILES ?= $(shell if [ -f design.json ]; then \
	python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; \
	else echo rtl/dcr_pkg.sv $$(ls rtl/*.sv | grep -v '^rtl/dcr_pkg.sv$$'); fi)
FLOW_SDC := constraints/func.sdc
export FLOW_SDC

# Stamp: md5 of the listed files and of the given text
define stamp
	@mkdir -p $(dir $@)
	@{ echo '$(2)'; cat $(1); } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

.DELETE_ON_ERROR:

.PHONY: stack synth floorplan pdn place flow-place clean-flow FORCE
FORCE:

stack: $(STACK)/asap7_tech_7m.lef
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb
flow-place: place

# Seven-layer stack
STACK_INPUTS := flow/stack.tcl $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/setRC.tcl \
	$(PLATFORM)/openRoad/make_tracks.tcl $(PLATFORM)/rcx_patterns.rules
$(STACK)/inputs.md5: FORCE
	$(call stamp,$(STACK_INPUTS),)
$(STACK)/asap7_tech_7m.lef: $(STACK)/inputs.md5
	$(TCLSH) flow/stack.tcl $(STACK)

# Synthesis
SYNTH_INPUTS := flow/synth.tcl flow/platform.tcl $(DESIGN_FILES)
$(BUILD)/synth.md5: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(DESIGN_FILES))
$(BUILD)/1_synth.v: $(BUILD)/synth.md5
	DESIGN_FILES="$(DESIGN_FILES)" SYNTH_NETLIST=$@ FLOW_BUILD=$(BUILD) \
		$(YOSYS) -c flow/synth.tcl > $(BUILD)/1_synth.log 2>&1 || { tail -20 $(BUILD)/1_synth.log; exit 1; }
	@grep -A3 "Chip area for module" $(BUILD)/synth_stat.txt
	@grep -E "^ +[0-9]+ +[0-9.E+]+ +cells$$" $(BUILD)/synth_stat.txt

# Floorplan
FLOORPLAN_INPUTS := flow/floorplan.tcl flow/platform.tcl $(FLOW_SDC) $(BUILD)/1_synth.v \
	$(STACK)/asap7_tech_7m.lef $(STACK)/make_tracks.tcl $(STACK)/setRC.tcl
$(BUILD)/floorplan.md5: FORCE $(BUILD)/1_synth.v $(STACK)/asap7_tech_7m.lef
	$(call stamp,$(FLOORPLAN_INPUTS),)
$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.md5
	SYNTH_NETLIST=$(BUILD)/1_synth.v FLOOR_ODB=$@ \
		$(OPENROAD) flow/floorplan.tcl > $(BUILD)/2_floorplan.log 2>&1 || { tail -20 $(BUILD)/2_floorplan.log; exit 1; }
	@grep "^floorplan: [0-9]*\|^floorplan: die" $(BUILD)/2_floorplan.log

# Power grid
PDN_INPUTS := flow/pdn.tcl flow/platform.tcl $(FLOW_SDC) $(BUILD)/2_floorplan.odb
$(BUILD)/pdn.md5: FORCE $(BUILD)/2_floorplan.odb
	$(call stamp,$(PDN_INPUTS),)
$(BUILD)/3_pdn.odb: $(BUILD)/pdn.md5
	FLOOR_ODB=$(BUILD)/2_floorplan.odb PDN_ODB=$@ \
		$(OPENROAD) flow/pdn.tcl > $(BUILD)/3_pdn.log 2>&1 || { tail -20 $(BUILD)/3_pdn.log; exit 1; }
	@grep "^pdn:" $(BUILD)/3_pdn.log

# Placement
PLACE_INPUTS := flow/place.tcl flow/platform.tcl $(FLOW_SDC) $(BUILD)/3_pdn.odb
$(BUILD)/place.md5: FORCE $(BUILD)/3_pdn.odb
	$(call stamp,$(PLACE_INPUTS),)
$(BUILD)/4_place.odb: $(BUILD)/place.md5
	PDN_ODB=$(BUILD)/3_pdn.odb PLACE_ODB=$@ REPORT_DIR=$(BUILD) \
		$(OPENROAD) flow/place.tcl > $(BUILD)/4_place.log 2>&1 || { tail -20 $(BUILD)/4_place.log; exit 1; }
	@grep "^place:" $(BUILD)/4_place.log

clean-flow:
	rm -rf $(BUILD)/*.odb $(BUILD)/*.v $(BUILD)/*.md5 $(BUILD)/*.log $(STACK)

# Landing checks, as CI runs them
.PHONY: ci
ci:
	bash scripts/ci.sh

# Murphi models, outside CI
.PHONY: model
model:
	sh model/run.sh

# Clock trees, from the stitched database once the scan stage exists
.PHONY: cts groute route eco markers finish flow-final
cts: $(BUILD)/6_cts.odb
groute: $(BUILD)/7_groute.odb
route: $(BUILD)/7_route.odb
eco: $(BUILD)/7_eco.odb
markers: $(BUILD)/7_markers.odb
finish: $(BUILD)/8_final.gds
flow-final: finish

CTS_SOURCE := $(if $(wildcard flow/scan.tcl),$(BUILD)/5_scan.odb,$(BUILD)/4_place.odb)
CTS_INPUTS := flow/cts.tcl flow/scan_order.tcl flow/slack.tcl flow/platform.tcl $(FLOW_SDC) $(CTS_SOURCE)
$(BUILD)/cts.md5: FORCE $(CTS_SOURCE)
	$(call stamp,$(CTS_INPUTS),)
$(BUILD)/6_cts.odb: $(BUILD)/cts.md5
	SCAN_ODB=$(CTS_SOURCE) CTS_ODB=$@ REPORT_DIR=$(BUILD) \
		$(OPENROAD) flow/cts.tcl > $(BUILD)/6_cts.log 2>&1 || { tail -20 $(BUILD)/6_cts.log; exit 1; }
	@grep "^cts:\|^scan_order:" $(BUILD)/6_cts.log
	@CHECK_ODB=$@ $(OPENROAD) scripts/hold_buffers.tcl 2>&1 | grep "^hold_buffers:"

# Scan chains, stitched on the placed database
.PHONY: scan
scan: $(BUILD)/5_scan.odb

SCAN_INPUTS := flow/scan.tcl flow/platform.tcl $(FLOW_SDC) $(BUILD)/4_place.odb
$(BUILD)/scan.md5: FORCE $(BUILD)/4_place.odb
	$(call stamp,$(SCAN_INPUTS),)
$(BUILD)/5_scan.odb: $(BUILD)/scan.md5
	PLACE_ODB=$(BUILD)/4_place.odb SCAN_ODB=$@ SCAN_NETLIST=$(BUILD)/5_scan.v \
		$(OPENROAD) flow/scan.tcl > $(BUILD)/5_scan.log 2>&1 || { tail -20 $(BUILD)/5_scan.log; exit 1; }
	@grep "^scan: [0-9]\|^scan: worst" $(BUILD)/5_scan.log
$(BUILD)/5_scan.v: $(BUILD)/5_scan.odb

# Global routing and repair on its parasitics, judged before detailed routing
GROUTE_INPUTS := flow/groute.tcl flow/slack.tcl flow/platform.tcl $(FLOW_SDC) $(BUILD)/6_cts.odb
$(BUILD)/groute.md5: FORCE $(BUILD)/6_cts.odb
	$(call stamp,$(GROUTE_INPUTS),)
$(BUILD)/7_groute.odb: $(BUILD)/groute.md5
	CTS_ODB=$(BUILD)/6_cts.odb GROUTE_ODB=$@ REPORT_DIR=$(BUILD) \
		$(OPENROAD) flow/groute.tcl > $(BUILD)/7_groute.log 2>&1 || { tail -20 $(BUILD)/7_groute.log; exit 1; }
	@grep "^route:" $(BUILD)/7_groute.log
	@CHECK_ODB=$@ $(OPENROAD) scripts/hold_buffers.tcl 2>&1 | grep "^hold_buffers:"

# Detailed routing from the guides kept in the global-routed database
ROUTE_INPUTS := flow/droute.tcl flow/platform.tcl $(BUILD)/7_groute.odb
$(BUILD)/route.md5: FORCE $(BUILD)/7_groute.odb
	$(call stamp,$(ROUTE_INPUTS),)
$(BUILD)/7_route.odb: $(BUILD)/route.md5
	GROUTE_ODB=$(BUILD)/7_groute.odb ROUTE_ODB=$@ REPORT_DIR=$(BUILD) \
		$(OPENROAD_ROUTE) flow/droute.tcl > $(BUILD)/7_route.log 2>&1 || { tail -20 $(BUILD)/7_route.log; exit 1; }
	@grep "^route:" $(BUILD)/7_route.log

# Timing ECO on the routed database, on extracted parasitics
ECO_INPUTS := flow/eco.tcl flow/slack.tcl flow/extract.tcl flow/platform.tcl $(FLOW_SDC) $(BUILD)/7_route.odb
$(BUILD)/eco.md5: FORCE $(BUILD)/7_route.odb
	$(call stamp,$(ECO_INPUTS),)
$(BUILD)/7_eco.odb: $(BUILD)/eco.md5
	ROUTE_ODB=$(BUILD)/7_route.odb ECO_ODB=$@ REPORT_DIR=$(BUILD) \
		$(OPENROAD_ROUTE) flow/eco.tcl > $(BUILD)/7_eco.log 2>&1 || { tail -20 $(BUILD)/7_eco.log; exit 1; }
	@grep "^eco:" $(BUILD)/7_eco.log

# Router markers left by the ECO, routed again with the nets around them
MARKERS_INPUTS := flow/markers.tcl flow/slack.tcl flow/extract.tcl flow/platform.tcl $(FLOW_SDC) $(BUILD)/7_eco.odb $(BUILD)/7_eco.log
$(BUILD)/markers.md5: FORCE $(BUILD)/7_eco.odb
	$(call stamp,$(MARKERS_INPUTS),)
$(BUILD)/7_markers.odb: $(BUILD)/markers.md5
	ECO_ODB=$(BUILD)/7_eco.odb ECO_LOG=$(BUILD)/7_eco.log MARKERS_ODB=$@ REPORT_DIR=$(BUILD) \
		$(OPENROAD_ROUTE) flow/markers.tcl > $(BUILD)/7_markers.log 2>&1 || { tail -20 $(BUILD)/7_markers.log; exit 1; }
	@grep "^markers:" $(BUILD)/7_markers.log

# Fill, final database, DEF, netlist and GDS
FINISH_INPUTS := flow/finish.tcl flow/slack.tcl flow/extract.tcl flow/platform.tcl $(FLOW_SDC) $(BUILD)/7_markers.odb
$(BUILD)/finish.md5: FORCE $(BUILD)/7_markers.odb
	$(call stamp,$(FINISH_INPUTS),)
$(BUILD)/8_final.gds: $(BUILD)/finish.md5
	ROUTE_ODB=$(BUILD)/7_markers.odb FINAL_ODB=$(BUILD)/8_final.odb REPORT_DIR=$(BUILD) \
		$(OPENROAD) flow/finish.tcl > $(BUILD)/8_final.log 2>&1 || { tail -20 $(BUILD)/8_final.log; exit 1; }
	@grep "^finish:" $(BUILD)/8_final.log
	scripts/gds_layers $@

# Hand-off views: GDS, LEF abstract, Liberty of each corner (one corner a
# session), SPEF, the final netlist, the SDC of each mode written from the
# final database and the stack script, then each view read back alone
VIEWS := build/views
VIEW_INPUTS := flow/views.tcl flow/handoff_sdc.tcl flow/platform.tcl constraints/func.sdc constraints/shift.sdc \
	scripts/check_views scripts/check_views.tcl $(BUILD)/8_final.gds
$(VIEWS)/inputs.md5: FORCE $(BUILD)/8_final.gds
	$(call stamp,$(VIEW_INPUTS),)
$(VIEWS)/dcr_engine.lef: $(VIEWS)/inputs.md5
	for corner in SS TT FF; do \
		FINAL_ODB=$(BUILD)/8_final.odb VIEW_CORNER=$$corner VIEW_DIR=$(VIEWS) \
			$(OPENROAD) flow/views.tcl > $(VIEWS)/views_$$corner.log 2>&1 || { tail -20 $(VIEWS)/views_$$corner.log; exit 1; }; \
	done
	for mode in func shift; do \
		FINAL_ODB=$(BUILD)/8_final.odb VIEW_DIR=$(VIEWS) VIEW_MODE=$$mode VIEW_SDC=constraints/$$mode.sdc \
			$(OPENROAD) flow/handoff_sdc.tcl > $(VIEWS)/sdc_$$mode.log 2>&1 || { tail -20 $(VIEWS)/sdc_$$mode.log; exit 1; }; \
		grep "^handoff_sdc:" $(VIEWS)/sdc_$$mode.log; \
	done
	cp $(BUILD)/8_final.gds $(VIEWS)/dcr_engine.gds
	cp $(BUILD)/8_final.v $(VIEWS)/dcr_engine.v
	cp flow/stack.tcl $(VIEWS)/stack.tcl
	scripts/check_views --views $(VIEWS) --flow $(BUILD) --tech-lef $(STACK)/asap7_tech_7m.lef | tee $(VIEWS)/check_views.log

.PHONY: views
views: $(VIEWS)/dcr_engine.lef

# Whole sign-off: the build to GDS and views, signoff's every check and the
# project's own checks, summed up in build/signoff/summary.txt
.PHONY: signoff
signoff:
	bash scripts/signoff.sh

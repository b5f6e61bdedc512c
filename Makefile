# Abakan-QDE build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.PHONY: all synth floorplan place cts route eco final gds views views-check signoff ci-flow model bench unit formal clean FORCE

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp
export QT_QPA_PLATFORM ?= offscreen
export QDE_BUILD ?= build/qde
PYTHON_EXE ?= python3
NUM_CORES ?= 4

# Sources
RTL_FILES ?= rtl/qde_pkg.sv $(filter-out rtl/qde_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
STAMPS := $(QDE_BUILD)/stamps
LOGS := $(QDE_BUILD)/logs

# Cells kept out of synthesis, from the flow settings; the platform overwrites any other setting
DONT_USE_CELLS := $(shell sed -n 's/^set dont_use_cells {\(.*\)}$$/\1/p' flow/settings.tcl)

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(QDE_BUILD)/orfs \
	QDE_ROOT=$(CURDIR) \
	QDE_VERILOG_FILES="$(abspath $(RTL_FILES))" \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE_CELLS)"
ORFS_RESULTS := $(QDE_BUILD)/orfs/results/asap7/qde/base
OPENROAD := openroad -no_init -exit -threads $(NUM_CORES)

all: gds

# Record a stage's inputs by content. The file is rewritten only when the content changes, so a
# stage reruns after a real edit and never after a checkout or a copy that only moves dates.
define record_inputs
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@echo "$(2)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(@F:.sum=) changed"; fi
endef

# Synthesis
synth: $(QDE_BUILD)/01_synth.v

$(STAMPS)/synth.sum: FORCE
	$(call record_inputs,$(RTL_FILES) flow/config.mk flow/synth_canonicalize.tcl flow/merged_registers.py,$(DONT_USE_CELLS))

$(QDE_BUILD)/01_synth.v: $(STAMPS)/synth.sum
	@mkdir -p $(LOGS)
	$(ORFS) clean_synth
	$(ORFS) synth 2>&1 | tee $(LOGS)/01_synth.log
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(QDE_BUILD)/orfs/reports/asap7/qde/base/synth_stat.txt $(QDE_BUILD)/01_synth_stat.txt

# Floorplan
floorplan: $(QDE_BUILD)/05_power.odb

# Every later stage reads the constraints, so they enter here and not at synthesis, which takes
# only the clock period from them
$(STAMPS)/floorplan.sum: $(STAMPS)/synth.sum FORCE
	$(call record_inputs,$< flow/floorplan.tcl flow/common.tcl flow/settings.tcl flow/qde.sdc $(CONSTRAINTS))

$(QDE_BUILD)/02_floorplan.odb: $(STAMPS)/floorplan.sum | $(QDE_BUILD)/01_synth.v
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/02_floorplan.log

$(STAMPS)/macros.sum: $(STAMPS)/floorplan.sum FORCE
	$(call record_inputs,$< flow/macro_place.tcl)

$(QDE_BUILD)/03_macros.odb: $(STAMPS)/macros.sum | $(QDE_BUILD)/02_floorplan.odb
	$(OPENROAD) flow/macro_place.tcl 2>&1 | tee $(LOGS)/03_macros.log

$(STAMPS)/pins.sum: $(STAMPS)/macros.sum FORCE
	$(call record_inputs,$< flow/pin_place.tcl)

$(QDE_BUILD)/04_pins.odb: $(STAMPS)/pins.sum | $(QDE_BUILD)/03_macros.odb
	$(OPENROAD) flow/pin_place.tcl 2>&1 | tee $(LOGS)/04_pins.log

$(STAMPS)/power.sum: $(STAMPS)/pins.sum FORCE
	$(call record_inputs,$< flow/power_grid.tcl)

$(QDE_BUILD)/05_power.odb: $(STAMPS)/power.sum | $(QDE_BUILD)/04_pins.odb
	$(OPENROAD) flow/power_grid.tcl 2>&1 | tee $(LOGS)/05_power.log

# Placement
place: $(QDE_BUILD)/08_place.odb

$(STAMPS)/scan.sum: $(STAMPS)/power.sum FORCE
	$(call record_inputs,$< flow/scan_swap.tcl)

$(QDE_BUILD)/06_scan.odb: $(STAMPS)/scan.sum | $(QDE_BUILD)/05_power.odb
	$(OPENROAD) flow/scan_swap.tcl 2>&1 | tee $(LOGS)/06_scan.log

$(STAMPS)/global.sum: $(STAMPS)/scan.sum FORCE
	$(call record_inputs,$< flow/global_place.tcl)

$(QDE_BUILD)/07_global.odb: $(STAMPS)/global.sum | $(QDE_BUILD)/06_scan.odb
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOGS)/07_global.log

$(STAMPS)/place.sum: $(STAMPS)/global.sum FORCE
	$(call record_inputs,$< flow/place.tcl flow/scan_stitch.tcl flow/layout_image.tcl)

$(QDE_BUILD)/08_place.odb: $(STAMPS)/place.sum | $(QDE_BUILD)/07_global.odb
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/08_place.log

# Clock trees, with timing repair at both corners
cts: $(QDE_BUILD)/09_1_cts.odb

$(STAMPS)/cts.sum: $(STAMPS)/place.sum FORCE
	$(call record_inputs,$< flow/cts.tcl flow/clock_repair.tcl flow/scan_order.tcl flow/qde_repair.sdc)

$(QDE_BUILD)/09_1_cts.odb: $(STAMPS)/cts.sum | $(QDE_BUILD)/08_place.odb
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/09_1_cts.log

# Global and detailed routing
route: $(QDE_BUILD)/09_3_route.odb

$(STAMPS)/groute.sum: $(STAMPS)/cts.sum FORCE
	$(call record_inputs,$< flow/global_route.tcl flow/global_route_repair.tcl flow/load_split.tcl flow/clock_repair.tcl flow/clock_slew.tcl)

$(QDE_BUILD)/09_2_groute.odb: $(STAMPS)/groute.sum | $(QDE_BUILD)/09_1_cts.odb
	$(OPENROAD) flow/global_route.tcl 2>&1 | tee $(LOGS)/09_2_groute.log
	$(OPENROAD) flow/global_route_repair.tcl 2>&1 | tee $(LOGS)/09_2_groute_repair.log

$(STAMPS)/droute.sum: $(STAMPS)/groute.sum FORCE
	$(call record_inputs,$< flow/detail_route.tcl)

$(QDE_BUILD)/09_3_route.odb: $(STAMPS)/droute.sum | $(QDE_BUILD)/09_2_groute.odb
	$(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(LOGS)/09_3_route.log

# Timing repair on the extracted wires of the routed design
eco: $(QDE_BUILD)/09_4_eco.odb

$(STAMPS)/eco.sum: $(STAMPS)/droute.sum FORCE
	$(call record_inputs,$< flow/eco.tcl flow/eco_apply.tcl)

$(QDE_BUILD)/09_4_eco.odb: $(STAMPS)/eco.sum | $(QDE_BUILD)/09_3_route.odb
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/09_4_eco.log
	$(OPENROAD) flow/eco_apply.tcl 2>&1 | tee $(LOGS)/09_4_eco_apply.log

# Fill, netlist, parasitics and the routed picture
final: $(QDE_BUILD)/10_final.odb

$(STAMPS)/final.sum: $(STAMPS)/eco.sum FORCE
	$(call record_inputs,$< flow/finish.tcl flow/layout_image.tcl)

$(QDE_BUILD)/10_final.odb: $(STAMPS)/final.sum | $(QDE_BUILD)/09_4_eco.odb
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/10_final.log

# Stream the GDS with the platform's layer map, keeping the cells as instances
# The memories have no layout in the kit and stay empty cells.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KLAYOUT_DIR := $(QDE_BUILD)/klayout
LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(foreach master,fakeram7_128x64 fakeram_256x128 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(master).lef)
CELL_GDS := $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

gds: $(QDE_BUILD)/10_final.gds

$(QDE_BUILD)/10_final.gds: $(QDE_BUILD)/10_final.odb
	mkdir -p $(KLAYOUT_DIR)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(KLAYOUT_DIR)/asap7.lyt \
		--lef-files $(LEF_FILES) \
		--reference-dir $(QDE_BUILD)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz \
		-rd design_name=qde \
		-rd in_def=$(QDE_BUILD)/10_final.def \
		-rd in_files="$(CELL_GDS)" \
		-rd seal_file="" \
		-rd out_file=$@ \
		-rd tech_file=$(KLAYOUT_DIR)/asap7.lyt \
		-rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/10_gds.log

# Hand-off views, built from whatever final database the build folder holds
# The views never start the flow: a new routed pass is taken in by running make final and
# make gds first, and the views then rebuild because the database's content changed.
VIEWS := $(QDE_BUILD)/views
VIEW_SESSIONS := func_SS func_FF func_TT shift_SS shift_FF capture_SS capture_FF
FINAL_FILES := $(foreach kind,odb v spef gds def,$(QDE_BUILD)/10_final.$(kind))

views: $(VIEWS)/check.done

views-check: $(VIEWS)/check.done

$(STAMPS)/views.sum: FORCE
	@test ! $(QDE_BUILD)/10_final.def -nt $(QDE_BUILD)/10_final.gds || \
		{ echo "$(QDE_BUILD)/10_final.gds is older than the final DEF; run make gds first"; exit 1; }
	$(call record_inputs,$(FINAL_FILES) flow/views.tcl flow/views_calibrate.py flow/common.tcl flow/settings.tcl $(CONSTRAINTS),$(VIEW_SESSIONS))

# One OpenROAD session at a time, each a mode at one corner, and then the calibration of its input
# bounds and clock-to-output tables into a latest and an earliest model
# The kit has one extraction rule set, so every corner's SPEF is the same extraction.
$(VIEWS)/views.done: $(STAMPS)/views.sum
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/check $(LOGS)
	for session in $(VIEW_SESSIONS); do \
		QDE_MODE=$${session%_*} QDE_CORNER=$${session#*_} $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/10_views_$$session.log; \
		$(PYTHON_EXE) flow/views_calibrate.py $(VIEWS)/check/qde_$$session.model.lib \
			$(VIEWS)/check/qde_$$session.outputs $(VIEWS)/check/qde_$$session.inputs \
			$(VIEWS)/qde_$$session.lib $(VIEWS)/qde_$${session}_min.lib; \
	done
	cp $(QDE_BUILD)/10_final.gds $(VIEWS)/qde.gds
	cp $(QDE_BUILD)/10_final.v $(VIEWS)/qde.v
	cp $(QDE_BUILD)/10_final.spef $(VIEWS)/qde_SS.spef
	ln -f $(VIEWS)/qde_SS.spef $(VIEWS)/qde_FF.spef
	ln -f $(VIEWS)/qde_SS.spef $(VIEWS)/qde_TT.spef
	touch $@

$(VIEWS)/check.done: $(VIEWS)/views.done scripts/check_views.sh scripts/check_views.tcl scripts/check_gds_lef.py
	QDE_VIEWS=$(VIEWS) bash scripts/check_views.sh $(VIEW_SESSIONS) 2>&1 | tee $(LOGS)/10_views_check.log
	touch $@

# Sign-off of every group, with the project's own checks on the final database beside it, so that
# every miss is seen in one run whatever the verdict
SIGNOFF_CORES ?= $(NUM_CORES)

signoff: gds
	mkdir -p build/checks
	bash scripts/project_checks.sh > build/checks/summary.log 2>&1 & checks=$$!; \
	signoff run signoff/qde.toml -j $(SIGNOFF_CORES) --record; \
	verdict=$$?; \
	wait $$checks; \
	passed=$$?; \
	cat build/checks/summary.log; \
	[ $$verdict -eq 0 ] && [ $$passed -eq 0 ]

# Continuous integration: the flow through placement and its own checks
ci-flow: place
	openroad -no_init -exit scripts/check_floorplan.tcl
	bash scripts/test_check_floorplan.sh

# Protocol models, outside CI
model:
	command -v rumur > /dev/null || apt-get install -y rumur
	bash model/run_models.sh

# Testbench on the RTL, through sign-off
bench:
	signoff run signoff/qde.toml --only design,bench

# Unit benches on the RTL
unit:
	bash tests/unit/run.sh

# Equivalence proof of the fetcher's row keep survivor
formal:
	bash tests/formal/run.sh

clean:
	rm -rf $(QDE_BUILD)

FORCE:

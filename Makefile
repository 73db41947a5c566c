# ==========================================================================
# Makefile
# Implementation flow from RTL through placement
# ==========================================================================

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

# --------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------
# CODES_PER_CYCLE=NN overrides the RTL default and builds in a folder of its
# own, so that sizings can be compared side by side.
ifdef CODES_PER_CYCLE
FLOW_DIR ?= build/flow/codes$(CODES_PER_CYCLE)
else
FLOW_DIR ?= build/flow
endif

PYTHON     ?= python3
PYTHON_EXE ?= python3
YOSYS      ?= yosys
OPENROAD   ?= openroad
NICE       ?= nice

# Kit views, as the flow settings name them
config   = $(shell echo 'source flow/config.tcl; puts [set $(1)]' | tclsh)
MACROS   := $(call config,flow_macros)
KIT_LEFS := $(call config,flow_tech_lef) $(call config,flow_cell_lefs)

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(sort $(wildcard rtl/*.sv))
endif

export FLOW_DIR RTL_FILES CODES_PER_CYCLE

LOGS   := $(FLOW_DIR)/logs
STAMPS := $(FLOW_DIR)/stamps

# Settings of one stage: the shared flow_* values and the stage's own
settings = $(shell echo 'source flow/config.tcl; foreach v [lsort [info vars {flow_*}]] {puts "$$v=[set $$v]"}; foreach v [lsort [info vars {$(1)_*}]] {puts "$$v=[set $$v]"}' | tclsh | sha1sum)

# A stamp holds the hash of a stage's inputs and is rewritten only when that
# hash changes, so stages rerun on content, not on file dates. Each stamp
# waits for the upstream checkpoint, which it hashes.
define stamp
	@mkdir -p $(dir $@) $(LOGS)
	@{ sha1sum $(2); echo '$(3)'; } | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(1): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# --------------------------------------------------------------------------
# Stages
# --------------------------------------------------------------------------
.PHONY: synth floorplan pdn place ci-flow check-floorplan check-floorplan-bad clean-flow
.PHONY: ci cases stop-restart four-state

synth:     $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/floorplan.odb
pdn:       $(FLOW_DIR)/pdn.odb
place:     $(FLOW_DIR)/place.odb $(FLOW_DIR)/place.png

# Synthesis
$(STAMPS)/synth: FORCE
	$(call stamp,synth,$(RTL_FILES) flow/scripts/synth.tcl,$(call settings,synth) $(CODES_PER_CYCLE) $(shell $(YOSYS) -V))

$(FLOW_DIR)/synth.v: $(STAMPS)/synth
	$(NICE) $(YOSYS) -q -c flow/scripts/synth.tcl -l $(LOGS)/synth.log

# Run-time cell and SRAM views
$(STAMPS)/views: FORCE
	$(call stamp,views,flow/scripts/macro_views.py,$(call settings,flow))

$(FLOW_DIR)/views.done: $(STAMPS)/views
	$(PYTHON) flow/scripts/macro_views.py --out $(FLOW_DIR)/views \
	  --macro-dir $(call config,flow_macro_dir) --corner $(call config,flow_macro_corner) \
	  $(foreach lef,$(call config,flow_cell_lefs),--cell-lef $(lef)) \
	  $(MACROS) > $@

# Floorplan
$(STAMPS)/floorplan: $(FLOW_DIR)/synth.v $(FLOW_DIR)/views.done FORCE
	$(call stamp,floorplan,$(FLOW_DIR)/synth.v $(FLOW_DIR)/views.done flow/scripts/floorplan.tcl flow/scripts/common.tcl flow/scripts/pins.tcl,$(call settings,floorplan))

$(FLOW_DIR)/floorplan.odb: $(STAMPS)/floorplan
	$(NICE) $(OPENROAD) -no_init -exit -log $(LOGS)/floorplan.log flow/scripts/floorplan.tcl > /dev/null

# Power grid
$(STAMPS)/pdn: $(FLOW_DIR)/floorplan.odb FORCE
	$(call stamp,pdn,$(FLOW_DIR)/floorplan.odb flow/scripts/pdn.tcl flow/scripts/common.tcl,$(call settings,pdn))

$(FLOW_DIR)/pdn.odb: $(STAMPS)/pdn
	$(NICE) $(OPENROAD) -no_init -exit -log $(LOGS)/pdn.log flow/scripts/pdn.tcl > /dev/null

# Placement
$(STAMPS)/place: $(FLOW_DIR)/pdn.odb FORCE
	$(call stamp,place,$(FLOW_DIR)/pdn.odb flow/scripts/place.tcl flow/scripts/common.tcl flow/scripts/pins.tcl constraints/flow.sdc constraints/func.sdc,$(call settings,place) $(call settings,floorplan))

$(FLOW_DIR)/place.odb: $(STAMPS)/place
	$(NICE) $(OPENROAD) -no_init -exit -log $(LOGS)/place.log flow/scripts/place.tcl > /dev/null

$(FLOW_DIR)/place.png: $(FLOW_DIR)/place.odb flow/scripts/picture.py
	$(PYTHON_EXE) flow/scripts/picture.py --def $(FLOW_DIR)/place.def --out $@ \
	  $(foreach lef,$(KIT_LEFS) $(MACROS:%=$(FLOW_DIR)/views/%.lef),--lef $(lef))

# --------------------------------------------------------------------------
# Scan, clock trees and global routing
# --------------------------------------------------------------------------
.PHONY: scan cts grt route final views check-scan clock-report clock-report-bad signoff scan-shift scan-shift-bad

scan: $(FLOW_DIR)/scan.odb
cts:  $(FLOW_DIR)/cts.odb
grt:  $(FLOW_DIR)/grt.odb

SDC_FILES := constraints/flow.sdc constraints/func.sdc

# Scan enable and chains
$(STAMPS)/scan: $(FLOW_DIR)/place.odb FORCE
	$(call stamp,scan,$(FLOW_DIR)/place.odb flow/scripts/scan.tcl flow/scripts/common.tcl $(SDC_FILES),$(call settings,scan) $(call settings,place))

$(FLOW_DIR)/scan.odb: $(STAMPS)/scan
	$(NICE) $(OPENROAD) -no_init -exit -log $(LOGS)/scan.log flow/scripts/scan.tcl > /dev/null

# Clock trees and post-tree repair
$(STAMPS)/cts: $(FLOW_DIR)/scan.odb FORCE
	$(call stamp,cts,$(FLOW_DIR)/scan.odb flow/scripts/cts.tcl flow/scripts/clock_tree.tcl flow/scripts/common.tcl $(SDC_FILES),$(call settings,cts) $(call settings,place))

$(FLOW_DIR)/cts.odb: $(STAMPS)/cts
	$(NICE) $(OPENROAD) -no_init -exit -log $(LOGS)/cts.log flow/scripts/cts.tcl > /dev/null

# Global routing and antenna repair
$(STAMPS)/grt: $(FLOW_DIR)/cts.odb FORCE
	$(call stamp,grt,$(FLOW_DIR)/cts.odb flow/scripts/grt.tcl flow/scripts/common.tcl $(SDC_FILES),$(call settings,grt) $(call settings,cts) $(call settings,place))

$(FLOW_DIR)/grt.odb: $(STAMPS)/grt
	$(NICE) $(OPENROAD) -no_init -exit -log $(LOGS)/grt.log flow/scripts/grt.tcl > /dev/null

# Detailed routing and antenna repair
route: $(FLOW_DIR)/route.odb

$(STAMPS)/route: $(FLOW_DIR)/grt.odb FORCE
	$(call stamp,route,$(FLOW_DIR)/grt.odb flow/scripts/route.tcl flow/scripts/common.tcl $(SDC_FILES),$(call settings,route) $(call settings,grt) $(call settings,cts) $(call settings,place))

$(FLOW_DIR)/route.odb: $(STAMPS)/route
	$(NICE) $(OPENROAD) -no_init -exit -log $(LOGS)/route.log flow/scripts/route.tcl > /dev/null

# ECO on the routed database: shift and functional repair, antennas
.PHONY: eco
eco: $(FLOW_DIR)/eco.odb

$(STAMPS)/eco: $(FLOW_DIR)/route.odb FORCE
	$(call stamp,eco,$(FLOW_DIR)/route.odb $(FLOW_DIR)/route.spef flow/scripts/eco.tcl flow/scripts/eco_shift.tcl flow/scripts/eco_func.tcl flow/scripts/eco_route.tcl flow/scripts/eco_clock.tcl flow/scripts/common.tcl constraints/func.sdc constraints/shift.sdc,$(call settings,eco) $(call settings,route) $(call settings,grt) $(call settings,cts) $(call settings,place))

$(FLOW_DIR)/eco.odb: $(STAMPS)/eco
	$(NICE) $(OPENROAD) -no_init -exit -log $(LOGS)/eco.log flow/scripts/eco.tcl > /dev/null

# Filler, final database and GDS
final: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.png

$(STAMPS)/final: $(FLOW_DIR)/eco.odb FORCE
	$(call stamp,final,$(FLOW_DIR)/eco.odb flow/scripts/final.tcl flow/scripts/common.tcl,$(call settings,final))

$(FLOW_DIR)/final.odb: $(STAMPS)/final
	$(NICE) $(OPENROAD) -no_init -exit -log $(LOGS)/final.log flow/scripts/final.tcl > /dev/null

# The stream takes its layer map from the PDK and every LEF by full path.
KIT_GDS     := $(call config,flow_pdk)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
MACRO_GDS   := $(MACROS:%=$(call config,flow_macro_dir)/gds/%.gds)
KLAYOUT_MAP := $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb flow/scripts/stream_gds.py
	$(PYTHON_EXE) flow/scripts/stream_gds.py --def $(FLOW_DIR)/final.def --top passaic_sctx \
	  --out $@.tmp --map $(KLAYOUT_MAP) \
	  $(foreach lef,$(KIT_LEFS) $(MACROS:%=$(FLOW_DIR)/views/%.lef),--lef $(lef)) \
	  $(foreach gds,$(KIT_GDS) $(MACRO_GDS),--gds $(gds)) > $(LOGS)/stream_gds.log 2>&1
	mv $@.tmp $@

$(FLOW_DIR)/final.png: $(FLOW_DIR)/final.gds flow/scripts/layout_picture.py
	$(PYTHON_EXE) flow/scripts/layout_picture.py --gds $(FLOW_DIR)/final.gds --out $@ \
	  --layers $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.lyp

# Hand-off views: abstract, netlist, parasitics, timing models, constraints
views: $(FLOW_DIR)/handoff/done

$(STAMPS)/handoff: $(FLOW_DIR)/final.odb FORCE
	$(call stamp,handoff,$(FLOW_DIR)/final.odb flow/scripts/views.tcl flow/scripts/common.tcl constraints/func.sdc constraints/shift.sdc,$(call settings,views) $(call settings,route) $(call settings,cts))

$(FLOW_DIR)/handoff/done: $(STAMPS)/handoff
	$(NICE) $(OPENROAD) -no_init -exit -log $(LOGS)/views.log flow/scripts/views.tcl > /dev/null
	touch $@

# Manifest of the views with checksums. RUN_NAME names the run in the
# run table.
.PHONY: manifest views-bad
STA      ?= sta
RUN_NAME ?= unnamed

manifest: $(FLOW_DIR)/handoff/done
	$(PYTHON) scripts/manifest.py --flow $(FLOW_DIR) --run $(RUN_NAME) views

# The stand-alone SDC check must fail on the functional constraints as
# written, since they source the installed sign-off procedures.
views-bad: $(FLOW_DIR)/handoff/done
	! VIEWS_CHECK=constraints/func.sdc $(STA) -no_init -exit flow/scripts/views.tcl \
	  > $(LOGS)/views_bad.log 2>&1
	grep -q "^FAIL constraints/func.sdc sources no file" $(LOGS)/views_bad.log
	grep -q "^FAIL constraints/func.sdc calls no sign-off procedure" $(LOGS)/views_bad.log
	grep -q "^FAIL constraints/func.sdc reads into a fresh session" $(LOGS)/views_bad.log
	@echo "the SDC check failed on constraints/func.sdc, as it must"

# Floorplan, layer and scan checks on the stitched checkpoint
check-scan: $(FLOW_DIR)/scan.odb
	$(OPENROAD) -python -no_splash scripts/check_floorplan.py --config flow/config.tcl \
	  --floorplan $(FLOW_DIR)/floorplan.odb --placed $(FLOW_DIR)/scan.odb

# Insertion delay and skew per domain at both corners
CLOCK_CORNERS := $(foreach corner,$(call config,cts_corners),--corner $(corner))

CLOCK_ODB ?= $(FLOW_DIR)/cts.odb

clock-report:
	set -o pipefail; $(PYTHON) scripts/clock_report.py --odb $(CLOCK_ODB) $(CLOCK_CORNERS) \
	  $(if $(CLOCK_SPEF),--spef $(CLOCK_SPEF)) \
	  --out $(FLOW_DIR)/clock | tee $(FLOW_DIR)/reports/clock.rpt

# The report must fail against a skew limit that no tree meets.
clock-report-bad: $(FLOW_DIR)/cts.odb
	! $(PYTHON) scripts/clock_report.py --odb $(FLOW_DIR)/cts.odb $(CLOCK_CORNERS) \
	  --out $(FLOW_DIR)/clock_bad --skew 0.01 > $(LOGS)/clock_report_bad.log 2>&1
	grep -q "FAIL" $(LOGS)/clock_report_bad.log
	@echo "clock_report.py failed on a 0.01 ns skew limit, as it must"

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
# CI: synthesis through placement, then the constraint, placement, macro
# and supply checks with each SDC, and the floorplan targets
ci-flow: $(FLOW_DIR)/place.odb
	@status=0; \
	for sdc in constraints/flow.sdc constraints/func.sdc constraints/shift.sdc; do \
	  mode=$$(basename $$sdc .sdc); \
	  CHECK_ODB=$(FLOW_DIR)/place.odb CHECK_SDC=$$sdc $(OPENROAD) -no_init -exit \
	    flow/scripts/check.tcl > $(LOGS)/check_$$mode.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|Error)' $(LOGS)/check_$$mode.log | sed "s/^/$$mode: /"; \
	done; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	exit $$status

PLACED_ODB ?= $(FLOW_DIR)/place.odb

check-floorplan:
	$(OPENROAD) -python -no_splash scripts/check_floorplan.py --config flow/config.tcl \
	  --floorplan $(FLOW_DIR)/floorplan.odb --placed $(PLACED_ODB)

# The floorplan check must fail on a deliberately bad floorplan: one west
# macro turned, a MAC pin on the south edge and a cell in a halo.
check-floorplan-bad: $(FLOW_DIR)/place.odb
	$(OPENROAD) -no_init -exit -log $(LOGS)/spoil.log flow/scripts/spoil_floorplan.tcl > /dev/null
	! $(OPENROAD) -python -no_splash scripts/check_floorplan.py --config flow/config.tcl \
	  --floorplan $(FLOW_DIR)/floorplan.odb --placed $(FLOW_DIR)/bad/place.odb \
	  > $(LOGS)/check_floorplan_bad.log 2>&1
	grep -q "FAIL u_fb_ch0_buf0_a.u_macro: control face" $(LOGS)/check_floorplan_bad.log
	grep -q "FAIL .*signal pins on their edges" $(LOGS)/check_floorplan_bad.log
	grep -q "FAIL no cell inside a macro halo" $(LOGS)/check_floorplan_bad.log
	@echo "check_floorplan.py failed on the bad floorplan, as it must"

clean-flow:
	rm -rf $(FLOW_DIR)

# The checks below name no file as a prerequisite, so that several can run
# at once without remaking a stage. Each fails when its input is missing.

# Scan shift through every chain of the final netlist, and the same check on
# a copy with chain 3 cut
scan-shift:
	$(NICE) $(PYTHON) scripts/scan_shift.py --netlist $(FLOW_DIR)/final.v \
	  --chains $(FLOW_DIR)/reports/scan.rpt --out $(FLOW_DIR)/scan_shift

scan-shift-bad:
	! $(NICE) $(PYTHON) scripts/scan_shift.py --netlist $(FLOW_DIR)/final.v \
	  --chains $(FLOW_DIR)/reports/scan.rpt --out $(FLOW_DIR)/scan_shift_bad --spoil 3 \
	  > $(LOGS)/scan_shift_bad.log 2>&1
	grep -qE "^3 .*FAIL.*trace breaks" $(LOGS)/scan_shift_bad.log
	grep -q "^FAIL scan shift" $(LOGS)/scan_shift_bad.log
	@echo "scan_shift.py failed on chain 3 of the cut netlist, as it must"

# --------------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------------
# Every stage from the checkout to GDS and views, the whole sign-off run in
# both modes at every corner, then the project's own checks
signoff:
	scripts/signoff.sh

# --------------------------------------------------------------------------
# Verification and CI
# --------------------------------------------------------------------------
# The test command: sign-off function checks, own simulations, the flow
# through placement with its checks, and the early sign-off
ci:
	scripts/ci.sh

cases:
	$(PYTHON) model/gen_cases.py

stop-restart:
	$(PYTHON) scripts/stop_restart.py

four-state:
	$(PYTHON) scripts/four_state.py

# Reset-domain crossings of the RTL, against the allowed list, and the same
# check on a copy whose core link takes the sym reset at once
.PHONY: reset-crossings reset-crossings-bad
reset-crossings:
	$(PYTHON) scripts/reset_crossings.py

reset-crossings-bad:
	@mkdir -p $(LOGS)
	! $(PYTHON) scripts/reset_crossings.py --out build/reset_crossings_bad \
	  --patch tests/reset_crossings/link_at_once.patch > $(LOGS)/reset_crossings_bad.log 2>&1
	grep -qE "^sym_rst_n +u_framer.busy +u_ingress.state .*FAIL" $(LOGS)/reset_crossings_bad.log
	grep -q "^FAIL reset crossings" $(LOGS)/reset_crossings_bad.log
	@echo "reset_crossings.py failed on the core link that takes the sym reset at once, as it must"

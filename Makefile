# Argent-CMP implementation

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# Settings
FRAME_SLOTS ?= 64
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
FLOW_SDC ?= constraints/argent_cmp_flow.sdc
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME FRAME_SLOTS RTL_FILES FLOW_SDC

FLOW ?= build/flow
FLOW_DIR := $(FLOW)
export FLOW_DIR
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIB_NAMES := $(foreach vt,RVT LVT,asap7sc7p5t_AO_$(vt)_SS_nldm_211120 asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122 \
  asap7sc7p5t_OA_$(vt)_SS_nldm_211120 asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120 asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123)
LIBS := $(LIB_NAMES:%=$(FLOW)/lib/%.lib)
SLVT_NAMES := asap7sc7p5t_AO_SLVT_SS_nldm_211120 asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122 \
  asap7sc7p5t_OA_SLVT_SS_nldm_211120 asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120
SLVT_LIBS := $(SLVT_NAMES:%=$(FLOW)/lib/%.lib)
TOOLS := $(shell yosys -V) $(shell openroad -version 2>/dev/null)

.PHONY: synth floorplan pdn place FORCE
synth: $(FLOW)/synth.v
floorplan: $(FLOW)/floorplan.odb
pdn: $(FLOW)/pdn.odb
place: $(FLOW)/place.odb $(FLOW)/reports/place.png

# Run-time copies of the kit's Liberty, unpacked
$(FLOW)/lib/%.lib: $(KIT_LIB)/%.lib.gz
	@mkdir -p $(@D)
	zcat $< > $@
$(FLOW)/lib/%.lib: $(KIT_LIB)/%.lib
	@mkdir -p $(@D)
	cp $< $@

# Content stamps
# Each stage depends on a list of its inputs' hashes and its settings, which is rewritten only when
# that list changes, so a stage is rerun when an input's content changes and never for its date alone.
# The list is written under the shell's own number, since make signoff's side-by-side checks read the
# same stamps at once.
define stamp
	@mkdir -p $(FLOW)/logs
	@{ sha256sum $(1); printf '%s\n' $(2) "$(TOOLS)"; } > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; echo "$@: inputs changed"; fi
endef

$(FLOW)/synth.inputs: FORCE $(LIBS)
	@test -n "$(RTL_FILES)" || { echo "no RTL_FILES: design.json lists none"; exit 1; }
	$(call stamp,$(RTL_FILES) flow/synth.tcl $(LIBS),FRAME_SLOTS=$(FRAME_SLOTS) "RTL_FILES=$(RTL_FILES)")

$(FLOW)/floorplan.inputs: FORCE $(FLOW)/synth.v
	$(call stamp,$(FLOW)/synth.v $(FLOW)/synth_wrappers.txt flow/floorplan.tcl flow/scan_replace.tcl \
	  flow/pins.tcl flow/libs.tcl $(LIBS),)

$(FLOW)/pdn.inputs: FORCE $(FLOW)/floorplan.odb
	$(call stamp,$(FLOW)/floorplan.odb flow/pdn.tcl,)

$(FLOW)/place.inputs: FORCE $(FLOW)/pdn.odb $(SLVT_LIBS)
	$(call stamp,$(FLOW)/pdn.odb flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/pins.tcl flow/libs.tcl \
	  $(FLOW_SDC) $(wildcard constraints/*.tcl) $(LIBS) $(SLVT_LIBS),"FLOW_SDC=$(FLOW_SDC)")

$(FLOW)/place_image.inputs: FORCE $(FLOW)/place.odb
	$(call stamp,$(FLOW)/place.def flow/place_image.py flow/picture_legend.py,)

# Stages
$(FLOW)/synth.v: $(FLOW)/synth.inputs
	TMPDIR=/tmp yosys -c flow/synth.tcl 2>&1 | tee $(FLOW)/logs/synth.log | grep -E '^(synth:|ERROR)'
	@cat $(FLOW)/reports/synth_cells.rpt

$(FLOW)/floorplan.odb: $(FLOW)/floorplan.inputs
	openroad -no_init -exit flow/floorplan.tcl 2>&1 | tee $(FLOW)/logs/floorplan.log | grep -E '^(floorplan:|scan_replace:|\[ERROR)'

$(FLOW)/pdn.odb: $(FLOW)/pdn.inputs
	openroad -no_init -exit flow/pdn.tcl 2>&1 | tee $(FLOW)/logs/pdn.log | grep -E '^(pdn:|\[INFO PSM-0040|\[ERROR)'

$(FLOW)/place.odb: $(FLOW)/place.inputs
	openroad -no_init -exit flow/place.tcl 2>&1 | tee $(FLOW)/logs/place.log | grep -E '^(place:|spares:|scan_stitch:|tns|wns|\[ERROR)'

$(FLOW)/reports/place.png: $(FLOW)/place_image.inputs
	klayout -zz -r flow/place_image.py 2>&1 | tee $(FLOW)/logs/place_image.log

# Sign-off
# Builds the block to GDS and its views, runs every check of the signoff command in both modes and at every
# corner, records the figures in runs/signoff.csv, then runs the project's own scripts, the views check and
# the hold-buffer report on the final database, the last two beside the checks. Open items of the signoff
# command are listed in signoff/pending, so its open run ends with SIGNOFF OPEN; a miss of the project's own
# scripts fails the target.
SIGNOFF_JOBS ?= 12
RUN_NAME ?= signoff-h
.PHONY: signoff
signoff: eco finish views
	@status=0; \
	signoff run signoff/argent_cmp.toml -j $(SIGNOFF_JOBS) --record 2>&1 | tee $(FLOW)/logs/signoff.log || status=1; \
	grep -qE '^SIGNOFF (PASS|OPEN)' $(FLOW)/logs/signoff.log || { echo "signoff: no passing or open verdict"; status=1; }; \
	mkdir -p $(CHECKS_DIR); \
	$(MAKE) --no-print-directory views_check > $(CHECKS_DIR)/views_check.out 2>&1 & views=$$!; \
	$(MAKE) --no-print-directory hold_report HOLD_RUN=$(RUN_NAME) > $(CHECKS_DIR)/hold_report.out 2>&1 & hold=$$!; \
	$(MAKE) --no-print-directory checks || status=1; \
	wait $$views || status=1; \
	cat $(CHECKS_DIR)/views_check.out; \
	wait $$hold || status=1; \
	cat $(CHECKS_DIR)/hold_report.out; \
	exit $$status

# Continuous integration
# Runs the lock, design and bench checks, the flow through placement, the early sign-off on the placed
# database and the floorplan check, and counts them.
.PHONY: ci
ci:
	bash scripts/ci.sh

include scripts/checks.mk
include flow/backend.mk

# Release 1.2: the functional ECO on release 1.1's final database
# Included by the Makefile. Release 1.1's stages under build/flow stay as they are; this file patches a copy
# of the sources, synthesizes it with the base synthesis script, edits build/flow/final.odb and runs the base
# ECO stage's extraction, route and timing sessions and the finish and views stages on the result, in
# build/eco. The stamps work as in the base flow: a stage is rerun when an input's content changes.

ECO := build/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(RTL_FILES) model/argent_cmp_model.sv tb/argent_cmp_tb.sv
ECO_RTL := $(RTL_FILES:%=$(ECO)/src/%)
ECO_VIEWS := $(ECO)/views

.PHONY: eco_src eco_synth eco_edit eco_route eco_timing eco_finish eco_views eco_all eco_signoff
eco_src: $(ECO)/src/patched
eco_synth: $(ECO)/synth.v
eco_edit: $(ECO)/route.odb
eco_route: $(ECO)/eco.odb
eco_timing: $(ECO)/reports/eco_timing.txt
eco_finish: $(ECO)/final.gds $(ECO)/reports/final.png
eco_views: $(ECO_VIEWS)/argent_cmp_ss.lib $(ECO_VIEWS)/argent_cmp_ff.lib $(ECO_VIEWS)/argent_cmp_func.sdc \
  $(ECO_VIEWS)/argent_cmp_shift.sdc $(ECO_VIEWS)/argent_cmp.lef $(ECO_VIEWS)/argent_cmp.v \
  $(ECO_VIEWS)/argent_cmp_ss.spef $(ECO_VIEWS)/argent_cmp_ff.spef

# The ECO's stages find the run-time Liberty copies of the base flow through a link
$(ECO)/lib: | $(LIBS)
	@mkdir -p $(ECO)
	ln -sfn ../flow/lib $@

# Patched copy of the RTL, the model and the bench
$(ECO)/src.inputs: FORCE
	@mkdir -p $(ECO)
	$(call stamp,$(ECO_SOURCES) $(ECO_PATCHES),)

$(ECO)/src/patched: $(ECO)/src.inputs
	rm -rf $(ECO)/src
	mkdir -p $(ECO)/src
	cp --parents $(ECO_SOURCES) $(ECO)/src
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO)/src < $$patch || exit 1; \
	done
	touch $@

# Synthesis of the patched copy by the base synthesis script: the ECO configuration's files.synth
$(ECO)/synth.inputs: FORCE $(ECO)/src/patched $(LIBS) | $(ECO)/lib
	$(call stamp,$(ECO_RTL) flow/synth.tcl $(LIBS),FRAME_SLOTS=$(FRAME_SLOTS) "RTL_FILES=$(ECO_RTL)")

$(ECO)/synth.v: $(ECO)/synth.inputs
	@mkdir -p $(ECO)/logs
	FLOW_DIR=$(ECO) RTL_FILES="$(ECO_RTL)" TMPDIR=/tmp yosys -c flow/synth.tcl 2>&1 | \
	  tee $(ECO)/logs/synth.log | grep -E '^(synth:|ERROR)'

# Edit list: the new registers and gates, and the nets of release 1.1 that they reuse
$(ECO)/cone.inputs: FORCE $(ECO)/synth.v $(FLOW)/final.v
	$(call stamp,$(ECO)/synth.v $(FLOW)/final.v eco/cone.py,)

$(ECO)/eco_edit.txt: $(ECO)/cone.inputs
	python3 eco/cone.py $(ECO)/synth.v $(FLOW)/final.v $@ | tee $(ECO)/logs/cone.log

# Edit of release 1.1's final database
$(ECO)/edit.inputs: FORCE $(ECO)/eco_edit.txt $(FLOW)/final.odb $(LIBS) | $(ECO)/lib
	$(call stamp,$(ECO)/eco_edit.txt $(FLOW)/final.odb eco/edit.tcl flow/corners.tcl flow/clock_utils.tcl,FLOW_THREADS=$(FLOW_THREADS))

$(ECO)/route.odb: $(ECO)/edit.inputs
	FLOW_DIR=$(ECO) FLOW_CORNERS=ss ECO_START=$(FLOW)/final.odb ECO_EDIT_LIST=$(ECO)/eco_edit.txt openroad -no_init -exit eco/edit.tcl 2>&1 | \
	  tee $(ECO)/logs/edit.log | grep -E '^(eco_edit|\[ERROR)'

# Extraction of the edited database by the base ECO stage's extract session
$(ECO)/extract.inputs: FORCE $(ECO)/route.odb
	$(call stamp,$(ECO)/route.odb flow/eco.tcl flow/eco_limits.tcl $(CORNER_SCRIPTS),FLOW_THREADS=$(FLOW_THREADS))

$(ECO)/eco_entry.spef: $(ECO)/extract.inputs
	FLOW_DIR=$(ECO) FLOW_ECO=extract FLOW_CORNERS=ss FLOW_MODE=func openroad -no_init -exit flow/eco.tcl 2>&1 | \
	  tee $(ECO)/logs/eco_extract.log | grep -E '^(eco|\[ERROR)'

# Hold repair limited to the new logic, one corner and mode a session, in the base ECO's order
$(ECO)/repair.inputs: FORCE $(ECO)/eco_entry.spef
	$(call stamp,$(ECO)/route.odb $(ECO)/eco_entry.spef $(ECO)/eco_new.txt eco/repair.tcl $(CORNER_SCRIPTS) \
	  constraints/argent_cmp_func.sdc constraints/argent_cmp_shift.sdc $(wildcard constraints/*.tcl) $(CORNER_LIBS),\
	  FLOW_THREADS=$(FLOW_THREADS))

$(ECO)/eco_ff_shift.odb: $(ECO)/repair.inputs
	for session in $(ECO_SESSIONS); do set -- $$session; \
	  FLOW_DIR=$(ECO) FLOW_CORNERS=$$1 FLOW_MODE=$$2 openroad -no_init -exit eco/repair.tcl 2>&1 | \
	    tee $(ECO)/logs/eco_repair_$$1_$$2.log | grep -E '^(eco_repair|\[ERROR)' || exit 1; \
	done

# Route and extraction by the base ECO stage's route session
# It reroutes every net on the new cells and pads, with the nets whose wires end cut on their own pins.
$(ECO)/route.inputs: FORCE $(ECO)/eco_ff_shift.odb
	$(call stamp,$(ECO)/eco_ff_shift.odb $(ECO)/eco_changes.txt flow/eco.tcl flow/eco_limits.tcl $(CORNER_SCRIPTS),\
	  FLOW_THREADS=$(FLOW_THREADS))

$(ECO)/eco.odb $(ECO)/eco.spef &: $(ECO)/route.inputs
	rm -f $(ECO)/eco.odb $(ECO)/eco.spef $(ECO)/eco_reroute.txt
	for attempt in 1 2 3; do \
	  FLOW_DIR=$(ECO) FLOW_ECO=route FLOW_CORNERS=ss FLOW_MODE=func openroad -no_init -exit flow/eco.tcl 2>&1 | \
	    tee $(ECO)/logs/eco_route_$$attempt.log | grep -E '^(eco|\[ERROR)' && break; \
	  grep -q 'stopped with DRT-1231' $(ECO)/logs/eco_route_$$attempt.log && [ $$attempt -lt 3 ] || exit 1; \
	done

# Time release 1.1's final database and the ECO's routed one at each corner and mode, by the base ECO
# stage's check sessions, eight side by side on one thread each
ECO_BASE_TIMING := $(ECO)/base
$(ECO)/reports/eco_timing.txt: $(ECO)/eco.odb $(ECO)/eco.spef $(FLOW)/eco.odb $(FLOW)/eco.spef
	@mkdir -p $(ECO_BASE_TIMING)/reports
	ln -sfn ../../flow/eco.odb $(ECO_BASE_TIMING)/eco.odb
	ln -sfn ../../flow/eco.spef $(ECO_BASE_TIMING)/eco.spef
	ln -sfn ../../flow/lib $(ECO_BASE_TIMING)/lib
	rm -f $(ECO_BASE_TIMING)/reports/eco.rpt
	status=0; pids=""; \
	for folder in $(ECO_BASE_TIMING) $(ECO); do for session in $(ECO_SESSIONS); do set -- $$session; \
	  FLOW_DIR=$$folder FLOW_ECO=check FLOW_CORNERS=$$1 FLOW_MODE=$$2 FLOW_THREADS=1 openroad -no_init -exit flow/eco.tcl \
	    > $$folder/reports/eco_check_$$1_$$2.log 2>&1 & pids="$$pids $$!"; \
	done; done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	[ $$status -eq 0 ] && { grep -E '^after ' $(ECO_BASE_TIMING)/reports/eco.rpt | sed 's/^after /1.1   /'; \
	  grep -E '^after ' $(ECO)/reports/eco.rpt | sed 's/^after /ECO   /'; } | tee $@

# Slack of every s_axi_* output before and after the ECO, one corner a session
$(ECO)/reports/port_hold.txt: $(ECO)/eco.odb $(ECO)/eco.spef $(FLOW)/eco.odb $(FLOW)/eco.spef eco/port_hold.tcl eco/port_table.py
	@mkdir -p $(ECO)/reports
	status=0; pids=""; \
	for side in before after; do for corner in ss ff; do \
	  folder=$$([ $$side = before ] && echo $(FLOW) || echo $(ECO)); \
	  FLOW_DIR=$(ECO) FLOW_CORNERS=$$corner PORT_ODB=$$folder/eco.odb PORT_SPEF=$$folder/eco.spef \
	    PORT_REPORT=$(ECO)/reports/port_$${side}_$$corner.txt openroad -no_init -exit eco/port_hold.tcl \
	    > $(ECO)/logs/port_$${side}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	[ $$status -eq 0 ] && python3 eco/port_table.py $(ECO)/reports/port_before_ss.txt $(ECO)/reports/port_before_ff.txt \
	  $(ECO)/reports/port_after_ss.txt $(ECO)/reports/port_after_ff.txt $@

# Finish, GDS, picture and hand-off views of the ECO database by the base stages' scripts
$(ECO)/finish.inputs: FORCE $(ECO)/eco.odb
	$(call stamp,$(ECO)/eco.odb flow/finish.tcl,FLOW_THREADS=$(FLOW_THREADS))

$(ECO)/final.odb $(ECO)/final.def $(ECO)/final.v &: $(ECO)/finish.inputs
	FLOW_DIR=$(ECO) openroad -no_init -exit flow/finish.tcl 2>&1 | tee $(ECO)/logs/finish.log | grep -E '^(finish|\[ERROR)'

$(ECO)/klayout.lyt: flow/klayout_tech.py
	@mkdir -p $(ECO)
	python3 flow/klayout_tech.py $@ $(ECO)

$(ECO)/final.gds: $(ECO)/final.def $(ECO)/klayout.lyt flow/gds_merge.py
	klayout -zz -rd tech_file=$(ECO)/klayout.lyt -rd in_def=$(ECO)/final.def -rd out_file=$@ \
	  -r flow/gds_merge.py 2>&1 | tee $(ECO)/logs/gds.log | grep -E '^gds_merge'

$(ECO)/reports/final.png: $(ECO)/final.def $(ECO)/klayout.lyt flow/final_image.py flow/picture_legend.py
	klayout -zz -rd tech_file=$(ECO)/klayout.lyt -rd in_def=$(ECO)/final.def -rd out_file=$@ \
	  -r flow/final_image.py 2>&1 | tee $(ECO)/logs/final_image.log | grep -E '^final_image'

$(ECO_VIEWS)/views.inputs: FORCE $(ECO)/final.odb
	@mkdir -p $(ECO_VIEWS)
	$(call stamp,$(ECO)/final.odb flow/views.tcl flow/views_sdc.tcl flow/corners.tcl constraints/argent_cmp_func.sdc \
	  constraints/argent_cmp_shift.sdc $(wildcard constraints/*.tcl) $(CORNER_LIBS),FLOW_THREADS=$(FLOW_THREADS))

$(ECO_VIEWS)/argent_cmp_%.lib: $(ECO_VIEWS)/views.inputs
	FLOW_DIR=$(ECO) FLOW_CORNERS=$* openroad -no_init -exit flow/views.tcl 2>&1 | tee $(ECO)/logs/views_$*.log | \
	  grep -E '^(views|\[ERROR)'
	@test -s $@

$(ECO_VIEWS)/argent_cmp.lef $(ECO_VIEWS)/argent_cmp.v $(ECO_VIEWS)/argent_cmp_ss.spef: $(ECO_VIEWS)/argent_cmp_ss.lib
$(ECO_VIEWS)/argent_cmp_ff.spef: $(ECO_VIEWS)/argent_cmp_ff.lib

$(ECO_VIEWS)/argent_cmp_func.sdc $(ECO_VIEWS)/argent_cmp_shift.sdc: $(ECO_VIEWS)/argent_cmp_%.sdc: $(ECO_VIEWS)/views.inputs
	FLOW_DIR=$(ECO) FLOW_MODE=$* FLOW_CORNERS=ss openroad -no_init -exit flow/views_sdc.tcl 2>&1 | \
	  tee $(ECO)/logs/views_$*_sdc.log | grep -E '^(views|\[ERROR)'
	@test -s $@

# The project's own checks on the ECO database
ECO_CHECKS_DIR := $(ECO)/checks
ECO_CHECK_VARS := CHECK_DB=$(ECO)/final.odb SCAN_NETLIST=$(ECO)/final.v CHECKS_DIR=$(ECO_CHECKS_DIR) \
  FOURSTATE_ROOT=$(ECO)/src FOURSTATE_NETLIST=$(ECO)/final.v VIEWS_DIR=$(ECO_VIEWS) VIEWS_GDS=$(ECO)/final.gds
.PHONY: eco_checks eco_views_check eco_hold_report eco_ports
eco_checks: $(ECO)/final.odb $(ECO)/final.v $(ECO)/src/patched
	$(MAKE) --no-print-directory checks $(ECO_CHECK_VARS)

eco_views_check: eco_views $(ECO)/final.gds
	$(MAKE) --no-print-directory views_check $(ECO_CHECK_VARS)

eco_hold_report: $(ECO)/final.odb
	$(MAKE) --no-print-directory hold_report $(ECO_CHECK_VARS)

eco_ports: $(ECO)/reports/port_hold.txt

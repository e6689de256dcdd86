# Clock tree, routing, finish and hand-off views
# Included by the Makefile, whose stamp scheme and folders these stages share.

# Threads
# Runs repeat exactly only at a fixed thread count, so the count is part of every stage's stamp.
FLOW_THREADS ?= 12
export FLOW_THREADS

VIEWS := $(FLOW)/views
KIT_GDS := $(FLOW_HOME)/platforms/asap7/gds
FAST_LIB_NAMES := $(foreach vt,RVT LVT,asap7sc7p5t_AO_$(vt)_FF_nldm_211120 asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122 \
  asap7sc7p5t_OA_$(vt)_FF_nldm_211120 asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120 asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123)
SLVT_LIB_NAMES := $(foreach corner,SS FF,asap7sc7p5t_AO_SLVT_$(corner)_nldm_211120 asap7sc7p5t_INVBUF_SLVT_$(corner)_nldm_220122 \
  asap7sc7p5t_OA_SLVT_$(corner)_nldm_211120 asap7sc7p5t_SIMPLE_SLVT_$(corner)_nldm_211120 \
  asap7sc7p5t_SEQ_SLVT_$(corner)_nldm_220123)
MACROS := fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64
CORNER_LIBS := $(LIBS) $(FAST_LIB_NAMES:%=$(FLOW)/lib/%.lib) $(SLVT_LIB_NAMES:%=$(FLOW)/lib/%.lib) \
  $(MACROS:%=$(FLOW)/lib/%_ff.lib)
CORNER_SCRIPTS := flow/corners.tcl flow/clock_utils.tcl

.PHONY: cts route finish views
cts: $(FLOW)/cts.odb
route: $(FLOW)/route.odb
finish: $(FLOW)/final.gds $(FLOW)/reports/final.png
views: $(VIEWS)/argent_cmp_ss.lib $(VIEWS)/argent_cmp_ff.lib $(VIEWS)/argent_cmp_func.sdc $(VIEWS)/argent_cmp_shift.sdc \
  $(VIEWS)/argent_cmp.lef $(VIEWS)/argent_cmp.v $(VIEWS)/argent_cmp_ss.spef $(VIEWS)/argent_cmp_ff.spef

# Run-time copies of the macros' typical views under a fast-corner library name
$(FLOW)/lib/%_ff.lib: $(KIT_LIB)/%.lib
	@mkdir -p $(@D)
	sed '1s/^library(\(.*\))/library(\1_ff)/' $< > $@
	@head -n 1 $@ | grep -q '_ff)' || { echo "$@: library name not renamed"; rm -f $@; exit 1; }

# Content stamps
$(FLOW)/cts_tree.inputs: FORCE $(FLOW)/place.odb $(CORNER_LIBS)
	$(call stamp,$(FLOW)/place.odb flow/cts.tcl $(CORNER_SCRIPTS) $(FLOW_SDC) $(wildcard constraints/*.tcl) \
	  $(CORNER_LIBS),"FLOW_SDC=$(FLOW_SDC)" FLOW_THREADS=$(FLOW_THREADS))

$(FLOW)/cts_scan.inputs: FORCE $(FLOW)/cts_tree.odb $(CORNER_LIBS)
	$(call stamp,$(FLOW)/cts_tree.odb $(FLOW)/synth_wrappers.txt flow/scan_reorder.tcl $(CORNER_SCRIPTS) $(FLOW_SDC) \
	  $(wildcard constraints/*.tcl) $(CORNER_LIBS),"FLOW_SDC=$(FLOW_SDC)" FLOW_THREADS=$(FLOW_THREADS))

$(FLOW)/cts.inputs: FORCE $(FLOW)/cts_scan.odb
	$(call stamp,$(FLOW)/cts_scan.odb flow/repair.tcl flow/spare_sizes.tcl $(CORNER_SCRIPTS) $(FLOW_SDC) $(wildcard constraints/*.tcl) \
	  $(CORNER_LIBS),"FLOW_SDC=$(FLOW_SDC)" FLOW_THREADS=$(FLOW_THREADS))

$(FLOW)/route.inputs: FORCE $(FLOW)/cts.odb
	$(call stamp,$(FLOW)/cts.odb flow/route.tcl flow/spare_sizes.tcl $(CORNER_SCRIPTS) $(FLOW_SDC) $(wildcard constraints/*.tcl) \
	  $(CORNER_LIBS),"FLOW_SDC=$(FLOW_SDC)" FLOW_THREADS=$(FLOW_THREADS))

$(FLOW)/finish.inputs: FORCE $(FLOW)/eco.odb
	$(call stamp,$(FLOW)/eco.odb flow/finish.tcl flow/klayout_tech.py flow/gds_merge.py flow/final_image.py flow/picture_legend.py,\
	  FLOW_THREADS=$(FLOW_THREADS))

$(VIEWS)/views.inputs: FORCE $(FLOW)/final.odb
	@mkdir -p $(VIEWS)
	$(call stamp,$(FLOW)/final.odb flow/views.tcl flow/views_sdc.tcl flow/corners.tcl constraints/argent_cmp_func.sdc \
	  constraints/argent_cmp_shift.sdc $(wildcard constraints/*.tcl) $(CORNER_LIBS),FLOW_THREADS=$(FLOW_THREADS))

# Stages
$(FLOW)/cts_tree.odb: $(FLOW)/cts_tree.inputs
	openroad -no_init -exit flow/cts.tcl 2>&1 | tee $(FLOW)/logs/cts.log | grep -E '^(cts|\[ERROR)'

$(FLOW)/cts_scan.odb: $(FLOW)/cts_scan.inputs
	openroad -no_init -exit flow/scan_reorder.tcl 2>&1 | tee $(FLOW)/logs/scan_reorder.log | grep -E '^(scan_reorder|\[ERROR)'

$(FLOW)/cts.odb: $(FLOW)/cts.inputs
	FLOW_CORNERS=ss openroad -no_init -exit flow/repair.tcl 2>&1 | tee $(FLOW)/logs/repair_ss.log | grep -E '^(repair|\[ERROR)'
	FLOW_CORNERS=ff openroad -no_init -exit flow/repair.tcl 2>&1 | tee $(FLOW)/logs/repair_ff.log | grep -E '^(repair|\[ERROR)'

$(FLOW)/route.odb: $(FLOW)/route.inputs
	FLOW_CORNERS=ss openroad -no_init -exit flow/route.tcl 2>&1 | tee $(FLOW)/logs/route.log | grep -E '^(route|\[ERROR|\[INFO GRT-0096)'

# Post-route timing ECO
# The repair sessions run in order, each on the last one's checkpoint. A route session that stops on
# DRT-1231 lists the pin's net in eco_reroute.txt and is run again with that net open too.
ECO_SESSIONS := "ss func" "ss shift" "ff func" "ff shift"

.PHONY: eco
eco: $(FLOW)/reports/eco_timing.txt

$(FLOW)/eco.inputs: FORCE $(FLOW)/route.odb
	$(call stamp,$(FLOW)/route.odb flow/eco.tcl flow/eco_limits.tcl $(CORNER_SCRIPTS) constraints/argent_cmp_func.sdc \
	  constraints/argent_cmp_shift.sdc $(wildcard constraints/*.tcl) $(CORNER_LIBS),FLOW_THREADS=$(FLOW_THREADS))

$(FLOW)/eco.odb $(FLOW)/eco.spef &: $(FLOW)/eco.inputs
	rm -f $(FLOW)/eco.odb $(FLOW)/eco.spef
	FLOW_ECO=extract FLOW_CORNERS=ss FLOW_MODE=func openroad -no_init -exit flow/eco.tcl 2>&1 | \
	  tee $(FLOW)/logs/eco_extract.log | grep -E '^(eco|\[ERROR)'
	for session in $(ECO_SESSIONS); do set -- $$session; \
	  FLOW_ECO=repair FLOW_CORNERS=$$1 FLOW_MODE=$$2 openroad -no_init -exit flow/eco.tcl 2>&1 | \
	    tee $(FLOW)/logs/eco_repair_$$1_$$2.log | grep -E '^(eco|\[ERROR)' || exit 1; \
	done
	for attempt in 1 2 3; do \
	  FLOW_ECO=route FLOW_CORNERS=ss FLOW_MODE=func openroad -no_init -exit flow/eco.tcl 2>&1 | \
	    tee $(FLOW)/logs/eco_route_$$attempt.log | grep -E '^(eco|\[ERROR)' && break; \
	  grep -q 'stopped with DRT-1231' $(FLOW)/logs/eco_route_$$attempt.log && [ $$attempt -lt 3 ] || exit 1; \
	done

# Time route.odb and eco.odb at each corner and mode, eight sessions side by side on one thread each
$(FLOW)/reports/eco_timing.txt: $(FLOW)/eco.odb $(FLOW)/eco.spef
	status=0; pids=""; \
	for step in before check; do for session in $(ECO_SESSIONS); do set -- $$session; \
	  FLOW_ECO=$$step FLOW_CORNERS=$$1 FLOW_MODE=$$2 FLOW_THREADS=1 openroad -no_init -exit flow/eco.tcl \
	    > $(FLOW)/logs/eco_$${step}_$$1_$$2.log 2>&1 & pids="$$pids $$!"; \
	done; done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	[ $$status -eq 0 ] && grep -E '^(before|after) ' $(FLOW)/reports/eco.rpt | tee $@

$(FLOW)/final.odb $(FLOW)/final.def $(FLOW)/final.v &: $(FLOW)/finish.inputs
	openroad -no_init -exit flow/finish.tcl 2>&1 | tee $(FLOW)/logs/finish.log | grep -E '^(finish|\[ERROR)'

$(FLOW)/klayout.lyt: flow/klayout_tech.py
	python3 flow/klayout_tech.py $@ $(FLOW)

$(FLOW)/final.gds: $(FLOW)/final.def $(FLOW)/klayout.lyt flow/gds_merge.py
	klayout -zz -rd tech_file=$(FLOW)/klayout.lyt -rd in_def=$(FLOW)/final.def -rd out_file=$@ \
	  -r flow/gds_merge.py 2>&1 | tee $(FLOW)/logs/gds.log | grep -E '^gds_merge'

$(FLOW)/reports/final.png: $(FLOW)/final.def $(FLOW)/klayout.lyt flow/final_image.py flow/picture_legend.py
	klayout -zz -rd tech_file=$(FLOW)/klayout.lyt -rd in_def=$(FLOW)/final.def -rd out_file=$@ \
	  -r flow/final_image.py 2>&1 | tee $(FLOW)/logs/final_image.log | grep -E '^final_image'

$(VIEWS)/argent_cmp_%.lib: $(VIEWS)/views.inputs
	FLOW_CORNERS=$* openroad -no_init -exit flow/views.tcl 2>&1 | tee $(FLOW)/logs/views_$*.log | grep -E '^(views|\[ERROR)'
	@test -s $@

$(VIEWS)/argent_cmp.lef $(VIEWS)/argent_cmp.v $(VIEWS)/argent_cmp_ss.spef: $(VIEWS)/argent_cmp_ss.lib
$(VIEWS)/argent_cmp_ff.spef: $(VIEWS)/argent_cmp_ff.lib

$(VIEWS)/argent_cmp_func.sdc $(VIEWS)/argent_cmp_shift.sdc: $(VIEWS)/argent_cmp_%.sdc: $(VIEWS)/views.inputs $(VIEWS)/argent_cmp_ss.spef
	FLOW_MODE=$* FLOW_CORNERS=ss openroad -no_init -exit flow/views_sdc.tcl 2>&1 | tee $(FLOW)/logs/views_$*_sdc.log | \
	  grep -E '^(views|\[ERROR)'
	@test -s $@

# Release 2.1: metal-only change on release 2.0's final database
# Release 2.0's stages under build/flow stay as they are and give the start. This stage edits a copy of
# build/flow/final.odb by the net list, routes the listed nets with every other wire held, and writes the
# database, GDS and views of release 2.1 in build/metal.

METAL := build/metal
METAL_VIEWS := $(METAL)/views
METAL_NET_LIST := eco/net_list.txt
TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

.PHONY: metal_layers metal_proof metal_edit metal_route metal_finish metal_views metal_base_check
metal_layers: $(METAL)/reports/net_layers.txt
metal_proof: $(METAL)/reports/tap_proof.txt
metal_edit: $(METAL)/metal_edit.odb
metal_route: $(METAL)/metal_route.odb
metal_finish: $(METAL)/final.gds $(METAL)/reports/final.png $(METAL)/reports/metal_wiring.png
metal_views: $(METAL_VIEWS)/argent_cmp_ss.lib $(METAL_VIEWS)/argent_cmp_ff.lib $(METAL_VIEWS)/argent_cmp_func.sdc \
  $(METAL_VIEWS)/argent_cmp_shift.sdc $(METAL_VIEWS)/argent_cmp.lef $(METAL_VIEWS)/argent_cmp.v \
  $(METAL_VIEWS)/argent_cmp_ss.spef $(METAL_VIEWS)/argent_cmp_ff.spef

# Compare the start with release 2.0's committed checksum
metal_base_check: $(FLOW)/final.odb
	@sha256sum $(FLOW)/final.odb | cut -d' ' -f1 > $(FLOW)/final.odb.sha256
	@if cmp -s $(FLOW)/final.odb.sha256 eco/release-2.0.sha256; then \
	  echo "metal_base_check: $(FLOW)/final.odb is release 2.0's ($$(cat eco/release-2.0.sha256))"; \
	else \
	  echo "metal_base_check: $(FLOW)/final.odb ($$(cat $(FLOW)/final.odb.sha256)) differs from release 2.0's ($$(cat eco/release-2.0.sha256))"; \
	  exit 1; \
	fi

# Print the layers of every existing net in the list from the start DEF, and stop on V5 or above
$(METAL)/layers.inputs: FORCE $(FLOW)/final.def
	@mkdir -p $(METAL)/logs
	$(call stamp,$(FLOW)/final.def $(METAL_NET_LIST) eco/net_layers.py,)

$(METAL)/reports/net_layers.txt: $(METAL)/layers.inputs
	@mkdir -p $(@D)
	python3 eco/net_layers.py $(FLOW)/final.def $(TECH_LEF) \
	  $$(awk '$$1 == "net" && $$3 == "new" {new[$$2] = 1} $$1 == "net" {names[$$2] = 1} \
	    END {for (name in names) if (!(name in new)) print name}' $(METAL_NET_LIST) | sort) > $@.new
	@cat $@.new
	@! grep -q 'V5 or above' $@.new || { echo "metal_layers: a listed net is wired on V5 or above"; exit 1; }
	mv $@.new $@

# Prove the tapped nets on release 2.0's netlist
$(METAL)/reports/tap_proof.txt: $(FLOW)/final.v eco/tap_proof.py | $(LIBS)
	@mkdir -p $(@D)
	python3 eco/tap_proof.py $(FLOW)/final.v $(FLOW)/lib > $@.new; status=$$?; cat $@.new; \
	[ $$status -eq 0 ] && mv $@.new $@

# Edit a copy of release 2.0's database by the net list
$(METAL)/edit.inputs: FORCE $(FLOW)/final.odb $(METAL)/reports/net_layers.txt $(METAL)/reports/tap_proof.txt
	@mkdir -p $(METAL)/logs
	$(call stamp,$(FLOW)/final.odb $(METAL_NET_LIST) eco/metal_edit.tcl,)

$(METAL)/metal_edit.odb $(METAL)/metal_edit.def &: $(METAL)/edit.inputs
	ECO_START=$(FLOW)/final.odb ECO_NET_LIST=$(METAL_NET_LIST) FLOW_DIR=$(METAL) openroad -no_init -exit eco/metal_edit.tcl 2>&1 | \
	  tee $(METAL)/logs/metal_edit.log | grep -E '^(metal_edit|\[ERROR)'

# Route the listed nets with every other wire held
$(METAL)/route.inputs: FORCE $(METAL)/metal_edit.odb
	$(call stamp,$(METAL)/metal_edit.odb $(METAL)/metal_edit.def $(METAL_NET_LIST) eco/metal_route.py eco/metal_check.tcl,\
	  FLOW_THREADS=$(FLOW_THREADS))

# Each route is checked in the spliced database, and a rule marker on a listed net blocks its place for the next.
$(METAL)/metal_route.odb: $(METAL)/route.inputs
	rm -f $@ $(METAL)/metal_route_blockages.txt
	for attempt in 1 2 3 4 5 6; do \
	  ECO_NET_LIST=$(METAL_NET_LIST) FLOW_DIR=$(METAL) openroad -python -no_init -exit eco/metal_route.py 2>&1 | \
	    tee $(METAL)/logs/metal_route_$$attempt.log | grep -E '^(metal_route|\[ERROR|Traceback)'; \
	  test -s $@ || exit 1; \
	  ECO_NET_LIST=$(METAL_NET_LIST) FLOW_DIR=$(METAL) openroad -no_init -exit eco/metal_check.tcl 2>&1 | \
	    tee $(METAL)/logs/metal_check_$$attempt.log | grep -E '^(metal_check|\[ERROR)'; \
	  status=$${PIPESTATUS[0]}; \
	  [ $$status -eq 0 ] && exit 0; \
	  [ $$status -eq 3 ] || { rm -f $@; exit 1; }; \
	  rm -f $@; \
	done; \
	echo "metal_route: rule markers on the listed nets after 6 routes"; exit 1

# Write the database, DEF and netlist, and stream the GDS from a DEF in this folder
$(METAL)/finish.inputs: FORCE $(METAL)/metal_route.odb
	$(call stamp,$(METAL)/metal_route.odb eco/metal_finish.tcl flow/klayout_tech.py flow/gds_merge.py,)

$(METAL)/final.odb $(METAL)/final.def $(METAL)/final.v &: $(METAL)/finish.inputs
	FLOW_DIR=$(METAL) openroad -no_init -exit eco/metal_finish.tcl 2>&1 | tee $(METAL)/logs/metal_finish.log | \
	  grep -E '^(metal_finish|\[ERROR)'

$(METAL)/klayout.lyt: flow/klayout_tech.py
	@mkdir -p $(METAL)
	python3 flow/klayout_tech.py $@ $(METAL)

$(METAL)/final.gds: $(METAL)/final.def $(METAL)/klayout.lyt flow/gds_merge.py
	klayout -zz -rd tech_file=$(METAL)/klayout.lyt -rd in_def=$(METAL)/final.def -rd out_file=$@ \
	  -r flow/gds_merge.py 2>&1 | tee $(METAL)/logs/gds.log | grep -E '^gds_merge'

$(METAL)/reports/final.png: $(METAL)/final.def $(METAL)/klayout.lyt flow/final_image.py flow/picture_legend.py
	klayout -zz -rd tech_file=$(METAL)/klayout.lyt -rd in_def=$(METAL)/final.def -rd out_file=$@ \
	  -r flow/final_image.py 2>&1 | tee $(METAL)/logs/final_image.log | grep -E '^final_image'

$(METAL)/reports/metal_wiring.png: $(METAL)/final.def $(METAL)/klayout.lyt $(METAL_NET_LIST) eco/metal_image.py
	klayout -zz -rd tech_file=$(METAL)/klayout.lyt -rd in_def=$(METAL)/final.def -rd net_list=$(METAL_NET_LIST) \
	  -rd out_file=$@ -r eco/metal_image.py 2>&1 | tee $(METAL)/logs/metal_image.log | grep -E '^metal_image'

# Hand-off views of release 2.1 by the base stage's scripts
$(METAL_VIEWS)/views.inputs: FORCE $(METAL)/final.odb | $(METAL)/lib
	@mkdir -p $(METAL_VIEWS)
	$(call stamp,$(METAL)/final.odb flow/views.tcl flow/views_sdc.tcl flow/corners.tcl constraints/argent_cmp_func.sdc \
	  constraints/argent_cmp_shift.sdc $(wildcard constraints/*.tcl) $(CORNER_LIBS),FLOW_THREADS=$(FLOW_THREADS))

$(METAL_VIEWS)/argent_cmp_%.lib: $(METAL_VIEWS)/views.inputs
	FLOW_DIR=$(METAL) FLOW_CORNERS=$* openroad -no_init -exit flow/views.tcl 2>&1 | tee $(METAL)/logs/views_$*.log | \
	  grep -E '^(views|\[ERROR)'
	@test -s $@

$(METAL_VIEWS)/argent_cmp.lef $(METAL_VIEWS)/argent_cmp.v $(METAL_VIEWS)/argent_cmp_ss.spef: $(METAL_VIEWS)/argent_cmp_ss.lib
$(METAL_VIEWS)/argent_cmp_ff.spef: $(METAL_VIEWS)/argent_cmp_ff.lib

$(METAL_VIEWS)/argent_cmp_func.sdc $(METAL_VIEWS)/argent_cmp_shift.sdc: $(METAL_VIEWS)/argent_cmp_%.sdc: $(METAL_VIEWS)/views.inputs \
  $(METAL_VIEWS)/argent_cmp_ss.spef
	FLOW_DIR=$(METAL) FLOW_MODE=$* FLOW_CORNERS=ss openroad -no_init -exit flow/views_sdc.tcl 2>&1 | \
	  tee $(METAL)/logs/views_$*_sdc.log | grep -E '^(views|\[ERROR)'
	@test -s $@

# Own checks on the metal-only change

# Inputs of the change
# The spares are held to release 2.0's place.def, since the change moves none of them, and the starting
# utilization is that of release 2.0's floorplan, which the change keeps.
METAL ?= build/metal
METAL_PARASITICS ?= build/signoff/argent_cmp_eco/parasitics
METAL_SOURCE ?= $(METAL)/src
METAL_NET_LIST ?= eco/net_list.txt
METAL_VIEW_FILES := $(addprefix $(METAL)/views/argent_cmp,.lef .v _ss.lib _ff.lib _ss.spef _ff.spef _func.sdc _shift.sdc)
METAL_CHECK_VARS := CHECK_DB=$(METAL)/final.odb SCAN_NETLIST=$(METAL)/final.v FOURSTATE_NETLIST=$(METAL)/final.v \
  FOURSTATE_ROOT=$(METAL_SOURCE) CHECKS_DIR=$(METAL)/checks CHECK_SPEF_DIR=$(METAL_PARASITICS) \
  PORT_SPEF_DIR=$(METAL_PARASITICS) PORT_REFERENCE=runs/release-2.0b/port_table.txt PORT_REFERENCE_NAME=release-2.0b \
  SPARE_PLACE_DEF=build/flow/place.def SPARE_NET_LIST=$(METAL_NET_LIST) SPARE_REVISION=0x0201 \
  AREA_ODB=build/flow/floorplan.odb VIEWS_DIR=$(METAL)/views VIEWS_GDS=$(METAL)/final.gds \
  VIEWS_CONFIG=signoff/argent_cmp_eco.toml

.PHONY: metal_checks metal_views_check metal_hold_report

# Every own check of the base on the change's database
metal_checks: $(METAL)/final.odb $(METAL)/final.v $(METAL_NET_LIST)
	$(MAKE) --no-print-directory checks $(METAL_CHECK_VARS)

# Hand-off views of the change as the chip top reads them
metal_views_check: $(METAL_VIEW_FILES) $(METAL)/final.gds
	$(MAKE) --no-print-directory views_check $(METAL_CHECK_VARS)

# Hold-buffer report of the change's database, written into doc/ as the released one
metal_hold_report: $(METAL)/final.odb
	$(MAKE) --no-print-directory hold_report $(METAL_CHECK_VARS)

# Mask layers of the change against release 2.0's GDS
# Only the layers that the route may use change: V1 to V4 and M2 to M5, and M1 only as the bottom enclosure
# of a changed V1 cut (within 20 nm of it), since a new via on a cell's M1 pin brings its own M1 pad.
METAL_MASKS_ALLOWED := M1 V1 M2 V2 M3 V3 M4 V4 M5
.PHONY: metal_masks
metal_masks: $(METAL)/checks/masks.txt
$(METAL)/checks/masks.txt: build/flow/final.gds $(METAL)/final.gds eco/mask_diff.py
	@mkdir -p $(@D) $(METAL)/logs; rm -f $@.tmp
	klayout -zz -r eco/mask_diff.py -rd before=build/flow/final.gds -rd after=$(METAL)/final.gds \
	  -rd out_file=$@.tmp -rd allowed="$(METAL_MASKS_ALLOWED)" -rd enclosed="M1:V1:0.02" 2>&1 | \
	  tee $(METAL)/logs/masks.log | grep -E '^mask_diff: (read|M1 |[0-9]+ rows)'
	@grep -qE 'changed|CHANGED|OUTSIDE|FAILED|held' $@.tmp && ! grep -qE 'CHANGED|OUTSIDE|FAILED' $@.tmp && mv $@.tmp $@

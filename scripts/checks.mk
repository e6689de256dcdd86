# Sign-off scripts of the project
# Each target runs one check and fails on a miss or a missing input. The checks that signoff makes are not here.

CHECKS_DIR ?= build/checks
SCAN_NETLIST ?= build/flow/final.v
AREA_ODB ?= build/flow/floorplan.odb
CHECK_DB ?= build/flow/final.odb
BAD_NETLIST ?= build/flow/place.v
BAD_PLACE_ODB ?= build/flow/place.odb
BAD_CTS_ODB ?= build/flow/cts.odb
VIEWS_DIR ?= build/flow/views
VIEWS_GDS ?= build/flow/final.gds
HOLD_RUN ?= $(RUN_NAME)
FOURSTATE_ROOT ?= .
FOURSTATE_NETLIST ?= build/flow/final.v
SPARE_PLACE_DEF ?= build/flow/place.def
SPARE_NET_LIST ?=
SPARE_REVISION ?= 0x0201
CHECK_SPEF_DIR ?=
PORT_SPEF_DIR ?= build/signoff/argent_cmp/parasitics
PORT_REFERENCE ?= runs/release-1.2/port_hold.txt
PORT_REFERENCE_NAME ?= release 1.2
VIEWS_CONFIG ?= signoff/argent_cmp.toml
HOLD_REPORT_FILE ?= doc/hold_buffers.rst
export CHECKS_DIR

CHECKS := check_fourstate check_fourstate_netlist check_scan check_area check_vt check_clocks check_hold check_spares check_ports
CHECKS_BAD := bad_fourstate bad_scan bad_area bad_vt bad_clocks bad_hold bad_views bad_eco_limits bad_port_table bad_fourstate_netlist \
  bad_spares
.PHONY: checks checks_bad $(CHECKS) $(CHECKS_BAD) views_check hold_report

# Four-state run of the RTL
check_fourstate:
	scripts/fourstate.sh $(FOURSTATE_ROOT)

# Four-state run of a gate-level netlist
check_fourstate_netlist:
	scripts/fourstate.sh --netlist $(FOURSTATE_NETLIST)

# Scan shift through every chain of the stitched netlist
check_scan:
	scripts/scan_shift.sh $(SCAN_NETLIST)

# Starting utilization and die shape
check_area:
	CHECK_ODB=$(AREA_ODB) openroad -no_init -no_splash -exit scripts/check_area.tcl

# SLVT share
check_vt:
	CHECK_ODB=$(CHECK_DB) openroad -no_init -no_splash -exit scripts/check_vt.tcl

# Skew, insertion delay and clock-pin slew in both modes at SS and FF
# Without CHECK_SPEF_DIR each session extracts the routed wires itself.
check_clocks:
	CHECK_SPEF_DIR=$(CHECK_SPEF_DIR) scripts/check_modes.sh clocks $(CHECK_DB)

# Hold-buffer area, all and needed, split by mode, corner and path
check_hold:
	CHECK_SPEF_DIR=$(CHECK_SPEF_DIR) scripts/check_modes.sh hold_buffers $(CHECK_DB)

# Spare clusters and revision pairs, against their places in place.def
# Without a net list every spare must sit on its tie, as in release 2.0.
check_spares:
	CHECK_ODB=$(CHECK_DB) SPARE_PLACE_DEF=$(SPARE_PLACE_DEF) SPARE_NET_LIST=$(SPARE_NET_LIST) SPARE_REVISION=$(SPARE_REVISION) \
	  openroad -no_init -no_splash -exit scripts/check_spares.tcl

# Slack of every s_axi_* output at SS and FF beside an earlier release's
# The SPEF is the one that the signoff command extracted from the same database.
check_ports:
	@mkdir -p $(CHECKS_DIR)/logs
	rm -f $(CHECKS_DIR)/ports_ss.txt $(CHECKS_DIR)/ports_ff.txt
	status=0; pids=""; \
	for corner in ss ff; do \
	  CHECK_ODB=$(CHECK_DB) CHECK_CORNER=$$corner CHECK_SPEF=$(PORT_SPEF_DIR)/$${corner^^}.spef \
	    openroad -no_init -no_splash -exit scripts/check_ports.tcl > $(CHECKS_DIR)/logs/ports_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h '^check_ports:' $(CHECKS_DIR)/logs/ports_ss.log $(CHECKS_DIR)/logs/ports_ff.log; \
	[ $$status -eq 0 ] && python3 scripts/port_table.py $(CHECKS_DIR)/ports_ss.txt $(CHECKS_DIR)/ports_ff.txt $(PORT_REFERENCE) \
	  $(CHECKS_DIR)/port_table.txt "$(PORT_REFERENCE_NAME)"

# Hand-off views as the chip top reads them
views_check:
	@mkdir -p $(CHECKS_DIR)
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_GDS=$(VIEWS_GDS) VIEWS_CONFIG=$(VIEWS_CONFIG) openroad -no_init -no_splash -exit scripts/views_check.tcl 2>&1 | \
	  tee $(CHECKS_DIR)/views_check.log | grep -E '^(views_check|\[ERROR)'

# Hold-buffer report of the final database, written into doc/
hold_report:
	CHECK_SPEF_DIR=$(CHECK_SPEF_DIR) tclsh scripts/hold_report.tcl $(CHECK_DB) $(HOLD_RUN) $(HOLD_REPORT_FILE)

# Run every check and count the misses
checks:
	@failed=0; for target in $(CHECKS); do \
	  echo "checks: $$target"; \
	  $(MAKE) --no-print-directory $$target || { failed=$$((failed + 1)); echo "checks: $$target FAILED"; }; \
	done; \
	echo "checks: $$failed of $(words $(CHECKS)) failed"; \
	test $$failed -eq 0

# Show each check failing on a bad input
bad_fourstate:
	tests/fourstate_bad.sh

bad_fourstate_netlist:
	tests/fourstate_netlist_bad.sh $(FOURSTATE_NETLIST)

bad_scan:
	tests/scan_shift_bad.sh $(BAD_NETLIST)

bad_area:
	tests/check_area_bad.sh $(AREA_ODB)

bad_vt:
	tests/check_vt_bad.sh $(BAD_PLACE_ODB)

bad_clocks:
	tests/check_clocks_bad.sh $(BAD_CTS_ODB)

# Planted hold buffers: all and needed area, and the core-to-cfg class
bad_hold:
	tests/check_hold_bad.sh $(BAD_CTS_ODB)

bad_views:
	VIEWS_GDS=$(VIEWS_GDS) tests/views_check_bad.sh $(VIEWS_DIR)

bad_eco_limits:
	tests/eco_limits_bad.sh

bad_port_table:
	tests/port_table_bad.sh

bad_spares:
	tests/check_spares_bad.sh $(BAD_PLACE_ODB) $(SPARE_PLACE_DEF)

checks_bad:
	@failed=0; for target in $(CHECKS_BAD); do \
	  echo "checks_bad: $$target"; \
	  $(MAKE) --no-print-directory $$target || { failed=$$((failed + 1)); echo "checks_bad: $$target FAILED"; }; \
	done; \
	echo "checks_bad: $$failed of $(words $(CHECKS_BAD)) did not fail as expected"; \
	test $$failed -eq 0

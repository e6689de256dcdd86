# Release 2.1 sources

METAL := build/metal
METAL_PATCHES := eco/cmp_csr.patch eco/model.patch eco/bench.patch
METAL_SOURCES := $(RTL_FILES) model/argent_cmp_model.sv tb/argent_cmp_tb.sv
METAL_RTL := $(RTL_FILES:%=$(METAL)/src/%)

.PHONY: metal_src metal_synth
metal_src: $(METAL)/src/patched
metal_synth: $(METAL)/synth.v

# Link the base flow's Liberty copies
$(METAL)/lib: | $(LIBS)
	@mkdir -p $(METAL)
	ln -sfn ../flow/lib $@

# Patch a copy of the RTL, the model and the bench
$(METAL)/src.inputs: FORCE
	@mkdir -p $(METAL)
	$(call stamp,$(METAL_SOURCES) $(METAL_PATCHES) eco/source.mk,)

$(METAL)/src/patched: $(METAL)/src.inputs
	rm -rf $(METAL)/src
	mkdir -p $(METAL)/src
	cp --parents $(METAL_SOURCES) $(METAL)/src
	for patch in $(METAL_PATCHES); do \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(METAL)/src < $$patch || exit 1; \
	done
	touch $@

# Synthesize the copy with the base script
$(METAL)/synth.inputs: FORCE $(METAL)/src/patched $(LIBS) | $(METAL)/lib
	$(call stamp,$(METAL_RTL) flow/synth.tcl $(LIBS),FRAME_SLOTS=$(FRAME_SLOTS) "RTL_FILES=$(METAL_RTL)")

$(METAL)/synth.v: $(METAL)/synth.inputs
	@mkdir -p $(METAL)/logs
	FLOW_DIR=$(METAL) RTL_FILES="$(METAL_RTL)" TMPDIR=/tmp yosys -c flow/synth.tcl 2>&1 | \
	  tee $(METAL)/logs/synth.log | grep -E '^(synth:|ERROR)'
	@cat $(METAL)/reports/synth_cells.rpt

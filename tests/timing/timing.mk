# Own timing checks: flat timing, tile models against flat, clock tree, cell
# mix, scan inputs and outputs
#
# Each check runs on sign-off's netlists and parasitics once a sign-off run
# has written them, and before that on the databases named below, with the
# flow's extraction of a routed database or parasitics estimated from
# placement. The flat tile must come from the database that the tile's
# views were written from.

TIMING          := build/timing
TIMING_THREADS  ?= 4
TIMING_SESSIONS := func_SS func_FF shift_SS shift_FF

TIMING_TILE_DB      ?= $(TILE_RESULTS)/$(or $(shell cat $(TILE_RESULTS)/taa_tile.views 2>/dev/null),$(TILE_VIEW_SOURCE)).odb
TIMING_TOP_DB       ?= $(firstword $(wildcard $(TOP_RESULTS)/6_final.odb) $(TOP_RESULTS)/3_place.odb)
TIMING_TILE_SIGNOFF ?= build/signoff/taa_tile
TIMING_TOP_SIGNOFF  ?= build/signoff/taa_array
TIMING_TILE_LIB_SS  ?= $(TILE_RESULTS)/taa_tile_slow.lib
TIMING_TILE_LIB_FF  ?= $(TILE_RESULTS)/taa_tile_fast.lib
TIMING_FINAL_TILE   ?= $(TILE_RESULTS)/6_final.odb
TIMING_FINAL_TOP    ?= $(TOP_RESULTS)/6_final.odb

# Clock slew at the tile's clk pin for its own tree figures, in ps. The flat
# runs measure it at the top (clock-tree prints it).
TIMING_CLOCK_SLEW ?= 20

timing_platform := $(FLOW_HOME)/platforms/asap7
timing_srams    := $(timing_platform)/lib/NLDM/fakeram_256x128.lib $(timing_platform)/lib/NLDM/fakeram_256x64.lib
timing_session   = TIMING=$(TIMING) TIMING_THREADS=$(TIMING_THREADS) tests/timing/session.sh
timing_mode      = $(firstword $(subst _, ,$(1)))
timing_corner    = $(lastword $(subst _, ,$(1)))

.PHONY: own-timing flat-timing model-vs-flat clock-tree cell-mix scan-inputs scan-outputs timing-inputs timing-selftest

own-timing:
	@$(MAKE) --no-print-directory -k flat-timing model-vs-flat clock-tree cell-mix scan-inputs scan-outputs

# Inputs
$(TIMING)/liberty/stamp: tests/timing/prepare.py
	python3 tests/timing/prepare.py liberty --out $(@D)
	touch $@

$(TIMING)/inputs/taa_tile/source.txt: FORCE
	python3 tests/timing/prepare.py level taa_tile --db $(TIMING_TILE_DB) --signoff $(TIMING_TILE_SIGNOFF) \
		--rc flow/taa_tile/setup.tcl --threads $(TIMING_THREADS) --out $(@D)

$(TIMING)/inputs/taa_array/source.txt: FORCE
	python3 tests/timing/prepare.py level taa_array --db $(TIMING_TOP_DB) --signoff $(TIMING_TOP_SIGNOFF) \
		--rc flow/taa_array/setup.tcl $(addprefix --macro-lib ,$(timing_srams)) --threads $(TIMING_THREADS) --out $(@D)

timing_inputs := $(TIMING)/liberty/stamp $(TIMING)/inputs/taa_tile/source.txt $(TIMING)/inputs/taa_array/source.txt
timing-inputs: $(timing_inputs)

# Flat timing of the top through all 16 tiles, one session per mode and corner
$(TIMING)/flat/%/summary.tsv: $(timing_inputs) tests/timing/flat.tcl tests/timing/common.tcl tests/timing/session.sh \
                              flow/taa_array/constraints.sdc flow/taa_array/func.sdc flow/taa_array/shift.sdc
	$(timing_session) flat $(call timing_mode,$*) $(call timing_corner,$*) $(@D)

flat-timing: $(foreach session,$(TIMING_SESSIONS),$(TIMING)/flat/$(session)/summary.tsv)
	python3 tests/timing/judge.py flat $(TIMING)/flat

# The top with the tile's timing models, compared pin by pin with flat
$(TIMING)/model/%/summary.tsv: $(timing_inputs) $(TIMING_TILE_LIB_SS) $(TIMING_TILE_LIB_FF) \
                               tests/timing/model.tcl tests/timing/common.tcl tests/timing/session.sh \
                               flow/taa_array/constraints.sdc flow/taa_array/func.sdc flow/taa_array/shift.sdc
	TILE_LIB=$(TIMING_TILE_LIB_$(call timing_corner,$*)) $(timing_session) model $(call timing_mode,$*) $(call timing_corner,$*) $(@D)

model-vs-flat: $(foreach session,$(TIMING_SESSIONS),$(TIMING)/flat/$(session)/summary.tsv $(TIMING)/model/$(session)/summary.tsv)
	python3 tests/timing/judge.py model $(TIMING)/flat $(TIMING)/model

# The tile's tree alone, and the block's from the flat runs at SS
$(TIMING)/clock/summary.tsv: $(timing_inputs) tests/timing/clock.tcl tests/timing/common.tcl tests/timing/session.sh
	CLOCK_SLEW=$(TIMING_CLOCK_SLEW) $(timing_session) clock func SS $(@D)

clock-tree: $(TIMING)/clock/summary.tsv $(TIMING)/flat/func_SS/summary.tsv $(TIMING)/flat/shift_SS/summary.tsv
	python3 tests/timing/judge.py clock $^

# SLVT share of each level and the tile's utilization, from the final layouts
cell-mix:
	@mkdir -p $(TIMING)/cells
	DB=$(TIMING_FINAL_TILE) OUT=$(TIMING)/cells/taa_tile.tsv openroad -no_init -no_splash -threads $(TIMING_THREADS) \
		-exit tests/timing/cells.tcl > $(TIMING)/cells/taa_tile.log 2>&1 || { tail -3 $(TIMING)/cells/taa_tile.log; exit 1; }
	DB=$(TIMING_FINAL_TOP) OUT=$(TIMING)/cells/taa_array.tsv openroad -no_init -no_splash -threads $(TIMING_THREADS) \
		-exit tests/timing/cells.tcl > $(TIMING)/cells/taa_array.log 2>&1 || { tail -3 $(TIMING)/cells/taa_array.log; exit 1; }
	python3 tests/timing/judge.py cells taa_tile=$(TIMING)/cells/taa_tile.tsv taa_array=$(TIMING)/cells/taa_array.tsv

# Scan inputs reach only SI pins held by scan_en, the reason for their false
# setup paths outside shift
scan-inputs:
	@mkdir -p $(TIMING)/scan
	TOP_DB=$(TIMING_FINAL_TOP) TILE_DB=$(TIMING_FINAL_TILE) openroad -no_init -no_splash -threads $(TIMING_THREADS) \
		-exit tests/timing/scan_inputs.tcl > $(TIMING)/scan/scan_inputs.log 2>&1; \
		status=$$?; cat $(TIMING)/scan/scan_inputs.log; exit $$status

# Scan outputs are scan flops' QN through buffers alone, the reason for
# their false setup paths outside shift
scan-outputs:
	@mkdir -p $(TIMING)/scan
	TOP_DB=$(TIMING_FINAL_TOP) TILE_DB=$(TIMING_FINAL_TILE) openroad -no_init -no_splash -threads $(TIMING_THREADS) \
		-exit tests/timing/scan_outputs.tcl > $(TIMING)/scan/scan_outputs.log 2>&1; \
		status=$$?; cat $(TIMING)/scan/scan_outputs.log; exit $$status

# Each check shown failing on a bad input made from the real one
timing-selftest: $(foreach session,$(TIMING_SESSIONS),$(TIMING)/flat/$(session)/summary.tsv $(TIMING)/model/$(session)/summary.tsv) \
                 $(TIMING)/clock/summary.tsv
	TIMING=$(TIMING) TIMING_THREADS=$(TIMING_THREADS) TIMING_TILE_LIB_SS=$(TIMING_TILE_LIB_SS) \
		TIMING_FINAL_TILE=$(TIMING_FINAL_TILE) TIMING_FINAL_TOP=$(TIMING_FINAL_TOP) TIMING_CLOCK_SLEW=$(TIMING_CLOCK_SLEW) tests/timing/selftest.sh

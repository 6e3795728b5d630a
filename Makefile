# Ageratum-TAA build: the physical flow of each hardened level through ORFS

FLOW_HOME     ?= /opt/orfs/flow
NUM_CORES     ?= 4
SIGNOFF_CORES ?= 4
BUILD         := build/flow

# Yosys maps plain flops to DFFHQx4, which has no scan twin. The platform
# sets DONT_USE_CELLS with '=', so only make's command line can add to it.
# The tile is on the list because ABC reads its Liberty, whose feedthrough
# pins have a function, and stops on a cell with that many pins.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* taa_tile

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/$(BUILD)/$(1) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

# Stage inputs
#
# ORFS restarts a stage when a file that it names is newer. We also restart
# a stage when the content of its own scripts or of its sections of
# config.mk changes: each stage keeps a digest of them, and a new digest
# cleans that stage, so that ORFS redoes it and every stage after it. Each
# level's build.mk lists its stages' inputs as LEVEL_STAGE.
synth_sections     := design corners synthesis
floorplan_sections := floorplan
place_sections     := placement
cts_sections       := clock
route_sections     := routing
finish_sections    := finishing
all_sections       := $(foreach stage,synth floorplan place cts route finish,$($(stage)_sections))

config_sections = awk -v wanted="$($(2)_sections)" -v known="$(all_sections)" \
	'BEGIN { split(wanted, names, " "); for (i in names) keep[names[i]] = 1; split(known, names, " "); for (i in names) section[names[i]] = 1 } \
	/^\# / && tolower($$2) in section { part = tolower($$2) } part in keep' \
	flow/$(1)/config.mk

# A checkout laid anew gives every source a new date, and ORFS would then
# redo every stage. Where a stage's digest is unchanged, its results and
# logs take one common date, newer than the sources, so that ORFS keeps them.
# The date is taken to the nanosecond: in whole seconds, the top's copy of
# the tile LEF, written in the same second, looked newer than the restamped
# synthesis, and ORFS began the whole top again.
stage_number := synth:1 floorplan:2 place:3 cts:4 route:5 finish:6
restamp = stamp=$$$$(date +%s.%N); find $(BUILD)/$(1)/results $(BUILD)/$(1)/logs -name '$(patsubst $(2):%,%,$(filter $(2):%,$(stage_number)))_*' \
	-exec touch -d @$$$$stamp {} +

# A stage that fails loses its digest, so that the next run cleans and
# redoes it rather than keeping what it left.
stage = $(call orfs,$(1)) $(2) || { rm -f $(BUILD)/$(1)/digest/$(3).md5; exit 1; }

define digest
$(BUILD)/$(1)/digest/$(2).md5: FORCE
	@mkdir -p $$(@D)
	@{ md5sum $$($(1)_$(2)); $$(call config_sections,$(1),$(2)) | md5sum; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; $(call restamp,$(1),$(2)); \
	else $$(call orfs,$(1)) clean_$(2) >/dev/null; mv $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:

# Hand-off views
#
# Each level's build.mk copies its GDS, LEF and netlist into its hand-off
# folder. handoff_views then writes the parasitics of each corner and the
# SDC of each mode there, from the routed database, and check_views fails
# on every view of a list that is missing or empty in a folder.
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES   := func shift
handoff_names = $(1).gds $(1).lef $(1).v $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc)

handoff_views = $(foreach corner,$(HANDOFF_CORNERS),$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/spef.tcl \
	SPEF_CORNER=$(corner) HANDOFF_DIR=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=handoff_$(corner) >/dev/null &&) \
	$(foreach mode,$(HANDOFF_MODES),$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/handoff_sdc.tcl \
	MODE=$(mode) HANDOFF_DIR=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=handoff_$(mode) >/dev/null &&) true

check_views = missing=0; \
	for view in $(2); do \
		test -s $(1)/$$view || { echo "handoff: $(1)/$$view missing or empty"; missing=$$((missing + 1)); }; \
	done; \
	if [ $$missing -ne 0 ]; then echo "handoff: $$missing of $(words $(2)) views missing or empty"; exit 1; fi; \
	echo "handoff: $(words $(2)) views in $(1)"

include flow/taa_tile/build.mk
include flow/taa_array/build.mk
include tests/checks.mk
include tests/scan/scan.mk
include tests/timing/timing.mk

# Continuous integration
#
# The steps run in three groups side by side, 15 threads in all. Each group
# takes its steps in order, cheapest first, at its own fixed thread count,
# so that a run repeats. The top's mutants reach about 28 GB, so they have a
# group to themselves, and the other groups hold nothing larger than a
# placement (8 GB). A step waits until the steps that it needs have passed.
# After the first failure no step starts, and steps already running finish.
# Each step's output is printed whole when it ends, then its time.
CI_GROUPS := bench flow checks

CI_bench          := top-bench
CI_bench_threads  := 4

# The placed timing and its self-test write the same log, so they share a group.
CI_flow           := tile-place top-place top-placed-timing top-placed-timing-selftest
CI_flow_threads   := 8

CI_checks         := model-test xcheck tile-bench top-coverage tile-check tile-early top-check top-early
CI_checks_threads := 3

CI_NEEDS_tile-check                 := tile-place
CI_NEEDS_tile-early                 := tile-place
CI_NEEDS_top-place                  := tile-place
CI_NEEDS_top-check                  := top-place
CI_NEEDS_top-early                  := top-place
CI_NEEDS_top-placed-timing          := top-place
CI_NEEDS_top-placed-timing-selftest := top-place

CI_STEPS := $(foreach group,$(CI_GROUPS),$(CI_$(group)))
CI_LOGS  := build/ci
ci_make   = $(MAKE) --no-print-directory

ci_group = { $(foreach step,$(CI_$(1)),run_step $(step) $(CI_$(1)_threads) $(filter $(CI_STEPS),$(CI_NEEDS_$(step)));) true; } &

ci: SHELL := /bin/bash
ci:
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS); begin=$$(date +%s); \
	report() { { flock 9; [ -z "$$2" ] || cat $$2; echo "$$1"; } 9> $(CI_LOGS)/print.lock; }; \
	wait_for() { until [ -e $(CI_LOGS)/$$1.passed ]; do [ -e $(CI_LOGS)/stop ] && return 1; sleep 5; done; }; \
	run_step() { \
		step=$$1; threads=$$2; shift 2; \
		for need in "$$@"; do wait_for $$need || break; done; \
		if [ -e $(CI_LOGS)/stop ]; then report "ci: $$step not run"; return; fi; \
		start=$$(date +%s); \
		if $(ci_make) $$step NUM_CORES=$$threads SIGNOFF_CORES=$$threads > $(CI_LOGS)/$$step.log 2>&1; then \
			touch $(CI_LOGS)/$$step.passed; \
			report "ci: $$step took $$(( $$(date +%s) - start )) s" $(CI_LOGS)/$$step.log; \
		else \
			touch $(CI_LOGS)/stop $(CI_LOGS)/$$step.failed; \
			report "ci: $$step failed after $$(( $$(date +%s) - start )) s" $(CI_LOGS)/$$step.log; \
		fi; \
	}; \
	$(foreach group,$(CI_GROUPS),echo "ci: $(group) at $(CI_$(group)_threads) threads: $(CI_$(group))";) \
	$(foreach group,$(CI_GROUPS),$(call ci_group,$(group))) \
	wait; \
	passed=$$(ls $(CI_LOGS) | grep -c '\.passed$$'); \
	failed=$$(ls $(CI_LOGS) | grep -c '\.failed$$'); \
	echo "ci: finished after $$(( $$(date +%s) - begin )) s"; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$passed -eq $(words $(CI_STEPS)) ]

# Sign-off of every level, then the project's own checks. The tile is built
# to GDS with its hand-off views first. Its sign-off run and floorplan check
# then go beside the top's build, which reads none of their files, and the
# top's sign-off run, followed by the flat timing checks that read its
# parasitics, beside the other checks. The side's output is printed whole
# when it ends. Every check runs, and the target fails if any of them did.
# Each level's figures go to runs/signoff.csv.
signoff-tile:
	signoff run -j $(SIGNOFF_CORES) signoff/taa_tile.toml --record --out build/signoff/taa_tile

signoff-top:
	signoff run -j $(SIGNOFF_CORES) signoff/taa_array.toml --record --out build/signoff/taa_array

SIGNOFF_LOGS := build/signoff-logs
signoff_make  = $(MAKE) --no-print-directory

signoff: SHELL := /bin/bash
signoff:
	$(signoff_make) tile-handoff
	@rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS); \
	$(signoff_make) -k signoff-tile tile-check > $(SIGNOFF_LOGS)/tile.log 2>&1 & side=$$!; \
	$(signoff_make) top-views; top=$$?; \
	wait $$side; tile=$$?; cat $(SIGNOFF_LOGS)/tile.log; \
	if [ $$top -ne 0 ]; then echo "signoff: the top did not build; its checks did not run"; exit 1; fi; \
	$(signoff_make) -k signoff-top own-timing > $(SIGNOFF_LOGS)/top.log 2>&1 & side=$$!; \
	$(signoff_make) -k xcheck top-check scan-flush; checks=$$?; \
	wait $$side; signed=$$?; cat $(SIGNOFF_LOGS)/top.log; \
	echo "signoff: tile sign-off and floorplan check $$([ $$tile -eq 0 ] && echo passed || echo failed);" \
		"top sign-off and own timing $$([ $$signed -eq 0 ] && echo passed || echo failed);" \
		"xcheck, top floorplan check and scan flush $$([ $$checks -eq 0 ] && echo passed || echo failed)"; \
	[ $$tile -eq 0 ] && [ $$signed -eq 0 ] && [ $$checks -eq 0 ]

# Hand-off to chip integration: every view of both levels, built from the
# routed databases into one folder. handoff-check runs the last step alone,
# on any folder (make handoff-check HANDOFF=DIR).
HANDOFF       := build/handoff
HANDOFF_VIEWS := $(addprefix taa_tile/,$(TILE_HANDOFF_VIEWS)) $(addprefix taa_array/,$(TOP_HANDOFF_VIEWS))

.PHONY: handoff handoff-check
handoff:
	$(MAKE) --no-print-directory tile-handoff
	$(MAKE) --no-print-directory top-views
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp -r $(TILE_HANDOFF) $(HANDOFF)/taa_tile
	cp -r $(TOP_HANDOFF) $(HANDOFF)/taa_array
	$(MAKE) --no-print-directory handoff-check

handoff-check:
	@$(call check_views,$(HANDOFF),$(HANDOFF_VIEWS))

# Layout pictures for runs/ and the README, drawn by KLayout from each
# level's placed and routed databases
PICTURE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
               $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
               $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
               $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
               $(TILE_RESULTS)/taa_tile.lef

picture = openroad -no_init -no_splash -exit <(echo "read_db $(1); write_def $(BUILD)/$(2).def") >/dev/null && \
	klayout -zz -r flow/common/picture.py -rd layout=$(BUILD)/$(2).def -rd lefs="$(PICTURE_LEFS)" \
	-rd png=runs/$(2).png -rd width=$(3) -rd height=$(4) $(if $(5),-rd colour=$(5))

.PHONY: pictures
pictures: SHELL := /bin/bash
pictures:
	$(call picture,$(TILE_RESULTS)/3_place.odb,taa_tile_placed,680,640,unit)
	$(call picture,$(TOP_RESULTS)/3_place.odb,taa_array_placed,500,720)
	$(call picture,$(TILE_RESULTS)/6_final.odb,taa_tile_routed,400,640)
	$(call picture,$(TOP_RESULTS)/6_final.odb,taa_array_routed,500,720)

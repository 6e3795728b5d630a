# taa_tile: flow stages, views for the top and checks

taa_tile_synth     := rtl/taa_pkg.sv rtl/common/taa_clock_gate.sv $(sort $(wildcard rtl/tile/*.sv)) \
                      flow/taa_tile/flow.sdc flow/taa_tile/constraints.sdc
taa_tile_floorplan := flow/taa_tile/floorplan.tcl flow/taa_tile/pins.tcl flow/taa_tile/pdn.tcl \
                      flow/taa_tile/setup.tcl flow/common/scan.tcl
taa_tile_place     := flow/taa_tile/scan.tcl
taa_tile_cts       := flow/taa_tile/tree.tcl flow/taa_tile/clock.tcl
taa_tile_route     := flow/taa_tile/setup.tcl
taa_tile_finish    := flow/taa_tile/eco.tcl flow/common/eco_route.tcl flow/taa_tile/final.tcl

$(foreach stage,synth floorplan place cts route finish,$(eval $(call digest,taa_tile,$(stage))))

# Tile
.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-grt tile-route tile-final tile-check tile-early

tile-synth: $(BUILD)/taa_tile/digest/synth.md5
	$(call stage,taa_tile,synth,synth)

tile-floorplan: tile-synth $(BUILD)/taa_tile/digest/floorplan.md5
	$(call stage,taa_tile,floorplan,floorplan)

tile-place: tile-floorplan $(BUILD)/taa_tile/digest/place.md5
	$(call stage,taa_tile,place,place)

tile-cts: tile-place $(BUILD)/taa_tile/digest/cts.md5
	$(call stage,taa_tile,cts,cts)

tile-grt: tile-cts $(BUILD)/taa_tile/digest/route.md5
	$(call stage,taa_tile,grt,route)

tile-route: tile-grt
	$(call stage,taa_tile,route,route)

tile-final: tile-route $(BUILD)/taa_tile/digest/finish.md5
	$(call stage,taa_tile,finish,finish)

TILE_RESULTS := $(BUILD)/taa_tile/results/asap7/taa_tile/base

tile-check:
	CHECK_DB=$(TILE_RESULTS)/3_place.odb openroad -no_init -no_splash -threads $(NUM_CORES) \
		-exit flow/taa_tile/check_floorplan.tcl

tile-early:
	signoff run -j $(SIGNOFF_CORES) signoff/taa_tile.toml --early $(TILE_RESULTS)/3_place.odb --out build/signoff/taa_tile.early

# Tile views for the top
#
# The top reads the tile's LEF and one Liberty model per corner, from the
# routed tile when no stage's digest is newer than it, else from the placed
# one. The databases' own dates cannot tell, because an unchanged stage gets
# its results stamped anew: the placed tile then looked newer than the routed
# one, and a top was built on the placed tile's models (no clock tree,
# 1,247 fF on clk). A change of source writes the views again. Each model is
# written in a session with only its own corner loaded, because with several
# loaded every model gets the slow clock-to-output. write_timing_model
# leaves out the derates and the earliest clock-to-output, so
# flow/taa_tile/model_arcs.tcl adds both to each model. The top may read the
# views at any time, so they are written apart and replaced together.
TILE_VIEW_SOURCE ?= $(shell test -s $(TILE_RESULTS)/6_final.odb && \
	test -z "$$(find $(BUILD)/taa_tile/digest -name '*.md5' -newer $(TILE_RESULTS)/6_final.odb)" && echo 6_final || echo 3_place)
TILE_VIEW_NAMES  := taa_tile.lef taa_tile_slow.lib taa_tile_typ.lib taa_tile_fast.lib
TILE_VIEW_DIR    := $(BUILD)/taa_tile/views

.PHONY: tile-abstract tile-views
tile-abstract: tile-place
	@$(MAKE) --no-print-directory tile-views

tile-views: $(TILE_RESULTS)/taa_tile.views

view_inputs := $(TILE_RESULTS)/$(TILE_VIEW_SOURCE).odb flow/taa_tile/views.tcl flow/taa_tile/views.sdc \
               flow/taa_tile/model_arcs.tcl
write_view = $(call orfs,taa_tile) run RUN_SCRIPT=$(CURDIR)/flow/taa_tile/views.tcl \
	VIEW=$(1) VIEW_SOURCE=$(TILE_VIEW_SOURCE) VIEW_DIR=$(CURDIR)/$(TILE_VIEW_DIR) \
	CORNER=$(2) CORNERS= RUN_LOG_NAME_STEM=views_$(1) >/dev/null

$(TILE_RESULTS)/taa_tile.views: $(view_inputs) $(if $(filter-out $(TILE_VIEW_SOURCE),$(shell cat $(TILE_RESULTS)/taa_tile.views 2>/dev/null)),FORCE)
	rm -rf $(TILE_VIEW_DIR)
	mkdir -p $(TILE_VIEW_DIR)
	$(call write_view,lef,WC)
	$(call write_view,slow,WC)
	$(call write_view,typ,TC)
	$(call write_view,fast,BC)
	cd $(TILE_VIEW_DIR) && test -s taa_tile.lef && test -s taa_tile_slow.lib && test -s taa_tile_typ.lib && test -s taa_tile_fast.lib
	cp $(addprefix $(TILE_VIEW_DIR)/,$(TILE_VIEW_NAMES)) $(TILE_RESULTS)/
	echo $(TILE_VIEW_SOURCE) > $@

# Hand-off views
#
# GDS, LEF, the three Liberty models, the netlist, the SPEF of each corner
# and the SDC of each mode, all from the routed tile. The models are the
# ones that the top reads, brought up to date from the routed tile first.
# The SDCs are written after the tree, so that the port budgets name the
# register at the mean clock arrival and need no script of the sign-off
# tools.
TILE_HANDOFF       := $(BUILD)/taa_tile/handoff
TILE_HANDOFF_VIEWS := $(call handoff_names,taa_tile) $(filter %.lib,$(TILE_VIEW_NAMES))

.PHONY: tile-handoff
tile-handoff: tile-final
	@$(MAKE) --no-print-directory tile-views TILE_VIEW_SOURCE=6_final
	rm -rf $(TILE_HANDOFF)
	mkdir -p $(TILE_HANDOFF)
	cp $(TILE_RESULTS)/6_final.gds $(TILE_HANDOFF)/taa_tile.gds
	cp $(TILE_RESULTS)/6_final.v $(TILE_HANDOFF)/taa_tile.v
	cp $(addprefix $(TILE_RESULTS)/,$(TILE_VIEW_NAMES)) $(TILE_HANDOFF)/
	$(call handoff_views,taa_tile,$(TILE_HANDOFF))
	@$(call check_views,$(TILE_HANDOFF),$(TILE_HANDOFF_VIEWS))

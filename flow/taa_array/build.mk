# taa_array: flow stages and checks

taa_array_synth     := rtl/taa_pkg.sv $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv)) \
                       flow/taa_array/flow.sdc flow/taa_array/constraints.sdc flow/taa_array/tile_lef.tcl \
                       flow/taa_array/synth_names.tcl flow/taa_array/synth_mux.v \
                       $(addprefix build/flow/taa_tile/results/asap7/taa_tile/base/taa_tile,.lef _slow.lib _fast.lib)
taa_array_floorplan := flow/taa_array/floorplan.tcl flow/taa_array/layout.tcl flow/taa_array/pins.tcl \
                       flow/taa_array/macros.tcl flow/taa_array/pdn.tcl flow/taa_array/setup.tcl flow/common/scan.tcl
taa_array_place     := flow/taa_array/scan.tcl flow/taa_array/place_repair.tcl
taa_array_cts       := flow/taa_array/clock_buffers.tcl flow/taa_array/clock_trunk.tcl flow/taa_array/clock.tcl
taa_array_route     := flow/taa_array/route_open.tcl flow/taa_array/route_guides.tcl flow/taa_array/port_buffers.tcl
taa_array_finish    := flow/taa_array/eco.tcl flow/common/eco_route.tcl flow/taa_array/final.tcl flow/taa_array/abstract.tcl flow/taa_array/names.tcl \
                       flow/taa_array/abutment.tcl

$(foreach stage,synth floorplan place cts route finish,$(eval $(call digest,taa_array,$(stage))))

# Top
#
# The top reads the tile's views, so by default it brings them up to date
# first. TOP_TILE_DEPS= runs the top alone on the views already written.
TOP_TILE_DEPS ?= tile-abstract

.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-views top-check top-early

# The top reads a copy of the tile's LEF whose M6 obstruction leaves the clk
# pin open from above (flow/taa_array/tile_lef.tcl).
TOP_TILE_LEF := $(BUILD)/taa_array/taa_tile.lef

$(TOP_TILE_LEF): build/flow/taa_tile/results/asap7/taa_tile/base/taa_tile.lef flow/taa_array/tile_lef.tcl
	@mkdir -p $(@D)
	tclsh flow/taa_array/tile_lef.tcl $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $< $@

top-synth: $(TOP_TILE_DEPS) $(TOP_TILE_LEF) $(BUILD)/taa_array/digest/synth.md5
	$(call stage,taa_array,synth,synth)

top-floorplan: top-synth $(BUILD)/taa_array/digest/floorplan.md5
	$(call stage,taa_array,floorplan,floorplan)

top-place: top-floorplan $(BUILD)/taa_array/digest/place.md5
	$(call stage,taa_array,place,place)

top-cts: top-place $(BUILD)/taa_array/digest/cts.md5
	$(call stage,taa_array,cts,cts)

top-route: top-cts $(BUILD)/taa_array/digest/route.md5
	$(call stage,taa_array,route,route)

# The GDS merges the tile's own GDS, so it waits for the routed tile.
top-final: top-route $(BUILD)/taa_array/digest/finish.md5
	$(call stage,taa_array,finish,finish)

TOP_RESULTS := $(BUILD)/taa_array/results/asap7/taa_array/base

# Hand-off views of the block: GDS, LEF, netlist, the SPEF of each corner
# and the SDC of each mode, from the routed top
TOP_HANDOFF       := $(BUILD)/taa_array/handoff
TOP_HANDOFF_VIEWS := $(call handoff_names,taa_array)

top-views: top-final $(TOP_RESULTS)/taa_array.lef
	rm -rf $(TOP_HANDOFF)
	mkdir -p $(TOP_HANDOFF)
	cp $(TOP_RESULTS)/6_final.gds $(TOP_HANDOFF)/taa_array.gds
	cp $(TOP_RESULTS)/taa_array.lef $(TOP_HANDOFF)/taa_array.lef
	cp $(TOP_RESULTS)/6_final.v $(TOP_HANDOFF)/taa_array.v
	$(call handoff_views,taa_array,$(TOP_HANDOFF))
	@$(call check_views,$(TOP_HANDOFF),$(TOP_HANDOFF_VIEWS))

$(TOP_RESULTS)/taa_array.lef: $(TOP_RESULTS)/6_final.odb flow/taa_array/abstract.tcl
	$(call orfs,taa_array) run RUN_SCRIPT=$(CURDIR)/flow/taa_array/abstract.tcl RUN_LOG_NAME_STEM=abstract >/dev/null
	test -s $@

# Placed timing of the top's own paths at SS, ideal clocks, against the
# bar of -50 ps. The self-test runs it on the global placement before the
# resizer's repairs, which must fail.
TOP_PLACED_BAR ?= -50
placed_timing = $(call orfs,taa_array) run RUN_SCRIPT=$(CURDIR)/flow/taa_array/placed_timing.tcl \
	RUN_LOG_NAME_STEM=placed_timing TOP_PLACED_BAR=$(TOP_PLACED_BAR)

.PHONY: top-placed-timing top-placed-timing-selftest
top-placed-timing:
	$(placed_timing) TOP_PLACED_DB=3_place.odb TOP_PLACED_SDC=3_place.sdc

top-placed-timing-selftest:
	@if $(placed_timing) TOP_PLACED_DB=3_3_place_gp.odb TOP_PLACED_SDC=2_floorplan.sdc; then \
		echo "selftest: placed-timing passed on the unrepaired global placement"; exit 1; \
	else echo "selftest: placed-timing failed on the unrepaired global placement, as it must"; fi

top-check:
	CHECK_DB=$(TOP_RESULTS)/3_place.odb openroad -no_init -no_splash -threads $(NUM_CORES) \
		-exit flow/taa_array/check_floorplan.tcl

top-early:
	signoff run -j $(SIGNOFF_CORES) signoff/taa_array.toml --early $(TOP_RESULTS)/3_place.odb --out build/signoff/taa_array.early

# Wragby-SSA build

SHELL := bash
.DELETE_ON_ERROR:
.PHONY: FORCE all ci signoff clean \
	tile-synth tile-floorplan tile-place tile-clock tile-groute tile-route tile-eco tile-final tile-gds tile-abstract tile-picture tile-sim tile-equiv \
	top-synth top-floorplan top-place top-clock top-groute top-route top-eco top-final top-gds top-picture top-sim \
	ci-function ci-layout ci-early ci-floorplan ci-route top-equiv handoff signoff-tile signoff-top

include tools/tools.mk
include tools/checks.mk

# build folder
# build/ is normally a link to a cache that the user makes by hand; without it a plain folder serves.
$(shell [ -e build ] || [ -L build ] || mkdir build)

tile_dir := build/ssa_tile
top_dir := build/wragby_ssa
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)
tile_files := $(call design_files,designs/ssa_tile.json)
top_files := $(call design_files,designs/wragby_ssa.json)

# content stamps
# A stamp holds the hashes of its inputs and is rewritten only when they change, so a stage is redone when
# the content of an input changes and not when a file is only touched.
define hash_inputs
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

open_stage := flow/lib/open.tcl flow/lib/libraries.tcl flow/lib/constraints.tcl flow/lib/save.tcl
floorplan_lib := flow/lib/physical.tcl flow/lib/libraries.tcl flow/lib/constraints.tcl flow/lib/save.tcl \
	flow/lib/floorplan_report.tcl
place_lib := $(open_stage) flow/lib/place.tcl flow/lib/near_pins.tcl flow/lib/scan_stitch.tcl flow/lib/spares.tcl flow/lib/spare_kinds.tcl flow/lib/spare_sites.py \
	flow/lib/place_report.tcl

all: tile-gds tile-abstract top-gds

# tile synthesis
$(tile_dir)/synth.hash: designs/ssa_tile.json $(tile_files) constraints/ssa_tile.func.sdc tools/synth.tcl tools/tools.mk FORCE
	$(hash_inputs)

$(tile_dir)/synth.v: $(tile_dir)/synth.hash
	@echo "synthesis: ssa_tile"
	$(call synthesize,ssa_tile,$(tile_dir),constraints/ssa_tile.func.sdc,$(tile_files),-keep "window_rf accum_rf" -resets rst_n)

tile-synth: $(tile_dir)/synth.v

# tile floorplan
$(tile_dir)/floorplan.hash: $(tile_dir)/synth.v flow/ssa_tile/setup.tcl flow/ssa_tile/floorplan.tcl $(floorplan_lib) \
		flow/lib/fixed_pins.tcl flow/ssa_tile/pins.txt flow/lib/block_grid.tcl flow/lib/scan_swap.tcl \
		tools/hooks/tracks.tcl tools/hooks/floorplan_rows.tcl constraints/ssa_tile.func.sdc tools/tools.mk FORCE
	$(hash_inputs)

$(tile_dir)/floorplan.def: $(tile_dir)/floorplan.hash
	@echo "floorplan: ssa_tile"
	$(call pnr_stage,ssa_tile,$(tile_dir),floorplan,flow/ssa_tile/floorplan.tcl)
	@cat $(tile_dir)/reports/floorplan.txt

tile-floorplan: $(tile_dir)/floorplan.def

# tile placement
$(tile_dir)/place.hash: $(tile_dir)/floorplan.def flow/ssa_tile/setup.tcl $(place_lib) \
		constraints/ssa_tile.func.sdc tools/tools.mk FORCE
	$(hash_inputs)

$(tile_dir)/place.def: $(tile_dir)/place.hash
	@echo "placement: ssa_tile"
	$(call pnr_stage,ssa_tile,$(tile_dir),place,flow/lib/place.tcl)
	@cat $(tile_dir)/reports/place.txt

tile-place: $(tile_dir)/place.def

# tile clock tree
$(tile_dir)/clock.hash: $(tile_dir)/place.def flow/ssa_tile/setup.tcl flow/ssa_tile/clock.tcl tools/hooks/clock_tree.tcl $(open_stage) \
		flow/lib/place_report.tcl constraints/ssa_tile.func.sdc tools/tools.mk FORCE
	$(hash_inputs)

$(tile_dir)/clock.def: $(tile_dir)/clock.hash
	@echo "clock tree: ssa_tile"
	$(call pnr_stage,ssa_tile,$(tile_dir),clock,flow/ssa_tile/clock.tcl)
	@cat $(tile_dir)/reports/clock.txt

tile-clock: $(tile_dir)/clock.def

# routing stages
# $(call routed_stages,LEVEL,DIR,SDC): global route, detailed route, the level's ECO and the final database,
# each from the database of the stage before.
define routed_stages
$(2)/groute.hash: $(2)/clock.def flow/$(1)/setup.tcl flow/lib/groute.tcl $(open_stage) flow/lib/place_report.tcl \
		$(3) tools/tools.mk FORCE
	$$(hash_inputs)

$(2)/groute.def: $(2)/groute.hash
	@echo "global route: $(1)"
	$$(call pnr_stage,$(1),$(2),groute,flow/lib/groute.tcl)
	@cat $(2)/reports/groute.txt

$(2)/route.hash: $(2)/groute.def flow/$(1)/setup.tcl flow/lib/route.tcl $(routed_lib) $(3) tools/tools.mk FORCE
	$$(hash_inputs)

$(2)/route.def: $(2)/route.hash
	@echo "detailed route: $(1)"
	$$(call pnr_stage,$(1),$(2),route,flow/lib/route.tcl)
	@cat $(2)/reports/route.txt

$(2)/eco.hash: $(2)/route.def flow/$(1)/setup.tcl flow/$(1)/eco.tcl tools/hooks/routed_repair.tcl $(routed_lib) $(3) tools/tools.mk FORCE
	$$(hash_inputs)

$(2)/eco.def: $(2)/eco.hash
	@echo "timing ECO: $(1)"
	$$(call pnr_stage,$(1),$(2),eco,flow/$(1)/eco.tcl)
	@cat $(2)/reports/eco.txt

$(2)/final.hash: $(2)/eco.def flow/$(1)/setup.tcl flow/lib/final.tcl tools/hooks/finish_route.tcl $(routed_lib) $(3) tools/tools.mk FORCE
	$$(hash_inputs)

$(2)/final.def: $(2)/final.hash
	@echo "fill: $(1)"
	$$(call pnr_stage,$(1),$(2),final,flow/lib/final.tcl)
	@cat $(2)/reports/final.txt
endef

routed_lib := $(open_stage) flow/lib/place_report.tcl flow/lib/routed_report.tcl tools/hooks/route_check.tcl \
	tools/hooks/extract.tcl tools/hooks/corner_reports.tcl
$(eval $(call routed_stages,ssa_tile,$(tile_dir),constraints/ssa_tile.func.sdc))

tile-groute: $(tile_dir)/groute.def
tile-route: $(tile_dir)/route.def
tile-eco: $(tile_dir)/eco.def
tile-final: $(tile_dir)/final.def

# tile GDS
# The cells' layouts come from the kit's GDS of each flavour.
cell_lefs := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
cell_gds := $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(tile_dir)/gds.hash: $(tile_dir)/final.def flow/lib/stream.py FORCE
	$(hash_inputs)

$(tile_dir)/final.gds: $(tile_dir)/gds.hash
	@echo "GDS: ssa_tile"
	STREAM_LEFS="$(cell_lefs)" STREAM_GDS="$(cell_gds)" $(PYTHON_EXE) flow/lib/stream.py $(tile_dir)/final.def $@ \
		> $(tile_dir)/gds.log 2>&1 || { tail -5 $(tile_dir)/gds.log; exit 1; }
	@tail -1 $(tile_dir)/gds.log

tile-gds: $(tile_dir)/final.gds

# tile views for the top
$(tile_dir)/abstract.hash: $(tile_dir)/final.def flow/ssa_tile/setup.tcl $(open_stage) flow/lib/abstract.tcl flow/lib/timing_view.tcl tools/hooks/extract.tcl \
		constraints/ssa_tile.func.sdc tools/tools.mk FORCE
	$(hash_inputs)

$(tile_dir)/views/ssa_tile.lef: $(tile_dir)/abstract.hash
	@echo "views: ssa_tile"
	@mkdir -p $(tile_dir)/views
	$(call pnr_stage,ssa_tile,$(tile_dir),abstract,flow/lib/abstract.tcl)
	for corner in SS TT FF; do \
		FLOW_CORNER=$$corner $(call pnr_stage,ssa_tile,$(tile_dir),abstract_$$corner,flow/lib/timing_view.tcl); \
	done

tile_views := $(tile_dir)/views/ssa_tile.lef $(foreach corner,ss tt ff,$(tile_dir)/views/ssa_tile_$(corner).lib)
$(filter %.lib,$(tile_views)): $(tile_dir)/views/ssa_tile.lef

tile-abstract: $(tile_dir)/views/ssa_tile.lef

tile-sim:
	$(call simulate,designs/ssa_tile.json,tb/tile/ssa_tile.f,$(tile_dir)/sim)

# tile equivalence
# The final netlist holds the stitched chains, so scan_en is held at 0 and the scan outputs are left out.
tile-equiv: $(tile_dir)/final.def
	EQUIV_SCAN=1 $(call prove,ssa_tile,$(tile_dir)/equiv,$(tile_dir)/final.v,$(tile_dir)/stages,$(tile_files))

# layout pictures for the documents
tile-picture: $(tile_dir)/final.def
	QT_QPA_PLATFORM=offscreen FLOW_BLOCK=ssa_tile FLOW_STAGE=final BUILD_DIR=$(tile_dir) openroad -no_splash -exit flow/lib/picture.tcl
	@mkdir -p doc/images
	cp $(tile_dir)/reports/final.png doc/images/ssa_tile.png
	cp $(tile_dir)/reports/final.spares.png doc/images/ssa_tile_spares.png

# top synthesis
# The tiles are cells of their placed views here, and the SRAMs cells of the kit's views.
top_macro_libs := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
	$(tile_dir)/views/ssa_tile_ss.lib

# The top's layout is built at the period of its setup.tcl, which synthesis gives the SDC.
top_build_period := $(shell sed -n 's/^set layout_period \([0-9][0-9]*\)$$/\1/p' flow/wragby_ssa/setup.tcl)
$(if $(top_build_period),,$(error flow/wragby_ssa/setup.tcl gives no layout_period))

$(top_dir)/synth.hash: designs/wragby_ssa.json $(top_files) constraints/wragby_ssa.func.sdc flow/wragby_ssa/setup.tcl \
		tools/synth.tcl tools/tools.mk $(tile_views) FORCE
	$(hash_inputs)

$(top_dir)/synth.v: $(top_dir)/synth.hash
	@echo "synthesis: wragby_ssa"
	$(call synthesize,wragby_ssa,$(top_dir),constraints/wragby_ssa.func.sdc,$(top_files),\
		-blackbox ssa_tile -resets "rst_n hresetn" -macro_libs "$(top_macro_libs)" -sdc_globals "build_period $(top_build_period)")

top-synth: $(top_dir)/synth.v

# top floorplan
$(top_dir)/floorplan.hash: $(top_dir)/synth.v $(tile_views) flow/wragby_ssa/setup.tcl \
		flow/wragby_ssa/floorplan.tcl $(floorplan_lib) flow/lib/fixed_pins.tcl flow/wragby_ssa/pins.txt flow/lib/scan_swap.tcl constraints/wragby_ssa.func.sdc tools/tools.mk FORCE
	$(hash_inputs)

$(top_dir)/floorplan.def: $(top_dir)/floorplan.hash
	@echo "floorplan: wragby_ssa"
	$(call pnr_stage,wragby_ssa,$(top_dir),floorplan,flow/wragby_ssa/floorplan.tcl)
	@cat $(top_dir)/reports/floorplan.txt

top-floorplan: $(top_dir)/floorplan.def

# top placement
$(top_dir)/place.hash: $(top_dir)/floorplan.def $(tile_views) flow/wragby_ssa/setup.tcl $(place_lib) \
		constraints/wragby_ssa.func.sdc tools/tools.mk FORCE
	$(hash_inputs)

$(top_dir)/place.def: $(top_dir)/place.hash
	@echo "placement: wragby_ssa"
	$(call pnr_stage,wragby_ssa,$(top_dir),place,flow/lib/place.tcl)
	@cat $(top_dir)/reports/place.txt

top-place: $(top_dir)/place.def

# top clock tree
$(top_dir)/clock.hash: $(top_dir)/place.def $(tile_views) flow/wragby_ssa/setup.tcl flow/wragby_ssa/clock.tcl tools/hooks/clock_tree.tcl $(open_stage) \
		flow/lib/place_report.tcl constraints/wragby_ssa.func.sdc tools/tools.mk FORCE
	$(hash_inputs)

$(top_dir)/clock.def: $(top_dir)/clock.hash
	@echo "clock tree: wragby_ssa"
	$(call pnr_stage,wragby_ssa,$(top_dir),clock,flow/wragby_ssa/clock.tcl)
	@cat $(top_dir)/reports/clock.txt

top-clock: $(top_dir)/clock.def

$(eval $(call routed_stages,wragby_ssa,$(top_dir),constraints/wragby_ssa.func.sdc $(tile_views)))

top-groute: $(top_dir)/groute.def
top-route: $(top_dir)/route.def
top-eco: $(top_dir)/eco.def
top-final: $(top_dir)/final.def

# top GDS
# The tiles come from their own GDS, and the SRAMs, which the kit gives no layout, stay empty cells.
top_lefs := $(cell_lefs) $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(tile_dir)/views/ssa_tile.lef

$(top_dir)/gds.hash: $(top_dir)/final.def $(tile_dir)/final.gds flow/lib/stream.py FORCE
	$(hash_inputs)

$(top_dir)/final.gds: $(top_dir)/gds.hash
	@echo "GDS: wragby_ssa"
	STREAM_LEFS="$(top_lefs)" STREAM_GDS="$(cell_gds) $(tile_dir)/final.gds" STREAM_BLACK_BOXES="fakeram.*" \
		$(PYTHON_EXE) flow/lib/stream.py $(top_dir)/final.def $@ > $(top_dir)/gds.log 2>&1 || { tail -5 $(top_dir)/gds.log; exit 1; }
	@tail -1 $(top_dir)/gds.log

top-gds: $(top_dir)/final.gds

# top equivalence
# The tiles are boxes on both sides, each proved by tile-equiv.
top-equiv: $(top_dir)/eco.def
	EQUIV_SCAN=1 EQUIV_CLOCKS="clk hclk" EQUIV_BLACKBOX=ssa_tile \
		EQUIV_MACRO_LIBS="$(filter-out %ssa_tile_ss.lib,$(top_macro_libs))" \
		$(call prove,wragby_ssa,$(top_dir)/equiv,$(top_dir)/eco.v,$(top_dir)/stages,$(top_files))

# The reset_fabric run must have held the tear model (tb/README.rst, section Fabric reset at an edge).
top-sim:
	$(call simulate,designs/wragby_ssa.json,tb/top/wragby_ssa.f,$(top_dir)/sim)
	@grep -q 'reset_fabric_edges: hresetn next to the edges of a command, tear model bound' \
		'$(top_dir)/sim/test=reset_fabric,then=reset_fabric_edges.log' \
		|| { echo "top-sim: the reset_fabric run did not hold the tear model"; exit 1; }

top-picture: $(top_dir)/final.def
	QT_QPA_PLATFORM=offscreen FLOW_BLOCK=wragby_ssa FLOW_STAGE=final BUILD_DIR=$(top_dir) openroad -no_splash -exit flow/lib/picture.tcl
	@mkdir -p doc/images
	cp $(top_dir)/reports/final.png doc/images/wragby_ssa.png

# checks for CI
# The top's bench runs in the simulator too, with the crossing checks that the sign-off's bench may not hold,
# since they look inside the design (tb/README.rst).
signoff_out := build/signoff/ci

ci-function:
	signoff run signoff/ssa_tile.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(signoff_out)/ssa_tile.function
	signoff run signoff/wragby_ssa.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(signoff_out)/wragby_ssa.function
	$(MAKE) --no-print-directory top-sim

ci-early: $(tile_dir)/place.def $(top_dir)/place.def
	signoff run signoff/ssa_tile.toml --early $(tile_dir)/place.def -j $(THREADS) --out $(signoff_out)/ssa_tile.early
	signoff run signoff/wragby_ssa.toml --early $(top_dir)/place.def -j $(THREADS) --out $(signoff_out)/wragby_ssa.early

ci-floorplan: $(tile_dir)/place.def $(top_dir)/place.def
	FLOW_BLOCK=ssa_tile BUILD_DIR=$(tile_dir) openroad -no_splash -exit scripts/check_floorplan.tcl
	FLOW_BLOCK=wragby_ssa BUILD_DIR=$(top_dir) openroad -no_splash -exit scripts/check_floorplan.tcl

# routed gates
# The tile is taken to its final database, whose views the top needs, and the top through detailed routing
# and its timing ECO, which mends the last setup misses of the routed top. A router marker or a negative
# slack fails unless signoff/pending lists it.
ci-route: $(tile_dir)/final.def $(top_dir)/eco.def
	python3 flow/lib/check_stage.py ssa_tile $(tile_dir)/reports/final.txt
	python3 flow/lib/check_stage.py wragby_ssa $(top_dir)/reports/eco.txt

ci: check-tools
	$(MAKE) -j2 ci-function ci-layout

# layout gates
# They run beside the function checks, each on its own threads.
ci-layout:
	$(MAKE) tile-abstract top-eco
	$(MAKE) ci-route
	$(MAKE) tile-equiv top-equiv
	$(MAKE) ci-floorplan ci-early

# full sign-off
# Each level is built to GDS, ECO included, and judged. The tile is judged while the top is built from its
# views, and the top's run comes after the tile's, since its levels and power checks read the tile's run.
# Every step runs even if an earlier judgement fails, and the target fails at the end if any did.
# SIGNOFF_ARGS passes options such as --record or --release to every run.
SIGNOFF_ARGS ?=
signoff_top_threads := 8
signoff_levels := ssa_tile wragby_ssa

signoff:
	$(MAKE) tile-gds tile-abstract
	@failed=""; \
	$(MAKE) --no-print-directory -j2 signoff-tile top-gds || failed="$$failed ssa_tile"; \
	[ -f $(top_dir)/final.gds ] || { echo "signoff: no GDS of wragby_ssa"; exit 1; }; \
	$(MAKE) --no-print-directory signoff-top || failed="$$failed wragby_ssa"; \
	$(MAKE) --no-print-directory checks || failed="$$failed checks"; \
	for level in $(signoff_levels); do \
		verdict=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
			build/signoff/$$level/report.json 2>/dev/null); \
		echo "signoff: $$level $${verdict:-no verdict}"; \
		[ "$$verdict" = PASS ] || case "$$failed" in *$$level*) ;; *) failed="$$failed $$level";; esac; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL ($${failed# })"; exit 1; fi; \
	echo "signoff: PASS"

signoff-top:
	signoff run signoff/wragby_ssa.toml -j $(signoff_top_threads) $(SIGNOFF_ARGS) --out build/signoff/wragby_ssa

signoff-tile:
	signoff run signoff/ssa_tile.toml -j $(THREADS) $(SIGNOFF_ARGS) --out build/signoff/ssa_tile

include handoff.mk

clean:
	rm -rf build/*

# Functional ECO of release 1.2: narrow AHB-Lite reads
#
# Release 1.1's sources stay as they are. The change is a pair of patches in eco/narrow_reads/, applied to a
# copy of rtl/ and tb/ under build/, and a script that makes it in metal on 1.1's final top database.

.PHONY: eco-patch eco-sim eco-synth eco-layout eco-gds eco-equiv ci-eco eco-paths eco-cones eco-picture

eco_name := narrow_reads
eco_src := build/eco/$(eco_name)
eco_dir := build/wragby_ssa_$(eco_name)
eco_patches := eco/$(eco_name)/rtl.patch $(wildcard eco/$(eco_name)/tb.patch)
eco_design := eco/$(eco_name)/wragby_ssa.json

# patched copy of the sources
$(eco_src)/patch.hash: $(eco_patches) $(top_files) $(shell find tb -type f) functional_eco.mk FORCE
	$(hash_inputs)

$(eco_src)/patched: $(eco_src)/patch.hash
	@echo "patch: $(eco_name)"
	rm -rf $(eco_src)/rtl $(eco_src)/tb
	cp -r rtl tb $(eco_src)/
	for patch in $(eco_patches); do patch -p1 -s -d $(eco_src) < $$patch || exit 1; done
	sed -E 's,^(rtl|tb)/,$(eco_src)/&,' tb/top/wragby_ssa.f > $(eco_src)/wragby_ssa.f
	touch $@

eco-patch: $(eco_src)/patched

eco-sim: $(eco_src)/patched
	$(call simulate,$(eco_design),$(eco_src)/wragby_ssa.f,$(eco_dir)/sim)

# synthesis of the patched RTL
# The equivalence proof compares the ECO's netlist with this one. It is built as release 1.1's top is.
eco_files := $(patsubst %,$(eco_src)/%,$(top_files))

$(eco_dir)/synth.hash: $(eco_src)/patched constraints/wragby_ssa.func.sdc tools/synth.tcl tools/tools.mk $(tile_views) FORCE
	$(hash_inputs)

$(eco_dir)/synth.v: $(eco_dir)/synth.hash
	@echo "synthesis: wragby_ssa with $(eco_name)"
	$(call synthesize,wragby_ssa,$(eco_dir),constraints/wragby_ssa.func.sdc,$(eco_files),\
		-blackbox ssa_tile -resets "rst_n hresetn" -macro_libs "$(top_macro_libs)")

eco-synth: $(eco_dir)/synth.v

# the change in metal on release 1.1's final top database
$(eco_dir)/final.hash: $(top_dir)/final.def eco/$(eco_name)/functional_eco.tcl flow/wragby_ssa/setup.tcl $(routed_lib) \
		flow/lib/save.tcl constraints/wragby_ssa.func.sdc $(tile_views) tools/tools.mk FORCE
	$(hash_inputs)

$(eco_dir)/final.def: $(eco_dir)/final.hash
	@echo "functional ECO: $(eco_name)"
	ECO_START=$(top_dir)/final.odb $(call pnr_stage,wragby_ssa,$(eco_dir),final,eco/$(eco_name)/functional_eco.tcl)
	@cat $(eco_dir)/reports/functional_eco.txt $(eco_dir)/reports/final.txt

eco-layout: $(eco_dir)/final.def

# GDS of the changed top
$(eco_dir)/gds.hash: $(eco_dir)/final.def $(tile_dir)/final.gds flow/lib/stream.py FORCE
	$(hash_inputs)

$(eco_dir)/final.gds: $(eco_dir)/gds.hash
	@echo "GDS: wragby_ssa with $(eco_name)"
	STREAM_LEFS="$(top_lefs)" STREAM_GDS="$(cell_gds) $(tile_dir)/final.gds" STREAM_BLACK_BOXES="fakeram.*" \
		$(PYTHON_EXE) flow/lib/stream.py $(eco_dir)/final.def $@ > $(eco_dir)/gds.log 2>&1 || { tail -5 $(eco_dir)/gds.log; exit 1; }
	@tail -1 $(eco_dir)/gds.log

eco-gds: $(eco_dir)/final.gds

# equivalence of the changed top with the patched RTL
# The netlist keeps release 1.1's names, so 1.1's synthesis stages serve as hints. The tiles are boxes on
# both sides, as in top-equiv.
eco-equiv: $(eco_dir)/final.def $(eco_src)/patched
	EQUIV_SCAN=1 EQUIV_CLOCKS="clk hclk" EQUIV_BLACKBOX=ssa_tile \
		EQUIV_MACRO_LIBS="$(filter-out %ssa_tile_ss.lib,$(top_macro_libs))" \
		$(call prove,wragby_ssa,$(eco_dir)/equiv,$(eco_dir)/final.v,$(top_dir)/stages,$(eco_files))

# routed gate of the change
# A router marker or a negative slack on the changed top fails, as ci-route has it for the levels.
ci-eco: $(eco_dir)/final.def
	python3 flow/lib/check_stage.py wragby_ssa $(eco_dir)/reports/final.txt
	$(MAKE) --no-print-directory eco-equiv

# timing of the changed paths before and after
# Release 1.1's top and the changed top, each on its own sign-off parasitics, setup at SS and hold at FF.
ECO_PATHS_SIGNOFF ?= build/signoff
eco_paths_dir := $(eco_dir)/paths

eco-paths:
	@mkdir -p $(eco_paths_dir)
	@for corner in SS FF; do \
		for layout in wragby_ssa wragby_ssa_$(eco_name); do \
			FLOW_CORNER=$$corner PATHS_DB=build/$$layout/final.odb \
				PATHS_SPEF=$(ECO_PATHS_SIGNOFF)/$$layout/parasitics/$$corner.spef \
				PATHS_REPORT=$(eco_paths_dir)/$$layout.$$corner.txt \
				$(call pnr_stage,wragby_ssa,$(eco_paths_dir),$$layout.$$corner,eco/$(eco_name)/changed_paths.tcl) || exit 1; \
		done; \
	done
	@paste -d' ' $(eco_paths_dir)/wragby_ssa.SS.txt $(eco_paths_dir)/wragby_ssa_$(eco_name).SS.txt \
		$(eco_paths_dir)/wragby_ssa.FF.txt $(eco_paths_dir)/wragby_ssa_$(eco_name).FF.txt | \
		awk 'BEGIN { print "changed path: setup at SS 1.1 1.2, hold at FF 1.1 1.2 (ps)" } { print $$3, $$4, $$8, $$12, $$16 }'

# cones that the patch changes
# Release 1.1's top synthesis against the patched RTL's, register by register (eco/narrow_reads/README.rst).
eco-cones: $(top_dir)/synth.v $(eco_dir)/synth.v
	python3 scripts/compare_cones.py --top wragby_ssa $(addprefix --macro-liberty ,$(top_macro_libs)) \
		$(top_dir)/synth.v $(eco_dir)/synth.v --report $(eco_dir)/cones.txt

# picture of the change for the documents
eco-picture: $(eco_dir)/final.def
	QT_QPA_PLATFORM=offscreen FLOW_BLOCK=wragby_ssa BUILD_DIR=$(eco_dir) openroad -no_splash -exit eco/$(eco_name)/picture.tcl
	@mkdir -p doc/images
	cp $(eco_dir)/reports/functional_eco.png doc/images/wragby_ssa_$(eco_name).png

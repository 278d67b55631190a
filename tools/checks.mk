# Checks beyond sign-off

.PHONY: checks scan-sim reset-sim flat-timing layout-figures metal-width

checks_dir := build/checks

# tools, four threads each
# The checks keep to four threads whatever the flow takes, so that they can run beside it.
check_threads := 4
SIMULATE := tools/simulate.sh
LAYOUT_SESSION := laypnr -threads $(check_threads) -no_splash -exit
scan-sim reset-sim: export SIMULATION_THREADS = $(check_threads)

# netlists for the scan shift
# Each level's newest netlist in build/, unless named on the command line.
newest_netlist = $(firstword $(wildcard $(foreach stage,final eco route groute clock place,build/$(1)/$(stage).v)) build/$(1)/place.v)
TILE_NETLIST ?= $(call newest_netlist,ssa_tile)
TOP_NETLIST ?= $(call newest_netlist,wragby_ssa)
macro_models := model/macros/fakeram_256x128.v model/macros/fakeram7_64x256.v

# chains of each level
# Chains 0 to 7 of the top run on clk and pass tile k's two chains, and chain 8 runs on hclk.
tile_chains := --expect 0=clk --expect 1=clk
top_chains := $(foreach chain,0 1 2 3 4 5 6 7,--expect $(chain)=clk:u_tile_$(chain)) --expect 8=hclk

# data for flat timing and layout figures
FLAT_DATA ?= signoff
TILE_SIGNOFF ?= build/signoff/ssa_tile
TOP_SIGNOFF ?= build/signoff/wragby_ssa
LAYOUT_STAGE ?= final

$(checks_dir)/cells.v: scripts/cell_models.py
	python3 scripts/cell_models.py $@

scan-sim: $(checks_dir)/cells.v
	python3 scripts/scan_sim.py --design designs/ssa_tile.json --netlist $(TILE_NETLIST) --cells $< $(tile_chains) \
		--simulator "$(SIMULATE)" --out $(checks_dir)/scan/ssa_tile
	python3 scripts/scan_sim.py --design designs/wragby_ssa.json --netlist $(TOP_NETLIST) --block ssa_tile=$(TILE_NETLIST) \
		$(addprefix --macro-model ,$(macro_models)) --cells $< $(top_chains) --simulator "$(SIMULATE)" \
		--out $(checks_dir)/scan/wragby_ssa

reset-sim:
	python3 scripts/reset_sim.py --design designs/ssa_tile.json --bench scripts/reset_tile_tb.sv \
		--model model/cells/ICGx2_ASAP7_75t_L.sv --simulator "$(SIMULATE)" --out $(checks_dir)/reset/ssa_tile
	python3 scripts/reset_sim.py --design designs/wragby_ssa.json --bench scripts/reset_top_tb.sv \
		--model model/cells/ICGx2_ASAP7_75t_L.sv $(addprefix --model ,$(macro_models)) --simulator "$(SIMULATE)" \
		--out $(checks_dir)/reset/wragby_ssa

flat-timing:
	python3 scripts/flat_timing.py --timer "$(LAYOUT_SESSION)" --data $(FLAT_DATA) --tile-signoff $(TILE_SIGNOFF) \
		--top-signoff $(TOP_SIGNOFF) --out $(checks_dir)/flat_timing

metal-width:
	@mkdir -p $(checks_dir)/metal_width
	$(PYTHON_EXE) scripts/metal_width.py build/ssa_tile/final.gds --top ssa_tile --threads $(check_threads) \
		--report $(checks_dir)/metal_width/ssa_tile.txt
	$(PYTHON_EXE) scripts/metal_width.py build/wragby_ssa/final.gds --top wragby_ssa --threads $(check_threads) \
		--report $(checks_dir)/metal_width/wragby_ssa.txt

layout-figures:
	python3 scripts/layout_figures.py --layout "$(LAYOUT_SESSION)" --stage $(LAYOUT_STAGE) --out $(checks_dir)/layout_figures

# every check, each run even if another fails
checks:
	@failed=""; \
	for check in scan-sim reset-sim flat-timing layout-figures metal-width; do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: FAIL ($${failed# })"; exit 1; fi; \
	echo "checks: PASS"

# Tool invocations

# tools on the machine
.PHONY: check-tools
check-tools:
	@for tool in gatesyn laypnr poppy eqcheck; do \
		command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	done

# pinned threads
# Six threads a run, so that results repeat and two levels can build side by side within twelve.
THREADS := 6

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# synthesis
# $(call synthesize,TOP,OUT,SDC,FILES,OPTIONS)
SYNTH := gatesyn
synthesize = $(SYNTH) --run-record $(2)/synth.run.json tools/synth.tcl -top $(1) -out $(2) -sdc $(3) \
	-threads $(THREADS) -files "$(4)" $(5) > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }; \
	grep -h 'FLOW-040' $(2)/synth.log

# place and route, one stage a run
# $(call pnr_stage,BLOCK,OUT,STAGE,SCRIPT)
PNR := laypnr -threads $(THREADS) -no_splash
pnr_stage = FLOW_BLOCK=$(1) BUILD_DIR=$(2) $(PNR) -log $(2)/$(3).log -exit $(4) \
	> /dev/null 2>&1 || { grep -E 'ERROR|Error' $(2)/$(3).log | tail -20; exit 1; }

# simulation, every bench run of a design file
# $(call simulate,DESIGN_JSON,FILELIST,OUT)
simulate = tools/bench.sh $(1) $(2) $(3)

# equivalence, synthesized netlist against RTL
# $(call prove,TOP,OUT,NETLIST,STAGES,FILES); only exit 0 is a proof.
prove = tools/equiv.sh $(1) $(2) "$(3)" "$(4)" $(THREADS) $(5) > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }; \
	grep -h 'Verdict' $(2).log

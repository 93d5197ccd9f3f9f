# ==============================================================================
# tools.mk  Synthesis, layout, simulation and equivalence commands
# ==============================================================================

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

SYNTH_THREADS  ?= 8
LAYOUT_THREADS ?= 8

# Modules that synthesis keeps whole; release 1.1 keeps none
SYNTH_KEEP_MODULES ?=

# ------------------------------------------------------------------------------
# Synthesis: gatesyn
# ------------------------------------------------------------------------------

# $(call synthesize,output folder,lanes,constraints,sources)
define synthesize
mkdir -p $(1)
EDA_NO_STAMP=1 SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_KEEP_MODULES="$(SYNTH_KEEP_MODULES)" gatesyn --run-record $(1)/run.json \
  tools/synth.tcl $(abspath $(1)) $(2) $(3) $(4) > $(1)/synth.log 2>&1 \
  || { tail -20 $(1)/synth.log; exit 1; }
grep -E 'FLOW-040|FLOW-042' $(1)/synth.log || true
endef

# ------------------------------------------------------------------------------
# Layout: laypnr
# ------------------------------------------------------------------------------

# Under --no-guess a name in the constraints that matches nothing, and every
# other dropped or guessed input, stops the stage. MPL-0036 only says that a
# turned macro is not snapped, which the floorplan does itself. STA-9764 is
# the unconstrained-endpoint listing that the timing check reads. From the
# clock tree on, the stages load a slow and a fast corner: STA-1140 is the
# SRAMs' typical view read for both, and STA-1556 a command without a corner,
# which takes the slow one. ANT-9700 says that the ASAP7 LEF has no antenna
# rule, which the routing stage records as its antenna check, and DRT-9890
# that no step fills metal to the LEF's density rules, which the sign-off
# decks leave out on ASAP7 unless asked. LPN-0006 says that a timing view
# leaves out the exceptions between the two clocks, which no port path crosses.
LAYOUT_ALLOW := MPL-0036,STA-9764,STA-1140,STA-1556,ANT-9700,DRT-9890,LPN-0006

# $(call layout_stage,script,end checks,log,environment)
define layout_stage
mkdir -p $(dir $(3)) && $(4) FLOW_SCRIPT=$(1) LAYOUT_CHECKS="$(2)" \
  laypnr --no-guess --allow $(LAYOUT_ALLOW) --run-record $(3:.log=.json) \
  -threads $(LAYOUT_THREADS) -no_init -exit tools/layout_stage.tcl > $(3) 2>&1 \
  || { grep -E 'ERROR|^Check|run ends' $(3) | tail -20; exit 1; }
endef

# $(call layout_script,script,environment): a check of the project's own, which
# reads a layout and ends with its own verdict
define layout_script
$(2) laypnr -threads 2 -no_init -exit $(1)
endef

# ------------------------------------------------------------------------------
# Simulation: poppy
# ------------------------------------------------------------------------------

# $(call simulate,file list,top,options,log): compiles and runs in four states,
# and fails on $$error or a failed assertion
define simulate
mkdir -p $(dir $(4))
poppy sim -f $(1) --top $(2) $(3) > $(4) 2>&1 || { tail -20 $(4); exit 1; }
endef

# ------------------------------------------------------------------------------
# Equivalence: eqcheck
# ------------------------------------------------------------------------------

# $(call prove_equivalence,folder,netlist,lanes,sources,synthesis stages): the
# reference loses scan_out, the netlist loses it too, and scan_en is held at 0.
# Where the reference holds an x (a read past the end of an array), any value
# of the netlist is let pass there.
define prove_equivalence
rm -rf $(1) && mkdir -p $(1)/inputs
EDA_NO_STAMP=1 gatesyn ref --top pdr_slice -G LANES=$(3) --remove-port scan_out \
  $(foreach lib,$(EQUIV_LIBERTY),--lib $(lib)) --findings $(1)/findings.txt \
  -o $(1)/inputs/reference.v $(4) > $(1)/reference.log 2>&1 \
  || { tail -20 $(1)/reference.log; exit 1; }
tclsh tools/drop_port.tcl $(2) scan_out $(1)/inputs/netlist.v
cp -r $(5) $(1)/inputs/stages
if grep -qE '^(x|undriven|full_case|parallel_case) ' $(1)/findings.txt; then \
  grep -E '^(x|undriven|full_case|parallel_case) ' $(1)/findings.txt; echo "golden_x: dont_care" > $(1)/x.yaml; \
else echo "golden_x: free" > $(1)/x.yaml; fi
printf '%s\n' \
  "input_paths:" \
  "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
  "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" \
  "verilog_design1_top: pdr_slice" \
  "verilog_design2_top: pdr_slice" \
  "liberty_files: [$(subst $(space),$(comma) ,$(EQUIV_LIBERTY))]" \
  "mode: replace" \
  "$$(cat $(1)/x.yaml)" \
  "coarse_cells: true" \
  "clock: [clk, reg_clk]" \
  "control_rule: off" \
  "constants: {scan_en: 0}" \
  "hints: ['inputs/stages']" \
  "budget_wall_s: 900" \
  "threads: 8" \
  "report_json: report.json" \
  "log_file: eqcheck.log" > $(1)/job.yaml
cd "$$(realpath $(1))" && eqcheck --config job.yaml > run.log 2>&1 \
  || { tail -20 run.log; exit 1; }
tail -3 $(1)/run.log
endef

comma := ,
space := $(empty) $(empty)

EQUIV_LIBERTY := $(foreach vt,LVT SLVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122 AO_$(vt)_SS_nldm_211120 OA_$(vt)_SS_nldm_211120 SIMPLE_$(vt)_SS_nldm_211120,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group).lib.gz)) \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeregfile_128x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

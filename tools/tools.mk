# Tool names, options and command lines. The project's Makefile takes every
# tool from here, so another synthesis, layout or proof tool only changes this
# file, synth.tcl and the job written below.

GATESYN ?= gatesyn
LAYPNR  ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
POPPY   ?= poppy

TOOLS_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
THREADS ?= 4
empty :=
space := $(empty) $(empty)
comma := ,

# synthesis libraries: slow corner, LVT first
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VTS = LVT RVT SLVT
SYNTH_LIBS = $(foreach vt,$(SYNTH_VTS), \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)

# the platform's list, DFFHQx4 (no scan twin), and registers of the faster flavours
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* \
  $(foreach vt,R SL,DFF*_ASAP7_75t_$(vt) DHL*_ASAP7_75t_$(vt) DLL*_ASAP7_75t_$(vt))

# $(call synthesize,top,folder,rtl files,sdc files,parameters)
synthesize = mkdir -p $(2) && \
  SYNTH_TOP='$(1)' SYNTH_OUT='$(abspath $(2))' SYNTH_RTL='$(abspath $(3))' \
  SYNTH_SDC='$(abspath $(4))' SYNTH_PARAMS='$(5)' SYNTH_LIBS='$(strip $(SYNTH_LIBS))' \
  SYNTH_DONT_USE='$(strip $(SYNTH_DONT_USE))' SYNTH_THREADS=$(THREADS) \
  $(GATESYN) $(TOOLS_DIR)synth.tcl > $(2)/synth.log 2>&1 \
  || { tail -20 $(2)/synth.log; exit 1; }

# the layout flow runs ORFS on the layout tool, with a fixed placement seed
ORFS_TOOL_VARS = OPENROAD_EXE=$(LAYPNR) PNR_SEED=1

# The layout tool's tree builder spends skew on timing unless a bound is given.
# $(call cts_skew_args,skew in the libraries' time unit)
cts_skew_args = -max_skew $(1)

# $(call layout_run,script) runs an OpenROAD script in the layout tool;
# layout_script also logs it and shows the log's end on failure
layout_run = $(LAYPNR) -no_init -exit $(1)
layout_script = $(call layout_run,$(1)) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# Equivalence of the last netlist with the RTL. The checker refuses symbolic
# links and inputs in its own folder, so it runs in the real build folder with
# its inputs one folder below.
# $(call equivalence,top,folder,rtl files,netlist,stages)
equivalence = set -e; \
  work=$$(realpath -m $(2)); rm -rf $$work; mkdir -p $$work/in; \
  $(GATESYN) ref --top $(1) $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
    -o $$work/in/ref.v $(abspath $(3)) > $$work/ref.log 2>&1 || { tail $$work/ref.log; exit 1; }; \
  cp $(4) $$work/in/net.v; cp -r $(5) $$work/in/stages; \
  { echo "input_paths:"; \
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
    echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
    echo "verilog_design1_top: '$(1)'"; \
    echo "verilog_design2_top: '$(1)'"; \
    echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(patsubst %,'%',$(SYNTH_LIBS))))]"; \
    echo "mode: replace"; \
    echo "golden_x: free"; \
    echo "coarse_cells: true"; \
    echo "clock: ['clk']"; \
    echo "constants: {scan_en: 0}"; \
    echo "hints: ['in/stages']"; \
    echo "threads: $(THREADS)"; \
    echo "budget_wall_s: 3600"; \
    echo "report_json: 'report.json'"; \
    echo "log_file: 'eqcheck.log'"; } > $$work/job.yaml; \
  cd $$work && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
  tail -5 run.log; exit $$status

# The router prints its overflow as GRT-9038 lines, the first routes first and
# then the pass before its extra rounds. Fails unless both logs hold both lines
# and they are equal. With no round after the pass, the router then lets clock
# nets give up their rules (GRT-9039), which the flow's route, going on to its
# rounds, did not.
# $(call first_pass_overflow,flow log,own log)
first_pass_overflow = for log in $(1) $(2); do \
    [ $$(grep -c '^\[INFO GRT-9038\]' $$log) -ge 2 ] || { echo "FAIL no first-pass overflow lines in $$log"; exit 1; }; \
  done; \
  grep -m 2 '^\[INFO GRT-9038\]' $(1) > $(2).flow_overflow; \
  grep -m 2 '^\[INFO GRT-9038\]' $(2) > $(2).overflow; \
  if cmp -s $(2).flow_overflow $(2).overflow; then sed 's/^/flow and first pass: /' $(2).overflow; \
    grep '^\[INFO GRT-9039\]' $(2) | tail -1 | sed 's/^/first pass, at its end: /'; \
  else echo "FAIL first pass differs from the flow's"; diff $(2).flow_overflow $(2).overflow; exit 1; fi

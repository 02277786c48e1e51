# Tool commands and their options. Every other make file calls the tools
# through these variables.

THREADS ?= 4

# synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
# The summary of a synthesis log: cells, registers, area and the estimated
# miss of the clock after layout
SYNTH_SUMMARY := grep -h "FLOW-040"

# place and route, which takes OpenROAD's commands and scripts
PNR := laypnr -no_splash -exit -threads $(THREADS)

# simulator, four-state and Verilator-compatible
SIM := poppy sim --threads $(THREADS)
# Gate-level netlists run without the cells' delays and timing checks, with
# a timescale for the netlist files, which set none. The checks that run them
# fill in their file list and bench for {files} and {top}.
SIM_NETLIST_OPTIONS := -nospecify --timescale 1ns/1ps -f {files} --top {top}
# RTL runs take the same file list and top, and a timescale for the files
# that set none.
SIM_RTL_OPTIONS := --timescale 1ns/1ps -f {files} --top {top}

# Flat RTL of a level for the activity census, in which every register is
# written as a hold on its own enable and data. The libraries give the kit
# cells that the RTL instantiates.
ELAB_LIBS := $(foreach lib,SEQ_RVT_SS_nldm_220123.lib INVBUF_RVT_SS_nldm_220122.lib.gz AO_RVT_SS_nldm_211120.lib.gz, \
               --lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(lib)) \
             --lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
ELAB := gatesyn elab --plain-holds --names $(ELAB_LIBS) -I{include} --top {top} -o {out} {files}

# equivalence, with the reference and job written by EQUIV_JOB, and the
# checker run on that job's folder
EQUIV := tools/equiv_run.sh
EQUIV_JOB := tools/equiv_job.py

# open tools
OPENROAD := openroad -no_splash -exit -threads $(THREADS)
KLAYOUT := klayout -zz
SIGNOFF := signoff

# register-by-register compare of the frozen and the patched synthesis for
# the functional ECO, with scan held off and both clocks counted
ECO_COMPARE := tools/eco_compare.py
ECO_COMPARE_OPTIONS := --clock clk --clock ring_clk --hold scan_en=0 --hold scan_mode=0 --blackbox ce_antenna
# the same compare for two netlists that must be equal, register for register
MERGE_COMPARE_OPTIONS := $(ECO_COMPARE_OPTIONS) --require-equal

# synthesis of a metal-only patch module onto the spare kinds:
# $(SYNTH) $(METAL_SYNTH_SCRIPT) MODULE SOURCE NETLIST THREADS BARRED_CELLS_FILE
METAL_SYNTH_SCRIPT := tools/metal_synth.tcl

# Gate-level netlists with the delays and timing checks of an SDF, one thread
# a run, since the checks run several at once. The SRAM model has no specify
# block, so it is timed at its pins. Violations are only reported, not turned
# into X, because a synchronizer's first stage has them by design, and the
# checks read the report. They fill in {sdf} with SIM_SDF_ANNOTATE once a
# file and scope.
SIM_SDF := poppy sim --threads 1
SIM_SDF_OPTIONS := --timescale 1ns/1ps +neg_tchk -sdf_macro fakeram_256x64 -tchk_report {violations} \
                   -f {files} --top {top} {sdf}
SIM_SDF_ANNOTATE := -sdf {side}:{scope}={file}
# The simulator prints a line for each SDF file annotated and one that closes
# the timing checks. Its report has a header line and then one tab-separated
# line a violation, with the time in ps first.
SIM_SDF_ANNOTATED := ^\[sdf\] .*matched \(0 not found, 0 CELLTYPE mismatch\); IOPATH ([0-9]+) \(\1 applied\)
SIM_SDF_CHECKED := ^\[tchk\] timing checks .*unit 1ps\)
# Its count of the interconnect delays of one SDF file, with the total and the
# applied ones as groups. It applies no delay whose load is a port of the
# annotated scope, unless told to with -sdf_port_wires.
SIM_SDF_INTERCONNECT := INTERCONNECT/PORT ([0-9]+) \(([0-9]+) applied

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

# equivalence, with the reference and job written by EQUIV_JOB, and the
# checker run on that job's folder
EQUIV := tools/equiv_run.sh
EQUIV_JOB := tools/equiv_job.py

# open tools
OPENROAD := openroad -no_splash -exit -threads $(THREADS)
KLAYOUT := klayout -zz
SIGNOFF := signoff

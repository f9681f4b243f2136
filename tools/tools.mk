# tools of the flow and their options; the rest of the build names only
# these variables

# Every recorded run uses 8 threads. The chain's placement and routing gave
# the same databases at 8 and at 4 (make repeat-check).
THREADS ?= 8

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# synthesis: TOP OUT_DIR SDC THREADS BLACKBOXES FILES..
SYNTH = $(GATESYN) tools/synth.tcl

# layout stages: one laypnr session a script, from the repository root
PNR = $(LAYPNR) -exit -no_splash -threads $(THREADS)

# four-state simulation of the reset, from a file list
XCHECK_SIMULATOR = $(POPPY) sim --top xcheck_tb --timescale 1ns/1ps --threads 4 --seed 1 -f

# the same with a netlist among the files, with the kit's cell models
XCHECK_NETLIST_SIMULATOR = $(POPPY) sim --top xcheck_tb --timescale 1ns/1ps --threads 4 --seed 1 -nospecify -f

# scan shift simulation of a netlist with the kit's cell models, from a
# file list
SCAN_SIMULATOR = $(POPPY) sim --top scan_shift_tb --timescale 1ns/1ps --threads 4 --seed 1 -nospecify -f

# the testbench at RTL, from a file list and the plusargs of one run
BENCH_SIMULATOR = $(POPPY) sim --top spc_tb --timescale 1ns/1ps --threads 1 --build-threads 1 --seed 1 -f

# the same with the assertion modules of tb/reach bound in; a run takes
# about two threads whatever these options say
REACH_SIMULATOR = $(POPPY) sim --top spc_tb --timescale 1ns/1ps --threads 1 --build-threads 1 --seed 1 -f

# the simulator's report of an $error or a failed assertion, at the start
# of a line, and the start of such a report for a made-up bad input
REACH_ERROR = ^(ERROR|FATAL)
BENCH_ERROR_START = ERROR: tb/spc_bench_pkg.sv:48:

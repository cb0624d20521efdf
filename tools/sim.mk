# options of the simulator's sim command, for the project's own benches
SIM_TOP = --top
SIM_DEFINE = -D
SIM_OPTION_FILE = -f
SIM_TIMESCALE = --timescale 1ns/1ps
SIM_THREADS = --threads 1 --build-threads 4

# gate-level runs without timing: specify paths and timing checks off, every cell at zero delay
SIM_UNTIMED = -nospecify

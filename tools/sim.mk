# testbench in the four-state simulator, one compile and run for each plusargs entry
SIM ?= poppy
SIM_BENCH_FLAGS := --timescale 1ns/1ps -nospecify --threads 1 --top fcam_tb --seed 1

# $(call sim_bench_command,FILELIST)
sim_bench_command = $(SIM) sim $(SIM_BENCH_FLAGS) -f $(1)

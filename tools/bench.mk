# Simulator for the testbench runs

# Poppy compiles and runs in one call, in four states, and keeps its work in
# build/tb/poppy. Threads are pinned to 4.
BENCH_SIM = poppy sim --threads 4 --build-threads 4 --timescale 1ns/1ps --cache build/tb/poppy

# simulator runs of the project's own checks: four states, cells without
# timing, from X
SIMULATE_CHECK = $(SIMULATE) --threads $(THREADS) --timescale 1ns/1ps
SIMULATE_CELLS = $(SIMULATE_CHECK) -nospecify

# Simulator command line of the testbench

# Compile and run the bench in four states; the file list, cache folder, top and plusargs follow.
BENCH_FOUR_STATE = poppy sim --threads 1 --build-threads 3 --seed 1

# The simulator's own report lines, which may follow the bench's last line
BENCH_FOUR_STATE_REPORT = ^poppy:

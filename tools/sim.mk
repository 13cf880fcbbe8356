VERILATOR ?= verilator

# as the sign-off bench check builds it, on at most four threads
BENCH_VERILATOR = $(VERILATOR) --binary --timing --timescale 1ns/1ps --x-assign unique --x-initial unique \
	-Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	-O2 --build-jobs 4 -CFLAGS -O1

# four-state run; exits 1 on an error or a failed assertion
BENCH_FOURSTATE = $(SIM) sim --threads 1

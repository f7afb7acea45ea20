# Four-state simulator

# Poppy compiles and runs in one call. The cache keeps the elaborated design between runs,
# and the run ends behind the bench's own watchdog at the latest.
POPPY ?= poppy
FOUR_STATE_CACHE ?= $(BENCH_OUT)/four-state/cache
FOUR_STATE_SIM = $(POPPY) sim --timescale 1ns/1ps --top $(BENCH_TOP) --cache $(FOUR_STATE_CACHE) --seed 1 --build-threads 4 \
	$(addprefix -D ,$(RTL_DEFINES))

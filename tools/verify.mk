# Equivalence and simulation checks beside sign-off: command lines and settings

EQUIV_RUN = tools/equiv.sh
SIM_BENCH_RUN = tools/sim_bench.sh
SIM_SCAN_RUN = tools/sim_scan.sh
VERIFY_THREADS := 4

# Both levels pair every register by name.
EQUIV_MODE_LINKER := strict
EQUIV_MODE_TOP := strict
EQUIV_WALL_S := 1800

# A run is stopped after this many seconds, though each takes a few.
SIM_TIMEOUT_S := 1800
SIM_SEED := 1

VERIFY_ENV = SYNTH="$(SYNTH)" SIM="$(SIM)" EQUIV="$(EQUIV)" PDK_ROOT=$(PDK_ROOT) \
  VERIFY_THREADS=$(VERIFY_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) SIM_TIMEOUT_S=$(SIM_TIMEOUT_S) SIM_SEED=$(SIM_SEED)

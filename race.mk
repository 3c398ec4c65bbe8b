# Agate-BHD reset race check, included by the Makefile

# A netlist simulation of the request crossings with the slow corner's
# extracted delays. Each reset is dropped in 50 ps steps across the offsets at
# which it reaches the flip-flops that load a request or end an access at
# their clock edge, and the bus must show no access that
# was not requested, no read that ends without error and with other data, and
# no unknown output. The bench and the cell models come from the patched
# copy's tb/ (eco/r12_bench.patch).
RACE_DB      ?= $(R12_RESULTS)/6_final.odb
RACE_NETLIST ?= $(RACE_DB:.odb=.v)
RACE_WORK    ?= build/checks/reset_race
RACE_BENCH   ?= $(R12_SRC)/tb
RACE_CASES   ?= abcde
RACE_JOBS    ?= 8
# Steps per simulation: each case has at most 42 steps, and a step of a TAP
# case simulates about 10 us with MBIST running, so each case is split
RACE_CHUNK   ?= 11
RACE_TIMEOUT ?= 3600

.PHONY: reset-race
reset-race: eco-copy
	$(CHECKS_PYTHON) scripts/reset_race.py --db $(RACE_DB) --netlist $(RACE_NETLIST) --work $(RACE_WORK) \
	  --bench $(RACE_BENCH) --cases $(RACE_CASES) --jobs $(RACE_JOBS) --chunk $(RACE_CHUNK) \
	  --timeout $(RACE_TIMEOUT)

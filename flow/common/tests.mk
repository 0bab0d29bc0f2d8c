# GATE-LEVEL RESET SIMULATION
# The final netlists of both levels start from random flops, latches and SRAM words, or from all ones, take the
# power-up reset and then run the first job of the misc case against the model, with its traceback words. The netlists are read, never
# made, so a missing one fails the run instead of starting a flow.
ENGINE_BUILD ?= build/engine
TILE_BUILD ?= build/tile
TESTS_BUILD ?= build/tests
GATE_SEED ?= 1
GATE_SIM = ENGINE_NETLIST=$(ENGINE_BUILD)/final.v TILE_NETLIST=$(TILE_BUILD)/final.v tests/gate/gate_sim.sh

.PHONY: gate-sim-random gate-sim-ones gate-sim-unknown gate-sim-bad

gate-sim-random:
	$(GATE_SIM) random $(TESTS_BUILD)/gate_random $(GATE_SEED)

gate-sim-ones:
	$(GATE_SIM) ones $(TESTS_BUILD)/gate_ones

# Every flop, latch and SRAM word starts unknown, as in the four-state RTL check
gate-sim-unknown:
	$(GATE_SIM) unknown $(TESTS_BUILD)/gate_unknown

# The same run on the synthesized netlists of both levels, which CI builds. Synthesis can fold a synchronous reset
# into next-state logic that feeds the register's own output back through terms of the form (q | a) & (!q | b);
# a four-state simulation then keeps such a register unknown through the reset, though its function is right.
# The netlist of commit cef1c80's RTL failed here (result_out_valid unknown at clk cycle 1742).
.PHONY: gate-sim-unknown-synth
CI_TARGETS += gate-sim-unknown-synth
gate-sim-unknown-synth: $(ENGINE_BUILD)/synth.v $(TILE_BUILD)/synth.v
	ENGINE_NETLIST=$(ENGINE_BUILD)/synth.v TILE_NETLIST=$(TILE_BUILD)/synth.v tests/gate/gate_sim.sh unknown \
		$(TESTS_BUILD)/gate_unknown_synth

# The clk reset synchronizer is cut off from rst_n in a copy of the engine netlist, so no reset word follows the
# power-up reset and the run must fail.
gate-sim-bad:
	mkdir -p $(TESTS_BUILD)
	$(GATE_SIM) ones $(TESTS_BUILD)/gate_bad 1 --break-reset > $(TESTS_BUILD)/gate_bad.log; status=$$?; \
		cat $(TESTS_BUILD)/gate_bad.log; \
		test $$status -eq 1 && grep -q "^GATE FAIL reset word" $(TESTS_BUILD)/gate_bad.log
	@echo "gate-sim-bad: the broken reset was caught"

# TRACEBACK WORDS
# The engine bench compares every traceback SRAM write with the model's words (tests/cases/*.tbw). Here one
# extension bit of PE 0 is flipped in a copy of the misc case, and the traffic run must fail on that word.
BENCH_BUILD = $(TESTS_BUILD)/bench
BENCH_SOURCES = tests/gate/asap7_state_cells.v tb/fakeram_256x128.sv tb/fakeram_256x64.sv $(wildcard rtl/aln_*.sv) \
	tb/aln_engine_tb.sv
TRACEBACK_BAD = $(TESTS_BUILD)/traceback_bad

.PHONY: traceback-bad

$(BENCH_BUILD)/obj/bench: $(BENCH_SOURCES)
	mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -O1 --build-jobs $(NUM_CORES) \
		--Mdir $(BENCH_BUILD)/obj --top-module aln_engine_tb -o bench $(BENCH_SOURCES) > $(BENCH_BUILD)/build.log 2>&1 \
		|| { tail -n 20 $(BENCH_BUILD)/build.log; exit 1; }

traceback-bad: $(BENCH_BUILD)/obj/bench
	mkdir -p $(TRACEBACK_BAD)
	cp tests/cases/misc.vec tests/cases/misc.tbw $(TRACEBACK_BAD)/
	python3 -c 'import sys; path = sys.argv[1]; lines = open(path).readlines(); fields = lines[109].split(); \
		fields[1] = "%x" % (int(fields[1], 16) ^ 4); lines[109] = " ".join(fields) + "\n"; open(path, "w").writelines(lines)' \
		$(TRACEBACK_BAD)/misc.tbw
	cmp -s tests/cases/misc.tbw $(TRACEBACK_BAD)/misc.tbw && { echo "traceback-bad: no word was changed"; exit 1; } || true
	$(BENCH_BUILD)/obj/bench +test=traffic +cases=$(TRACEBACK_BAD) > $(TRACEBACK_BAD)/run.log 2>&1 || true
	grep -m1 "^BENCH" $(TRACEBACK_BAD)/run.log
	grep -q "^BENCH FAIL traffic: tile 0 traceback word" $(TRACEBACK_BAD)/run.log
	@echo "traceback-bad: the changed word was caught"

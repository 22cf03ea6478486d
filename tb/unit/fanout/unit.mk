# Fan-out unit test, lint and out-of-context timing

FANOUT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../../..)
FANOUT_BUILD := $(FANOUT_ROOT)/build/unit/fanout
FANOUT_OOC := $(FANOUT_ROOT)/build/ooc/fanout
FANOUT_SEED ?= 1

FANOUT_SOURCES := $(addprefix $(FANOUT_ROOT)/,\
  rtl/pkg/router_hash_pkg.sv \
  rtl/pkg/router_pkg.sv \
  rtl/pkg/router_regs_pkg.sv \
  rtl/common/reset_copy.sv \
  rtl/fanout/fanout_pkg.sv \
  rtl/fanout/fanout_ram.sv \
  rtl/fanout/counter_rmw.sv \
  rtl/fanout/leg_lane.sv \
  rtl/fanout/fanout_compaction.sv \
  rtl/fanout/fanout_admission.sv \
  rtl/fanout/fanout.sv)

.PHONY: unit-fanout lint-fanout ooc-fanout mutants-fanout

$(FANOUT_BUILD)/Vfanout: $(FANOUT_SOURCES) $(FANOUT_ROOT)/tb/unit/fanout/fanout_tb.cpp
	mkdir -p $(FANOUT_BUILD)
	@echo "unit-fanout: building the testbench"
	@verilator --cc --exe --build -j 0 --assert --x-assign unique --x-initial unique \
	  -Mdir $(FANOUT_BUILD)/obj -o $(FANOUT_BUILD)/Vfanout --top-module fanout \
	  -CFLAGS "-O2 -std=c++17" $(FANOUT_SOURCES) $(FANOUT_ROOT)/tb/unit/fanout/fanout_tb.cpp \
	  > $(FANOUT_BUILD)/build.log 2>&1 || { cat $(FANOUT_BUILD)/build.log; exit 1; }

# the cycle-based test in Verilator, then the four-state run in Icarus
unit-fanout: $(FANOUT_BUILD)/Vfanout $(FANOUT_BUILD)/xcheck.vvp
	@echo "unit-fanout: running seed $(FANOUT_SEED)"
	@status=0; $(FANOUT_BUILD)/Vfanout +seed=$(FANOUT_SEED) > $(FANOUT_BUILD)/unit.log 2>&1 || status=$$?; \
	  cat $(FANOUT_BUILD)/unit.log; \
	  test $$status -eq 0 && grep -Eq '^[0-9]+ passed, 0 failed$$' $(FANOUT_BUILD)/unit.log || status=1; \
	  echo "unit-fanout: four-state run"; \
	  vvp -n $(FANOUT_BUILD)/xcheck.vvp > $(FANOUT_BUILD)/xcheck.log 2>&1; cat $(FANOUT_BUILD)/xcheck.log; \
	  grep -q '^1 passed, 0 failed$$' $(FANOUT_BUILD)/xcheck.log || status=1; \
	  test $$status -eq 0 || { echo "unit-fanout: FAILED"; exit 1; }

$(FANOUT_BUILD)/xcheck.vvp: $(FANOUT_SOURCES) $(FANOUT_ROOT)/tb/unit/fanout/fanout_xcheck.sv
	mkdir -p $(FANOUT_BUILD)
	@iverilog -g2012 -o $@ $(FANOUT_SOURCES) $(FANOUT_ROOT)/tb/unit/fanout/fanout_xcheck.sv \
	  > $(FANOUT_BUILD)/xcheck_build.log 2>&1 || { cat $(FANOUT_BUILD)/xcheck_build.log; exit 1; }

# Icarus notes that always_comb blocks with constant selects are sensitive to the whole
# vector. Those notes are left out of the output, and any other message is shown.
lint-fanout:
	mkdir -p $(FANOUT_BUILD)
	@echo "lint-fanout: verilator"
	verilator --lint-only -Wall $(FANOUT_ROOT)/lint/verilator.vlt $(FANOUT_SOURCES) --top-module fanout
	@echo "lint-fanout: iverilog"
	@iverilog -g2012 -o $(FANOUT_BUILD)/lint.vvp $(FANOUT_SOURCES) > $(FANOUT_BUILD)/iverilog.log 2>&1 \
	  || { cat $(FANOUT_BUILD)/iverilog.log; exit 1; }
	@! grep -v 'sorry: constant selects in always_\* processes' $(FANOUT_BUILD)/iverilog.log
	@echo "lint-fanout: slang"
	yosys -q -p "read_slang $(FANOUT_SOURCES) --top fanout; hierarchy -check -top fanout"

mutants-fanout:
	python3 $(FANOUT_ROOT)/tb/unit/fanout/mutants.py

ooc-fanout:
	mkdir -p $(FANOUT_OOC)
	yosys -l $(FANOUT_OOC)/synth.log -p "read_slang $(FANOUT_SOURCES) --top fanout; \
	  synth_ecp5 -nowidelut -top fanout -json $(FANOUT_OOC)/fanout.json; stat"
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --freq 120 \
	  --seed 1 --json $(FANOUT_OOC)/fanout.json --report $(FANOUT_OOC)/report.json \
	  --log $(FANOUT_OOC)/pnr.log

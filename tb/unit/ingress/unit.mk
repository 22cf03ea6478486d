# Ingress parser testbench

INGRESS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
INGRESS_TB := $(INGRESS_ROOT)/tb/unit/ingress
INGRESS_BUILD := $(INGRESS_ROOT)/build/unit/ingress
INGRESS_OOC := $(INGRESS_ROOT)/build/ooc/ingress
INGRESS_SEED ?= 1
INGRESS_JOBS ?= 4

INGRESS_RTL := \
	$(INGRESS_ROOT)/rtl/pkg/router_hash_pkg.sv \
	$(INGRESS_ROOT)/rtl/pkg/router_pkg.sv \
	$(INGRESS_ROOT)/rtl/pkg/router_regs_pkg.sv \
	$(INGRESS_ROOT)/rtl/ingress/ingress_parser.sv

.PHONY: unit-ingress lint-ingress ooc-ingress

# the bench checks the context of port 5
$(INGRESS_BUILD)/Vingress_parser: $(INGRESS_RTL) $(INGRESS_TB)/ingress_tb.cpp
	@mkdir -p $(INGRESS_BUILD)
	verilator --cc --exe --build -j $(INGRESS_JOBS) -Wall -Wno-fatal --assert --x-assign unique --x-initial unique -GPORT=5 \
		$(INGRESS_ROOT)/lint/verilator.vlt -CFLAGS "-O2" --top-module ingress_parser -Mdir $(INGRESS_BUILD) \
		$(INGRESS_RTL) $(INGRESS_TB)/ingress_tb.cpp > $(INGRESS_BUILD)/build.log

unit-ingress: $(INGRESS_BUILD)/Vingress_parser
	@echo "unit-ingress: run"
	$(INGRESS_BUILD)/Vingress_parser +seed=$(INGRESS_SEED) | tee $(INGRESS_BUILD)/ingress_tb.log
	@grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(INGRESS_BUILD)/ingress_tb.log

lint-ingress:
	@echo "lint-ingress: ingress_parser"
	verilator --lint-only -Wall $(INGRESS_ROOT)/lint/verilator.vlt --top-module ingress_parser $(INGRESS_RTL)
	iverilog -g2012 -o /dev/null $(INGRESS_RTL)
	yosys -q -p "read_slang $(INGRESS_RTL) --top ingress_parser"

# out-of-context timing at 120 MHz, one core for each seed, run outside CI
INGRESS_OOC_SEEDS ?= 1 2

ooc-ingress: $(foreach seed,$(INGRESS_OOC_SEEDS),$(INGRESS_OOC)/seed$(seed)/ingress_parser.report.json)

$(INGRESS_OOC)/ingress_parser.json: $(INGRESS_RTL)
	@mkdir -p $(INGRESS_OOC)
	@echo "ooc-ingress: synthesis"
	yosys -q -l $(INGRESS_OOC)/ingress_parser.synth.log -p "read_slang -D SYNTHESIS $(INGRESS_RTL) --top ingress_parser; \
	  synth_ecp5 -nowidelut -top ingress_parser -json $@; \
	  tee -o $(INGRESS_OOC)/ingress_parser.stat.txt stat"
	python3 $(INGRESS_TB)/check_registered.py $@ || { rm -f $@; exit 1; }

# place and route each seed in its own folder, so that make -j2 runs the seeds side by side
define INGRESS_OOC_SEED_RULE
$(INGRESS_OOC)/seed$(1)/ingress_parser.report.json: $(INGRESS_OOC)/ingress_parser.json
	@mkdir -p $$(dir $$@)
	@echo "ooc-ingress: place and route, seed $(1)"
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --freq 120 \
	  --seed $(1) --threads 1 --json $$< --report $$@ --log $$(dir $$@)ingress_parser.pnr.log -q
	@grep -E 'Max frequency' $$(dir $$@)ingress_parser.pnr.log | tail -n 1
endef

$(foreach seed,$(INGRESS_OOC_SEEDS),$(eval $(call INGRESS_OOC_SEED_RULE,$(seed))))

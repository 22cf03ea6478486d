# Lookup unit testbench

LOOKUP_ROOT := $(patsubst %/,%,$(dir $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)/))
LOOKUP_BUILD := $(LOOKUP_ROOT)/build/unit/lookup
LOOKUP_SOURCES := \
	$(LOOKUP_ROOT)/rtl/pkg/router_hash_pkg.sv \
	$(LOOKUP_ROOT)/rtl/pkg/router_pkg.sv \
	$(LOOKUP_ROOT)/rtl/pkg/router_regs_pkg.sv \
	$(LOOKUP_ROOT)/rtl/common/reset_sync.sv \
	$(LOOKUP_ROOT)/rtl/common/bit_sync.sv \
	$(LOOKUP_ROOT)/rtl/common/sdp_ram.sv \
	$(LOOKUP_ROOT)/rtl/common/sync_fifo.sv \
	$(LOOKUP_ROOT)/rtl/common/async_fifo.sv \
	$(LOOKUP_ROOT)/rtl/io/output_register.sv \
	$(LOOKUP_ROOT)/rtl/io/bidir_register.sv \
	$(LOOKUP_ROOT)/rtl/io/sram_io.sv \
	$(LOOKUP_ROOT)/rtl/lookup/lookup_issue.sv \
	$(LOOKUP_ROOT)/rtl/lookup/lookup_result.sv \
	$(LOOKUP_ROOT)/rtl/lookup/lookup_staging.sv \
	$(LOOKUP_ROOT)/rtl/lookup/lookup_sram.sv \
	$(LOOKUP_ROOT)/rtl/lookup/lookup_unit.sv \
	$(LOOKUP_ROOT)/tb/sim/ecp5_models.sv \
	$(LOOKUP_ROOT)/tb/unit/lookup/sram_model.sv \
	$(LOOKUP_ROOT)/tb/unit/lookup/lookup_tb.sv

.PHONY: unit-lookup

$(LOOKUP_BUILD)/lookup_tb: $(LOOKUP_SOURCES)
	@mkdir -p $(LOOKUP_BUILD)
	verilator --binary --timing -j 0 -O2 --assert --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --unroll-count 4 \
		--top-module lookup_tb --Mdir $(LOOKUP_BUILD)/obj -o $@ $(LOOKUP_SOURCES)

unit-lookup: $(LOOKUP_BUILD)/lookup_tb
	$(LOOKUP_BUILD)/lookup_tb | tee $(LOOKUP_BUILD)/lookup_tb.log
	grep -q '^[0-9]* passed, 0 failed$$' $(LOOKUP_BUILD)/lookup_tb.log

# out-of-context timing, the core clock at 120 MHz and the SRAM clock at 200 MHz
LOOKUP_OOC := $(LOOKUP_ROOT)/build/ooc/lookup
LOOKUP_RTL := $(filter $(LOOKUP_ROOT)/rtl/pkg/% $(LOOKUP_ROOT)/rtl/common/% $(LOOKUP_ROOT)/rtl/lookup/%,$(LOOKUP_SOURCES))

.PHONY: ooc-lookup

ooc-lookup:
	@mkdir -p $(LOOKUP_OOC)
	yosys -q -l $(LOOKUP_OOC)/synth.log -p "read_slang -D SYNTHESIS $(LOOKUP_RTL) --top lookup_unit; \
		synth_ecp5 -nowidelut -top lookup_unit -json $(LOOKUP_OOC)/lookup_unit.json"
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --freq 120 \
		--pre-pack $(LOOKUP_ROOT)/tb/unit/lookup/ooc_clocks.py --json $(LOOKUP_OOC)/lookup_unit.json \
		--report $(LOOKUP_OOC)/report.json --log $(LOOKUP_OOC)/pnr.log -q

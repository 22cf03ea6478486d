# Receive and transmit MAC testbench

MAC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
MAC_TB := $(MAC_ROOT)/tb/unit/mac
MAC_BUILD := $(MAC_ROOT)/build/unit/mac
MAC_OOC := $(MAC_ROOT)/build/ooc/mac
MAC_SEED ?= 1

MAC_RTL := \
	$(MAC_ROOT)/rtl/pkg/router_hash_pkg.sv \
	$(MAC_ROOT)/rtl/pkg/router_pkg.sv \
	$(MAC_ROOT)/rtl/common/reset_sync.sv \
	$(MAC_ROOT)/rtl/common/bit_sync.sv \
	$(MAC_ROOT)/rtl/common/sdp_ram.sv \
	$(MAC_ROOT)/rtl/common/async_fifo.sv \
	$(MAC_ROOT)/rtl/common/sync_fifo.sv \
	$(MAC_ROOT)/rtl/mac/mac_crc_pkg.sv \
	$(MAC_ROOT)/rtl/mac/frame_fifo.sv \
	$(MAC_ROOT)/rtl/mac/mac_rx.sv \
	$(MAC_ROOT)/rtl/mac/mac_tx.sv

.PHONY: unit-mac lint-mac ooc-mac

$(MAC_BUILD)/Vmac_bench: $(MAC_RTL) $(MAC_TB)/mac_bench.sv $(MAC_TB)/mac_tb.cpp
	@mkdir -p $(MAC_BUILD)
	verilator --cc --exe --build -j 4 -Wall -Wno-fatal --assert --x-assign unique --x-initial unique \
		$(MAC_ROOT)/lint/verilator.vlt -CFLAGS "-O2" --top-module mac_bench -Mdir $(MAC_BUILD) \
		$(MAC_RTL) $(MAC_TB)/mac_bench.sv $(MAC_TB)/mac_tb.cpp > $(MAC_BUILD)/build.log

unit-mac: $(MAC_BUILD)/Vmac_bench
	@echo "unit-mac: run"
	$(MAC_BUILD)/Vmac_bench +seed=$(MAC_SEED) | tee $(MAC_BUILD)/mac_tb.log
	@grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(MAC_BUILD)/mac_tb.log

lint-mac:
	@for top in mac_rx mac_tx; do \
	  echo "lint-mac: $$top"; \
	  verilator --lint-only -Wall $(MAC_ROOT)/lint/verilator.vlt --top-module $$top $(MAC_RTL) || exit 1; \
	  iverilog -g2012 -o /dev/null $(MAC_RTL) || exit 1; \
	  yosys -q -p "read_slang $(MAC_RTL) --top $$top" || exit 1; \
	done

# out-of-context timing, run outside CI
ooc-mac:
	@mkdir -p $(MAC_OOC)
	@for top in mac_rx mac_tx; do \
	  echo "ooc-mac: $$top synthesis"; \
	  yosys -q -l $(MAC_OOC)/$$top.synth.log -p "read_slang -D SYNTHESIS $(MAC_RTL) --top $$top; \
	    synth_ecp5 -nowidelut -top $$top -json $(MAC_OOC)/$$top.json; tee -o $(MAC_OOC)/$$top.stat.txt stat" || exit 1; \
	  echo "ooc-mac: $$top place and route"; \
	  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --freq 120 \
	    --json $(MAC_OOC)/$$top.json --report $(MAC_OOC)/$$top.report.json \
	    --log $(MAC_OOC)/$$top.pnr.log -q || exit 1; \
	  grep -E "Max frequency" $(MAC_OOC)/$$top.pnr.log | tail -4; \
	done

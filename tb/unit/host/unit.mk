# Host port unit testbench

HOST_ROOT := $(patsubst %/,%,$(dir $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)/))
HOST_BUILD := $(HOST_ROOT)/build/unit/host
HOST_JOBS := $(or $(JOBS),0)
HOST_SOURCES := \
	$(HOST_ROOT)/rtl/pkg/router_hash_pkg.sv \
	$(HOST_ROOT)/rtl/pkg/router_pkg.sv \
	$(HOST_ROOT)/rtl/pkg/router_regs_pkg.sv \
	$(HOST_ROOT)/rtl/common/reset_sync.sv \
	$(HOST_ROOT)/rtl/common/bit_sync.sv \
	$(HOST_ROOT)/rtl/common/sdp_ram.sv \
	$(HOST_ROOT)/rtl/common/sync_fifo.sv \
	$(HOST_ROOT)/rtl/io/output_register.sv \
	$(HOST_ROOT)/rtl/io/bidir_register.sv \
	$(HOST_ROOT)/rtl/io/host_io.sv \
	$(HOST_ROOT)/rtl/io/mdio_io.sv \
	$(HOST_ROOT)/rtl/host/host_event_queue.sv \
	$(HOST_ROOT)/rtl/host/host_counter_bank.sv \
	$(HOST_ROOT)/rtl/host/host_counters.sv \
	$(HOST_ROOT)/rtl/host/host_mdio.sv \
	$(HOST_ROOT)/rtl/host/host_records.sv \
	$(HOST_ROOT)/rtl/host/host_read_stage.sv \
	$(HOST_ROOT)/rtl/host/host_registers.sv \
	$(HOST_ROOT)/rtl/host/host_bus.sv \
	$(HOST_ROOT)/rtl/host/host_port.sv \
	$(HOST_ROOT)/tb/sim/ecp5_models.sv \
	$(HOST_ROOT)/tb/unit/host/host_tb.sv

# host clock periods in ps: the fastest bus, an unrelated ratio and a slow bus
HOST_PERIODS := 20000 27300 100000

.PHONY: unit-host event-bound event-bound-full

$(HOST_BUILD)/host_tb: $(HOST_SOURCES)
	@mkdir -p $(HOST_BUILD)
	verilator --binary --timing -j $(HOST_JOBS) -O2 --assert --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
		-Wno-TIMESCALEMOD --top-module host_tb --Mdir $(HOST_BUILD)/obj -o $@ $(HOST_SOURCES) \
		> $(HOST_BUILD)/build.log

unit-host: $(HOST_BUILD)/host_tb event-bound
	@for period in $(HOST_PERIODS); do \
		echo "unit-host: host clock period $$period ps"; \
		$(HOST_BUILD)/host_tb +host_period_ps=$$period +seed=$$period | tee $(HOST_BUILD)/host_tb_$$period.log; \
		grep -q '^[0-9]* passed, 0 failed$$' $(HOST_BUILD)/host_tb_$$period.log || exit 1; \
	done
	OUT=$(HOST_BUILD)/event_burst JOBS=$(HOST_JOBS) sh $(HOST_ROOT)/tb/unit/host/run_event_burst.sh

# cycle model of the receive event queues: replay of the bench cases, then the sweeps
$(HOST_BUILD)/event_bound: $(HOST_ROOT)/tb/unit/host/event_bound.cpp
	@mkdir -p $(HOST_BUILD)
	g++ -O2 -std=c++17 -Wall -Wextra -pthread -o $@ $<

# The model takes the queue depth of the RTL, so a shallower QUEUE_DEPTH fails here. Set
# EVENT_QUEUE_DEPTH to sweep another depth.
EVENT_QUEUE_DEPTH ?= $(shell sed -n 's/^ *parameter int QUEUE_DEPTH = \([0-9]*\),.*/\1/p' $(HOST_ROOT)/rtl/host/host_counters.sv)
EVENT_THREADS := $(if $(filter-out 0,$(HOST_JOBS)),--threads $(HOST_JOBS))

event-bound: $(HOST_BUILD)/event_bound
	@test -n "$(EVENT_QUEUE_DEPTH)" || { echo "event-bound: no QUEUE_DEPTH in host_counters.sv"; exit 1; }
	$(HOST_BUILD)/event_bound --check --depth $(EVENT_QUEUE_DEPTH)
	set -o pipefail; $(HOST_BUILD)/event_bound --quick --depth $(EVENT_QUEUE_DEPTH) $(EVENT_THREADS) \
		| tee $(HOST_BUILD)/event_bound_quick.log

event-bound-full: $(HOST_BUILD)/event_bound
	@test -n "$(EVENT_QUEUE_DEPTH)" || { echo "event-bound-full: no QUEUE_DEPTH in host_counters.sv"; exit 1; }
	set -o pipefail; $(HOST_BUILD)/event_bound --depth $(EVENT_QUEUE_DEPTH) $(EVENT_THREADS) \
		| tee $(HOST_BUILD)/event_bound_full.log

# out-of-context synthesis and place and route of the host port alone, at 120 MHz, one seed per
# nextpnr process side by side because the placer and router use one core each, after a check
# that the address and select copies kept flip-flops of their own
HOST_OOC := $(HOST_ROOT)/build/ooc/host
HOST_RTL := $(filter $(HOST_ROOT)/rtl/pkg/% $(HOST_ROOT)/rtl/common/% $(HOST_ROOT)/rtl/host/%,$(HOST_SOURCES))
HOST_SEEDS ?= 1 2 3 4

.PHONY: ooc-host

ooc-host:
	@mkdir -p $(HOST_OOC)
	yosys -q -l $(HOST_OOC)/synth.log -p "read_slang $(HOST_RTL) --top host_port; hierarchy -top host_port; \
		synth_ecp5 -top host_port -nowidelut -json $(HOST_OOC)/host_port.json; tee -o $(HOST_OOC)/utilization.txt stat"
	python3 $(HOST_ROOT)/tb/unit/host/check_kept.py $(HOST_OOC)/host_port.json
	@for seed in $(HOST_SEEDS); do \
		mkdir -p $(HOST_OOC)/seed$$seed; \
		nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --freq 120 --seed $$seed \
			--json $(HOST_OOC)/host_port.json --report $(HOST_OOC)/seed$$seed/report.json \
			--log $(HOST_OOC)/seed$$seed/pnr.log --quiet > /dev/null 2>&1 & \
	done; wait
	@status=0; for seed in $(HOST_SEEDS); do \
		result=$$(grep -E "Max frequency for clock +'clock'" $(HOST_OOC)/seed$$seed/pnr.log | tail -1); \
		if [ -z "$$result" ]; then echo "ooc-host: seed $$seed has no timing result"; status=1; \
		else echo "ooc-host: seed $$seed: $${result#*: }"; fi; \
		echo "$$result" | grep -q PASS || status=1; \
	done; exit $$status

# Planted faults: each copy of the RTL carries one fault, and the testbench must fail on it.
# 1: the counter bank stops forwarding the result written in the cycle of its read
# 2: the core forgets to adopt the host's toggle when its reset ends
# 3: the MDIO master samples ten cycles after the rising MDC edge instead of one before
# 4: a per-port row drops the sent strobe of the cycle in which it is drained
# 5: the snapshot barrier forgets the pops made while it loads, and waits for pops that never come
# 6: a flushed strobe is lost when its queue is popped in the same cycle, as in a long flush
# 7: a port row drops the runt of the cycle in which it is drained
# 8: a write of COUNTER_LOW starts a snapshot, as a read does
# 9: a read is collected a cycle before the unit stages hold its value
# 10: a port queue is granted again after a grant with no entry behind its head
# 11: a receive queue is granted again in the cycle after a grant
# 12: the replay writes the staged outer part instead of the previous commit's
# 13: the replay writes the staged outer TPID instead of the previous commit's
# 14: an OUTER_TPID write is taken while a commit drains
# 15: a RECORD_OUTER write is taken while a commit drains
# 16: a record read leaves RECORD_OUTER as staged
# 17: a record read returns the reserved bits 8:0 as ones
# 18: OUTER_TPID resets to 0
# 19: a record read sets OUTER_TPID to its reset value
HOST_MUTANTS := \
	'host_counter_bank.sv|else if (add_match\[2\]) base = settled;|else if (1'"'"'b0) base = settled;' \
	'host_registers.sv|        answer_toggle <= toggle_sync;|        answer_toggle <= answer_toggle;' \
	'host_mdio.sv|assign sample = busy \&\& phase == '"'"'0;|assign sample = busy \&\& phase == 10;' \
	'host_counters.sv|frames_waiting\[port\] <= 4'"'"'(started\[port\]);|frames_waiting[port] <= '"'"'0;' \
	'host_counters.sv|older\[queue\] - LEVEL_BITS'"'"'(popped\[queue\]);|older[queue];' \
	'host_counters.sv|.write_valid(flushed_valid\[port\]),|.write_valid(flushed_valid[port] \&\& !pop[FLUSHED_FIRST + port]),' \
	'host_counters.sv|runt_waiting\[port\] <= 4'"'"'(runt_event\[port\]);|runt_waiting[port] <= '"'"'0;' \
	'host_registers.sv|snapshot_command <= detect \&\& !sampled_write \&\& match_counter_low;|snapshot_command <= detect \&\& match_counter_low;' \
	'host_registers.sv|serve_state <= SERVE_GATHER;|serve_state <= SERVE_COLLECT;' \
	'host_counters.sv|(!granted\[FIRST + offset\] |(1'"'"'b1 ' \
	'host_counters.sv| \&\& !granted\[FIRST + offset\];|;' \
	'host_records.sv|= state == RECORD_REPLAY ? previous_outer : staged_outer;|= staged_outer;' \
	'host_records.sv|= state == RECORD_REPLAY ? previous_tpid : staged_tpid;|= staged_tpid;' \
	'host_records.sv|RECORD_DRAIN: begin|RECORD_DRAIN: begin if (tpid_write) staged_tpid <= stage_data;' \
	'host_records.sv|RECORD_DRAIN: begin|RECORD_DRAIN: begin if (stage_write \&\& stage_offset == 3'"'"'d7) staged_outer <= stage_data;' \
	'host_records.sv|{staged_outer, staged_record\[63:45\]} <= shadow_read_data\[34:0\];|staged_record[63:45] <= shadow_read_data[18:0];' \
	'host_records.sv|{shadow_read_data, 9'"'"'d0}|{shadow_read_data, 9'"'"'h1FF}' \
	'host_records.sv|staged_tpid <= OUTER_TPID_VALUE;|staged_tpid <= '"'"'0;' \
	'host_records.sv|<= shadow_read_data\[34:0\];|<= shadow_read_data[34:0]; staged_tpid <= OUTER_TPID_VALUE;'

.PHONY: unit-host-mutants

unit-host-mutants:
	@number=0; for mutant in $(HOST_MUTANTS); do \
		number=$$((number + 1)); \
		file=$${mutant%%|*}; rest=$${mutant#*|}; from=$${rest%%|*}; to=$${rest#*|}; \
		copy=$(HOST_BUILD)/mutant$$number; rm -rf $$copy; mkdir -p $$copy/rtl/host; \
		cp $(HOST_ROOT)/rtl/host/*.sv $$copy/rtl/host/; \
		sed -i "s|$$from|$$to|" $$copy/rtl/host/$$file; \
		if cmp -s $(HOST_ROOT)/rtl/host/$$file $$copy/rtl/host/$$file; then \
			echo "unit-host-mutants: fault $$number did not apply to $$file"; exit 1; fi; \
		echo "unit-host-mutants: fault $$number in $$file"; \
		sources=$$(echo $(HOST_SOURCES) | sed "s|$(HOST_ROOT)/rtl/host/|$$copy/rtl/host/|g"); \
		verilator --binary --timing -j $(HOST_JOBS) -O2 --assert --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
			-Wno-TIMESCALEMOD --top-module host_tb --Mdir $$copy/obj -o $$copy/host_tb $$sources \
			> $$copy/build.log || exit 1; \
		$$copy/host_tb +host_period_ps=20000 +seed=20000 > $$copy/host_tb.log; \
		tail -1 $$copy/host_tb.log; \
		if grep -q '^[0-9]* passed, 0 failed$$' $$copy/host_tb.log; then \
			echo "unit-host-mutants: fault $$number was not caught"; exit 1; fi; \
	done; echo "unit-host-mutants: every fault caught"

# lint of the host port RTL with all three front ends
.PHONY: lint-host

lint-host:
	@mkdir -p $(HOST_BUILD)
	verilator --lint-only -Wall $(HOST_ROOT)/lint/verilator.vlt $(HOST_RTL) --top-module host_port
	iverilog -g2012 -o $(HOST_BUILD)/lint.vvp $(HOST_RTL) -s host_port
	yosys -q -p "read_slang $(HOST_RTL) --top host_port; hierarchy -check -top host_port"

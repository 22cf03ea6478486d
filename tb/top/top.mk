# Top-level testbench

TB_TOP_BUILD := $(BUILD)/tb/top
TB_TOP_MODELS := tb/top/rgmii_phy_model.sv tb/top/host_bus_model.sv tb/top/sram_nbt_model.sv tb/top/mdio_phy_model.sv
TB_TOP_SOURCES := $(TB_TOP_MODELS) tb/top/tb_top.sv tb/top/tb_models.svh tb/top/tb_host_pins.svh
TB_TOP_CPP := tb/top/stimulus.cpp tb/top/scoreboard.cpp tb/top/dpi.cpp tb/top/probe.cpp
TB_TOP_CASES := $(wildcard tests/cases/top/*.txt)
TB_TOP_HEADERS := tb/top/bench.h $(wildcard refmodel/include/*.h)
TB_TOP_VERILATOR := verilator --binary --timing --assert -j $(JOBS) -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-BLKSEQ \
	-Wno-ZERODLY --top-module tb_top -Itb/top \
	-CFLAGS "-std=c++17 -O2 -I$(abspath refmodel/include) -I$(abspath tb/top)" \
	-LDFLAGS "$(abspath $(REFMODEL_LIBRARY))"

# the cases of Cell lifetime, section Test Cases, that came from the Murphi models
TB_LIFETIME_CASES := $(foreach case,01 02 03 04 05 06 07 08 09 10 11 12 13 14 15 16,tb_lifetime_case_$(case))

# the outer-tag push
TB_PUSH_CASES := tb_push_rewrite tb_push_mtu_edges tb_push_fanout_32 tb_push_record_queued tb_push_tpid_queued \
	tb_push_record_read tb_push_ecc tb_push_tx_link_cut tb_latency_idle_push

# short runs for CI, the skeleton first, then the router image
TB_TOP_SHORT := tb_smoke tb_mixed_traffic tb_fanout_32_one_port tb_fanout_32_all_ports tb_fanout_32_all_pruned \
	tb_lookup_collisions tb_latency_idle_port tb_rx_bad_frames tb_threshold_edges tb_drain_free_list \
	tb_reset_core tb_host_core_reset tb_reset_sram tb_reset_tx tb_reset_rx tb_rx_clock_loss tb_link_down_dispatch \
	tb_record_update_queued tb_record_two_updates tb_record_commit_wait tb_sram_reset_commit tb_core_reset_lookup \
	tb_tx_reset_mid_copy \
	tb_copy_two_cells tb_oversubscribe_reserve tb_runt_storm tb_burst_storm tb_jabber tb_flush_reclaim_reserve \
	tb_lookup_select_pair tb_lookup_group_move tb_pll_unlock tb_rewrite_tags tb_header_checks tb_rpf tb_reset_host \
	tb_ecc_errors tb_mdio tb_entry_read tb_no_buffer tb_admission_split tb_reset_rx_sfd tb_line_rate_full \
	tb_line_rate_spread \
	$(TB_LIFETIME_CASES) $(TB_PUSH_CASES)

# receive resets that cut frames on several ports, and an SRAM hold that overflows the receive FIFOs
TB_TOP_SHORT += tb_reset_rx_cut tb_rx_clock_cut tb_reset_sram_overflow

# the control-plane path: punt, inject, and each domain's reset in the middle of both
TB_PUNT_RESETS := tb_reset_core_punt tb_reset_host_punt tb_reset_sram_punt tb_reset_rx_punt tb_reset_tx_inject
TB_PUNT_CASES := tb_punt_reports tb_punt_classes_off tb_punt_all_ports tb_punt_flood tb_punt_ecc tb_inject_ports \
	tb_inject_drops tb_inject_cut tb_record_commit_inject tb_latency_idle_punt $(TB_PUNT_RESETS)
TB_TOP_SHORT += $(TB_PUNT_CASES)

# a host reset at the pins with host_clk stopped and running, and the first access after one
TB_HOST_PIN_CASES := tb_host_reset_stopped tb_host_reset_running tb_host_reset_first_access
TB_TOP_SHORT += $(TB_HOST_PIN_CASES)
TB_TOP_FULL := $(TB_TOP_SHORT)

# the router image still holds the skeleton core until the datapath is integrated
TB_TOP_ON_SKELETON := $(filter rtl/skeleton/router_core.sv,$(ROUTER_FILES))

TEST_EXTRA += test-top test-top-icarus

.PHONY: test-top test-top-full tb-top-lint test-top-probes test-top-icarus

# scoreboard and case files against the reference model standing in for the design
$(TB_TOP_BUILD)/bench_check: tb/top/bench_check.cpp $(TB_TOP_CPP) $(TB_TOP_HEADERS) $(REFMODEL_LIBRARY)
	mkdir -p $(TB_TOP_BUILD)
	g++ -std=c++17 -O2 -Wall -Wextra -Werror -Irefmodel/include -Itb/top -o $@ tb/top/bench_check.cpp $(TB_TOP_CPP) \
	  $(REFMODEL_LIBRARY)

$(TB_TOP_BUILD)/skeleton/tb_top: $(SKELETON_FILES) $(TB_TOP_SOURCES) $(TB_TOP_CPP) $(TB_TOP_HEADERS) \
		tb/sim/ecp5_models.sv $(REFMODEL_LIBRARY)
	mkdir -p $(TB_TOP_BUILD)/skeleton
	$(TB_TOP_VERILATOR) -Mdir $(TB_TOP_BUILD)/skeleton -o tb_top tb/sim/ecp5_models.sv $(SKELETON_FILES) \
	  $(TB_TOP_MODELS) tb/top/tb_top.sv $(abspath $(TB_TOP_CPP)) > $(TB_TOP_BUILD)/skeleton/build.log

# the router image carries the cell lifetime probes, bound into its refcount manager and egress
$(TB_TOP_BUILD)/router/tb_top: $(ROUTER_FILES) $(TB_TOP_SOURCES) tb/top/lifetime_probe.sv $(TB_TOP_CPP) \
		$(TB_TOP_HEADERS) tb/sim/ecp5_models.sv $(REFMODEL_LIBRARY)
	mkdir -p $(TB_TOP_BUILD)/router
	$(TB_TOP_VERILATOR) +define+TB_ROUTER_CORE -Mdir $(TB_TOP_BUILD)/router -o tb_top tb/sim/ecp5_models.sv $(ROUTER_FILES) \
	  $(TB_TOP_MODELS) tb/top/tb_top.sv tb/top/lifetime_probe.sv $(abspath $(TB_TOP_CPP)) \
	  > $(TB_TOP_BUILD)/router/build.log

# run the tests side by side, each into its own log, and fail at the end if any of them failed or could not run
TB_TOP_PARALLEL ?= $(JOBS)

define tb_top_run
	@set -o pipefail; failed=""; mkdir -p $(4); \
	$(TB_TOP_BUILD)/bench_check tests/cases/top > $(4)/bench_check.log \
	  && tail -n 1 $(4)/bench_check.log || { tail -n 30 $(4)/bench_check.log; failed=" bench_check"; }; \
	$(TB_TOP_BUILD)/skeleton/tb_top +test=tb_models | tee $(4)/tb_models.log \
	  && grep -q '^[0-9]* passed, 0 failed$$' $(4)/tb_models.log || failed="$$failed tb_models"; \
	for name in $(1); do \
	  if [ -n "$(TB_TOP_ON_SKELETON)" ]; then \
	    echo "tb_top: $$name not run, rtl/router.f still builds the skeleton core" > $(4)/$$name.log; \
	    continue; \
	  fi; \
	  while [ "$$(jobs -rp | wc -l)" -ge $(TB_TOP_PARALLEL) ]; do sleep 1; done; \
	  echo "tb_top: $$name started"; \
	  timeout $(2) $(TB_TOP_BUILD)/router/tb_top +test=$$name $(3) > $(4)/$$name.log 2>&1 & \
	done; \
	wait; \
	for name in $(1); do \
	  echo "$$name: $$(grep -E '^([0-9]+ passed|tb_top: .* not run)' $(4)/$$name.log | tail -n 1)"; \
	  grep -q '^[0-9]* passed, 0 failed$$' $(4)/$$name.log || failed="$$failed $$name"; \
	done; \
	python3 tests/known_misses.py tests/known_misses.txt $(1) bench_check tb_models --failed $$failed
endef

test-top: $(TB_TOP_BUILD)/bench_check $(TB_TOP_BUILD)/skeleton/tb_top $(TB_TOP_BUILD)/router/tb_top
	$(call tb_top_run,$(TB_TOP_SHORT),600,,$(TB_TOP_BUILD))

# The full runs log into a folder of their own, so that make -j can run them beside the short runs.
test-top-full: $(TB_TOP_BUILD)/bench_check $(TB_TOP_BUILD)/skeleton/tb_top $(TB_TOP_BUILD)/router/tb_top
	$(call tb_top_run,$(TB_TOP_FULL),36000,+full,$(TB_TOP_BUILD)/full)

# the lifetime probes must catch each RTL fault planted in a copy of the tree, outside CI
test-top-probes: $(TB_TOP_BUILD)/router/tb_top
	BUILD=$(BUILD) JOBS=$(JOBS) tb/top/probe_mutants.sh

# lint the testbench with all three front ends, Icarus on the models only because it has no DPI
tb-top-lint:
	verilator --lint-only -Wall --timing -Wno-BLKSEQ -Wno-ZERODLY +define+TB_ROUTER_CORE lint/verilator.vlt -Itb/top --top-module tb_top \
	  tb/sim/ecp5_models.sv $(ROUTER_FILES) $(TB_TOP_MODELS) tb/top/tb_top.sv tb/top/lifetime_probe.sv
	iverilog -g2012 -o /dev/null rtl/pkg/router_hash_pkg.sv rtl/pkg/router_pkg.sv $(TB_TOP_MODELS)
	tb/top/slang_lint.sh -DTB_ROUTER_CORE -Itb/top tb/sim/ecp5_models.sv $(ROUTER_FILES) $(TB_TOP_MODELS) tb/top/tb_top.sv \
	  tb/top/lifetime_probe.sv --top tb_top

# four-state run of the router image in Icarus, with the PHY, host bus and SRAM models and no DPI
TB_FOUR_STATE_SOURCES := tb/sim/ecp5_models.sv $(ROUTER_FILES) $(TB_TOP_MODELS) tb/top/tb_four_state.sv

$(TB_TOP_BUILD)/four_state.vvp: $(TB_FOUR_STATE_SOURCES)
	mkdir -p $(TB_TOP_BUILD)
	iverilog -g2012 -o $@ -s tb_four_state $(TB_FOUR_STATE_SOURCES) > $(TB_TOP_BUILD)/four_state_build.log 2>&1 \
	  || { cat $(TB_TOP_BUILD)/four_state_build.log; exit 1; }

test-top-icarus: $(TB_TOP_BUILD)/four_state.vvp
	set -o pipefail; vvp -n $< | tee $(TB_TOP_BUILD)/four_state.log
	grep -q '^[0-9]* passed, 0 failed$$' $(TB_TOP_BUILD)/four_state.log

# Random initial values, outside CI. The router image is built again with --x-initial unique, and
# every test runs under each seed with +verilator+rand+reset+2, so that a register whose power-up
# value matters shows up as it would after a reset of its own domain alone.
TB_XINIT_BUILD := $(TB_TOP_BUILD)/xinit
TB_XINIT_TESTS ?= tb_smoke tb_mixed_traffic tb_reset_core tb_drain_free_list tb_host_core_reset tb_reset_tx \
	tb_tx_reset_mid_copy tb_reset_sram tb_reset_rx tb_reset_host tb_host_reset_first_access $(TB_PUNT_RESETS)
TB_XINIT_SEEDS ?= 1 2 3 7

.PHONY: test-top-xinit

$(TB_XINIT_BUILD)/tb_top: $(ROUTER_FILES) $(TB_TOP_SOURCES) tb/top/lifetime_probe.sv $(TB_TOP_CPP) \
		$(TB_TOP_HEADERS) tb/sim/ecp5_models.sv $(REFMODEL_LIBRARY)
	mkdir -p $(@D)
	$(TB_TOP_VERILATOR) --x-initial unique +define+TB_ROUTER_CORE -Mdir $(@D) -o tb_top tb/sim/ecp5_models.sv \
	  $(ROUTER_FILES) $(TB_TOP_MODELS) tb/top/tb_top.sv tb/top/lifetime_probe.sv $(abspath $(TB_TOP_CPP)) \
	  > $(@D)/build.log

# run every test under every seed, side by side, and fail at the end if any run failed
test-top-xinit: $(TB_XINIT_BUILD)/tb_top
	@failed=""; \
	for seed in $(TB_XINIT_SEEDS); do \
	  for name in $(TB_XINIT_TESTS); do \
	    while [ "$$(jobs -rp | wc -l)" -ge $(TB_TOP_PARALLEL) ]; do sleep 1; done; \
	    echo "test-top-xinit: $$name seed $$seed started"; \
	    timeout 600 $< +test=$$name +verilator+rand+reset+2 +verilator+seed+$$seed \
	      > $(TB_XINIT_BUILD)/$$name.$$seed.log 2>&1 & \
	  done; \
	done; \
	wait; \
	for seed in $(TB_XINIT_SEEDS); do \
	  for name in $(TB_XINIT_TESTS); do \
	    log=$(TB_XINIT_BUILD)/$$name.$$seed.log; \
	    echo "$$name seed $$seed: $$(grep -E '^[0-9]+ passed' $$log | tail -n 1)"; \
	    grep -q '^[0-9]* passed, 0 failed$$' $$log || { failed="$$failed $$name.$$seed"; grep -m 3 -E 'FAIL|Assertion|%Error' $$log; }; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "test-top-xinit: failed:$$failed"; exit 1; fi; \
	echo "test-top-xinit: pass"

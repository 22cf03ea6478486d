# Gate-level smoke test

GATE_BUILD := $(BUILD)/gate
GATE_TESTS := tb_smoke tb_mixed_traffic
GATE_YOSYS_MODELS := $(shell yosys-config --datdir)/ecp5
GATE_MODELS := tb/sim/ecp5_models.sv tb/sim/ecp5_gate_models.sv

# The planted fault inverts the LUT in front of bit 3 of port 0's rewritten header checksum, found
# through the register, whose name stays when synthesis renames the nets in front of it.
GATE_FAULT_FLOP := \core.readers.ports[0].reader.new_checksum [3]

# Yosys's cell models are read as libraries, so that the project's TRELLIS_IO takes the place of
# theirs. The netlist leaves some unused RAM inputs at x, which --x-assign 0 ties low.
GATE_VERILATOR := verilator --binary --timing -j $(JOBS) -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-BLKSEQ -Wno-ZERODLY \
	--top-module tb_top -Itb/top --timescale 1ps/1fs --x-assign 0 --x-initial unique +define+TB_NETLIST \
	+define+NO_INCLUDES -v $(GATE_YOSYS_MODELS)/common_sim.vh -v $(GATE_YOSYS_MODELS)/ccu2c_sim.vh \
	-CFLAGS "-std=c++17 -O1 -I$(abspath refmodel/include) -I$(abspath tb/top)" \
	-LDFLAGS "$(abspath $(REFMODEL_LIBRARY))"

.PHONY: gate-smoke

# write the mapped netlist after each synthesis, keeping the old file when nothing changed
$(GATE_BUILD)/netlist/router_netlist.v: $(SYNTH_STEP) $(BUILD)/synth/router.json
	mkdir -p $(@D)
	yosys -q -p 'read_json $(BUILD)/synth/router.json; delete t:$$scopeinfo; write_verilog -noattr $@.new'
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(GATE_BUILD)/fault/router_netlist.v: $(GATE_BUILD)/netlist/router_netlist.v tb/top/gate_fault.py
	mkdir -p $(@D)
	python3 tb/top/gate_fault.py $< $@ --flop-q '$(GATE_FAULT_FLOP)'

# testbench on a netlist, without the lifetime probes
$(GATE_BUILD)/%/tb_top: $(GATE_BUILD)/%/router_netlist.v $(GATE_MODELS) $(TB_TOP_SOURCES) $(TB_TOP_CPP) \
		$(TB_TOP_HEADERS) $(REFMODEL_LIBRARY)
	@echo "gate-smoke: building the testbench on $<"
	$(GATE_VERILATOR) -Mdir $(@D) -o tb_top $(PACKAGES) $(GATE_MODELS) $< $(TB_TOP_MODELS) tb/top/tb_top.sv \
	  $(abspath $(TB_TOP_CPP)) > $(@D)/build.log 2>&1 || { tail -n 20 $(@D)/build.log; exit 1; }

# run the tests on the netlist and tb_smoke on the faulty one side by side, which must fail on a copy
gate-smoke: $(GATE_BUILD)/netlist/tb_top $(GATE_BUILD)/fault/tb_top
	@failed=""; \
	for name in $(GATE_TESTS); do \
	  echo "gate-smoke: $$name started"; \
	  timeout 3600 $(GATE_BUILD)/netlist/tb_top +test=$$name > $(GATE_BUILD)/$$name.log 2>&1 & \
	done; \
	echo "gate-smoke: tb_smoke with the planted fault started"; \
	timeout 3600 $(GATE_BUILD)/fault/tb_top +test=tb_smoke > $(GATE_BUILD)/fault/tb_smoke.log 2>&1; \
	wait; \
	for name in $(GATE_TESTS); do \
	  echo "$$name: $$(grep -E '^[0-9]+ passed' $(GATE_BUILD)/$$name.log | tail -n 1)"; \
	  grep -q '^[0-9]* passed, 0 failed$$' $(GATE_BUILD)/$$name.log || failed="$$failed $$name"; \
	done; \
	echo "tb_smoke with the planted fault: $$(grep -E '^[0-9]+ passed' $(GATE_BUILD)/fault/tb_smoke.log | tail -n 1)"; \
	if grep -q '^[0-9]* passed, 0 failed$$' $(GATE_BUILD)/fault/tb_smoke.log \
	    || ! grep -q '^FAIL: .*matches no predicted copy' $(GATE_BUILD)/fault/tb_smoke.log; then \
	  echo "gate-smoke: the planted fault was not caught"; \
	  failed="$$failed fault"; \
	fi; \
	test -z "$$failed" || { echo "gate-smoke: failed:$$failed"; exit 1; }; \
	echo "gate-smoke: pass"

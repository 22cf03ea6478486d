# Egress unit test, lint and out-of-context timing

EGRESS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../../..)
EGRESS_BUILD ?= $(EGRESS_ROOT)/build/unit/egress
EGRESS_OOC := $(EGRESS_ROOT)/build/ooc/egress
EGRESS_SEED ?= 1
EGRESS_PACKETS ?= 6000

# EGRESS_RTL_DIR points the testbench at a copy of the RTL, for planted faults
EGRESS_RTL_DIR ?= $(EGRESS_ROOT)/rtl/egress
EGRESS_SOURCES := $(addprefix $(EGRESS_ROOT)/,\
  rtl/pkg/router_hash_pkg.sv \
  rtl/pkg/router_pkg.sv \
  rtl/common/sdp_ram.sv) \
  $(addprefix $(EGRESS_RTL_DIR)/,egress_queue.sv egress_reader.sv egress.sv)

# the testbench also holds the inject engine, which INJECT_RTL_DIR can point at a copy of
INJECT_RTL_DIR ?= $(EGRESS_ROOT)/rtl/punt
EGRESS_BENCH_SOURCES := $(EGRESS_SOURCES) $(EGRESS_ROOT)/rtl/pkg/router_regs_pkg.sv \
  $(INJECT_RTL_DIR)/inject_engine.sv $(EGRESS_ROOT)/tb/unit/egress/egress_bench.sv

EGRESS_MODEL := $(EGRESS_ROOT)/build/refmodel/librouter_model.a

.PHONY: unit-egress lint-egress ooc-egress

# the top-level Makefile already has the reference model's own rules
ifndef REFMODEL_LIBRARY
$(EGRESS_MODEL):
	$(MAKE) -f $(EGRESS_ROOT)/refmodel/refmodel.mk -C $(EGRESS_ROOT) refmodel
endif

$(EGRESS_BUILD)/Vegress: $(EGRESS_BENCH_SOURCES) $(EGRESS_ROOT)/tb/unit/egress/egress_tb.cpp $(EGRESS_MODEL)
	@mkdir -p $(EGRESS_BUILD)
	@echo "unit-egress: building the testbench"
	@verilator --cc --exe --build -j $(or $(JOBS),0) --assert --x-assign unique --x-initial unique \
	  $(EGRESS_ROOT)/lint/verilator.vlt -Mdir $(EGRESS_BUILD)/obj -o $(EGRESS_BUILD)/Vegress --top-module egress_bench \
	  -CFLAGS "-O2 -std=c++17 -I$(EGRESS_ROOT)/refmodel/include" -LDFLAGS "$(EGRESS_MODEL)" \
	  $(EGRESS_BENCH_SOURCES) $(EGRESS_ROOT)/tb/unit/egress/egress_tb.cpp \
	  > $(EGRESS_BUILD)/build.log 2>&1 || { cat $(EGRESS_BUILD)/build.log; exit 1; }

unit-egress: $(EGRESS_BUILD)/Vegress
	@echo "unit-egress: running seed $(EGRESS_SEED)"
	@status=0; cd $(EGRESS_ROOT) && $(EGRESS_BUILD)/Vegress +seed=$(EGRESS_SEED) +packets=$(EGRESS_PACKETS) \
	  > $(EGRESS_BUILD)/unit.log 2>&1 || status=$$?; \
	  cat $(EGRESS_BUILD)/unit.log; \
	  test $$status -eq 0 && grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(EGRESS_BUILD)/unit.log \
	  || { echo "unit-egress: FAILED"; exit 1; }

lint-egress:
	verilator --lint-only -Wall $(EGRESS_ROOT)/lint/verilator.vlt $(EGRESS_SOURCES) --top-module egress
	iverilog -g2012 -o /dev/null $(EGRESS_SOURCES)
	yosys -q -p "read_slang $(EGRESS_SOURCES) --top egress; hierarchy -check -top egress"

# out-of-context timing, run outside CI, one core for each seed so that make -j2 runs them side by side
EGRESS_OOC_SEEDS ?= 1 2

ooc-egress: $(foreach seed,$(EGRESS_OOC_SEEDS),$(EGRESS_OOC)/seed$(seed)/report.json)

$(EGRESS_OOC)/egress.json: $(EGRESS_SOURCES)
	@mkdir -p $(EGRESS_OOC)
	yosys -q -l $(EGRESS_OOC)/synth.log -p "read_slang -D SYNTHESIS $(EGRESS_SOURCES) --top egress; \
	  synth_ecp5 -nowidelut -top egress -json $(EGRESS_OOC)/egress.json; tee -o $(EGRESS_OOC)/stat.txt stat"

$(EGRESS_OOC)/seed%/report.json: $(EGRESS_OOC)/egress.json
	@mkdir -p $(dir $@)
	@echo "ooc-egress: place and route, seed $*"
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --freq 120 \
	  --seed $* --threads 1 --json $< --report $@ --log $(dir $@)pnr.log -q
	@grep -E "Max frequency" $(dir $@)pnr.log | tail -1

# Plant ten faults in copies of the RTL and require the testbench to fail on each. The
# copies and their builds stay under the build folder.
EGRESS_PLANTED := $(EGRESS_BUILD)/planted

define egress_plant
	@rm -rf $(EGRESS_PLANTED)/$(1) && mkdir -p $(EGRESS_PLANTED)/$(1)
	@cp $(EGRESS_ROOT)/rtl/egress/*.sv $(EGRESS_PLANTED)/$(1)/
	@grep -qF "$(2)" $(EGRESS_PLANTED)/$(1)/$(4) || { echo "unit-egress-planted: $(1) finds no line to change"; exit 1; }
	@sed -i "s/$(2)/$(3)/" $(EGRESS_PLANTED)/$(1)/$(4)
	@echo "unit-egress-planted: $(1)"
	@if $(MAKE) --no-print-directory -f $(EGRESS_ROOT)/tb/unit/egress/unit.mk unit-egress \
	    EGRESS_RTL_DIR=$(EGRESS_PLANTED)/$(1) EGRESS_BUILD=$(EGRESS_PLANTED)/$(1)/build \
	    > $(EGRESS_PLANTED)/$(1).log 2>&1; then \
	  echo "unit-egress-planted: $(1) was not caught"; exit 1; \
	else \
	  grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(EGRESS_PLANTED)/$(1).log || true; \
	fi
endef

# The reader takes the queue's registered link state, so it sees a drop a cycle after its queue.
# The text holds an open parenthesis, which a call argument cannot.
EGRESS_LINK_FROM := .link_up(link_up
EGRESS_LINK_TO := .link_up(~link_down

# Faults of the outer-tag push: DEI set in the outer tag, PCP bit 13 lost, the TPID of the other
# epoch, the TPID of the latest record write whatever the copy's epoch, an idle cycle before the
# outer word, and the byte count of a copy without its push.
EGRESS_DEI_FROM := outer_pcp, 1'b0,
EGRESS_DEI_TO := outer_pcp, 1'b1,
EGRESS_PCP_FROM := record_outer.outer_pcp, 1'b0,
EGRESS_PCP_TO := record_outer.outer_pcp[2:1], 2'b0,
EGRESS_BUBBLE_TO := assign output_free = out_count != 2'd2 \&\& !(at_outer \&\& out_count == 2'd1);

.PHONY: unit-egress-planted
unit-egress-planted:
	$(call egress_plant,visibility,+ pointer_t'(retired_words),+ pointer_t'(write_valid),egress_queue.sv)
	$(call egress_plant,checksum,17'h0FEFF,17'h0FF00,egress_reader.sv)
	$(call egress_plant,flush,start_blocked <= flushing_next || tx_held,start_blocked <= tx_held,egress_reader.sv)
	$(call egress_plant,link_late,$(EGRESS_LINK_FROM),$(EGRESS_LINK_TO),egress.sv)
	$(call egress_plant,outer_dei,$(EGRESS_DEI_FROM),$(EGRESS_DEI_TO),egress_reader.sv)
	$(call egress_plant,outer_pcp,$(EGRESS_PCP_FROM),$(EGRESS_PCP_TO),egress_reader.sv)
	$(call egress_plant,tpid_other_epoch,tpid_epoch <= record_epoch,tpid_epoch <= !record_epoch,egress.sv)
	$(call egress_plant,tpid_latest,record_tpid <= outer_tpid,record_tpid <= outer_tpid[record_write_epoch] + 16'd0 * outer_tpid,egress.sv)
	$(call egress_plant,outer_bubble,assign output_free = out_count != 2'd2;,$(EGRESS_BUBBLE_TO),egress_reader.sv)
	$(call egress_plant,push_bytes,+ 2'(record_outer.push) +,+,egress_reader.sv)

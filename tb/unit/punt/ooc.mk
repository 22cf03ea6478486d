# Punt path out-of-context timing, run outside CI with make -f tb/unit/punt/ooc.mk ooc-punt

PUNT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
PUNT_OOC := $(PUNT_ROOT)/build/ooc/punt

PUNT_PACKAGES := $(PUNT_ROOT)/rtl/pkg/router_hash_pkg.sv $(PUNT_ROOT)/rtl/pkg/router_pkg.sv \
	$(PUNT_ROOT)/rtl/pkg/router_regs_pkg.sv
PUNT_HANDOFF_RTL := $(PUNT_PACKAGES) $(PUNT_ROOT)/rtl/buffer/buffer_arbiter.sv $(PUNT_ROOT)/rtl/punt/punt_handoff.sv
PUNT_STORE_RTL := $(PUNT_PACKAGES) $(PUNT_ROOT)/rtl/common/sdp_ram.sv $(PUNT_ROOT)/rtl/punt/punt_store.sv
PUNT_ENGINE_RTL := $(PUNT_PACKAGES) $(PUNT_ROOT)/rtl/punt/punt_engine.sv

PUNT_OOC_UNITS ?= punt_handoff punt_store punt_engine
PUNT_OOC_SEEDS ?= 1 2

.PHONY: ooc-punt

ooc-punt: $(foreach seed,$(PUNT_OOC_SEEDS),$(foreach unit,$(PUNT_OOC_UNITS),$(PUNT_OOC)/seed$(seed)/$(unit).report.json))

$(PUNT_OOC)/punt_handoff.json: $(PUNT_HANDOFF_RTL)
$(PUNT_OOC)/punt_store.json: $(PUNT_STORE_RTL)
$(PUNT_OOC)/punt_engine.json: $(PUNT_ENGINE_RTL)

$(PUNT_OOC)/%.json:
	@mkdir -p $(dir $@)
	@echo "ooc-punt: $* synthesis"
	TMPDIR=/tmp yosys -q -l $(PUNT_OOC)/$*.synth.log -p "read_slang -D SYNTHESIS $^ --top $*; \
		synth_ecp5 -nowidelut -top $* -json $@; tee -q -o $(PUNT_OOC)/$*.stat.txt stat"

# place and route each seed in its own folder, so that make -j2 runs two at once
define PUNT_OOC_SEED_RULE
$(PUNT_OOC)/seed$(1)/%.report.json: $(PUNT_OOC)/%.json
	@mkdir -p $$(dir $$@)
	@echo "ooc-punt: $$* place and route, seed $(1)"
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --freq 120 \
		--seed $(1) --threads 1 --json $$< --report $$@ --log $$(dir $$@)$$*.pnr.log -q
	@grep -E 'Max frequency' $$(dir $$@)$$*.pnr.log | tail -n 1
endef

$(foreach seed,$(PUNT_OOC_SEEDS),$(eval $(call PUNT_OOC_SEED_RULE,$(seed))))

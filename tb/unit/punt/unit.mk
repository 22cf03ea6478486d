# Punt path unit tests

PUNT_UNIT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
PUNT_UNIT_TB := $(PUNT_UNIT_ROOT)/tb/unit/punt
PUNT_UNIT_BUILD ?= $(PUNT_UNIT_ROOT)/build/unit/punt
PUNT_UNIT_SEED ?= 1

# point the benches at copies of the RTL to plant faults
PUNT_UNIT_RTL_DIR ?= $(PUNT_UNIT_ROOT)/rtl/punt
PUNT_UNIT_BUFFER_DIR ?= $(PUNT_UNIT_ROOT)/rtl/buffer

PUNT_UNIT_PACKAGES := $(addprefix $(PUNT_UNIT_ROOT)/rtl/pkg/,router_hash_pkg.sv router_pkg.sv router_regs_pkg.sv)
PUNT_UNIT_HANDOFF_RTL := $(PUNT_UNIT_PACKAGES) $(PUNT_UNIT_BUFFER_DIR)/buffer_arbiter.sv \
	$(PUNT_UNIT_RTL_DIR)/punt_handoff.sv
PUNT_UNIT_STORE_RTL := $(PUNT_UNIT_PACKAGES) $(PUNT_UNIT_ROOT)/rtl/common/sdp_ram.sv $(PUNT_UNIT_RTL_DIR)/punt_store.sv
PUNT_UNIT_SYSTEM_RTL := $(PUNT_UNIT_PACKAGES) $(PUNT_UNIT_ROOT)/rtl/common/sdp_ram.sv \
	$(addprefix $(PUNT_UNIT_BUFFER_DIR)/,buffer_arbiter.sv cell_buffer.sv chain_queue.sv refcount_manager.sv) \
	$(addprefix $(PUNT_UNIT_RTL_DIR)/,punt_handoff.sv punt_engine.sv punt_store.sv) $(PUNT_UNIT_TB)/punt_system.sv

PUNT_UNIT_MODEL := $(PUNT_UNIT_ROOT)/build/refmodel/librouter_model.a

# the top-level Makefile already has the reference model's own rules
ifndef REFMODEL_LIBRARY
$(PUNT_UNIT_MODEL):
	$(MAKE) -f $(PUNT_UNIT_ROOT)/refmodel/refmodel.mk -C $(PUNT_UNIT_ROOT) refmodel
endif

# the memories and a few registers are public so that the benches can plant bit errors and
# watch the tokens and the slot grants
# PUNT_UNIT_ASSERT=--no-assert drops the RTL's own assertions, to see the benches catch a fault alone
PUNT_UNIT_ASSERT ?= --assert
PUNT_UNIT_VERILATOR := verilator --cc --exe --build -j 2 -Wall $(PUNT_UNIT_ASSERT) --x-assign unique --x-initial unique \
	--public-flat-rw $(PUNT_UNIT_ROOT)/lint/verilator.vlt \
	-CFLAGS "-O2 -std=c++17 -I$(PUNT_UNIT_TB) -I$(PUNT_UNIT_ROOT)/tb/unit/buffer -I$(PUNT_UNIT_ROOT)/refmodel/include"

.PHONY: unit-punt

$(PUNT_UNIT_BUILD)/handoff/Vpunt_handoff: $(PUNT_UNIT_HANDOFF_RTL) $(PUNT_UNIT_TB)/handoff_bench.cpp $(PUNT_UNIT_MODEL)
	@mkdir -p $(dir $@)
	@echo "unit-punt: building the hand-off bench"
	@$(PUNT_UNIT_VERILATOR) --top-module punt_handoff -Mdir $(dir $@) -LDFLAGS "$(PUNT_UNIT_MODEL)" \
		$(PUNT_UNIT_HANDOFF_RTL) $(PUNT_UNIT_TB)/handoff_bench.cpp > $(dir $@)build.log 2>&1 \
		|| { cat $(dir $@)build.log; exit 1; }

$(PUNT_UNIT_BUILD)/system/Vpunt_system: $(PUNT_UNIT_SYSTEM_RTL) $(PUNT_UNIT_TB)/engine_bench.cpp $(PUNT_UNIT_MODEL)
	@mkdir -p $(dir $@)
	@echo "unit-punt: building the engine bench"
	@$(PUNT_UNIT_VERILATOR) --top-module punt_system -Mdir $(dir $@) -LDFLAGS "$(PUNT_UNIT_MODEL)" \
		$(PUNT_UNIT_SYSTEM_RTL) $(PUNT_UNIT_TB)/engine_bench.cpp > $(dir $@)build.log 2>&1 \
		|| { cat $(dir $@)build.log; exit 1; }

$(PUNT_UNIT_BUILD)/store/Vpunt_store: $(PUNT_UNIT_STORE_RTL) $(PUNT_UNIT_TB)/store_bench.cpp $(PUNT_UNIT_MODEL)
	@mkdir -p $(dir $@)
	@echo "unit-punt: building the store bench"
	@$(PUNT_UNIT_VERILATOR) --top-module punt_store -Mdir $(dir $@) -LDFLAGS "$(PUNT_UNIT_MODEL)" \
		$(PUNT_UNIT_STORE_RTL) $(PUNT_UNIT_TB)/store_bench.cpp > $(dir $@)build.log 2>&1 \
		|| { cat $(dir $@)build.log; exit 1; }

# run one bench, which must exit cleanly and end with its closing line
define punt_unit_run
	@echo "unit-punt: $(1), seed $(PUNT_UNIT_SEED)"
	@status=0; $(2) +seed=$(PUNT_UNIT_SEED) > $(PUNT_UNIT_BUILD)/$(1).log 2>&1 || status=$$?; \
	  cat $(PUNT_UNIT_BUILD)/$(1).log; \
	  test $$status -eq 0 && grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(PUNT_UNIT_BUILD)/$(1).log \
	  || { echo "unit-punt: $(1) FAILED"; exit 1; }
endef

unit-punt: $(PUNT_UNIT_BUILD)/handoff/Vpunt_handoff $(PUNT_UNIT_BUILD)/system/Vpunt_system \
		$(PUNT_UNIT_BUILD)/store/Vpunt_store
	$(call punt_unit_run,handoff,$(PUNT_UNIT_BUILD)/handoff/Vpunt_handoff)
	$(call punt_unit_run,engine,$(PUNT_UNIT_BUILD)/system/Vpunt_system)
	$(call punt_unit_run,store,$(PUNT_UNIT_BUILD)/store/Vpunt_store)

include $(PUNT_UNIT_TB)/ooc.mk

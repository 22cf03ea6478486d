# Line coverage of the router image

COVERAGE_BUILD := $(BUILD)/coverage
COVERAGE_MINIMUM := 90

.PHONY: coverage coverage-full

# the router image of the top-level testbench with line points in the RTL only
$(COVERAGE_BUILD)/tb_top: $(ROUTER_FILES) $(TB_TOP_SOURCES) tb/top/lifetime_probe.sv $(TB_TOP_CPP) \
		$(TB_TOP_HEADERS) tb/sim/ecp5_models.sv tb/top/coverage.vlt $(REFMODEL_LIBRARY)
	mkdir -p $(COVERAGE_BUILD)
	$(TB_TOP_VERILATOR) +define+TB_ROUTER_CORE --coverage-line tb/top/coverage.vlt -Mdir $(COVERAGE_BUILD)/obj \
	  -o ../tb_top tb/sim/ecp5_models.sv $(ROUTER_FILES) $(TB_TOP_MODELS) tb/top/tb_top.sv tb/top/lifetime_probe.sv \
	  $(abspath $(TB_TOP_CPP)) > $(COVERAGE_BUILD)/build.log

coverage: $(COVERAGE_BUILD)/tb_top
	JOBS=$(JOBS) tb/top/coverage.sh $(COVERAGE_BUILD)/tb_top $(COVERAGE_BUILD)/short 600 "" $(TB_TOP_SHORT)
	python3 tb/top/coverage.py $(COVERAGE_BUILD)/short/merged.info --files rtl/router.f --minimum $(COVERAGE_MINIMUM)

coverage-full: $(COVERAGE_BUILD)/tb_top
	JOBS=$(JOBS) tb/top/coverage.sh $(COVERAGE_BUILD)/tb_top $(COVERAGE_BUILD)/full 36000 +full $(TB_TOP_FULL)
	python3 tb/top/coverage.py $(COVERAGE_BUILD)/full/merged.info --files rtl/router.f --minimum $(COVERAGE_MINIMUM)

# Shared primitive tests
unit-common:
	mkdir -p $(BUILD)/unit/common
	verilator $(VERILATOR_TB_FLAGS) --top-module async_fifo_tb -Mdir $(BUILD)/unit/common -o async_fifo_tb \
	  rtl/common/reset_sync.sv rtl/common/bit_sync.sv rtl/common/sdp_ram.sv rtl/common/async_fifo.sv \
	  tb/unit/common/async_fifo_tb.sv > $(BUILD)/unit/common/build.log
	$(BUILD)/unit/common/async_fifo_tb

# Shared primitive tests: the asynchronous FIFO with the picked and with the registered write ready
unit-common:
	mkdir -p $(BUILD)/unit/common
	for ready in 0 1; do \
	  verilator $(VERILATOR_TB_FLAGS) --top-module async_fifo_tb -GREADY_REGISTER=$$ready \
	    -Mdir $(BUILD)/unit/common/ready_$$ready -o async_fifo_tb \
	    rtl/common/reset_sync.sv rtl/common/bit_sync.sv rtl/common/sdp_ram.sv rtl/common/async_fifo.sv \
	    tb/unit/common/async_fifo_tb.sv > $(BUILD)/unit/common/build_$$ready.log || exit 1; \
	  $(BUILD)/unit/common/ready_$$ready/async_fifo_tb || exit 1; \
	done

rtl/pkg/router_hash_pkg.sv
rtl/pkg/router_pkg.sv
rtl/pkg/router_regs_pkg.sv
rtl/common/reset_sync.sv
rtl/common/bit_sync.sv
rtl/common/sdp_ram.sv
rtl/common/async_fifo.sv
rtl/common/sync_fifo.sv
rtl/common/clock_monitor.sv
rtl/io/output_register.sv
rtl/io/bidir_register.sv
rtl/io/clock_reset.sv
rtl/io/rgmii_rx_io.sv
rtl/io/rgmii_tx_io.sv
rtl/io/sram_io.sv
rtl/io/host_io.sv
rtl/io/mdio_io.sv
rtl/skeleton/router_core.sv
rtl/top/router_top.sv

rtl/pkg/router_hash_pkg.sv
rtl/pkg/router_pkg.sv
rtl/pkg/router_regs_pkg.sv
rtl/common/reset_sync.sv
rtl/common/reset_copy.sv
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
rtl/mac/mac_crc_pkg.sv
rtl/mac/frame_fifo.sv
rtl/mac/mac_rx.sv
rtl/mac/mac_tx.sv
rtl/ingress/ingress_parser.sv
rtl/lookup/lookup_issue.sv
rtl/lookup/lookup_result.sv
rtl/lookup/lookup_sram.sv
rtl/lookup/lookup_staging.sv
rtl/lookup/lookup_unit.sv
rtl/fanout/fanout_pkg.sv
rtl/fanout/fanout_ram.sv
rtl/fanout/counter_rmw.sv
rtl/fanout/leg_lane.sv
rtl/fanout/fanout_compaction.sv
rtl/fanout/fanout_admission.sv
rtl/fanout/fanout.sv
rtl/buffer/buffer_arbiter.sv
rtl/buffer/chain_queue.sv
rtl/buffer/cell_buffer.sv
rtl/buffer/refcount_manager.sv
rtl/punt/punt_handoff.sv
rtl/punt/punt_engine.sv
rtl/punt/punt_store.sv
rtl/punt/inject_engine.sv
rtl/egress/egress_queue.sv
rtl/egress/egress_reader.sv
rtl/egress/egress.sv
rtl/host/host_bus.sv
rtl/host/host_event_queue.sv
rtl/host/host_counter_bank.sv
rtl/host/host_counters.sv
rtl/host/host_mdio.sv
rtl/host/host_records.sv
rtl/host/host_read_stage.sv
rtl/host/host_registers.sv
rtl/host/host_port.sv
rtl/core/router_core.sv
rtl/top/router_top.sv

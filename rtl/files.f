rtl/fce_pkg.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/sync_cell.sv
rtl/reset_sync.sv
rtl/sram_256x32.sv
rtl/sram_256x64.sv
rtl/crc_checker.sv
rtl/receive_parser.sv
rtl/exchange_pending.sv
rtl/sequence_tracker.sv
rtl/exchange_lookup.sv
rtl/lookup_buffer.sv
rtl/steering_queues.sv
rtl/partition_registers.sv
rtl/port_partition.sv
rtl/clock_control.sv
rtl/admission.sv
rtl/allocator.sv
rtl/output_stage.sv
rtl/crossbar.sv
rtl/config_decoder.sv
rtl/register_hub.sv
rtl/bist_controller.sv
rtl/tap_controller.sv
rtl/belukha_fce.sv

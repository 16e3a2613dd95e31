# UNIT BENCH SOURCES
# Sourced from the project's root by every script that runs the unit benches.
cells=(tb/cells/*.sv)
wrappers=(rtl/sync_bit.sv rtl/reset_sync.sv rtl/clock_gate.sv rtl/clock_mux.sv rtl/clock_invert.sv rtl/sram_2p_512x32.sv)
video_units=(rtl/fsr_pkg.sv rtl/sync_bit.sv rtl/edh_crc.sv rtl/edh_packet.sv rtl/sample_packer.sv rtl/sample_unpacker.sv
             rtl/ingest_port.sv rtl/playout_port.sv rtl/output_timing.sv tb/unit/video_bench_pkg.sv)

elastic_buffer_files=("${wrappers[@]}" rtl/elastic_buffer.sv "${cells[@]}" tb/unit/elastic_buffer_tb.sv)
spi_registers_files=(rtl/fsr_pkg.sv "${wrappers[@]}" rtl/spi_target.sv rtl/register_file.sv "${cells[@]}"
                     tb/unit/spi_registers_tb.sv)
test_mode_files=(rtl/fsr_pkg.sv "${wrappers[@]}" rtl/clock_reset.sv "${cells[@]}" tb/unit/test_mode_tb.sv)
arbiter_files=(rtl/fsr_pkg.sv rtl/sync_bit.sv rtl/clock_invert.sv tb/cells/sg13g2_inv_4.sv rtl/calendar_arbiter.sv
               rtl/sdram_controller.sv tb/unit/arbiter_*.sv)

{
  "top": "fsr_chip",
  "files": [
    "rtl/fsr_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_invert.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/elastic_buffer.sv",
    "rtl/clock_reset.sv",
    "rtl/phy_wrapper.sv",
    "rtl/spi_target.sv",
    "rtl/register_file.sv",
    "rtl/calendar_arbiter.sv",
    "rtl/sdram_controller.sv",
    "rtl/edh_crc.sv",
    "rtl/edh_packet.sv",
    "rtl/sample_packer.sv",
    "rtl/sample_unpacker.sv",
    "rtl/ingest_port.sv",
    "rtl/output_timing.sv",
    "rtl/playout_port.sv",
    "rtl/fsr_core.sv",
    "rtl/sdi_phy.sv",
    "rtl/fsr_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "spi_sclk", "period_ns": 100.0, "target_ns": 100.0},
    {"port": "genlock_clk", "period_ns": 37.037, "target_ns": 37.037}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {"top": "fsr_tb", "files": ["tb/sdi_phy_pkg.sv", "tb/sdram_model.sv", "tb/memory_monitor.sv", "tb/spi_host.sv", "tb/output_checker.sv", "tb/fsr_tb.sv"], "inc": [], "data": ["tests/cases/edh_packets.hex"], "seconds": 40, "timescale": "1ns/1ps", "plusargs": ["+test=workload", "+test=repeat_drop", "+test=switching +bring_up_reads=1", "+test=edh", "+test=resets", "+test=spi", "+test=short_frames", "+test=slots +tx_lock_ns=290000", "+test=slots_partner +tx_lock_ns=260000", "+test=rounds", "+test=test_mode", "+test=frame_choice"]},
  "spec": "doc/plan.rst",
  "model": "model/fsr_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "sdi_phy"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_port_mbps_min", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

{
  "top": "passaic_sctx",
  "files": [
    "rtl/sctx_sram_512x32.sv",
    "rtl/sctx_sram_256x32.sv",
    "rtl/sctx_clock_gate.sv",
    "rtl/sctx_clock_mux.sv",
    "rtl/sctx_sync.sv",
    "rtl/sctx_reset_sync.sv",
    "rtl/sctx_clock_reset.sv",
    "rtl/sctx_ingress.sv",
    "rtl/sctx_rs_enc.sv",
    "rtl/sctx_scrambler.sv",
    "rtl/sctx_trellis.sv",
    "rtl/sctx_mapper.sv",
    "rtl/sctx_framer.sv",
    "rtl/sctx_readout.sv",
    "rtl/sctx_symbol_reg.sv",
    "rtl/sctx_code_gen.sv",
    "rtl/sctx_spreader.sv",
    "rtl/sctx_chip_buf.sv",
    "rtl/sctx_preeq.sv",
    "rtl/sctx_tap_loader.sv",
    "rtl/sctx_chip_fifo.sv",
    "rtl/sctx_frame_timing.sv",
    "rtl/sctx_axi_regs.sv",
    "rtl/passaic_sctx.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 13.333, "target_ns": 13.333},
    {"port": "sym_clk",  "period_ns": 24.414, "target_ns": 24.414},
    {"port": "scan_clk", "period_ns": null,   "target_ns": 40.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "axi_rst_n", "active": "low", "sync": false},
    {"port": "sym_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "passaic_sctx_tb",
    "files": ["tb/passaic_sctx_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 8,
    "plusargs": [
      "+case=workload",
      "+case=reset_core",
      "+case=reset_axi",
      "+case=reset_sym",
      "+case=late_commit",
      "+case=hop_idle",
      "+case=taps",
      "+case=frame_errors",
      "+case=regs",
      "+case=reset_valid",
      "+case=meet",
      "+case=reset_release"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sctx_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}

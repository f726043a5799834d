{
  "top": "colesberg_chip",
  "files": [
    "rtl/colesberg_align_fifo.sv",
    "rtl/colesberg_clock_gate.sv",
    "rtl/colesberg_cm_access.sv",
    "rtl/colesberg_cm_read.sv",
    "rtl/colesberg_core.sv",
    "rtl/colesberg_egress_framer.sv",
    "rtl/colesberg_egress_reader.sv",
    "rtl/colesberg_framer.sv",
    "rtl/colesberg_ingress_capture.sv",
    "rtl/colesberg_ingress_writer.sv",
    "rtl/colesberg_out_fifo.sv",
    "rtl/colesberg_page_ctrl.sv",
    "rtl/colesberg_regfile.sv",
    "rtl/colesberg_reset_ctrl.sv",
    "rtl/colesberg_reset_sync.sv",
    "rtl/colesberg_scan_mux.sv",
    "rtl/colesberg_secded_decode.sv",
    "rtl/colesberg_secded_encode.sv",
    "rtl/colesberg_spi_bridge.sv",
    "rtl/colesberg_spi_slave.sv",
    "rtl/colesberg_sram_1p512x64.sv",
    "rtl/colesberg_sram_2p1024x32.sv",
    "rtl/colesberg_sram_2p512x32.sv",
    "rtl/colesberg_switch.sv",
    "rtl/colesberg_sync.sv",
    "rtl/colesberg_timing.sv",
    "rtl/colesberg_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "cclk",
      "period_ns": 9.645,
      "target_ns": 9.645
    },
    {
      "port": "lclk",
      "period_ns": 12.86,
      "target_ns": 12.86
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "colesberg_tb",
    "files": [
      "tb/colesberg_sram_preload.sv",
      "tb/colesberg_tb_pkg.sv",
      "tb/colesberg_tb_spi.sv",
      "tb/colesberg_tb_ingress.sv",
      "tb/colesberg_tb_egress.sv",
      "tb/colesberg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=powerup",
      "+test=resets",
      "+test=reset_cdc",
      "+test=line_reset",
      "+test=skew",
      "+test=page_sel",
      "+test=secded",
      "+test=spi",
      "+test=core_reset_swap",
      "+test=cm_ce_irq"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/colesberg_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/colesberg_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_vt15_delivered",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

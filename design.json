{
  "top": "lumihist",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/sync_bit.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1024x64.sv",
    "rtl/input_stage.sv",
    "rtl/async_fifo.sv",
    "rtl/sequencer.sv",
    "rtl/bank_updater.sv",
    "rtl/log2_table.sv",
    "rtl/log_converter.sv",
    "rtl/afterglow_unit.sv",
    "rtl/result_writer.sv",
    "rtl/stream_reader.sv",
    "rtl/output_fifo.sv",
    "rtl/reg_interface.sv",
    "rtl/register_file.sv",
    "rtl/lumihist.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "bx_clk",
      "period_ns": 24.95,
      "target_ns": 24.95
    },
    {
      "port": "sc_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "bx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "sc_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lumihist_tb",
    "files": [
      "tb/lumihist_reference.sv",
      "tb/lumihist_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 16,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=backlog +bx_ps=17000 +seed=2",
      "+test=sections +seed=3",
      "+test=forward +seed=4",
      "+test=errors +seed=5",
      "+test=mask_resets +seed=6",
      "+test=register_reset +seed=7",
      "+test=config +seed=8",
      "+test=backpressure +seed=9",
      "+test=saturation +seed=10",
      "+test=resets +seed=11",
      "+test=long +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lumihist_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lumihist_func.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

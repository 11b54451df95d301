{
  "top": "knutsford_qm",
  "files": [
    "rtl/async_fifo.sv",
    "rtl/ba_stage.sv",
    "rtl/bit_sync.sv",
    "rtl/budget_unit.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/core_registers.sv",
    "rtl/delimiter_crc.sv",
    "rtl/egress_register.sv",
    "rtl/enqueue_engine.sv",
    "rtl/expiry_engine.sv",
    "rtl/flush_handshake.sv",
    "rtl/host_ingress.sv",
    "rtl/ingress_reader.sv",
    "rtl/list_walker.sv",
    "rtl/payload_store.sv",
    "rtl/queue_memory.sv",
    "rtl/queue_region.sv",
    "rtl/queue_table.sv",
    "rtl/regfile_32x46.sv",
    "rtl/regfile_64x64.sv",
    "rtl/region_control.sv",
    "rtl/register_bridge.sv",
    "rtl/register_port.sv",
    "rtl/release_engine.sv",
    "rtl/reporter.sv",
    "rtl/reset_sync.sv",
    "rtl/response_assembler.sv",
    "rtl/row_buffer.sv",
    "rtl/row_fetch.sv",
    "rtl/scoreboard.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/subframe_framer.sv",
    "rtl/time_base.sv",
    "rtl/trigger_stage.sv",
    "rtl/knutsford_qm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_host",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_host_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "knutsford_qm_tb",
    "files": [
      "macros/fakeram_256x128.sv",
      "macros/fakeram_256x64.sv",
      "macros/fakeram7_256x32.sv",
      "macros/fakeram7_64x256.sv",
      "macros/fakeram7_128x64.sv",
      "macros/fakeregfile_64x64.sv",
      "macros/fakeregfile_32x46.sv",
      "tb/qm_reference.sv",
      "tb/knutsford_qm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=idle",
      "+test=reset_core",
      "+test=reset_host",
      "+test=reset_reg",
      "+test=blockack",
      "+test=agreement",
      "+test=short",
      "+test=full",
      "+test=regs",
      "+test=random +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "tb/qm_reference.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_trigger_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
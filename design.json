{
  "top": "modra_dbf",
  "files": [
    "rtl/dbf_clock_gate.sv",
    "rtl/dbf_reset_sync.sv",
    "rtl/dbf_sram_256x256.sv",
    "rtl/dbf_sram_256x128.sv",
    "rtl/dbf_edge_params.sv",
    "rtl/dbf_luma_filter.sv",
    "rtl/dbf_chroma_filter.sv",
    "rtl/dbf_input.sv",
    "rtl/dbf_schedule.sv",
    "rtl/dbf_context.sv",
    "rtl/dbf_line_buffer.sv",
    "rtl/dbf_edge_store.sv",
    "rtl/dbf_tile_collect.sv",
    "rtl/dbf_compress.sv",
    "rtl/dbf_pack.sv",
    "rtl/dbf_header.sv",
    "rtl/dbf_writer.sv",
    "rtl/dbf_config.sv",
    "rtl/dbf_regs.sv",
    "rtl/modra_dbf.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "axi_clk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "modra_dbf_tb",
    "files": ["tb/modra_dbf_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=wide",
      "+test=partial",
      "+test=strength",
      "+test=stalls +cases=natural:35:30:1,natural:35:30:26,natural:35:30:62,natural:35:30:209,natural:35:30:261,natural:30:30:3,natural:60:30:14,natural:80:30:15,reset:80:30:21,reset:80:60:9",
      "+test=stalls +cases=natural:35:30:2,strength:80:30:24,strength:30:30:6,strength:60:30:5,strength:50:30:9,partial:30:30:8,partial:60:30:10,partial:80:30:11,partial:80:60:12,noise:0:0:1",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=axi",
      "+test=idle",
      "+test=quarter",
      "+test=tall"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dbf_model.py",
  "macros": ["fakeram7_256x256", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_ctu_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

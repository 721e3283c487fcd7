{
  "top": "scupper_ctu",
  "files": [
    "rtl/ctu_pkg.sv",
    "rtl/lib/ctu_bank_ram.sv",
    "rtl/lib/ctu_clock_gate.sv",
    "rtl/lib/ctu_clock_mux.sv",
    "rtl/lib/ctu_reset_sync.sv",
    "rtl/lib/ctu_schema_ram.sv",
    "rtl/lib/ctu_sync.sv",
    "rtl/slice/ctu_slice_pkg.sv",
    "rtl/slice/ctu_bank_array.sv",
    "rtl/slice/ctu_chunk_dispatch.sv",
    "rtl/slice/ctu_field_table.sv",
    "rtl/slice/ctu_input_buffer.sv",
    "rtl/slice/ctu_lane.sv",
    "rtl/slice/ctu_output_queue.sv",
    "rtl/slice/ctu_pass_sequencer.sv",
    "rtl/slice/ctu_read_engine.sv",
    "rtl/top/ctu_apb.sv",
    "rtl/top/ctu_control.sv",
    "rtl/top/ctu_null_path.sv",
    "rtl/top/ctu_output_merge.sv",
    "rtl/top/ctu_output_skid.sv",
    "rtl/top/ctu_receive_queue.sv",
    "rtl/top/ctu_stream_in.sv",
    "rtl/top/ctu_transposer.sv",
    "rtl/ctu_slice.sv",
    "rtl/scupper_ctu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ctu_tb",
    "files": [
      "tb/cells/AO22x2_ASAP7_75t_L.v",
      "tb/cells/ICGx1_ASAP7_75t_L.v",
      "tb/cells/INVx2_ASAP7_75t_L.v",
      "tb/ctu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=forward",
      "+test=stall",
      "+test=reverse",
      "+test=roundtrip",
      "+test=errors",
      "+test=apb",
      "+test=commit",
      "+test=release",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+2",
      "+test=reset_apb +verilator+rand+reset+2 +verilator+seed+3",
      "+test=reset_minimum +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ctu_model.py",
  "macros": [
    "ctu_slice",
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/scupper_ctu/config.mk",
    "sdc": [
      "constraints/scupper_ctu.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rows_per_cycle",
    "claimed": 1.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "qrd",
  "files": [
    "rtl/qrd_pkg.sv",
    "rtl/qrd.sv",
    "rtl/qrd_backsub.sv",
    "rtl/qrd_block_reader.sv",
    "rtl/qrd_clock_gate.sv",
    "rtl/qrd_clock_mux.sv",
    "rtl/qrd_dot.sv",
    "rtl/qrd_entry_fifo.sv",
    "rtl/qrd_gen.sv",
    "rtl/qrd_link_rx.sv",
    "rtl/qrd_link_tx.sv",
    "rtl/qrd_phase_mul.sv",
    "rtl/qrd_port_in.sv",
    "rtl/qrd_regs.sv",
    "rtl/qrd_reset_sync.sv",
    "rtl/qrd_ring_hop.sv",
    "rtl/qrd_rot_array.sv",
    "rtl/qrd_rot_cell.sv",
    "rtl/qrd_rsqrt_rom.sv",
    "rtl/qrd_scale.sv",
    "rtl/qrd_seq.sv",
    "rtl/qrd_shuffle.sv",
    "rtl/qrd_solve.sv",
    "rtl/qrd_sram.sv",
    "rtl/qrd_stream_in.sv",
    "rtl/qrd_stream_out.sv",
    "rtl/qrd_sweep.sv",
    "rtl/qrd_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "qrd_tb",
    "files": [
      "tb/qrd_tb_pkg.sv",
      "tb/fakeram_256x64.sv",
      "tb/ICGx1_ASAP7_75t_L.sv",
      "tb/axis_source.sv",
      "tb/axis_sink.sv",
      "tb/link_sender.sv",
      "tb/link_receiver.sv",
      "tb/ring_hop_model.sv",
      "tb/qrd_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=links+merge_hold",
      "+test=link_reset+forward_order",
      "+test=resets+enable_drain",
      "+test=ring",
      "+test=store+config_wait+config_held",
      "+test=arith",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=malformed+clamp_tlast",
      "+test=credit+credit_rise+credit_drop",
      "+test=sequence"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/qrd_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

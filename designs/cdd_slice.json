{
  "top": "cdd_slice",
  "files": [
    "rtl/cdd_pkg.sv",
    "rtl/cdd_clock_gate.sv",
    "rtl/cdd_csa_tree.sv",
    "rtl/cdd_delay_line.sv",
    "rtl/cdd_lane.sv",
    "rtl/cdd_march.sv",
    "rtl/cdd_out_buf.sv",
    "rtl/cdd_ram_256x64.sv",
    "rtl/cdd_rf_128x64.sv",
    "rtl/cdd_slice.sv",
    "rtl/cdd_slice_bist.sv",
    "rtl/cdd_slice_ctrl.sv",
    "rtl/cdd_stage_buf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "core_rst",
    "active": "high",
    "sync": true
  },
  "more_resets": [
    {
      "port": "bist_rst",
      "active": "high",
      "sync": true
    }
  ],
  "bench": {
    "top": "cdd_tb",
    "instance": "dut.g_slice[0].u_slice",
    "files": [
      "rtl/cdd_bist_ctrl.sv",
      "rtl/cdd_chn_in.sv",
      "rtl/cdd_err_regs.sv",
      "rtl/cdd_est_out.sv",
      "rtl/cdd_port_fifo.sv",
      "rtl/cdd_port_skid.sv",
      "rtl/cdd_ram_128x64.sv",
      "rtl/cdd_reduce.sv",
      "rtl/cdd_reg_port.sv",
      "rtl/cdd_reset_sync.sv",
      "rtl/cdd_rsd_in.sv",
      "rtl/cdd_rsd_out.sv",
      "rtl/cdd_scaler.sv",
      "rtl/cdd_sequencer.sv",
      "rtl/cdd_sync.sv",
      "rtl/cdd_tap.sv",
      "rtl/cdd_top.sv",
      "tb/models/*.sv",
      "tb/cdd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=r1",
      "+test=r2",
      "+test=r4,core_reset",
      "+test=r5",
      "+test=r6",
      "+test=resets",
      "+test=ports",
      "+test=mbist",
      "+test=mbist +macro_fault=u_norm_mem",
      "+test=mbist +macro_fault=g_slice[3].u_slice.*u_bank0 +macro_fault_value=0 +macro_fault_addr=254",
      "+test=scaling,tap_rest"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cdd_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cdd_slice/config.mk",
    "sdc": [
      "flow/cdd_slice/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sweep_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

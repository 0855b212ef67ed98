{
  "top": "cdd_top",
  "files": [
    "build/eco/src/rtl/cdd_pkg.sv",
    "build/eco/src/rtl/cdd_bist_ctrl.sv",
    "build/eco/src/rtl/cdd_chn_in.sv",
    "build/eco/src/rtl/cdd_clock_gate.sv",
    "build/eco/src/rtl/cdd_csa_tree.sv",
    "build/eco/src/rtl/cdd_delay_line.sv",
    "build/eco/src/rtl/cdd_err_regs.sv",
    "build/eco/src/rtl/cdd_est_out.sv",
    "build/eco/src/rtl/cdd_lane.sv",
    "build/eco/src/rtl/cdd_march.sv",
    "build/eco/src/rtl/cdd_mask_regs.sv",
    "build/eco/src/rtl/cdd_out_buf.sv",
    "build/eco/src/rtl/cdd_port_fifo.sv",
    "build/eco/src/rtl/cdd_port_skid.sv",
    "build/eco/src/rtl/cdd_ram_128x64.sv",
    "build/eco/src/rtl/cdd_ram_256x64.sv",
    "build/eco/src/rtl/cdd_reduce.sv",
    "build/eco/src/rtl/cdd_reg_port.sv",
    "build/eco/src/rtl/cdd_reset_sync.sv",
    "build/eco/src/rtl/cdd_rf_128x64.sv",
    "build/eco/src/rtl/cdd_rsd_in.sv",
    "build/eco/src/rtl/cdd_rsd_out.sv",
    "build/eco/src/rtl/cdd_scaler.sv",
    "build/eco/src/rtl/cdd_sequencer.sv",
    "build/eco/src/rtl/cdd_slice.sv",
    "build/eco/src/rtl/cdd_slice_bist.sv",
    "build/eco/src/rtl/cdd_slice_ctrl.sv",
    "build/eco/src/rtl/cdd_stage_buf.sv",
    "build/eco/src/rtl/cdd_sync.sv",
    "build/eco/src/rtl/cdd_tap.sv",
    "build/eco/src/rtl/cdd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ctl_clk",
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
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cdd_tb",
    "files": [
      "build/eco/src/tb/models/*.sv",
      "build/eco/src/tb/cdd_tb.sv"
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
      "+test=r4,mask_users",
      "+test=r5,mask_switch",
      "+test=r6",
      "+test=resets",
      "+test=ports",
      "+test=mbist",
      "+test=mbist +macro_fault=u_norm_mem",
      "+test=mbist +macro_fault=g_slice[3].u_slice.*u_bank0 +macro_fault_value=0 +macro_fault_addr=254",
      "+test=scaling,mask_regs"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cdd_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_128x64",
    "cdd_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cdd_top_eco/config.mk",
    "sdc": [
      "flow/cdd_top/func.sdc"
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

{
  "top": "rce",
  "files": [
    "rtl/rce_clock_gate.sv",
    "rtl/rce_sync.sv",
    "rtl/rce_rst_sync.sv",
    "rtl/rce_tap_flop.sv",
    "rtl/rce_sram_1r1w_128x64.sv",
    "rtl/rce_sram_1rw_64x256.sv",
    "rtl/rce_stage_sram.sv",
    "rtl/rce_mbist.sv",
    "rtl/rce_tap.sv",
    "rtl/rce_regport.sv",
    "rtl/rce_descq.sv",
    "rtl/rce_addrgen.sv",
    "rtl/rce_stage.sv",
    "rtl/rce_dist.sv",
    "rtl/rce_alu_lane.sv",
    "rtl/rce_operand_select.sv",
    "rtl/rce_slice_in.sv",
    "rtl/rce_linebuf.sv",
    "rtl/rce_l2port.sv",
    "rtl/rce_slice_table.sv",
    "rtl/rce_slice.sv",
    "rtl/rce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rce_tb",
    "files": [
      "models/fakeregfile_128x64.sv",
      "models/fakeram7_64x256.sv",
      "tb/rce_tb.sv"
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
      "+test=stride0,stride0_interval,fill_order,fill_park",
      "+test=fill_fallback",
      "+test=one_slice,random_owner",
      "+test=back_to_back",
      "+test=wb_stall",
      "+test=reset_core",
      "+test=reset_reg,reset_all",
      "+test=tap,bist,fresh_snapshot,test_points",
      "+test=slot1_room,slot1_park,hold_reuse,read_wait,fill_room,dependent_chain,park_rows,entry_sweep,lane_vectors,wait_sweep,pair_rows",
      "+test=bist_fault +sram_fault=rce_tb.dut.u_slice2.u_linebuf.g_bank[1].u_sram.u_macro +sram_fault_bit=37,11,1 +bist_fail_bit=18",
      "+test=bist_fault +sram_fault=rce_tb.dut.u_stage.g_column[0].u_sram.u_macro;rce_tb.dut.u_stage.g_column[1].u_sram.u_macro;rce_tb.dut.u_stage.g_column[2].u_sram.u_macro;rce_tb.dut.u_stage.g_column[3].u_sram.u_macro;rce_tb.dut.u_stage.g_column[4].u_sram.u_macro;rce_tb.dut.u_stage.g_column[5].u_sram.u_macro;rce_tb.dut.u_stage.g_column[6].u_sram.u_macro;rce_tb.dut.u_stage.g_column[7].u_sram.u_macro;rce_tb.dut.u_descq.u_queue.u_macro +sram_fault_bit=0,63,0 +bist_fail_bit=0,1,2,3,4,5,6,7,8"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rce_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x256",
    "rce_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rce.mk",
    "sdc": [
      "constraints/rce_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lines_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

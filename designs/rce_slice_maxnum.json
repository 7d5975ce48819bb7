{
  "top": "rce_slice",
  "files": [
    "build/maxnum/src/rtl/rce_clock_gate.sv",
    "build/maxnum/src/rtl/rce_sram_1r1w_128x64.sv",
    "build/maxnum/src/rtl/rce_mbist.sv",
    "build/maxnum/src/rtl/rce_alu_lane.sv",
    "build/maxnum/src/rtl/rce_operand_select.sv",
    "build/maxnum/src/rtl/rce_slice_in.sv",
    "build/maxnum/src/rtl/rce_linebuf.sv",
    "build/maxnum/src/rtl/rce_l2port.sv",
    "build/maxnum/src/rtl/rce_slice_table.sv",
    "build/maxnum/src/rtl/rce_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_core",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "rce_tb",
    "files": [
      "build/maxnum/src/rtl/rce_sync.sv",
      "build/maxnum/src/rtl/rce_rst_sync.sv",
      "build/maxnum/src/rtl/rce_tap_flop.sv",
      "build/maxnum/src/rtl/rce_sram_1rw_64x256.sv",
      "build/maxnum/src/rtl/rce_tap.sv",
      "build/maxnum/src/rtl/rce_regport.sv",
      "build/maxnum/src/rtl/rce_descq.sv",
      "build/maxnum/src/rtl/rce_addrgen.sv",
      "build/maxnum/src/rtl/rce_stage.sv",
      "build/maxnum/src/rtl/rce_dist.sv",
      "build/maxnum/src/rtl/rce.sv",
      "models/fakeregfile_128x64.sv",
      "models/fakeram7_64x256.sv",
      "build/maxnum/src/tb/rce_tb.sv"
    ],
    "inc": [
      "build/maxnum/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=stride0,stride0_interval,fill_order,fill_park",
      "+test=fill_fallback",
      "+test=one_slice,random_owner",
      "+test=back_to_back +arith_file=tests/cases/arith_vectors_maxnum.hex",
      "+test=wb_stall",
      "+test=reset_core,reset_reg,reset_all",
      "+test=tap,bist",
      "+test=slot1_room,slot1_park,hold_reuse,read_wait,fill_room,dependent_chain,park_rows,entry_sweep,lane_vectors,maxnum_vectors,maxnum_chain,wait_sweep,pair_rows +arith_file=tests/cases/arith_vectors_maxnum.hex",
      "+test=buffer_reach,read_ready_late",
      "+test=bist_fault +sram_fault=rce_tb.dut.u_slice2.u_linebuf.g_bank[1].u_sram.u_macro +sram_fault_bit=37,11,1 +bist_fail_bit=18",
      "+test=bist_fault +sram_fault=rce_tb.dut.u_slice0.u_linebuf.g_bank[0].u_sram.u_macro;rce_tb.dut.u_slice0.u_linebuf.g_bank[1].u_sram.u_macro;rce_tb.dut.u_slice0.u_linebuf.g_bank[2].u_sram.u_macro;rce_tb.dut.u_slice0.u_linebuf.g_bank[3].u_sram.u_macro +sram_fault_bit=0,63,0 +bist_fail_bit=9,10,11,12"
    ],
    "seconds": 40
  },
  "spec": "doc/spec.rst",
  "model": "build/maxnum/src/model/rce_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rce_slice.mk",
    "sdc": [
      "constraints/rce_slice_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
 "top": "pdu_slice",
 "files": [
  "rtl/pdu_clock_gate.v",
  "rtl/pdu_byte_class.v",
  "rtl/pdu_opcode_decoder.v",
  "rtl/pdu_length_decoder.v",
  "rtl/pdu_walk_table.v",
  "rtl/pdu_mark_former.v",
  "rtl/pdu_sram_bytes.v",
  "rtl/pdu_sram_marks.v",
  "rtl/pdu_slice.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.9434,
   "target_ns": 0.9434
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "pdu_tb",
  "files": [
   "rtl/pdu_sync.v",
   "rtl/pdu_reset_sync.v",
   "rtl/pdu_apb_regs.v",
   "rtl/pdu_bist_ctrl.v",
   "rtl/pdu_tap.v",
   "rtl/pdu_fill_stage.v",
   "rtl/pdu_mark_decode.v",
   "rtl/pdu_unpack.v",
   "rtl/pdu_resolve.v",
   "rtl/pdu_arbiter.v",
   "rtl/pdu_select.v",
   "rtl/pdu_fetch_response.v",
   "rtl/pdu_hsiao_enc.v",
   "rtl/pdu_pack.v",
   "rtl/pdu_spill_buffer.v",
   "rtl/conduit_pdu.v",
   "tb/pdu_apb_master.sv",
   "tb/pdu_fetch_driver.sv",
   "tb/pdu_l2_driver.sv",
   "tb/pdu_scoreboard.sv",
   "tb/pdu_tap_master.sv",
   "tb/pdu_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "instance": "dut.u_slice0",
  "plusargs": [
   "+test=workload",
   "+test=random +seed=1",
   "+test=ordering +then=fwd_dis",
   "+test=starve +then=retry_fills",
   "+test=lines +then=window_fills",
   "+test=refill +then=fwd_dis_change",
   "+test=backpressure +then=window_change",
   "+test=reset_core +then=reset_core_window,reset_ready,reset_count",
   "+test=reset_apb_tap +then=fwd_dis_reset,tap_update",
   "+test=reset_all +verilator+rand+reset+2 +verilator+seed+5 +then=reset_apb_window",
   "+test=bist +then=bist_reset",
   "+test=test_mode +then=apb"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/spec.rst",
 "model": "model/pdu_model.py",
 "macros": [
  "fakeram_256x64",
  "fakeram7_256x32"
 ],
 "platform": "asap7",
 "flow": {
  "config": "mk/flow.mk",
  "sdc": [
   "constraints/pdu_slice/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_lines_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
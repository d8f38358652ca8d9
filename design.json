{
 "top": "sad_cluster",
 "files": [
  "rtl/sad_pkg.sv",
  "rtl/sad_clock_gate.sv",
  "rtl/sad_sync.sv",
  "rtl/sad_fifo.sv",
  "rtl/sad_credit_return.sv",
  "rtl/sad_credit_count.sv",
  "rtl/sad_mod3.sv",
  "rtl/sad_rule_table.sv",
  "rtl/sad_rule_match.sv",
  "rtl/sad_way_select.sv",
  "rtl/sad_target_ram.sv",
  "rtl/sad_route.sv",
  "rtl/sad_egress.sv",
  "rtl/sad_ingress.sv",
  "rtl/sad_slice_cfg.sv",
  "rtl/sad_request_path.sv",
  "rtl/sad_park_ram.sv",
  "rtl/sad_tracker.sv",
  "rtl/sad_rsp_order_queue.sv",
  "rtl/sad_rsp_queue.sv",
  "rtl/sad_rsp_arbiter.sv",
  "rtl/sad_response_path.sv",
  "rtl/sad_sensor_if.sv",
  "rtl/sad_slice.sv",
  "rtl/sad_reset_sync.sv",
  "rtl/sad_clock_divider.sv",
  "rtl/sad_station_grant.sv",
  "rtl/sad_bottom_station.sv",
  "rtl/sad_spine_response.sv",
  "rtl/sad_cfg_decode.sv",
  "rtl/sad_sensor_readout.sv",
  "rtl/sad_cluster.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.909,
   "target_ns": 0.909
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "sad_cluster_tb",
  "files": [
   "tb/sad_ref_pkg.sv",
   "tb/sad_tb_pkg.sv",
   "tb/sad_tb_receiver.sv",
   "tb/sad_credit_checker.sv",
   "tb/sad_mesh_stop.sv",
   "tb/sad_mc_agent.sv",
   "tb/sad_spine_agent.sv",
   "tb/sad_cluster_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=ordering",
   "+test=commit",
   "+test=xc_saturate",
   "+test=tracker_full",
   "+test=sensor",
   "+test=release",
   "+test=reset +verilator+rand+reset+2",
   "+test=reset_skew",
   "+test=backpressure",
   "+test=config_framing",
   "+test=error_flood"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "tb/sad_ref_pkg.sv",
 "macros": [
  "fakeregfile_128x64",
  "fakeregfile_32x46",
  "sad_thermal_sensor",
  "sad_slice"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/sad_cluster_func.sdc"
  ]
 },
 "goal": {
  "figure": "slice_throughput_pct",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
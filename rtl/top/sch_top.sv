module sch_top
  import sch_pkg::*;
(
  input  logic                                core_clk,
  input  logic [PORTS-1:0]                    port_clk,
  input  logic                                ring_clk,
  input  logic                                scan_clk,
  input  logic                                core_rst_n,
  input  logic [PORTS-1:0]                    port_rst_n,
  input  logic                                ring_rst_n,
  input  logic                                test_mode,
  input  logic                                scan_en,
  // the top chains are connected by the scan flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]              scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]              scan_out,

  input  logic [PORTS*64-1:0]                 req_data,
  output logic [PORTS*16-1:0]                 gnt_data,
  output logic                                gnt_ready,

  input  logic [PORTS-1:0]                    mac_status_valid,
  input  logic [PORTS-1:0]                    mac_status_express,
  input  logic [PORTS*LENGTH_BITS-1:0]        mac_status_length,
  input  logic [PORTS*STATUS_TIME_BITS-1:0]   mac_status_time,
  input  logic [PORTS-1:0]                    mac_status_empty,
  output logic [PORTS-1:0]                    mac_hold,

  input  logic [RATE_BITS-1:0]                time_rate,
  input  logic                                time_step,
  input  logic [TIME_BITS-1:0]                time_step_value,

  input  logic                                ring_in_valid,
  input  logic                                ring_in_write,
  input  logic                                ring_in_done,
  input  logic [RING_HOP_BITS-1:0]            ring_in_hop,
  input  logic [RING_ADDR_BITS-1:0]           ring_in_addr,
  input  logic [RING_DATA_BITS-1:0]           ring_in_data,
  output logic                                ring_out_valid,
  output logic                                ring_out_write,
  output logic                                ring_out_done,
  output logic [RING_HOP_BITS-1:0]            ring_out_hop,
  output logic [RING_ADDR_BITS-1:0]           ring_out_addr,
  output logic [RING_DATA_BITS-1:0]           ring_out_data
);

  logic                                top_core_clk;
  logic                                top_ring_clk;
  logic                                top_core_rst_n;
  logic                                top_ring_rst_n;

  logic [PORTS-1:0]                    candidate_valid;
  logic [PORTS-1:0][STREAM_BITS-1:0]   candidate_stream;
  logic [PORTS-1:0][2:0]               head_egress;
  logic [PORTS-1:0][LENGTH_BITS-1:0]   head_length;
  logic [PORTS-1:0][ARRIVAL_BITS-1:0]  head_arrival;
  logic [PORTS-1:0]                    issue;
  logic [PORTS-1:0]                    taken;
  logic [PORTS-1:0]                    credit;

  logic [PORTS-1:0]                    result_loading;
  logic [PORTS-1:0]                    result_valid;
  logic [PORTS-1:0]                    result_reject;
  logic [PORTS-1:0]                    result_unchecked;
  logic [PORTS-1:0][2:0]               result_class;
  logic [PORTS-1:0][DEADLINE_BITS-1:0] result_deadline;
  logic [PORTS-1:0]                    rejected;

  logic                                stream_request;
  logic                                stream_write;
  logic [STREAM_BITS-1:0]              stream_index;
  logic [STREAM_WORD_BITS-1:0]         stream_write_data;
  logic                                stream_done;
  logic [49:0]                         stream_read_data;

  logic [TIME_BITS-1:0]                switch_time;
  logic                                switch_step;
  logic [PORTS-1:0][TIME_BITS-1:0]     port_time;
  logic [PORTS-1:0]                    port_step;

  logic [PORTS-1:0]                    port_req_valid;
  logic [PORTS-1:0]                    port_req_reject;
  logic [PORTS-1:0]                    port_req_unchecked;
  logic [PORTS-1:0][2:0]               port_req_ingress;
  logic [PORTS-1:0][2:0]               port_req_class;
  logic [PORTS-1:0][LENGTH_BITS-1:0]   port_req_length;
  logic [PORTS-1:0][DEADLINE_BITS-1:0] port_req_deadline;
  logic [PORTS-1:0]                    port_req_hold;
  logic [PORTS-1:0][EVENT_BITS-1:0]    port_gnt_event;

  logic [PORTS-1:0]                    port_gcl_en;
  logic [PORTS-1:0]                    port_gcl_we;
  logic [PORTS-1:0][GCL_ADDR_BITS-1:0] port_gcl_addr;
  logic [PORTS-1:0][GCL_WORD_BITS-1:0] port_gcl_wdata;
  logic [PORTS-1:0][GCL_WORD_BITS-1:0] port_gcl_rdata;

  logic [PORTS:0]                      link_valid;
  logic [PORTS:0]                      link_write;
  logic [PORTS:0]                      link_done;
  logic [PORTS:0][RING_HOP_BITS-1:0]   link_hop;
  logic [PORTS:0][RING_ADDR_BITS-1:0]  link_addr;
  logic [PORTS:0][RING_DATA_BITS-1:0]  link_data;

  // clock roots and resets of the top logic
  clock_mux u_core_clock_mux (
    .clk_func(core_clk),
    .clk_scan(scan_clk),
    .test_mode(test_mode),
    .clk_out(top_core_clk)
  );

  clock_mux u_ring_clock_mux (
    .clk_func(ring_clk),
    .clk_scan(scan_clk),
    .test_mode(test_mode),
    .clk_out(top_ring_clk)
  );

  sync_reset u_core_reset (
    .clk(top_core_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(top_core_rst_n)
  );

  sync_reset u_ring_reset (
    .clk(top_ring_clk),
    .rst_n_in(ring_rst_n),
    .test_mode(test_mode),
    .rst_n_out(top_ring_rst_n)
  );

  // request path
  top_intake u_intake (
    .clk(top_core_clk),
    .rst_n(top_core_rst_n),
    .req_data(req_data),
    .issue(issue),
    .taken(taken),
    .candidate_valid(candidate_valid),
    .candidate_stream(candidate_stream),
    .head_egress(head_egress),
    .head_length(head_length),
    .head_arrival(head_arrival),
    .credit(credit),
    .gnt_ready(gnt_ready)
  );

  top_lookup u_lookup (
    .clk(top_core_clk),
    .rst_n(top_core_rst_n),
    .candidate_valid(candidate_valid),
    .candidate_stream(candidate_stream),
    .head_length(head_length),
    .head_arrival(head_arrival),
    .switch_time(switch_time[ARRIVAL_BITS-1:0]),
    .switch_step(switch_step),
    .taken(taken),
    .issue(issue),
    .result_loading(result_loading),
    .result_valid(result_valid),
    .result_reject(result_reject),
    .result_unchecked(result_unchecked),
    .result_class(result_class),
    .result_deadline(result_deadline),
    .rejected(rejected),
    .ring_request(stream_request),
    .ring_write(stream_write),
    .ring_stream(stream_index),
    .ring_write_data(stream_write_data),
    .ring_done(stream_done),
    .ring_read_data(stream_read_data)
  );

  top_crossbar u_crossbar (
    .clk(top_core_clk),
    .rst_n(top_core_rst_n),
    .head_egress(head_egress),
    .head_length(head_length),
    .result_loading(result_loading),
    .result_valid(result_valid),
    .result_reject(result_reject),
    .result_unchecked(result_unchecked),
    .result_class(result_class),
    .result_deadline(result_deadline),
    .port_hold(port_req_hold),
    .taken(taken),
    .req_valid(port_req_valid),
    .req_reject(port_req_reject),
    .req_unchecked(port_req_unchecked),
    .req_ingress(port_req_ingress),
    .req_class(port_req_class),
    .req_length(port_req_length),
    .req_deadline(port_req_deadline)
  );

  top_grant_output u_grant_output (
    .clk(top_core_clk),
    .rst_n(top_core_rst_n),
    .port_event(port_gnt_event),
    .credit(credit),
    .gnt_data(gnt_data)
  );

  // switch time
  top_time u_time (
    .clk(top_core_clk),
    .rst_n(top_core_rst_n),
    .time_rate(time_rate),
    .time_step(time_step),
    .time_step_value(time_step_value),
    .switch_time(switch_time),
    .switch_step(switch_step),
    .port_time(port_time),
    .port_step(port_step)
  );

  // gate lists
  top_gate_memory u_gate_memory (
    .clk(top_core_clk),
    .rst_n(top_core_rst_n),
    .gcl_en(port_gcl_en),
    .gcl_we(port_gcl_we),
    .gcl_addr(port_gcl_addr),
    .gcl_wdata(port_gcl_wdata),
    .gcl_rdata(port_gcl_rdata)
  );

  // register ring
  top_ring_node u_ring_node (
    .ring_clk(top_ring_clk),
    .ring_rst_n(top_ring_rst_n),
    .core_clk(top_core_clk),
    .core_rst_n(top_core_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_write(ring_in_write),
    .ring_in_done(ring_in_done),
    .ring_in_hop(ring_in_hop),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_write(ring_out_write),
    .ring_out_done(ring_out_done),
    .ring_out_hop(ring_out_hop),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .next_valid(link_valid[0]),
    .next_write(link_write[0]),
    .next_done(link_done[0]),
    .next_hop(link_hop[0]),
    .next_addr(link_addr[0]),
    .next_data(link_data[0]),
    .return_valid(link_valid[PORTS]),
    .return_write(link_write[PORTS]),
    .return_done(link_done[PORTS]),
    .return_hop(link_hop[PORTS]),
    .return_addr(link_addr[PORTS]),
    .return_data(link_data[PORTS]),
    .switch_time(switch_time),
    .rejected(rejected),
    .stream_request(stream_request),
    .stream_write(stream_write),
    .stream_index(stream_index),
    .stream_write_data(stream_write_data),
    .stream_done(stream_done),
    .stream_read_data(stream_read_data)
  );

  // port partitions
  sch_port u_port_0 (
    .core_clk(core_clk),
    .port_clk(port_clk[0]),
    .ring_clk(ring_clk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .port_rst_n(port_rst_n[0]),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[0*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out(scan_out[0*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .req_valid(port_req_valid[0]),
    .req_reject(port_req_reject[0]),
    .req_unchecked(port_req_unchecked[0]),
    .req_ingress(port_req_ingress[0]),
    .req_class(port_req_class[0]),
    .req_length(port_req_length[0]),
    .req_deadline(port_req_deadline[0]),
    .req_hold(port_req_hold[0]),
    .gnt_event(port_gnt_event[0]),
    .gcl_en(port_gcl_en[0]),
    .gcl_we(port_gcl_we[0]),
    .gcl_addr(port_gcl_addr[0]),
    .gcl_wdata(port_gcl_wdata[0]),
    .gcl_rdata(port_gcl_rdata[0]),
    .time_now(port_time[0]),
    .time_step(port_step[0]),
    .ring_in_valid(link_valid[0]),
    .ring_in_write(link_write[0]),
    .ring_in_done(link_done[0]),
    .ring_in_hop(link_hop[0]),
    .ring_in_addr(link_addr[0]),
    .ring_in_data(link_data[0]),
    .ring_out_valid(link_valid[1]),
    .ring_out_write(link_write[1]),
    .ring_out_done(link_done[1]),
    .ring_out_hop(link_hop[1]),
    .ring_out_addr(link_addr[1]),
    .ring_out_data(link_data[1]),
    .mac_status_valid(mac_status_valid[0]),
    .mac_status_express(mac_status_express[0]),
    .mac_status_length(mac_status_length[0*LENGTH_BITS +: LENGTH_BITS]),
    .mac_status_time(mac_status_time[0*STATUS_TIME_BITS +: STATUS_TIME_BITS]),
    .mac_status_empty(mac_status_empty[0]),
    .mac_hold(mac_hold[0])
  );

  sch_port u_port_1 (
    .core_clk(core_clk),
    .port_clk(port_clk[1]),
    .ring_clk(ring_clk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .port_rst_n(port_rst_n[1]),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[1*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out(scan_out[1*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .req_valid(port_req_valid[1]),
    .req_reject(port_req_reject[1]),
    .req_unchecked(port_req_unchecked[1]),
    .req_ingress(port_req_ingress[1]),
    .req_class(port_req_class[1]),
    .req_length(port_req_length[1]),
    .req_deadline(port_req_deadline[1]),
    .req_hold(port_req_hold[1]),
    .gnt_event(port_gnt_event[1]),
    .gcl_en(port_gcl_en[1]),
    .gcl_we(port_gcl_we[1]),
    .gcl_addr(port_gcl_addr[1]),
    .gcl_wdata(port_gcl_wdata[1]),
    .gcl_rdata(port_gcl_rdata[1]),
    .time_now(port_time[1]),
    .time_step(port_step[1]),
    .ring_in_valid(link_valid[1]),
    .ring_in_write(link_write[1]),
    .ring_in_done(link_done[1]),
    .ring_in_hop(link_hop[1]),
    .ring_in_addr(link_addr[1]),
    .ring_in_data(link_data[1]),
    .ring_out_valid(link_valid[2]),
    .ring_out_write(link_write[2]),
    .ring_out_done(link_done[2]),
    .ring_out_hop(link_hop[2]),
    .ring_out_addr(link_addr[2]),
    .ring_out_data(link_data[2]),
    .mac_status_valid(mac_status_valid[1]),
    .mac_status_express(mac_status_express[1]),
    .mac_status_length(mac_status_length[1*LENGTH_BITS +: LENGTH_BITS]),
    .mac_status_time(mac_status_time[1*STATUS_TIME_BITS +: STATUS_TIME_BITS]),
    .mac_status_empty(mac_status_empty[1]),
    .mac_hold(mac_hold[1])
  );

  sch_port u_port_2 (
    .core_clk(core_clk),
    .port_clk(port_clk[2]),
    .ring_clk(ring_clk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .port_rst_n(port_rst_n[2]),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[2*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out(scan_out[2*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .req_valid(port_req_valid[2]),
    .req_reject(port_req_reject[2]),
    .req_unchecked(port_req_unchecked[2]),
    .req_ingress(port_req_ingress[2]),
    .req_class(port_req_class[2]),
    .req_length(port_req_length[2]),
    .req_deadline(port_req_deadline[2]),
    .req_hold(port_req_hold[2]),
    .gnt_event(port_gnt_event[2]),
    .gcl_en(port_gcl_en[2]),
    .gcl_we(port_gcl_we[2]),
    .gcl_addr(port_gcl_addr[2]),
    .gcl_wdata(port_gcl_wdata[2]),
    .gcl_rdata(port_gcl_rdata[2]),
    .time_now(port_time[2]),
    .time_step(port_step[2]),
    .ring_in_valid(link_valid[2]),
    .ring_in_write(link_write[2]),
    .ring_in_done(link_done[2]),
    .ring_in_hop(link_hop[2]),
    .ring_in_addr(link_addr[2]),
    .ring_in_data(link_data[2]),
    .ring_out_valid(link_valid[3]),
    .ring_out_write(link_write[3]),
    .ring_out_done(link_done[3]),
    .ring_out_hop(link_hop[3]),
    .ring_out_addr(link_addr[3]),
    .ring_out_data(link_data[3]),
    .mac_status_valid(mac_status_valid[2]),
    .mac_status_express(mac_status_express[2]),
    .mac_status_length(mac_status_length[2*LENGTH_BITS +: LENGTH_BITS]),
    .mac_status_time(mac_status_time[2*STATUS_TIME_BITS +: STATUS_TIME_BITS]),
    .mac_status_empty(mac_status_empty[2]),
    .mac_hold(mac_hold[2])
  );

  sch_port u_port_3 (
    .core_clk(core_clk),
    .port_clk(port_clk[3]),
    .ring_clk(ring_clk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .port_rst_n(port_rst_n[3]),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out(scan_out[3*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .req_valid(port_req_valid[3]),
    .req_reject(port_req_reject[3]),
    .req_unchecked(port_req_unchecked[3]),
    .req_ingress(port_req_ingress[3]),
    .req_class(port_req_class[3]),
    .req_length(port_req_length[3]),
    .req_deadline(port_req_deadline[3]),
    .req_hold(port_req_hold[3]),
    .gnt_event(port_gnt_event[3]),
    .gcl_en(port_gcl_en[3]),
    .gcl_we(port_gcl_we[3]),
    .gcl_addr(port_gcl_addr[3]),
    .gcl_wdata(port_gcl_wdata[3]),
    .gcl_rdata(port_gcl_rdata[3]),
    .time_now(port_time[3]),
    .time_step(port_step[3]),
    .ring_in_valid(link_valid[3]),
    .ring_in_write(link_write[3]),
    .ring_in_done(link_done[3]),
    .ring_in_hop(link_hop[3]),
    .ring_in_addr(link_addr[3]),
    .ring_in_data(link_data[3]),
    .ring_out_valid(link_valid[4]),
    .ring_out_write(link_write[4]),
    .ring_out_done(link_done[4]),
    .ring_out_hop(link_hop[4]),
    .ring_out_addr(link_addr[4]),
    .ring_out_data(link_data[4]),
    .mac_status_valid(mac_status_valid[3]),
    .mac_status_express(mac_status_express[3]),
    .mac_status_length(mac_status_length[3*LENGTH_BITS +: LENGTH_BITS]),
    .mac_status_time(mac_status_time[3*STATUS_TIME_BITS +: STATUS_TIME_BITS]),
    .mac_status_empty(mac_status_empty[3]),
    .mac_hold(mac_hold[3])
  );

  sch_port u_port_4 (
    .core_clk(core_clk),
    .port_clk(port_clk[4]),
    .ring_clk(ring_clk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .port_rst_n(port_rst_n[4]),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[4*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out(scan_out[4*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .req_valid(port_req_valid[4]),
    .req_reject(port_req_reject[4]),
    .req_unchecked(port_req_unchecked[4]),
    .req_ingress(port_req_ingress[4]),
    .req_class(port_req_class[4]),
    .req_length(port_req_length[4]),
    .req_deadline(port_req_deadline[4]),
    .req_hold(port_req_hold[4]),
    .gnt_event(port_gnt_event[4]),
    .gcl_en(port_gcl_en[4]),
    .gcl_we(port_gcl_we[4]),
    .gcl_addr(port_gcl_addr[4]),
    .gcl_wdata(port_gcl_wdata[4]),
    .gcl_rdata(port_gcl_rdata[4]),
    .time_now(port_time[4]),
    .time_step(port_step[4]),
    .ring_in_valid(link_valid[4]),
    .ring_in_write(link_write[4]),
    .ring_in_done(link_done[4]),
    .ring_in_hop(link_hop[4]),
    .ring_in_addr(link_addr[4]),
    .ring_in_data(link_data[4]),
    .ring_out_valid(link_valid[5]),
    .ring_out_write(link_write[5]),
    .ring_out_done(link_done[5]),
    .ring_out_hop(link_hop[5]),
    .ring_out_addr(link_addr[5]),
    .ring_out_data(link_data[5]),
    .mac_status_valid(mac_status_valid[4]),
    .mac_status_express(mac_status_express[4]),
    .mac_status_length(mac_status_length[4*LENGTH_BITS +: LENGTH_BITS]),
    .mac_status_time(mac_status_time[4*STATUS_TIME_BITS +: STATUS_TIME_BITS]),
    .mac_status_empty(mac_status_empty[4]),
    .mac_hold(mac_hold[4])
  );

  sch_port u_port_5 (
    .core_clk(core_clk),
    .port_clk(port_clk[5]),
    .ring_clk(ring_clk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .port_rst_n(port_rst_n[5]),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[5*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out(scan_out[5*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .req_valid(port_req_valid[5]),
    .req_reject(port_req_reject[5]),
    .req_unchecked(port_req_unchecked[5]),
    .req_ingress(port_req_ingress[5]),
    .req_class(port_req_class[5]),
    .req_length(port_req_length[5]),
    .req_deadline(port_req_deadline[5]),
    .req_hold(port_req_hold[5]),
    .gnt_event(port_gnt_event[5]),
    .gcl_en(port_gcl_en[5]),
    .gcl_we(port_gcl_we[5]),
    .gcl_addr(port_gcl_addr[5]),
    .gcl_wdata(port_gcl_wdata[5]),
    .gcl_rdata(port_gcl_rdata[5]),
    .time_now(port_time[5]),
    .time_step(port_step[5]),
    .ring_in_valid(link_valid[5]),
    .ring_in_write(link_write[5]),
    .ring_in_done(link_done[5]),
    .ring_in_hop(link_hop[5]),
    .ring_in_addr(link_addr[5]),
    .ring_in_data(link_data[5]),
    .ring_out_valid(link_valid[6]),
    .ring_out_write(link_write[6]),
    .ring_out_done(link_done[6]),
    .ring_out_hop(link_hop[6]),
    .ring_out_addr(link_addr[6]),
    .ring_out_data(link_data[6]),
    .mac_status_valid(mac_status_valid[5]),
    .mac_status_express(mac_status_express[5]),
    .mac_status_length(mac_status_length[5*LENGTH_BITS +: LENGTH_BITS]),
    .mac_status_time(mac_status_time[5*STATUS_TIME_BITS +: STATUS_TIME_BITS]),
    .mac_status_empty(mac_status_empty[5]),
    .mac_hold(mac_hold[5])
  );

  sch_port u_port_6 (
    .core_clk(core_clk),
    .port_clk(port_clk[6]),
    .ring_clk(ring_clk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .port_rst_n(port_rst_n[6]),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[6*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out(scan_out[6*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .req_valid(port_req_valid[6]),
    .req_reject(port_req_reject[6]),
    .req_unchecked(port_req_unchecked[6]),
    .req_ingress(port_req_ingress[6]),
    .req_class(port_req_class[6]),
    .req_length(port_req_length[6]),
    .req_deadline(port_req_deadline[6]),
    .req_hold(port_req_hold[6]),
    .gnt_event(port_gnt_event[6]),
    .gcl_en(port_gcl_en[6]),
    .gcl_we(port_gcl_we[6]),
    .gcl_addr(port_gcl_addr[6]),
    .gcl_wdata(port_gcl_wdata[6]),
    .gcl_rdata(port_gcl_rdata[6]),
    .time_now(port_time[6]),
    .time_step(port_step[6]),
    .ring_in_valid(link_valid[6]),
    .ring_in_write(link_write[6]),
    .ring_in_done(link_done[6]),
    .ring_in_hop(link_hop[6]),
    .ring_in_addr(link_addr[6]),
    .ring_in_data(link_data[6]),
    .ring_out_valid(link_valid[7]),
    .ring_out_write(link_write[7]),
    .ring_out_done(link_done[7]),
    .ring_out_hop(link_hop[7]),
    .ring_out_addr(link_addr[7]),
    .ring_out_data(link_data[7]),
    .mac_status_valid(mac_status_valid[6]),
    .mac_status_express(mac_status_express[6]),
    .mac_status_length(mac_status_length[6*LENGTH_BITS +: LENGTH_BITS]),
    .mac_status_time(mac_status_time[6*STATUS_TIME_BITS +: STATUS_TIME_BITS]),
    .mac_status_empty(mac_status_empty[6]),
    .mac_hold(mac_hold[6])
  );

  sch_port u_port_7 (
    .core_clk(core_clk),
    .port_clk(port_clk[7]),
    .ring_clk(ring_clk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .port_rst_n(port_rst_n[7]),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out(scan_out[7*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .req_valid(port_req_valid[7]),
    .req_reject(port_req_reject[7]),
    .req_unchecked(port_req_unchecked[7]),
    .req_ingress(port_req_ingress[7]),
    .req_class(port_req_class[7]),
    .req_length(port_req_length[7]),
    .req_deadline(port_req_deadline[7]),
    .req_hold(port_req_hold[7]),
    .gnt_event(port_gnt_event[7]),
    .gcl_en(port_gcl_en[7]),
    .gcl_we(port_gcl_we[7]),
    .gcl_addr(port_gcl_addr[7]),
    .gcl_wdata(port_gcl_wdata[7]),
    .gcl_rdata(port_gcl_rdata[7]),
    .time_now(port_time[7]),
    .time_step(port_step[7]),
    .ring_in_valid(link_valid[7]),
    .ring_in_write(link_write[7]),
    .ring_in_done(link_done[7]),
    .ring_in_hop(link_hop[7]),
    .ring_in_addr(link_addr[7]),
    .ring_in_data(link_data[7]),
    .ring_out_valid(link_valid[8]),
    .ring_out_write(link_write[8]),
    .ring_out_done(link_done[8]),
    .ring_out_hop(link_hop[8]),
    .ring_out_addr(link_addr[8]),
    .ring_out_data(link_data[8]),
    .mac_status_valid(mac_status_valid[7]),
    .mac_status_express(mac_status_express[7]),
    .mac_status_length(mac_status_length[7*LENGTH_BITS +: LENGTH_BITS]),
    .mac_status_time(mac_status_time[7*STATUS_TIME_BITS +: STATUS_TIME_BITS]),
    .mac_status_empty(mac_status_empty[7]),
    .mac_hold(mac_hold[7])
  );

  // top chains, tied low until the scan flow stitches them
  assign scan_out[SCAN_CHAINS-1 -: TOP_SCAN_CHAINS] = '0;

endmodule

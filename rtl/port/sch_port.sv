module sch_port
  import sch_pkg::*;
#(
  parameter int OGT_DEPTH = 16
) (
  input  logic                        core_clk,
  input  logic                        port_clk,
  input  logic                        ring_clk,
  input  logic                        scan_clk,
  input  logic                        core_rst_n,
  input  logic                        port_rst_n,
  input  logic                        ring_rst_n,
  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic [PORT_SCAN_CHAINS-1:0] scan_in,
  output logic [PORT_SCAN_CHAINS-1:0] scan_out,
  input  logic                        req_valid,
  input  logic                        req_reject,
  input  logic [2:0]                  req_ingress,
  input  logic [2:0]                  req_class,
  input  logic [LENGTH_BITS-1:0]      req_length,
  input  logic [DEADLINE_BITS-1:0]    req_deadline,
  input  logic                        req_unchecked,
  output logic                        req_hold,
  output logic [EVENT_BITS-1:0]       gnt_event,
  output logic                        gcl_en,
  output logic                        gcl_we,
  output logic [GCL_ADDR_BITS-1:0]    gcl_addr,
  output logic [GCL_WORD_BITS-1:0]    gcl_wdata,
  input  logic [GCL_WORD_BITS-1:0]    gcl_rdata,
  input  logic [TIME_BITS-1:0]        time_now,
  input  logic                        time_step,
  input  logic                        ring_in_valid,
  input  logic                        ring_in_write,
  input  logic                        ring_in_done,
  input  logic [RING_HOP_BITS-1:0]    ring_in_hop,
  input  logic [RING_ADDR_BITS-1:0]   ring_in_addr,
  input  logic [RING_DATA_BITS-1:0]   ring_in_data,
  output logic                        ring_out_valid,
  output logic                        ring_out_write,
  output logic                        ring_out_done,
  output logic [RING_HOP_BITS-1:0]    ring_out_hop,
  output logic [RING_ADDR_BITS-1:0]   ring_out_addr,
  output logic [RING_DATA_BITS-1:0]   ring_out_data,
  input  logic                        mac_status_valid,
  input  logic                        mac_status_express,
  input  logic [LENGTH_BITS-1:0]      mac_status_length,
  input  logic [STATUS_TIME_BITS-1:0] mac_status_time,
  input  logic                        mac_status_empty,
  output logic                        mac_hold
);

  localparam int SLOTS = CLASSES * INGRESS;

  // scan chains are stitched by the flow
  assign scan_out = '0;

  // clock roots
  logic core_clock;
  logic port_clock;
  logic ring_clock;

  clock_mux u_core_clock_mux (
    .clk_func(core_clk),
    .clk_scan(scan_clk),
    .test_mode(test_mode),
    .clk_out(core_clock)
  );

  clock_mux u_port_clock_mux (
    .clk_func(port_clk),
    .clk_scan(scan_clk),
    .test_mode(test_mode),
    .clk_out(port_clock)
  );

  clock_mux u_ring_clock_mux (
    .clk_func(ring_clk),
    .clk_scan(scan_clk),
    .test_mode(test_mode),
    .clk_out(ring_clock)
  );

  // reset synchronizers, with a copy of the core reset in the port domain for the status FIFO
  logic core_reset_n;
  logic port_reset_n;
  logic ring_reset_n;
  logic core_reset_port_n;
  logic fifo_reset_n;

  sync_reset u_core_reset (
    .clk(core_clock),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_reset_n)
  );

  sync_reset u_port_reset (
    .clk(port_clock),
    .rst_n_in(port_rst_n),
    .test_mode(test_mode),
    .rst_n_out(port_reset_n)
  );

  sync_reset u_ring_reset (
    .clk(ring_clock),
    .rst_n_in(ring_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ring_reset_n)
  );

  sync_reset u_core_port_reset (
    .clk(port_clock),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_reset_port_n)
  );

  assign fifo_reset_n = port_reset_n && core_reset_port_n;

  // time pin registers
  logic [TIME_BITS-1:0] time_value;
  logic                 time_stepped;

  always_ff @(posedge core_clock) begin
    time_value <= time_now;
  end

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      time_stepped <= 1'b0;
    end else begin
      time_stepped <= time_step;
    end
  end

  // port control and configuration
  logic                     cfg_port_enable;
  logic                     cfg_preempt;
  logic                     cfg_gate_list_on;
  logic [CLASSES-1:0]       cfg_express_mask;
  logic [15:0]              cfg_grant_lead;
  logic [15:0]              cfg_guard;
  logic [15:0]              cfg_fragment;
  logic [15:0]              cfg_ns_per_byte;
  logic [5:0]               cfg_wire_overhead;
  logic [CLASSES-1:0]       cfg_shaper_enable;
  logic [CLASSES-1:0][17:0] cfg_idle_slope;
  logic [CLASSES-1:0][16:0] cfg_send_slope;
  logic                     hold_request;
  logic                     step_search;
  logic [CLASSES-1:0]       look_open;
  logic [CLASSES-1:0][31:0] look_close;
  logic [31:0]              look_express_window;
  logic [CLASSES-1:0][31:0] credit;
  logic                     port_up;
  logic                     drain_wait;
  logic                     flush;
  logic [7:0]               ogt_count;
  logic [15:0]              drop_count;
  logic [15:0]              status_drop_count;
  logic [15:0]              overrun_count;

  port_control u_control (
    .core_clk(core_clock),
    .core_rst_n(core_reset_n),
    .ring_clk(ring_clock),
    .ring_rst_n(ring_reset_n),
    .scan_en(scan_en),
    .time_now(time_value),
    .time_step(time_stepped),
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
    .gcl_en(gcl_en),
    .gcl_we(gcl_we),
    .gcl_addr(gcl_addr),
    .gcl_wdata(gcl_wdata),
    .gcl_rdata(gcl_rdata),
    .cfg_port_enable(cfg_port_enable),
    .cfg_preempt(cfg_preempt),
    .cfg_gate_list_on(cfg_gate_list_on),
    .cfg_express_mask(cfg_express_mask),
    .cfg_grant_lead(cfg_grant_lead),
    .cfg_guard(cfg_guard),
    .cfg_fragment(cfg_fragment),
    .cfg_ns_per_byte(cfg_ns_per_byte),
    .cfg_wire_overhead(cfg_wire_overhead),
    .cfg_shaper_enable(cfg_shaper_enable),
    .cfg_idle_slope(cfg_idle_slope),
    .cfg_send_slope(cfg_send_slope),
    .hold_request(hold_request),
    .step_search(step_search),
    .look_open(look_open),
    .look_close(look_close),
    .look_express_window(look_express_window),
    .credit(credit),
    .port_up(port_up),
    .drain_wait(drain_wait),
    .ogt_count(ogt_count),
    .drop_count(drop_count),
    .status_drop_count(status_drop_count),
    .overrun_count(overrun_count)
  );

  // request input and head table
  logic                     write_valid;
  logic [5:0]               write_slot;
  logic [LENGTH_BITS:0]     write_wire;
  logic [DEADLINE_BITS-1:0] write_deadline;
  logic [15:0]              write_transmit;
  logic                     write_express;
  logic                     write_unchecked;
  logic                     answer_valid;
  logic                     answer_drop;
  logic [2:0]               answer_ingress;
  logic [2:0]               answer_class;
  logic [SLOTS-1:0]         slot_valid;
  logic [SLOTS-1:0][15:0]   slot_transmit;
  logic [SLOTS-1:0]         slot_express;
  logic [SLOTS-1:0][LENGTH_BITS:0] slot_wire;
  logic [5:0]               alloc_slot;
  logic [DEADLINE_BITS-1:0] alloc_deadline;
  logic                     alloc_skip;

  port_request_input u_request_input (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .time_step(time_stepped),
    .req_valid(req_valid),
    .req_reject(req_reject),
    .req_ingress(req_ingress),
    .req_class(req_class),
    .req_length(req_length),
    .req_deadline(req_deadline),
    .req_unchecked(req_unchecked),
    .cfg_preempt(cfg_preempt),
    .cfg_express_mask(cfg_express_mask),
    .cfg_ns_per_byte(cfg_ns_per_byte),
    .cfg_wire_overhead(cfg_wire_overhead),
    .slot_valid(slot_valid),
    .write_valid(write_valid),
    .write_slot(write_slot),
    .write_wire(write_wire),
    .write_deadline(write_deadline),
    .write_transmit(write_transmit),
    .write_express(write_express),
    .write_unchecked(write_unchecked),
    .answer_valid(answer_valid),
    .answer_drop(answer_drop),
    .answer_ingress(answer_ingress),
    .answer_class(answer_class),
    .drop_count(drop_count)
  );

  logic       grant;
  logic [2:0] grant_class;
  logic [2:0] grant_ingress;
  logic [5:0] grant_slot;
  logic       grant_express;
  logic [15:0] grant_transmit;

  port_head_table u_head_table (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .time_step(time_stepped),
    .write_valid(write_valid),
    .write_slot(write_slot),
    .write_wire(write_wire),
    .write_deadline(write_deadline),
    .write_transmit(write_transmit),
    .write_express(write_express),
    .write_unchecked(write_unchecked),
    .grant(grant),
    .grant_slot(grant_slot),
    .read_slot(alloc_slot),
    .slot_valid(slot_valid),
    .slot_transmit(slot_transmit),
    .slot_express(slot_express),
    .slot_wire(slot_wire),
    .read_deadline(alloc_deadline),
    .read_skip(alloc_skip)
  );

  // candidate and window check
  logic [CLASSES-1:0]       cand_valid;
  logic [CLASSES-1:0][2:0]  cand_ingress;
  logic [CLASSES-1:0]       cand_pass;
  logic [CLASSES-1:0]       cand_express;
  logic [CLASSES-1:0][15:0] cand_transmit;
  logic [CLASSES-1:0][LENGTH_BITS:0] cand_wire;
  logic                     paced_p;
  logic                     paced_e;
  logic                     preempt_ahead;
  logic [31:0]              start_p;
  logic [31:0]              start_e;
  logic [31:0]              proj_p;
  logic [31:0]              proj_e;

  port_candidate u_candidate (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .slot_valid(slot_valid),
    .slot_transmit(slot_transmit),
    .slot_express(slot_express),
    .slot_wire(slot_wire),
    .time_now(time_value[31:0]),
    .hold_request(hold_request),
    .cfg_gate_list_on(cfg_gate_list_on),
    .cfg_preempt(cfg_preempt),
    .cfg_grant_lead(cfg_grant_lead),
    .cfg_guard(cfg_guard),
    .cfg_fragment(cfg_fragment),
    .look_open(look_open),
    .look_close(look_close),
    .look_express_window(look_express_window),
    .proj_p(proj_p),
    .proj_e(proj_e),
    .grant(grant),
    .grant_class(grant_class),
    .grant_ingress(grant_ingress),
    .cand_valid(cand_valid),
    .cand_ingress(cand_ingress),
    .cand_pass(cand_pass),
    .cand_express(cand_express),
    .cand_transmit(cand_transmit),
    .cand_wire(cand_wire),
    .paced_p(paced_p),
    .paced_e(paced_e),
    .preempt_ahead(preempt_ahead),
    .start_p(start_p),
    .start_e(start_e)
  );

  // scheduling loop
  logic                     ogt_full;
  logic                     alloc_valid;
  logic [2:0]               alloc_class;
  logic [2:0]               alloc_ingress;
  logic                     alloc_express;
  logic [LENGTH_BITS:0]     alloc_wire;
  logic [15:0]              alloc_transmit;
  logic [CLASSES-1:0]       charge_select;
  logic [31:0]              charge_value;
  logic [CLASSES-1:0]       credit_negative;

  for (genvar class_index = 0; class_index < CLASSES; class_index++) begin : g_credit_sign
    assign credit_negative[class_index] = credit[class_index][31];
  end

  port_sched_loop u_sched_loop (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .cand_valid(cand_valid),
    .cand_ingress(cand_ingress),
    .cand_pass(cand_pass),
    .cand_express(cand_express),
    .cand_transmit(cand_transmit),
    .cand_wire(cand_wire),
    .paced_p(paced_p),
    .paced_e(paced_e),
    .slot_valid(slot_valid),
    .credit_negative(credit_negative),
    .cfg_shaper_enable(cfg_shaper_enable),
    .cfg_port_enable(cfg_port_enable),
    .port_up(port_up),
    .drain_wait(drain_wait),
    .ogt_full(ogt_full),
    .time_step(time_stepped),
    .cfg_send_slope(cfg_send_slope),
    .grant(grant),
    .grant_class(grant_class),
    .grant_ingress(grant_ingress),
    .grant_slot(grant_slot),
    .grant_express(grant_express),
    .grant_transmit(grant_transmit),
    .alloc_valid(alloc_valid),
    .alloc_slot(alloc_slot),
    .alloc_class(alloc_class),
    .alloc_ingress(alloc_ingress),
    .alloc_express(alloc_express),
    .alloc_wire(alloc_wire),
    .alloc_transmit(alloc_transmit),
    .charge_select(charge_select),
    .charge_value(charge_value)
  );

  // shapers and projections
  logic        recon_valid;
  logic [2:0]  recon_class;
  logic [31:0] recon_value;
  logic        correction_valid;
  logic        correction_express;
  logic [31:0] correction_time;

  port_shaper u_shaper (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .cfg_shaper_enable(cfg_shaper_enable),
    .cfg_idle_slope(cfg_idle_slope),
    .slot_valid(slot_valid),
    .look_open(look_open),
    .port_up(port_up),
    .drain_wait(drain_wait),
    .charge_select(charge_select),
    .charge_value(charge_value),
    .recon_valid(recon_valid),
    .recon_class(recon_class),
    .recon_value(recon_value),
    .credit(credit)
  );

  port_projection u_projection (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .time_now(time_value[31:0]),
    .time_step(time_stepped),
    .hold_request(hold_request),
    .grant(grant),
    .grant_express(grant_express),
    .grant_transmit(grant_transmit),
    .start_p(start_p),
    .start_e(start_e),
    .preempt_ahead(preempt_ahead),
    .correction_valid(correction_valid),
    .correction_express(correction_express),
    .correction_time(correction_time),
    .proj_p(proj_p),
    .proj_e(proj_e)
  );

  // MAC status FIFO and outstanding grants
  logic                        port_ready;
  logic                        status_allowed;
  logic                        status_read;
  logic                        status_empty;
  logic                        status_valid;
  logic                        status_express;
  logic [LENGTH_BITS-1:0]      status_length;
  logic [STATUS_TIME_BITS-1:0] status_time;
  logic                        retire_busy;
  logic                        overrun_valid;
  logic [2:0]                  overrun_ingress;
  logic [2:0]                  overrun_class;

  port_status_fifo u_status_fifo (
    .port_clk(port_clock),
    .port_rst_n(fifo_reset_n),
    .core_clk(core_clock),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .mac_status_valid(mac_status_valid),
    .mac_status_express(mac_status_express),
    .mac_status_length(mac_status_length),
    .mac_status_time(mac_status_time),
    .port_ready(port_ready),
    .port_up(port_up),
    .read_allowed(status_allowed),
    .read(status_read),
    .empty(status_empty),
    .status_valid(status_valid),
    .status_express(status_express),
    .status_length(status_length),
    .status_time(status_time)
  );

  port_ogt #(
    .OGT_DEPTH(OGT_DEPTH)
  ) u_ogt (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .time_now(time_value[31:0]),
    .time_step(time_stepped),
    .cfg_wire_overhead(cfg_wire_overhead),
    .cfg_send_slope(cfg_send_slope),
    .alloc_valid(alloc_valid),
    .alloc_class(alloc_class),
    .alloc_ingress(alloc_ingress),
    .alloc_express(alloc_express),
    .alloc_wire(alloc_wire),
    .alloc_deadline(alloc_deadline),
    .alloc_transmit(alloc_transmit),
    .alloc_skip(alloc_skip),
    .status_valid(status_valid),
    .status_express(status_express),
    .status_length(status_length),
    .status_time(status_time),
    .drain_wait(drain_wait),
    .flush(flush),
    .full(ogt_full),
    .count(ogt_count),
    .retire_busy(retire_busy),
    .recon_valid(recon_valid),
    .recon_class(recon_class),
    .recon_value(recon_value),
    .overrun_valid(overrun_valid),
    .overrun_ingress(overrun_ingress),
    .overrun_class(overrun_class),
    .correction_valid(correction_valid),
    .correction_express(correction_express),
    .correction_time(correction_time),
    .status_drop_count(status_drop_count),
    .overrun_count(overrun_count)
  );

  // events
  logic [1:0] status_in_flight;

  assign status_in_flight = 2'(status_read) + 2'(status_valid) + 2'(retire_busy);

  port_event_queue u_event_queue (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .grant(grant),
    .grant_class(grant_class),
    .grant_ingress(grant_ingress),
    .grant_express(grant_express),
    .answer_valid(answer_valid),
    .answer_drop(answer_drop),
    .answer_ingress(answer_ingress),
    .answer_class(answer_class),
    .overrun_valid(overrun_valid),
    .overrun_ingress(overrun_ingress),
    .overrun_class(overrun_class),
    .status_in_flight(status_in_flight),
    .gnt_event(gnt_event),
    .req_hold(req_hold),
    .status_allowed(status_allowed)
  );

  // port up and drain wait
  logic mac_empty;

  always_ff @(posedge port_clock) begin
    if (!port_reset_n) begin
      mac_empty <= 1'b0;
    end else begin
      mac_empty <= mac_status_empty;
    end
  end

  port_reset_control u_reset_control (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .port_ready(port_ready),
    .mac_empty(mac_empty),
    .fifo_empty(status_empty),
    .table_empty(ogt_count == 8'd0),
    .time_now(time_value[31:0]),
    .time_step(time_stepped),
    .cfg_grant_lead(cfg_grant_lead),
    .port_up(port_up),
    .drain_wait(drain_wait),
    .flush(flush)
  );

  // hold output, released while the port domain is in reset
  logic hold_seen;

  sync_bit u_hold_sync (
    .clk(port_clock),
    .rst_n(port_reset_n),
    .data_in(hold_request),
    .data_out(hold_seen)
  );

  always_ff @(posedge port_clock) begin
    if (!port_reset_n) begin
      mac_hold <= 1'b0;
    end else begin
      mac_hold <= hold_seen;
    end
  end

endmodule

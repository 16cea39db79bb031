`timescale 1ns/1ps

module sch_tb;

  localparam int PORTS = 8;
  localparam int LANES = 8;
  localparam int CLASSES = 8;
  localparam int SCAN_CHAINS = 274;
  localparam int STIM_WORDS = 8192;
  localparam int EXPECTED_WORDS = 16384;
  localparam int LATENCY_BOUND = 12;
  localparam int LEAD_RESET_NS = 40;

  // a grant can still leave within this many core cycles of port_rst_n falling, through the
  // port-down synchronizer and the two grant registers
  localparam int PORT_RESET_GRACE = 8;

  // gnt_ready follows the reset synchronizer and one register
  localparam int RESET_GRACE = 4;
  localparam int CREDIT_WINDOW = 6;

  // mac_hold must be released within a few port_clk cycles of port_rst_n falling
  localparam real HOLD_RELEASE_NS = 30.0;

  // A MAC status word is taken as acted on 100 ns after it leaves the MAC. The partition sees switch
  // time six cycles after the pin and its grant leaves three cycles after the check, nine cycles in
  // all, while its lead counts 8 ns for them, so a grant reaches the MAC at least 3 ns after the
  // projection. One of those is left for the rounding of transmit times.
  localparam real STATUS_SETTLE_NS = 100.0;
  localparam longint PACE_SLACK_NS = 2;

  // frames requested or granted within this many cycles of a step or a reset's release, or of the
  // start of a write of PORT_CTRL, GRANT_LEAD_NS, NS_PER_BYTE or WIRE_OVERHEAD, give no status bound
  localparam longint PACE_RESTART_CYCLES = 64;
  localparam longint PACE_REGISTER_CYCLES = 400;

  // stimulus opcodes
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_REQUEST = 8'h01;
  localparam logic [7:0] OP_RING_WRITE = 8'h02;
  localparam logic [7:0] OP_RING_CHECK = 8'h03;
  localparam logic [7:0] OP_TIME_STEP = 8'h04;
  localparam logic [7:0] OP_TIME_RATE = 8'h05;
  localparam logic [7:0] OP_RESET = 8'h06;
  localparam logic [7:0] OP_MAC_MODE = 8'h07;

  typedef struct packed {
    logic [2:0]  lane;
    logic [2:0]  egress;
    logic [9:0]  stream;
    logic [13:0] length;
    logic [2:0]  class_id;
    logic        class_known;
    logic        reject;
    logic        probe;
    logic        first_after_core;
    logic        first_after_port;
    logic [47:0] issue_cycle;
  } request_t;

  typedef struct packed {
    logic        write;
    logic        check;
    logic [3:0]  hop;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] due;
  } ring_op_t;

  // clocks and static test inputs
  real period_ns = 1.25;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic [PORTS-1:0] port_clk;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.1;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // resets
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [PORTS-1:0] port_rst_n = '0;

  // north, west and south signals
  logic [LANES*64-1:0]  req_data = '0;
  logic [PORTS*16-1:0]  gnt_data;
  logic                 gnt_ready;
  logic [19:0]          time_rate = 20'h14000;
  logic                 time_step = 1'b0;
  logic [47:0]          time_step_value = '0;
  logic [PORTS-1:0]     mac_status_valid;
  logic [PORTS-1:0]     mac_status_express;
  logic [PORTS*14-1:0]  mac_status_length;
  logic [PORTS*24-1:0]  mac_status_time;
  logic [PORTS-1:0]     mac_status_empty;
  logic [PORTS-1:0]     mac_hold;
  logic                 ring_in_valid;
  logic                 ring_in_write;
  logic                 ring_in_done;
  logic [3:0]           ring_in_hop;
  logic [15:0]          ring_in_addr;
  logic [31:0]          ring_in_data;
  logic                 ring_out_valid;
  logic                 ring_out_write;
  logic                 ring_out_done;
  logic [3:0]           ring_out_hop;
  logic [15:0]          ring_out_addr;
  logic [31:0]          ring_out_data;

  sch_top dut (
    .core_clk(core_clk),
    .port_clk(port_clk),
    .ring_clk(ring_clk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .port_rst_n(port_rst_n),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req_data(req_data),
    .gnt_data(gnt_data),
    .gnt_ready(gnt_ready),
    .mac_status_valid(mac_status_valid),
    .mac_status_express(mac_status_express),
    .mac_status_length(mac_status_length),
    .mac_status_time(mac_status_time),
    .mac_status_empty(mac_status_empty),
    .mac_hold(mac_hold),
    .time_rate(time_rate),
    .time_step(time_step),
    .time_step_value(time_step_value),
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
    .ring_out_data(ring_out_data)
  );

  // mac models
  longint            switch_ns = 0;
  logic              take_valid [PORTS];
  real               take_time [PORTS];
  logic [13:0]       take_length [PORTS];
  logic              take_express [PORTS];
  logic [5:0]        take_tag [PORTS];
  logic [15:0]       lead_ns [PORTS];
  logic              mac_paused [PORTS];
  logic              mac_honours [PORTS];
  logic signed [15:0] mac_ppm [PORTS];
  real               wire_byte_ns [PORTS];
  logic              done_valid [PORTS];
  logic [5:0]        done_tag [PORTS];
  real               busy_before [PORTS];
  real               step_from [PORTS];
  real               step_until [PORTS];
  real               busy_at_start [PORTS];
  real               idle_since [PORTS];
  logic              mac_holding [PORTS];
  logic              mac_fault [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_mac
    mac_model #(
      .PHASE_NS(0.37 + 0.79 * p)
    ) u_mac (
      .core_clk(core_clk),
      .port_clk(port_clk[p]),
      .mac_hold(mac_hold[p]),
      .status_valid(mac_status_valid[p]),
      .status_express(mac_status_express[p]),
      .status_length(mac_status_length[14*p +: 14]),
      .status_time(mac_status_time[24*p +: 24]),
      .status_empty(mac_status_empty[p]),
      .take_valid(take_valid[p]),
      .take_time(take_time[p]),
      .take_length(take_length[p]),
      .take_express(take_express[p]),
      .take_tag(take_tag[p]),
      .lead_ns(lead_ns[p]),
      .paused(mac_paused[p]),
      .honours_hold(mac_honours[p]),
      .ppm(mac_ppm[p]),
      .byte_time(wire_byte_ns[p]),
      .switch_ns(switch_ns),
      .done_valid(done_valid[p]),
      .done_tag(done_tag[p]),
      .busy_before(busy_before[p]),
      .step_from(step_from[p]),
      .step_until(step_until[p]),
      .idle_since(idle_since[p]),
      .holding(mac_holding[p]),
      .fault(mac_fault[p])
    );
  end

  // ring host
  logic        armed = 1'b0;
  logic        ring_request_toggle = 1'b0;
  ring_op_t    ring_current = '0;
  logic        ring_answer_toggle;
  logic        ring_answer_done;
  logic        ring_answer_lost;
  logic [31:0] ring_answer_data;
  logic [3:0]  ring_answer_hop;
  logic [2:0]  ring_fault;

  ring_host u_ring_host (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .armed(armed),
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
    .request_toggle(ring_request_toggle),
    .request_write(ring_current.write),
    .request_hop(ring_current.hop),
    .request_addr(ring_current.address),
    .request_data(ring_current.data),
    .answer_toggle(ring_answer_toggle),
    .answer_done(ring_answer_done),
    .answer_lost(ring_answer_lost),
    .answer_data(ring_answer_data),
    .answer_hop(ring_answer_hop),
    .fault(ring_fault)
  );

  // run state
  string  test_name = "";
  string  case_dir = "tests/cases";
  bit     directed = 1'b0;
  bit     reset_run = 1'b0;
  bit     failed = 1'b0;
  bit     started = 1'b0;
  bit     finishing = 1'b0;
  bit     scan_phase = 1'b0;
  longint edge_count = 0;
  longint cycle = 0;
  longint end_cycle = -1;
  logic [63:0] time_fp = '0;
  logic [127:0] bench_ops [$];

  // stimulus and expected events
  logic [127:0] stim [STIM_WORDS];
  logic [31:0]  expected_words [EXPECTED_WORDS];
  logic [11:0]  expected [PORTS][$];
  int           stim_index = 0;
  int           stim_count = 0;

  // queue manager
  int       credits [LANES];
  request_t lane_queue [LANES][$];
  request_t outstanding [PORTS][$];
  logic [5:0] completed [PORTS][$];
  bit       ready_seen = 1'b0;
  int       sequence_count [PORTS];
  longint   last_grant_edge [PORTS];
  real      last_grant_time [PORTS];
  int       events_seen [PORTS];
  int       kind_count [4];
  int       requests_issued = 0;

  // shadows of the registers written over the ring
  logic [17:0] stream_entry [1024];
  bit          stream_known [1024];
  logic [31:0] port_ctrl [PORTS];
  longint      port_ctrl_changed [PORTS];

  // resets under test
  int     core_reset_left = 0;
  int     ring_reset_left = 0;
  int     port_reset_left [PORTS];
  longint port_reset_edge [PORTS];
  longint core_reset_edge = 0;
  longint ready_edge = 0;
  int     credits_after_ready [LANES];
  real    core_release_time = 0.0;
  bit     drain_wait [PORTS];
  real    drain_from [PORTS];
  bit     first_core_pending = 1'b0;
  bit     first_port_pending [PORTS];
  bit     first_ring_pending = 1'b0;
  bit     first_ring_marked = 1'b0;
  int     first_unanswered = 0;
  int     resets_released = 0;

  // pacing after a MAC status
  typedef struct packed {
    logic        counted;
    logic [31:0] transmit;
  } sent_t;

  sent_t       sent [PORTS][2][$];
  longint      pace_epoch [PORTS];
  bit          bound_valid [PORTS][2];
  longint      bound_ns [PORTS][2];
  longint      pending_bound [PORTS][2][$];
  real         pending_due [PORTS][2][$];
  logic [15:0] ns_per_byte [PORTS];
  logic [5:0]  wire_overhead [PORTS];
  int          paced_grants = 0;
  longint      pace_slack_least = longint'(1) << 40;

  // ring queue
  ring_op_t ring_queue [$];
  bit       ring_busy = 1'b0;
  bit       core_reset_seen = 1'b0;
  int       ring_lag = 0;

  // phase state
  bit     phase_on = 1'b0;
  bit     flood_on = 1'b0;
  int     flood_egress = 0;
  int     flood_stream = 0;
  bit     keep_lane [LANES];
  int     keep_egress = 0;
  int     keep_stream [LANES];
  int     keep_length [LANES];
  int     keep_span = 0;
  int     other_mode = 0;
  int     other_lane = 0;
  longint other_last = 0;
  int     other_slot = 0;
  bit     other_egress [PORTS];
  longint ring_start_cycle = 0;
  int     ring_edges = 0;
  longint ring_land_cycle = -1;
  longint last_step_cycle = -1;

  // workload
  bit     backlog_on = 1'b0;
  bit     slot_busy [LANES][PORTS][CLASSES];
  int     slot_pointer [LANES];
  int     slots_issued = 0;
  int     probes_counted = 0;
  int     worst_latency = -1;
  real    window_start = 0.0;
  real    share [PORTS];
  real    window_end = 0.0;

  initial begin
    for (int k = 0; k < 4; k++) begin
      kind_count[k] = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      take_valid[p] <= 1'b0;
      take_time[p] <= 0.0;
      take_length[p] <= '0;
      take_express[p] <= 1'b0;
      take_tag[p] <= '0;
      lead_ns[p] = 16'(LEAD_RESET_NS);
      port_ctrl[p] = 32'h1;
      port_ctrl_changed[p] = 0;
      mac_paused[p] = 1'b0;
      mac_honours[p] = 1'b0;
      mac_ppm[p] = '0;
      wire_byte_ns[p] = 0.8;
      sequence_count[p] = 0;
      last_grant_edge[p] = -10;
      last_grant_time[p] = -1000.0;
      events_seen[p] = 0;
      port_reset_left[p] = 0;
      port_reset_edge[p] = 0;
      drain_wait[p] = 1'b0;
      drain_from[p] = 0.0;
      first_port_pending[p] = 1'b0;
      pace_epoch[p] = 0;
      ns_per_byte[p] = 16'h0CCD;
      wire_overhead[p] = 6'd20;
      for (int kind = 0; kind < 2; kind++) begin
        bound_valid[p][kind] = 1'b0;
        bound_ns[p][kind] = 0;
      end
    end
    for (int l = 0; l < LANES; l++) begin
      credits[l] = 0;
      credits_after_ready[l] = 0;
      slot_pointer[l] = 0;
      for (int p = 0; p < PORTS; p++) begin
        for (int k = 0; k < CLASSES; k++) begin
          slot_busy[l][p][k] = 1'b0;
        end
      end
    end
    for (int s = 0; s < 1024; s++) begin
      stream_entry[s] = '0;
      stream_known[s] = 1'b0;
    end
  end

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      if (ring_lag > 0) begin
        $display("ring accesses have started up to %0d cycles after their stimulus cycle", ring_lag);
      end
      $display("BENCH FAIL %s (cycle %0d, %0.1f ns)", reason, cycle, $realtime);
      $error("%s", reason);
      $finish;
    end
  endtask

  task automatic pass();
    $display("BENCH PASS");
    $finish;
  endtask

  // pacing after a MAC status: a status of kind K moves the projection of kind K to at least its
  // completion time plus the transmit times of the frames still outstanding in K
  function automatic longint frame_transmit(input int port, input int length);
    longint product;
    product = ((longint'(length) + longint'(wire_overhead[port])) * longint'(ns_per_byte[port])) >>> 12;
    return product > 65535 ? 65535 : product;
  endfunction

  task automatic pace_restart(input int port, input longint until_cycle);
    for (int kind = 0; kind < 2; kind++) begin
      bound_valid[port][kind] = 1'b0;
      pending_bound[port][kind].delete();
      pending_due[port][kind].delete();
      for (int i = 0; i < sent[port][kind].size(); i++) begin
        sent[port][kind][i].counted = 1'b0;
      end
    end
    if (until_cycle > pace_epoch[port]) begin
      pace_epoch[port] = until_cycle;
    end
  endtask

  task automatic pace_grant(input int port, input bit express, input request_t request);
    int kind;
    longint slack;
    sent_t frame;
    kind = int'(express);
    frame.counted = cycle >= pace_epoch[port] && longint'(request.issue_cycle) >= pace_epoch[port];
    frame.transmit = 32'(frame_transmit(port, int'(request.length)));
    if (bound_valid[port][kind]) begin
      slack = switch_now() + longint'(lead_ns[port]) - bound_ns[port][kind];
      paced_grants++;
      if (slack < pace_slack_least) begin
        pace_slack_least = slack;
      end
      if (slack < PACE_SLACK_NS) begin
        fail($sformatf("port %0d grants ingress %0d class %0d for the MAC at %0d ns, %0d ns after the wire is free by the last MAC status (at least %0d)",
                       port, request.lane, request.class_id, switch_now() + longint'(lead_ns[port]), slack, PACE_SLACK_NS));
      end
    end
    sent[port][kind].push_back(frame);
  endtask

  task automatic pace_status(input int port, input bit express, input logic [23:0] finish);
    int kind;
    sent_t frame;
    longint now_ns;
    longint bound;
    kind = int'(express);
    if (sent[port][kind].size() == 0) begin
      return;
    end
    frame = sent[port][kind].pop_front();
    if (!frame.counted) begin
      return;
    end
    now_ns = switch_now();
    bound = (now_ns & ~longint'(64'hFF_FFFF)) | longint'(finish);
    if (bound > now_ns) begin
      bound = bound - (longint'(1) << 24);
    end
    for (int i = 0; i < sent[port][kind].size(); i++) begin
      if (sent[port][kind][i].counted) begin
        bound = bound + longint'(sent[port][kind][i].transmit);
      end
    end
    pending_bound[port][kind].push_back(bound);
    pending_due[port][kind].push_back($realtime + STATUS_SETTLE_NS);
  endtask

  task automatic report_pacing();
    if (paced_grants == 0) begin
      $display("no grant was paced by a MAC status bound");
    end else begin
      $display("grants paced by a MAC status bound %0d, least slack %0d ns", paced_grants, pace_slack_least);
    end
  endtask

  task automatic pace_settle();
    for (int p = 0; p < PORTS; p++) begin
      for (int kind = 0; kind < 2; kind++) begin
        while (pending_due[p][kind].size() > 0 && pending_due[p][kind][0] <= $realtime) begin
          longint bound;
          bound = pending_bound[p][kind].pop_front();
          void'(pending_due[p][kind].pop_front());
          if (!bound_valid[p][kind] || bound > bound_ns[p][kind]) begin
            bound_ns[p][kind] = bound;
          end
          bound_valid[p][kind] = 1'b1;
        end
      end
    end
  endtask

  for (genvar p = 0; p < PORTS; p++) begin : g_pace
    always @(posedge port_clk[p]) begin
      if (armed && !scan_phase && mac_status_valid[p]) begin
        pace_status(p, mac_status_express[p], mac_status_time[24*p +: 24]);
      end
    end
  end

  // run selection and stimulus files
  initial begin
    string stim_path;
    string expected_path;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case_dir=%s", case_dir));
    case (test_name)
      "workload": directed = 1'b0;
      "priority", "shaper", "gates", "preempt", "timestep", "listchange", "reject", "table": directed = 1'b1;
      "port_reset", "core_reset", "ring_reset": begin
        directed = 1'b1;
        reset_run = 1'b1;
      end
      default: fail($sformatf("unknown run '%s'", test_name));
    endcase

    if (directed) begin
      stim_path = {case_dir, "/", test_name, ".stim"};
      expected_path = {case_dir, "/", test_name, ".exp"};

      // files that are missing or short leave the fill value, which no valid word uses
      for (int i = 0; i < STIM_WORDS; i++) begin
        stim[i] = '1;
      end
      for (int i = 0; i < EXPECTED_WORDS; i++) begin
        expected_words[i] = 32'heeee_eeee;
      end
      $readmemh(stim_path, stim);
      $readmemh(expected_path, expected_words);

      stim_count = 0;
      while (stim_count < STIM_WORDS && stim[stim_count][95:88] != OP_END) begin
        if (stim[stim_count] == '1) begin
          fail($sformatf("%s is missing or has no END word", stim_path));
        end
        stim_count++;
      end
      if (stim_count == STIM_WORDS) begin
        fail($sformatf("%s has no END word", stim_path));
      end
      stim_count++;

      for (int i = 0; i < EXPECTED_WORDS; i++) begin
        if (expected_words[i] == 32'hffff_ffff) begin
          break;
        end
        if (expected_words[i][31:12] != '0) begin
          fail($sformatf("%s word %0d is not an event", expected_path, i));
        end
        expected[expected_words[i][2:0]].push_back(expected_words[i][11:0]);
        if (i == EXPECTED_WORDS - 1) begin
          fail($sformatf("%s has no end word", expected_path));
        end
      end
      $display("run %s: %0d stimulus words, events per port %0d %0d %0d %0d %0d %0d %0d %0d", test_name,
               stim_count, expected[0].size(), expected[1].size(), expected[2].size(), expected[3].size(),
               expected[4].size(), expected[5].size(), expected[6].size(), expected[7].size());
    end
  end

  // power-on reset
  initial begin
    #200.3;
    core_rst_n <= 1'b1;
    ring_rst_n <= 1'b1;
    port_rst_n <= '1;
    core_release_time = $realtime;
  end

  function automatic longint switch_now();
    return longint'(time_fp >> 16);
  endfunction

  // a granted frame reaches the MAC queue one edge after the grant is seen
  function automatic bit wire_idle(input int port);
    return !mac_holding[port] && $realtime - idle_since[port] >= 100.0
           && $realtime - last_grant_time[port] >= 20.0;
  endfunction

  function automatic bit all_quiet();
    for (int l = 0; l < LANES; l++) begin
      if (credits[l] != 4 || lane_queue[l].size() != 0) begin
        return 1'b0;
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      if (outstanding[p].size() != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic request_t make_request(input int lane, input int egress, input int stream,
                                            input int length);
    request_t request;
    request = '0;
    request.lane = 3'(lane);
    request.egress = 3'(egress);
    request.stream = 10'(stream);
    request.length = 14'(length);
    request.class_known = stream_known[stream];
    request.class_id = stream_entry[stream][16:14];
    request.reject = !stream_entry[stream][17] || 14'(length) > stream_entry[stream][13:0];
    return request;
  endfunction

  // a drop answers the newest of two requests for one slot, any other answer the oldest
  task automatic answer(input int port, input int kind, input int ingress, input int class_id,
                        output request_t request);
    int found;
    found = -1;
    for (int i = 0; i < outstanding[port].size(); i++) begin
      if (int'(outstanding[port][i].lane) == ingress
          && (!outstanding[port][i].class_known || int'(outstanding[port][i].class_id) == class_id)) begin
        found = i;
        if (kind != 3) begin
          break;
        end
      end
    end
    if (found < 0) begin
      fail($sformatf("port %0d answers ingress %0d class %0d, which has no request outstanding",
                     port, ingress, class_id));
      request = '0;
      return;
    end
    request = outstanding[port][found];
    outstanding[port].delete(found);
    if (request.class_known && kind == 0 && request.reject) begin
      fail($sformatf("port %0d grants ingress %0d stream %0d length %0d, which the stream table rejects",
                     port, ingress, request.stream, request.length));
    end
    if (request.class_known && kind == 1 && !request.reject) begin
      fail($sformatf("port %0d rejects ingress %0d stream %0d length %0d, which the stream table accepts",
                     port, ingress, request.stream, request.length));
    end
    if (request.first_after_core || request.first_after_port) begin
      first_unanswered--;
    end
    slot_busy[ingress][port][request.class_id] = 1'b0;
  endtask

  // one event of one grant lane
  task automatic take_event(input int port, input logic [14:0] event_word);
    int kind;
    int ingress;
    int class_id;
    bit express;
    request_t request;
    logic [11:0] word;
    kind = int'(event_word[2:1]);
    ingress = int'(event_word[5:3]);
    class_id = int'(event_word[8:6]);
    express = event_word[9];
    events_seen[port]++;
    kind_count[kind]++;

    if (int'(event_word[14:10]) != sequence_count[port]) begin
      fail($sformatf("port %0d event sequence %0d, expected %0d", port, event_word[14:10],
                     sequence_count[port]));
    end
    sequence_count[port] = (sequence_count[port] + 1) % 32;
    if (kind != 0 && express) begin
      fail($sformatf("port %0d sets express on a kind %0d event", port, kind));
    end

    if (directed) begin
      word = {express, 3'(class_id), 3'(ingress), 2'(kind), 3'(port)};
      if (expected[port].size() == 0) begin
        fail($sformatf("port %0d sends event %03h (kind %0d ingress %0d class %0d express %0d), none expected",
                       port, word, kind, ingress, class_id, express));
      end else if (expected[port][0] != word) begin
        fail($sformatf("port %0d sends event %03h (kind %0d ingress %0d class %0d express %0d), expected %03h",
                       port, word, kind, ingress, class_id, express, expected[port][0]));
      end
      void'(expected[port].pop_front());
    end

    case (kind)
      0: begin
        if (phase_on && test_name == "port_reset") begin
          drain_grant(port);
          short_event(port, kind, ingress, class_id);
        end
        if (edge_count - last_grant_edge[port] < 2) begin
          fail($sformatf("port %0d grants in two consecutive cycles", port));
        end
        last_grant_edge[port] = edge_count;
        last_grant_time[port] = $realtime;
        if (!port_rst_n[port] && edge_count - port_reset_edge[port] > PORT_RESET_GRACE) begin
          fail($sformatf("port %0d grants while its port domain is in reset", port));
        end
        if (drain_wait[port]) begin
          fail($sformatf("port %0d grants before its MAC has reported empty after a reset", port));
        end
        answer(port, kind, ingress, class_id, request);
        pace_grant(port, express, request);
        if (phase_on) begin
          phase_grant(port, class_id, request);
        end
        if (longint'(request.issue_cycle) > port_ctrl_changed[port]
            && express != (port_ctrl[port][1] && port_ctrl[port][8 + class_id])) begin
          fail($sformatf("port %0d grants ingress %0d class %0d with express %0d, PORT_CTRL is %08h", port,
                         ingress, class_id, express, port_ctrl[port]));
        end
        take_valid[port] <= 1'b1;
        take_time[port] <= $realtime;
        take_length[port] <= request.length;
        take_express[port] <= express;
        take_tag[port] <= {3'(ingress), 3'(class_id)};
        if (request.probe) begin
          int latency;
          latency = int'(cycle - 1 - longint'(request.issue_cycle));
          probes_counted++;
          if (latency > worst_latency) begin
            worst_latency = latency;
          end
          if (latency > LATENCY_BOUND) begin
            fail($sformatf("port %0d grants an uncontended request after %0d cycles", port, latency));
          end
        end
      end
      1, 3: begin
        answer(port, kind, ingress, class_id, request);
      end
      default: begin
        int found;
        if (phase_on && test_name == "port_reset") begin
          short_event(port, kind, ingress, class_id);
        end
        found = -1;
        for (int i = 0; i < completed[port].size(); i++) begin
          if (completed[port][i] == {3'(ingress), 3'(class_id)}) begin
            found = i;
            break;
          end
        end
        if (found < 0) begin
          fail($sformatf("port %0d reports an overrun for ingress %0d class %0d with no such frame completed",
                         port, ingress, class_id));
        end else begin
          completed[port].delete(found);
        end
      end
    endcase
  endtask

  task automatic snoop_write(input ring_op_t op);
    int stream;
    int port;
    if (op.hop == 0 && op.address >= 16'h1000 && op.address < 16'h1800) begin
      stream = int'(op.address - 16'h1000) >> 1;
      if (op.address[0]) begin
        stream_entry[stream] = op.data[17:0];
        stream_known[stream] = 1'b1;
      end
    end
    if (op.hop >= 1 && op.hop <= 8) begin
      port = int'(op.hop) - 1;
      if (op.address == 16'h000) begin
        port_ctrl[port] = op.data;
        port_ctrl_changed[port] = cycle;
      end
      if (op.address == 16'h001) begin
        lead_ns[port] = op.data[15:0];
      end
      if (op.address == 16'h004) begin
        ns_per_byte[port] = op.data[15:0];
      end
      if (op.address == 16'h005) begin
        wire_overhead[port] = op.data[5:0];
      end
    end
  endtask

  task automatic apply_op(input logic [127:0] word);
    logic [87:0] operand;
    request_t request;
    ring_op_t op;
    int port;
    operand = word[87:0];
    case (word[95:88])
      OP_REQUEST: begin
        request = make_request(int'(operand[2:0]), int'(operand[5:3]), int'(operand[15:6]),
                               int'(operand[29:16]));
        lane_queue[operand[2:0]].push_back(request);
      end
      OP_RING_WRITE, OP_RING_CHECK: begin
        op = '0;
        op.write = word[95:88] == OP_RING_WRITE;
        op.check = word[95:88] == OP_RING_CHECK;
        op.hop = operand[3:0];
        op.address = operand[19:4];
        op.data = operand[51:20];
        op.mask = op.check ? operand[83:52] : '1;
        op.due = word[127:96];
        ring_queue.push_back(op);
      end
      OP_TIME_STEP: begin
        time_fp = {operand[47:0], 16'h0000};
        last_step_cycle = cycle;
        time_step <= 1'b1;
        time_step_value <= operand[47:0];
        for (int p = 0; p < PORTS; p++) begin
          pace_restart(p, cycle + PACE_RESTART_CYCLES);
        end
      end
      OP_TIME_RATE: begin
        time_rate <= operand[19:0];
      end
      OP_RESET: begin
        port = int'(operand[4:2]);
        case (operand[1:0])
          2'd0: begin
            core_rst_n <= 1'b0;
            core_reset_edge = edge_count;
            core_reset_left = int'(operand[20:5]);
            for (int p = 0; p < PORTS; p++) begin
              pace_restart(p, cycle + longint'(operand[20:5]) + PACE_RESTART_CYCLES);
            end
          end
          2'd1: begin
            port_rst_n[port] <= 1'b0;
            port_reset_edge[port] = edge_count;
            port_reset_left[port] = int'(operand[20:5]);
            pace_restart(port, cycle + longint'(operand[20:5]) + PACE_RESTART_CYCLES);
          end
          2'd2: begin
            ring_rst_n <= 1'b0;
            ring_reset_left = int'(operand[20:5]);
          end
          default: fail("reset of an unknown domain in the stimulus");
        endcase
      end
      OP_MAC_MODE: begin
        port = int'(operand[2:0]);
        mac_paused[port] = operand[3];
        mac_honours[port] = operand[4];
        mac_ppm[port] = operand[23:8];
      end
      OP_END: begin
        end_cycle = cycle + longint'(operand[31:0]);
      end
      default: fail($sformatf("stimulus opcode %02h", word[95:88]));
    endcase
  endtask

  task automatic release_resets();
    if (core_reset_left > 0) begin
      core_reset_left--;
      if (core_reset_left == 0) begin
        core_rst_n <= 1'b1;
        core_release_time = $realtime;
        resets_released++;
        first_core_pending = 1'b1;
        for (int p = 0; p < PORTS; p++) begin
          lead_ns[p] = 16'(LEAD_RESET_NS);
          port_ctrl[p] = 32'h1;
          port_ctrl_changed[p] = cycle;
          ns_per_byte[p] = 16'h0CCD;
          wire_overhead[p] = 6'd20;
        end
      end
    end
    if (ring_reset_left > 0) begin
      ring_reset_left--;
      if (ring_reset_left == 0) begin
        ring_rst_n <= 1'b1;
        resets_released++;
        first_ring_pending = 1'b1;
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      if (port_reset_left[p] > 0) begin
        port_reset_left[p]--;
        if (port_reset_left[p] == 0) begin
          port_rst_n[p] <= 1'b1;
          resets_released++;
          drain_wait[p] = 1'b1;
          drain_from[p] = $realtime + real'(lead_ns[p]) - 5.0;
          first_port_pending[p] = 1'b1;
        end
      end
    end
  endtask

  task automatic finish_ring_op();
    if (ring_answer_lost) begin
      $display("ring access to hop %0d address %03h lost in a ring reset", ring_current.hop,
               ring_current.address);
      if (first_ring_marked) begin
        fail("the first ring access after the ring reset was lost");
      end
    end else if (!ring_answer_done && core_reset_seen && !ring_current.check && !first_ring_marked) begin
      $display("ring write to hop %0d address %03h passed unserved during a core reset", ring_current.hop,
               ring_current.address);
    end else if (!ring_answer_done) begin
      fail($sformatf("ring access to hop %0d address %03h came back unserved%s", ring_current.hop,
                     ring_current.address, core_reset_seen ? " during a core reset" : ""));
    end else if (ring_current.check) begin
      if ((ring_answer_data & ring_current.mask) != (ring_current.data & ring_current.mask)) begin
        fail($sformatf("ring read of hop %0d address %03h gives %08h, expected %08h under mask %08h",
                       ring_current.hop, ring_current.address, ring_answer_data, ring_current.data,
                       ring_current.mask));
      end
    end else if (ring_current.write) begin
      snoop_write(ring_current);
    end
    first_ring_marked = 1'b0;
    ring_busy = 1'b0;
    core_reset_seen = !core_rst_n || !ready_seen;
  endtask

  // backlog of every queue of every port
  task automatic refill_lane(input int lane);
    int slot;
    int egress;
    int class_id;
    int length;
    int stream;
    for (int step = 0; step < PORTS * CLASSES; step++) begin
      slot = (slot_pointer[lane] + step) % (PORTS * CLASSES);
      egress = slot / CLASSES;
      class_id = slot % CLASSES;
      if (!slot_busy[lane][egress][class_id]) begin
        slot_pointer[lane] = (slot + 1) % (PORTS * CLASSES);
        slot_busy[lane][egress][class_id] = 1'b1;
        slots_issued++;
        stream = class_id;
        length = 64 + int'($urandom % 1459);
        // an oversize frame now and then keeps the reject path busy
        if ($urandom % 32 == 0) begin
          length = 1600;
        end
        lane_queue[lane].push_back(make_request(lane, egress, stream, length));
        break;
      end
    end
  endtask

  // main loop at every core edge
  always @(posedge core_clk) begin
    logic [PORTS*16-1:0] grants;
    logic ready;
    grants = gnt_data;
    ready = gnt_ready;
    edge_count++;
    if (started) begin
      cycle++;
    end
    time_fp = time_fp + {44'd0, time_rate};
    time_step <= 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      take_valid[p] <= 1'b0;
    end

    if (edge_count == 20) begin
      armed <= 1'b1;
    end

    if (armed && !scan_phase) begin
      pace_settle();

      // grant bus and credits
      if (!ready) begin
        if (grants != '0) begin
          fail($sformatf("gnt_data is %032h while gnt_ready is low", grants));
        end
        if (ready_seen) begin
          ready_seen = 1'b0;
          for (int l = 0; l < LANES; l++) begin
            credits[l] = 0;
          end
          for (int p = 0; p < PORTS; p++) begin
            for (int i = 0; i < outstanding[p].size(); i++) begin
              if (outstanding[p][i].first_after_core || outstanding[p][i].first_after_port) begin
                first_unanswered--;
              end
              slot_busy[outstanding[p][i].lane][p][outstanding[p][i].class_id] = 1'b0;
            end
            outstanding[p].delete();
            sequence_count[p] = 0;
          end
        end
      end else begin
        if (!ready_seen) begin
          ready_seen = 1'b1;
          for (int p = 0; p < PORTS; p++) begin
            drain_wait[p] = 1'b1;
            if (core_release_time + real'(LEAD_RESET_NS) - 5.0 > drain_from[p]) begin
              drain_from[p] = core_release_time + real'(LEAD_RESET_NS) - 5.0;
            end
          end
          if (!started) begin
            started = 1'b1;
            cycle = 0;
          end
          ready_edge = edge_count;
          for (int l = 0; l < LANES; l++) begin
            credits_after_ready[l] = 0;
          end
        end
        for (int l = 0; l < LANES; l++) begin
          if (grants[16*l+15]) begin
            credits_after_ready[l]++;
            credits[l]++;
            if (credits[l] > 4) begin
              fail($sformatf("lane %0d receives a fifth request credit", l));
            end
          end
        end
        for (int p = 0; p < PORTS; p++) begin
          if (grants[16*p]) begin
            take_event(p, grants[16*p +: 15]);
          end
        end
      end

      // the four credits of every lane come in the cycles right after gnt_ready rises
      if (ready && edge_count == ready_edge + CREDIT_WINDOW) begin
        for (int l = 0; l < LANES; l++) begin
          if (credits_after_ready[l] < 4) begin
            fail($sformatf("lane %0d has %0d request credits %0d cycles after gnt_ready rose", l,
                           credits_after_ready[l], CREDIT_WINDOW));
          end
        end
      end
      if (ready && !core_rst_n && edge_count - core_reset_edge > RESET_GRACE) begin
        fail("gnt_ready is high while core_rst_n is low");
      end

      // drain waits end once the MAC has been seen empty after the grant lead
      for (int p = 0; p < PORTS; p++) begin
        if (drain_wait[p] && port_rst_n[p] && core_rst_n && mac_status_empty[p]
            && $realtime >= drain_from[p]) begin
          drain_wait[p] = 1'b0;
        end
        if (done_valid[p]) begin
          completed[p].push_back(done_tag[p]);
          if (completed[p].size() > 256) begin
            void'(completed[p].pop_front());
          end
        end
        if (mac_fault[p]) begin
          fail($sformatf("MAC model of port %0d retired a status out of grant order", p));
        end
      end

      // ring
      if (ring_fault[0]) begin
        fail("a ring packet came back that the host did not send");
      end
      if (ring_fault[2]) begin
        fail($sformatf("ring access to hop %0d address %03h came back with hop %0d, done %0d", ring_current.hop,
                       ring_current.address, ring_answer_hop, ring_answer_done));
      end
      if (ring_fault[1]) begin
        fail($sformatf("%s to hop %0d address %03h did not come back within 5 us",
                       first_ring_marked ? "the first ring access after the ring reset release" : "a ring access",
                       ring_current.hop, ring_current.address));
      end
      if (ring_busy && ring_answer_toggle == ring_request_toggle) begin
        finish_ring_op();
      end
    end

    release_resets();
    if (ring_busy && (!core_rst_n || !ready)) begin
      core_reset_seen = 1'b1;
    end

    if (started) begin
      switch_ns = switch_now();

      // stimulus due in this cycle
      if (directed) begin
        while (stim_index < stim_count && longint'(stim[stim_index][127:96]) <= cycle) begin
          apply_op(stim[stim_index]);
          stim_index++;
        end
      end
      while (bench_ops.size() > 0) begin
        apply_op(bench_ops.pop_front());
      end
      switch_ns = switch_now();

      if (backlog_on) begin
        for (int l = 0; l < LANES; l++) begin
          if (credits[l] > 0 && lane_queue[l].size() == 0) begin
            refill_lane(l);
          end
        end
      end

      if (phase_on) begin
        phase_refill();
      end

      // queue manager lanes
      for (int l = 0; l < LANES; l++) begin
        if (ready && credits[l] > 0 && lane_queue[l].size() > 0) begin
          request_t request;
          request = lane_queue[l].pop_front();
          request.issue_cycle = 48'(cycle);
          if (request.probe && !(all_quiet() && wire_idle(int'(request.egress)))) begin
            request.probe = 1'b0;
          end
          if (first_core_pending) begin
            first_core_pending = 1'b0;
            request.first_after_core = 1'b1;
            $display("first request after the core reset release: lane %0d, cycle %0d", l, cycle);
          end
          if (first_port_pending[request.egress]) begin
            first_port_pending[request.egress] = 1'b0;
            request.first_after_port = 1'b1;
            $display("first request to port %0d after its reset release: lane %0d, cycle %0d",
                     request.egress, l, cycle);
          end
          if (request.first_after_core || request.first_after_port) begin
            first_unanswered++;
          end
          credits[l]--;
          requests_issued++;
          outstanding[request.egress].push_back(request);
          req_data[64*l +: 64] <= {36'(switch_now()), request.length, request.stream, request.egress, 1'b1};
        end else begin
          req_data[64*l +: 64] <= '0;
        end
      end

      // next ring access
      if (!ring_busy && ring_queue.size() > 0) begin
        ring_current = ring_queue.pop_front();
        ring_start_cycle = cycle;
        ring_edges = 0;
        ring_land_cycle = -1;
        if (directed && cycle - longint'(ring_current.due) > longint'(ring_lag)) begin
          ring_lag = int'(cycle - longint'(ring_current.due));
        end
        ring_request_toggle <= ~ring_request_toggle;
        ring_busy = 1'b1;
        if (ring_current.write && ring_current.hop >= 1 && ring_current.hop <= 8
            && ring_current.address inside {16'h000, 16'h001, 16'h004, 16'h005}) begin
          pace_restart(int'(ring_current.hop) - 1, cycle + PACE_REGISTER_CYCLES);
        end
        core_reset_seen = !core_rst_n || !ready;
        if (first_ring_pending) begin
          first_ring_pending = 1'b0;
          first_ring_marked = 1'b1;
          $display("first ring access after the ring reset release: cycle %0d", cycle);
        end
      end

      if (directed && end_cycle >= 0 && cycle >= end_cycle && !finishing) begin
        finishing = 1'b1;
        final_checks();
        if (test_name == "ring_reset") begin
          scan_phase = 1'b1;
        end else if (test_name inside {"table", "timestep", "gates", "shaper", "port_reset"}) begin
          directed = 1'b0;
          phase_on = 1'b1;
        end else begin
          pass();
        end
      end
    end
  end

  task automatic final_checks();
    for (int p = 0; p < PORTS; p++) begin
      if (expected[p].size() != 0) begin
        fail($sformatf("port %0d is missing %0d expected events, the next being %03h", p,
                       expected[p].size(), expected[p][0]));
      end
    end
    for (int l = 0; l < LANES; l++) begin
      if (lane_queue[l].size() != 0) begin
        fail($sformatf("lane %0d still holds %0d requests that never got a credit", l, lane_queue[l].size()));
      end
    end
    if (ring_busy) begin
      fail($sformatf("%s to hop %0d address %03h has not come back at the end",
                     first_ring_marked ? "the first ring access after the ring reset release" : "a ring access",
                     ring_current.hop, ring_current.address));
    end
    if (ring_queue.size() != 0) begin
      fail($sformatf("%0d ring accesses of the stimulus are still waiting at the end", ring_queue.size()));
    end
    for (int l = 0; l < LANES; l++) begin
      if (gnt_ready && credits[l] != 4) begin
        fail($sformatf("lane %0d holds %0d request credits at the end instead of 4", l, credits[l]));
      end
    end
    if (first_unanswered != 0) begin
      fail("the first request after a reset release was not answered");
    end
    if (reset_run && resets_released == 0) begin
      fail("the reset run released no reset");
    end
    if (first_core_pending || first_ring_pending) begin
      fail("no access followed a reset release");
    end
    for (int p = 0; p < PORTS; p++) begin
      if (first_port_pending[p]) begin
        fail($sformatf("no request to port %0d followed its reset release", p));
      end
    end
    report_pacing();
    $display("requests %0d, grants %0d, rejects %0d, overruns %0d, drops %0d, events per port %0d %0d %0d %0d %0d %0d %0d %0d",
             requests_issued, kind_count[0], kind_count[1], kind_count[2], kind_count[3], events_seen[0], events_seen[1], events_seen[2], events_seen[3], events_seen[4],
             events_seen[5], events_seen[6], events_seen[7]);
  endtask

  // test mode after the ring_reset run
  bit scan_clock_on = 1'b0;

  // scan_clk copies ring_clk, so the ring host keeps its timing while every clock root takes scan_clk
  always @(ring_clk) begin
    if (scan_clock_on) begin
      scan_clk = ring_clk;
    end
  end

  task automatic scan_access(input bit write, input int hop, input int address, input logic [31:0] data);
    @(negedge ring_clk);
    ring_current = '0;
    ring_current.write = write;
    ring_current.hop = 4'(hop);
    ring_current.address = 16'(address);
    ring_current.data = data;
    ring_request_toggle = ~ring_request_toggle;
    while (ring_answer_toggle != ring_request_toggle) begin
      @(posedge ring_clk);
      if (ring_fault != '0) begin
        fail($sformatf("in test mode, a ring access to hop %0d address %03h did not come back", hop, address));
      end
    end
    if (ring_fault[2]) begin
      fail($sformatf("in test mode, a ring access to hop %0d address %03h came back with hop %0d", hop, address,
                     ring_answer_hop));
    end
    if (!ring_answer_done) begin
      fail($sformatf("in test mode, a ring access to hop %0d address %03h came back unserved", hop, address));
    end
    if (!write && ring_answer_data != data) begin
      fail($sformatf("in test mode, hop %0d address %03h reads %08h, expected %08h", hop, address,
                     ring_answer_data, data));
    end
  endtask

  initial begin
    wait (scan_phase);

    // switch while ring_clk and core_clk are low, so that no clock root sees an extra rising edge
    @(negedge ring_clk);
    wait (!core_clk);
    scan_clock_on = 1'b1;
    test_mode = 1'b1;

    // registers at the top and in the first and last partition, on scan_clk alone
    scan_access(1'b0, 0, 'h1000 + 2 * 6 + 1, 32'(stream_entry[6]));
    scan_access(1'b1, 1, 'h002, 32'd55);
    scan_access(1'b1, 8, 'h002, 32'd77);
    scan_access(1'b0, 1, 'h002, 32'd55);
    scan_access(1'b0, 8, 'h002, 32'd77);

    // The synchronizers are bypassed, so gnt_ready must follow core_rst_n within two scan_clk edges
    // instead of the three that the synchronizer and its register take in functional mode.
    @(negedge scan_clk);
    core_rst_n = 1'b0;
    @(posedge scan_clk);
    #1;
    if (gnt_ready) begin
      fail("in test mode, gnt_ready is still high a scan_clk edge after core_rst_n fell");
    end
    @(negedge scan_clk);
    core_rst_n = 1'b1;
    repeat (2) @(posedge scan_clk);
    #1;
    if (!gnt_ready) begin
      fail("in test mode, gnt_ready is still low two scan_clk edges after core_rst_n rose");
    end

    // the core reset in test mode returns the partition registers to their reset values
    scan_access(1'b0, 1, 'h002, 32'd16);
    scan_access(1'b0, 8, 'h002, 32'd16);
    pass();
  end

  // hold release while a port domain is in reset
  real port_reset_time [PORTS];

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      port_reset_time[p] = 0.0;
    end
  end

  always @(negedge core_clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (port_rst_n[p]) begin
        port_reset_time[p] = $realtime;
      end else if (armed && mac_hold[p] && $realtime - port_reset_time[p] > HOLD_RELEASE_NS) begin
        fail($sformatf("mac_hold of port %0d is set while its port domain is in reset", p));
      end
    end
  end

  // watchdog
  initial begin
    #2_000_000;
    fail("watchdog: the run did not end within 2 ms");
  end

  always @(posedge core_clk) begin
    if (armed && !started && edge_count > 20_000) begin
      fail("gnt_ready never rose after the power-on reset");
    end
  end

  task automatic ring_access(input bit write, input int hop, input int address, input logic [31:0] data);
    ring_op_t op;
    op = '0;
    op.write = write;
    op.hop = 4'(hop);
    op.address = 16'(address);
    op.data = data;
    op.mask = '1;
    ring_queue.push_back(op);
  endtask

  task automatic ring_check(input int hop, input int address, input logic [31:0] data);
    ring_op_t op;
    op = '0;
    op.check = 1'b1;
    op.hop = 4'(hop);
    op.address = 16'(address);
    op.data = data;
    op.mask = '1;
    ring_queue.push_back(op);
  endtask

  task automatic ring_drain();
    while (ring_busy || ring_queue.size() != 0) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_ns(input real span);
    real deadline;
    deadline = $realtime + span;
    while ($realtime < deadline) begin
      @(posedge core_clk);
    end
  endtask

  localparam int LIST_PORTS [2] = '{0, 7};

  function automatic bit is_list_port(input int port);
    foreach (LIST_PORTS[i]) begin
      if (LIST_PORTS[i] == port) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // classes 4 to 7 close for 800 ns of every cycle, classes 0 to 3 never close
  task automatic load_gate_list(input int port);
    ring_access(1'b1, port + 1, 'h100, {8'hff, 24'(2000 + 100 * port)});
    ring_access(1'b1, port + 1, 'h101, 32'd0);
    ring_access(1'b1, port + 1, 'h102, {8'h0f, 24'd800});
    ring_access(1'b1, port + 1, 'h103, 32'd0);
    ring_access(1'b1, port + 1, 'h032, 32'(2800 + 100 * port));
    ring_access(1'b1, port + 1, 'h033, 32'd2);
    ring_access(1'b1, port + 1, 'h000, 32'h5);
    ring_access(1'b1, port + 1, 'h035, 32'd1);
    ring_check(port + 1, 'h100, {8'hff, 24'(2000 + 100 * port)});
  endtask

  task automatic probe(input int port, input int class_id, input int lane);
    request_t request;
    while (!(all_quiet() && wire_idle(port))) begin
      @(posedge core_clk);
    end
    request = make_request(lane, port, class_id, 64 + 16 * class_id);
    request.probe = 1'b1;
    lane_queue[lane].push_back(request);
    while (lane_queue[lane].size() != 0 || !all_quiet()) begin
      @(posedge core_clk);
    end
  endtask

  // sustained workload
  initial begin
    string test;
    void'($value$plusargs("test=%s", test));
    if (test == "workload") begin
      void'($urandom(32'h5ced_2026));
      wait (started);
      bench_ops.push_back({32'd0, OP_TIME_STEP, 88'd1_000_000_000});

      // the ring is left a few cycles past its reset synchronizer, since an access in the first
      // cycle after release belongs to the ring_reset run
      wait_ns(50.0);

      // stream table, one stream per class
      for (int s = 0; s < CLASSES; s++) begin
        ring_access(1'b1, 0, 'h1000 + 2 * s, (s == 3) ? 32'd2_000 : 32'd1_000_000);
        ring_access(1'b1, 0, 'h1001 + 2 * s, 32'd1522 | (32'(s) << 14) | (32'd1 << 17));
      end
      ring_drain();

      // gate lists of two ports, loaded over the ring while the rest goes on
      foreach (LIST_PORTS[i]) begin
        load_gate_list(LIST_PORTS[i]);
      end

      // one uncontended request per port, in a class that every list keeps open
      for (int p = 0; p < PORTS; p++) begin
        probe(p, p % 4 + 4 * int'(!is_list_port(p)), (p + 3) % LANES);
      end

      // Short frames from lane 0 are paced by the wire of port 1 while the other lanes send it a
      // stream of rejects, so that a reject waits in the event queue through a grant cycle.
      for (int k = 0; k < 3; k++) begin
        lane_queue[0].push_back(make_request(0, 1, k, 64));
      end
      wait_ns(20.0);
      for (int l = 1; l < LANES; l++) begin
        for (int k = 0; k < CLASSES; k++) begin
          lane_queue[l].push_back(make_request(l, 1, k, 1600));
        end
      end
      wait_answered(10_000.0);

      // backlog of every queue
      backlog_on = 1'b1;
      while (slots_issued < LANES * PORTS * CLASSES) begin
        @(posedge core_clk);
      end

      // a list change restarts the look-ahead and leaves the wire idle for a few tens of ns, so the
      // window opens one list cycle after the last change request
      ring_drain();
      wait_ns(3600.0);
      window_start = $realtime;
      for (int p = 0; p < PORTS; p++) begin
        busy_at_start[p] = busy_time(p);
      end
      wait_ns(6000.0);
      window_end = $realtime;
      for (int p = 0; p < PORTS; p++) begin
        share[p] = 100.0 * (busy_time(p) - busy_at_start[p]) / (window_end - window_start);
      end

      // gate lists off again under the backlog
      foreach (LIST_PORTS[i]) begin
        ring_access(1'b1, LIST_PORTS[i] + 1, 'h000, 32'h1);
      end
      ring_drain();
      wait_ns(1000.0);

      // every request of the backlog is answered once no queue is refilled
      backlog_on = 1'b0;
      wait_answered(100_000.0);
      report_workload();
    end
  end

  // every request sent is answered within the limit; after the backlog a port drains at most 64 heads
  // of 1,542 wire bytes, which takes 79 us
  task automatic wait_answered(input real limit_ns);
    real started_at;
    real deadline;
    started_at = $realtime;
    deadline = $realtime + limit_ns;
    while (!all_quiet()) begin
      if ($realtime > deadline) begin
        for (int p = 0; p < PORTS; p++) begin
          if (outstanding[p].size() != 0) begin
            fail($sformatf("port %0d leaves %0d requests unanswered, the oldest from ingress %0d class %0d in cycle %0d",
                           p, outstanding[p].size(), outstanding[p][0].lane, outstanding[p][0].class_id,
                           outstanding[p][0].issue_cycle));
          end
        end
        fail("request lanes still hold requests or lack credits");
      end
      @(posedge core_clk);
    end
    $display("every request answered after %0.0f ns", $realtime - started_at);
  endtask

  // wire-busy time of a port up to now, including the part of the step in progress
  function automatic real busy_time(input int port);
    real done;
    done = $realtime - step_from[port];
    if ($realtime >= step_until[port]) begin
      done = step_until[port] - step_from[port];
    end
    return busy_before[port] + done;
  endfunction

  task automatic report_workload();
    real lowest;
    lowest = 100.0;
    for (int p = 0; p < PORTS; p++) begin
      $display("port %0d wire busy %0.2f%% of %0.0f ns, %0d events", p, share[p], window_end - window_start,
               events_seen[p]);
      if (share[p] < lowest) begin
        lowest = share[p];
      end
    end
    if (probes_counted == 0) begin
      fail("no uncontended request was measured");
    end
    $display("requests %0d, grants %0d, rejects %0d, overruns %0d, drops %0d, uncontended requests measured %0d",
             requests_issued, kind_count[0], kind_count[1], kind_count[2], kind_count[3], probes_counted);
    report_pacing();
    $display("FIGURE request_to_grant_cycles %0d", worst_latency);
    $display("FIGURE line_rate_pct %0.2f", lowest);
    pass();
  endtask

  // phases that follow a directed run's case

  task automatic ring_read(input int hop, input int address, output logic [31:0] data);
    ring_op_t op;
    op = '0;
    op.check = 1'b1;
    op.hop = 4'(hop);
    op.address = 16'(address);
    op.mask = '0;
    ring_queue.push_back(op);
    ring_drain();
    data = ring_answer_data;
  endtask

  task automatic write_stream(input int stream, input int budget, input int class_id, input bit valid);
    ring_access(1'b1, 0, 'h1000 + 2 * stream, 32'(budget));
    ring_access(1'b1, 0, 'h1001 + 2 * stream, 32'd1522 | (32'(class_id) << 14) | (32'(valid) << 17));
  endtask

  task automatic keep_lanes(input int egress, input int stream, input int length, input int span);
    keep_egress = egress;
    keep_span = span;
    for (int l = 0; l < LANES; l++) begin
      keep_stream[l] = stream;
      keep_length[l] = length;
      keep_lane[l] = 1'b1;
    end
  endtask

  // the cases leave a few heads that never fit their windows, so a phase waits only for its own port
  task automatic wait_port(input int port, input real limit_ns);
    real deadline;
    deadline = $realtime + limit_ns;
    while (outstanding[port].size() != 0 || !lanes_idle()) begin
      if ($realtime > deadline) begin
        fail($sformatf("port %0d leaves %0d requests unanswered at the end of the phase", port,
                       outstanding[port].size()));
      end
      @(posedge core_clk);
    end
  endtask

  function automatic bit lanes_idle();
    for (int l = 0; l < LANES; l++) begin
      if (credits[l] != 4 || lane_queue[l].size() != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic stop_lanes();
    for (int l = 0; l < LANES; l++) begin
      keep_lane[l] = 1'b0;
    end
    flood_on = 1'b0;
    other_mode = 0;
  endtask

  // a kept lane sends its next request as soon as its slot is answered, ahead of its other traffic
  task automatic phase_refill();
    for (int l = 0; l < LANES; l++) begin
      if (flood_on && credits[l] > 0 && lane_queue[l].size() == 0) begin
        lane_queue[l].push_back(make_request(l, flood_egress, flood_stream, 64));
      end
      if (keep_lane[l]) begin
        int class_id;
        int length;
        class_id = int'(stream_entry[keep_stream[l]][16:14]);
        if (!slot_busy[l][keep_egress][class_id]) begin
          slot_busy[l][keep_egress][class_id] = 1'b1;
          length = keep_length[l];
          if (keep_span > 0) begin
            length += int'($urandom % keep_span);
          end
          lane_queue[l].push_front(make_request(l, keep_egress, keep_stream[l], length));
        end
      end
    end

    // other traffic of one lane, to the ports marked in other_egress
    if (other_mode != 0 && credits[other_lane] > 0 && lane_queue[other_lane].size() == 0
        && (other_mode == 2 || cycle - other_last >= 7)) begin
      for (int step = 0; step < PORTS * CLASSES; step++) begin
        int slot;
        int egress;
        int class_id;
        slot = (other_slot + step) % (PORTS * CLASSES);
        egress = slot / CLASSES;
        class_id = slot % CLASSES;
        if (other_egress[egress] && !slot_busy[other_lane][egress][class_id]) begin
          slot_busy[other_lane][egress][class_id] = 1'b1;
          other_slot = (slot + 1) % (PORTS * CLASSES);
          other_last = cycle;
          lane_queue[other_lane].push_back(make_request(other_lane, egress, class_id, 64));
          break;
        end
      end
    end
  endtask

  task automatic phase_grant(input int port, input int class_id, input request_t request);
    case (test_name)
      "timestep": step_grant(port, class_id);
      "gates": lead_grant(port, class_id, request);
      "shaper": shaper_grant(port, class_id);
      default: ;
    endcase
  endtask

  initial begin
    wait (phase_on);
    case (test_name)
      "table": status_phase();
      "timestep": step_phase();
      "gates": lead_phase();
      "shaper": shaper_phase();
      "port_reset": begin
        short_reset_phase();
        drain_phase();
      end
      default: ;
    endcase
    final_checks();
    pass();
  end

  // status words under a reject a cycle
  localparam int STATUS_PORT = 6;
  localparam int STATUS_ROUNDS = 3;
  localparam int STATUS_FLOOD_CYCLES = 400;

  task automatic status_phase();
    logic [31:0] value;
    logic [31:0] drops_before;
    int port;
    port = STATUS_PORT;
    write_stream(40, 1000, 3, 1'b1);
    write_stream(41, 1000, 3, 1'b0);
    write_stream(44, 1000, 5, 1'b1);
    ring_access(1'b1, port + 1, 'h000, 32'h2003);
    ring_access(1'b1, port + 1, 'h004, 32'h40);
    ring_read(port + 1, 'h02A, drops_before);

    for (int round = 0; round < STATUS_ROUNDS; round++) begin
      // one frame on its own moves the FIFO pointer, so each round fills other entries
      if (round > 0) begin
        lane_queue[0].push_back(make_request(0, port, 40, 64));
        wait_port(port, 10_000.0);
        // the MAC shows empty until the frame is ready, one grant lead after the grant
        repeat (100) @(posedge core_clk);
        while (!mac_status_empty[port]) begin
          @(posedge core_clk);
        end
      end

      // The table fills behind a paused MAC with express and preemptable frames in turn, so a status
      // word read from the wrong FIFO entry retires a grant of the other kind.
      mac_paused[port] = 1'b1;
      for (int k = 0; k < 16; k++) begin
        lane_queue[k % LANES].push_back(make_request(k % LANES, port, k % 2 == 0 ? 40 : 44, 64));
        wait_port(port, 10_000.0);
      end
      ring_read(port + 1, 'h028, value);
      if (value[23:16] != 8'd16) begin
        fail($sformatf("port %0d holds %0d outstanding grants behind its paused MAC, expected 16", port, value[23:16]));
      end

      // every lane sends a reject whenever it has a credit, and the MAC reports its 16 frames meanwhile
      flood_egress = port;
      flood_stream = 41;
      flood_on = 1'b1;
      repeat (50) @(posedge core_clk);

      // A wire as fast as NS_PER_BYTE 0x0040 sends the status words one per port_clk cycle. It is set
      // only now, because a paused MAC model polls its queue every 16 byte times.
      wire_byte_ns[port] = 0.015625;
      mac_paused[port] = 1'b0;
      repeat (STATUS_FLOOD_CYCLES) @(posedge core_clk);
      flood_on = 1'b0;
      wait_answered(20_000.0);
      while (!mac_status_empty[port]) begin
        @(posedge core_clk);
      end
      repeat (200) @(posedge core_clk);
      wire_byte_ns[port] = 0.8;

      ring_read(port + 1, 'h028, value);
      $display("status words under rejects, round %0d: port %0d STATUS %08h after its MAC reported every frame",
               round, port, value);
      if (value[23:16] != 8'd0) begin
        fail($sformatf("port %0d STATUS bits 23:16 read %0d after its MAC reported all 16 frames under a reject a cycle, expected 0",
                       port, value[23:16]));
      end
      ring_read(port + 1, 'h02A, value);
      if (value != drops_before) begin
        fail($sformatf("port %0d STATUS_DROP_COUNT went from %0d to %0d, although every status word matched a grant",
                       port, drops_before, value));
      end
    end
  endtask

  // steps forward into a closed window and back by milliseconds under a backlog of short frames
  localparam int STEP_PORT = 4;
  localparam longint STEP_LIST_NS = 2000;
  localparam longint STEP_OPEN_NS = 1000;
  // a grant checked before the partition sees the step is seen at most eight cycles after the step
  localparam int STEP_CUTOFF = 9;
  localparam int STEP_PAIRS = 3;
  localparam int STEP_RESUME_CYCLES = 1500;

  // frames that start once the window opens again are granted a lead and a few cycles before it
  localparam longint STEP_EARLY_NS = 100;

  bit     step_watch = 1'b0;
  longint step_reopen_ns = 0;
  longint step_grant_cycle = -1;
  int     step_latest = 0;

  task automatic step_grant(input int port, input int class_id);
    if (port == STEP_PORT && class_id == 1) begin
      step_grant_cycle = cycle;
      if (step_watch && switch_now() < step_reopen_ns - STEP_EARLY_NS) begin
        if (int'(cycle - last_step_cycle) > step_latest) begin
          step_latest = int'(cycle - last_step_cycle);
        end
        if (cycle - last_step_cycle >= STEP_CUTOFF) begin
          fail($sformatf("port %0d grants class 1 %0d cycles after a time step into its closed window, %0d ns before it opens",
                         port, cycle - last_step_cycle, step_reopen_ns - switch_now()));
        end
      end
    end
  endtask

  task automatic step_flowing(input longint low, input longint high);
    while (switch_now() % STEP_LIST_NS < low || switch_now() % STEP_LIST_NS >= high
           || cycle - step_grant_cycle > 20) begin
      @(posedge core_clk);
    end
  endtask

  task automatic step_to(input longint target);
    bench_ops.push_back({32'd0, OP_TIME_STEP, 88'(target)});
    while (bench_ops.size() != 0) begin
      @(posedge core_clk);
    end
  endtask

  task automatic step_phase();
    int port;
    longint target;
    longint back;
    longint waited;
    port = STEP_PORT;
    write_stream(42, 1_000_000_000, 1, 1'b1);
    ring_access(1'b1, port + 1, 'h004, 32'h40);
    ring_access(1'b1, port + 1, 'h100, {8'h03, 24'(STEP_OPEN_NS)});
    ring_access(1'b1, port + 1, 'h101, 32'd0);
    ring_access(1'b1, port + 1, 'h102, {8'h01, 24'(STEP_LIST_NS - STEP_OPEN_NS)});
    ring_access(1'b1, port + 1, 'h103, 32'd0);
    ring_access(1'b1, port + 1, 'h030, 32'd0);
    ring_access(1'b1, port + 1, 'h031, 32'd0);
    ring_access(1'b1, port + 1, 'h032, 32'(STEP_LIST_NS));
    ring_access(1'b1, port + 1, 'h033, 32'd2);
    ring_access(1'b1, port + 1, 'h000, 32'h5);
    ring_access(1'b1, port + 1, 'h035, 32'd1);
    ring_drain();
    wire_byte_ns[port] = 0.015625;
    keep_lanes(port, 42, 64, 0);
    wait_ns(3000.0);

    for (int k = 0; k < STEP_PAIRS; k++) begin
      // forward by about 1 ms into the closed half
      step_flowing(200, 700);
      target = switch_now() + 1_000_000 + 100_000 * k;
      target += (STEP_OPEN_NS + 100 + 20 * k - target % STEP_LIST_NS + STEP_LIST_NS) % STEP_LIST_NS;
      step_reopen_ns = (target / STEP_LIST_NS + 1) * STEP_LIST_NS;
      step_latest = -1;
      step_to(target);
      step_watch = 1'b1;
      while (switch_now() < step_reopen_ns - STEP_EARLY_NS) begin
        @(posedge core_clk);
      end
      step_watch = 1'b0;
      $display("step %0d forward: last class 1 grant %0d cycles after the step", k, step_latest);
      waited = cycle;
      while (step_grant_cycle < waited) begin
        if (cycle - waited > STEP_RESUME_CYCLES) begin
          fail($sformatf("port %0d gives no class 1 grant in %0d cycles after its window opens again after a step",
                         port, STEP_RESUME_CYCLES));
        end
        @(posedge core_clk);
      end

      // back by 1 to 5 ms into the open half
      step_flowing(200, 700);
      back = 1_000_000 + longint'($urandom % 4_000_000);
      target = switch_now() - back;
      target += (200 + 10 * k - target % STEP_LIST_NS + STEP_LIST_NS) % STEP_LIST_NS;
      step_to(target);
      waited = last_step_cycle;
      while (step_grant_cycle <= waited + 20) begin
        if (cycle - waited > STEP_RESUME_CYCLES) begin
          fail($sformatf("port %0d gives no grant in %0d cycles after a step back of %0d ns", port,
                         STEP_RESUME_CYCLES, back));
        end
        @(posedge core_clk);
      end
      $display("step %0d back by %0d ns: next grant %0d cycles after it", k, back, step_grant_cycle - waited);
    end
    stop_lanes();
    wait_port(port, 20_000.0);
    wire_byte_ns[port] = 0.8;
  endtask

  // GRANT_LEAD_NS lowered and raised again while class 1 frames wait under a list of short entries
  localparam int LEAD_PORT = 2;
  localparam longint LEAD_LIST_NS = 1300;
  localparam longint LEAD_OPEN_NS = 1000;
  localparam longint LEAD_EARLY_NS = 4;

  localparam int LEAD_WRITES = 6;
  localparam longint LEAD_RAISE_NS = 400;
  localparam longint LEAD_LAND_NS = 105;
  localparam longint LEAD_AIM_NS = 1100;

  bit     lead_watch = 1'b0;
  int     lead_judged = 0;
  longint lead_slack_least = longint'(1) << 40;

  // A grant seen in this cycle was checked nine cycles earlier against the switch time that the partition
  // had then, six cycles behind the pin, and its frame starts at that time plus the lead and 8 ns. A ring
  // write reaches a partition register four core cycles after the tenth ring_clk edge from the access
  // start, and the first grant that can be paced with the new lead is seen six cycles after that.
  localparam int LEAD_LAND_EDGES = 10;
  localparam int LEAD_LAND_CYCLES = 4;
  localparam longint LEAD_PACED_CYCLES = 6;

  always @(posedge ring_clk) begin
    ring_edges++;
    if (ring_edges == LEAD_LAND_EDGES) begin
      ring_land_cycle = cycle + LEAD_LAND_CYCLES;
    end
  end

  task automatic lead_grant(input int port, input int class_id, input request_t request);
    longint lead;
    longint start;
    longint close;
    longint spare;
    if (lead_watch && port == LEAD_PORT && class_id == 1) begin
      lead = longint'(lead_ns[port]);
      if (ring_busy && ring_current.write && int'(ring_current.hop) == port + 1 && ring_current.address == 16'h001
          && ring_land_cycle >= 0 && cycle - ring_land_cycle >= LEAD_PACED_CYCLES) begin
        lead = longint'(ring_current.data[15:0]);
      end
      start = switch_now() - LEAD_EARLY_NS + lead;
      close = start - start % LEAD_LIST_NS + LEAD_OPEN_NS;
      spare = close - start - frame_transmit(port, int'(request.length));
      lead_judged++;
      if (spare < lead_slack_least) begin
        lead_slack_least = spare;
      end
      if (start % LEAD_LIST_NS >= LEAD_OPEN_NS) begin
        fail($sformatf("port %0d grants a class 1 frame of %0d bytes that starts at %0d ns with GRANT_LEAD_NS %0d, while its gate is closed",
                       port, request.length, start, lead));
      end else if (spare < 0) begin
        fail($sformatf("port %0d grants a class 1 frame of %0d bytes that starts at %0d ns with GRANT_LEAD_NS %0d and ends %0d ns after its gate closes at %0d ns",
                       port, request.length, start, lead, -spare, close));
      end
    end
  endtask

  task automatic lead_phase();
    int port;
    port = LEAD_PORT;
    write_stream(43, 1_000_000, 1, 1'b1);
    ring_access(1'b1, port + 1, 'h100, {8'h02, 24'(LEAD_OPEN_NS)});
    ring_access(1'b1, port + 1, 'h101, 32'd0);
    ring_access(1'b1, port + 1, 'h102, {8'h00, 24'(LEAD_LIST_NS - LEAD_OPEN_NS)});
    ring_access(1'b1, port + 1, 'h103, 32'd0);
    ring_access(1'b1, port + 1, 'h030, 32'd0);
    ring_access(1'b1, port + 1, 'h031, 32'd0);
    ring_access(1'b1, port + 1, 'h032, 32'(LEAD_LIST_NS));
    ring_access(1'b1, port + 1, 'h033, 32'd2);
    ring_access(1'b1, port + 1, 'h000, 32'h5);
    ring_access(1'b1, port + 1, 'h035, 32'd1);
    ring_drain();
    keep_lanes(port, 43, 40, 211);
    wait_ns(1000.0);
    lead_watch = 1'b1;

    // Every other write raises the lead by 400 ns at a moment at which a frame paced with the new lead
    // starts in the closed part, while the same frame checked with the old lead fits its window. The
    // writes between return it to 40 ns at random moments.
    for (int k = 0; k < LEAD_WRITES; k++) begin
      if (k % 2 == 0) begin
        while ((switch_now() + longint'(lead_ns[port]) + LEAD_RAISE_NS + LEAD_LAND_NS + LEAD_LIST_NS - LEAD_AIM_NS)
               % LEAD_LIST_NS > 4) begin
          @(posedge core_clk);
        end
        ring_access(1'b1, port + 1, 'h001, 32'(longint'(lead_ns[port]) + LEAD_RAISE_NS));
      end else begin
        repeat ($urandom % 300) @(posedge core_clk);
        ring_access(1'b1, port + 1, 'h001, 32'd40);
      end
      ring_drain();
    end
    wait_ns(1000.0);
    lead_watch = 1'b0;
    stop_lanes();
    wait_port(port, 20_000.0);
    $display("lead writes: %0d class 1 grants judged, least time to spare before the close %0d ns", lead_judged,
             lead_slack_least);
    if (lead_judged == 0) begin
      fail("no class 1 grant was judged against its close");
    end
  endtask

  // a shaped class that refills its head through the top after every grant
  localparam int SHAPER_PORT = 5;
  localparam int SHAPER_LANE = 2;
  localparam int SHAPER_SLOPE = 'h7800;
  localparam int SHAPER_WIRE_BYTES = 148;
  localparam int SHAPER_WINDOW = 2000;
  localparam real SHAPER_TOLERANCE_PCT = 0.5;

  int shaped_grants = 0;
  bit shaper_quiet = 1'b0;

  task automatic shaper_grant(input int port, input int class_id);
    if (port == SHAPER_PORT && class_id == 6) begin
      shaped_grants++;
    end
    if (port == SHAPER_PORT && class_id == 0) begin
      shaper_quiet = 1'b1;
    end
  endtask

  // The credit is read just after a class 0 grant, since no grant can follow until that frame's
  // wire time has passed, so no grant falls between the read's start and its sample.
  task automatic shaper_sample(output logic [31:0] credit, output longint at, output int grants);
    shaper_quiet = 1'b0;
    while (!shaper_quiet) begin
      @(posedge core_clk);
    end
    // both reads start in the same phase of ring_clk, which is exactly eight core cycles
    while (cycle % 8 != 0) begin
      @(posedge core_clk);
    end
    grants = shaped_grants;
    ring_read(SHAPER_PORT + 1, 'h026, credit);
    at = ring_start_cycle;
  endtask

  task automatic shaper_phase();
    string modes [3] = '{"none", "one request in seven cycles", "as many requests as its credits allow"};
    logic [31:0] credit_first;
    logic [31:0] credit_last;
    longint first_at;
    longint last_at;
    int grants_first;
    int grants_last;
    real gained;
    real share;
    write_stream(60, 1_000_000, 6, 1'b1);
    ring_access(1'b1, SHAPER_PORT + 1, 'h006, 32'h40);
    ring_access(1'b1, SHAPER_PORT + 1, 'h016, 32'(SHAPER_SLOPE));
    ring_access(1'b1, SHAPER_PORT + 1, 'h01E, 32'h10000);
    ring_drain();
    // three lanes are enough to keep class 0 backlogged and take less time to drain
    keep_lanes(SHAPER_PORT, 0, 1500, 0);
    for (int l = 4; l < LANES; l++) begin
      keep_lane[l] = 1'b0;
    end
    keep_stream[SHAPER_LANE] = 60;
    keep_length[SHAPER_LANE] = 128;
    other_lane = SHAPER_LANE;

    // port 3 runs the case's gate list, which never opens some classes
    foreach (other_egress[p]) begin
      other_egress[p] = p != SHAPER_PORT && p != 3;
    end
    for (int mode = 0; mode < 3; mode++) begin
      other_mode = mode;
      repeat (300) @(posedge core_clk);
      shaper_sample(credit_first, first_at, grants_first);
      repeat (SHAPER_WINDOW) @(posedge core_clk);
      shaper_sample(credit_last, last_at, grants_last);
      gained = real'(grants_last - grants_first) * real'(SHAPER_WIRE_BYTES) * 65536.0
               + real'(signed'(credit_last)) - real'(signed'(credit_first));
      share = 100.0 * gained / (real'(SHAPER_SLOPE) * real'(last_at - first_at));
      $display("shaped class, other traffic on lane %0d %s: %0d frames, %0.2f%% of the idle slope over %0d cycles",
               SHAPER_LANE, modes[mode], grants_last - grants_first, share, last_at - first_at);
      if (share < 100.0 - SHAPER_TOLERANCE_PCT || share > 100.0 + SHAPER_TOLERANCE_PCT) begin
        fail($sformatf("port %0d class 6 gets %0.2f%% of its idle slope while backlogged, with %s on lane %0d",
                       SHAPER_PORT, share, modes[mode], SHAPER_LANE));
      end
    end
    stop_lanes();
    wait_port(SHAPER_PORT, 40_000.0);
    for (int p = 0; p < PORTS; p++) begin
      if (other_egress[p]) begin
        wait_port(p, 10_000.0);
      end
    end
  endtask

  // A port reset of two core cycles while 16 grants wait behind a paused MAC. It is shorter than the
  // integration minimum of 30 ns, but the flush rule still covers it. The port is seen down for only
  // about ten core cycles, so the table is empty only if the flush goes on after the port is up.
  localparam int SHORT_PORT = 5;
  localparam int SHORT_RESET_CYCLES = 2;
  localparam int SHORT_ENTRIES = 16;
  localparam int SHORT_LATE = 4;

  bit         short_watch = 1'b0;
  logic [5:0] short_granted [$];
  logic [5:0] short_overran [$];

  task automatic short_event(input int port, input int kind, input int ingress, input int class_id);
    if (short_watch && port == SHORT_PORT && kind == 0) begin
      short_granted.push_back({3'(ingress), 3'(class_id)});
    end
    if (short_watch && port == SHORT_PORT && kind == 2) begin
      short_overran.push_back({3'(ingress), 3'(class_id)});
    end
  endtask

  // one grant for every ingress in classes 1 and 2
  task automatic short_fill();
    logic [31:0] value;
    mac_paused[SHORT_PORT] = 1'b1;
    for (int k = 0; k < SHORT_ENTRIES; k++) begin
      lane_queue[k % LANES].push_back(make_request(k % LANES, SHORT_PORT, k < LANES ? 48 : 49, 64));
    end
    wait_port(SHORT_PORT, 10_000.0);
    ring_read(SHORT_PORT + 1, 'h028, value);
    if (value[23:16] != 8'(SHORT_ENTRIES)) begin
      fail($sformatf("port %0d holds %0d outstanding grants behind its paused MAC, expected %0d", SHORT_PORT,
                     value[23:16], SHORT_ENTRIES));
    end
  endtask

  // the MAC shows empty until its first frame is ready, one grant lead after the grant
  task automatic short_report();
    mac_paused[SHORT_PORT] = 1'b0;
    repeat (100) @(posedge core_clk);
    while (!mac_status_empty[SHORT_PORT]) begin
      @(posedge core_clk);
    end
    repeat (200) @(posedge core_clk);
  endtask

  task automatic short_status(input string when, input bit drain);
    logic [31:0] value;
    ring_read(SHORT_PORT + 1, 'h028, value);
    $display("short port reset: port %0d STATUS %08h %s", SHORT_PORT, value, when);
    if (value[23:16] != 8'd0 || value[1:0] != {drain, 1'b1}) begin
      fail($sformatf("port %0d STATUS reads %08h %s, expected bits 23:16 at 0, bit 1 at %0d and bit 0 at 1",
                     SHORT_PORT, value, when, drain));
    end
  endtask

  task automatic short_reset_phase();
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    logic [31:0] overruns_before;
    logic [31:0] overruns_after;
    write_stream(48, 1_000_000, 1, 1'b1);
    write_stream(49, 1_000_000, 2, 1'b1);
    write_stream(50, 1, 3, 1'b1);
    ring_drain();
    short_fill();
    ring_read(SHORT_PORT + 1, 'h02A, drops_before);

    // the pulse starts just after a port_clk edge and ends before the next one
    @(posedge port_clk[SHORT_PORT]);
    bench_ops.push_back({32'd0, OP_RESET, 88'(1 | (SHORT_PORT << 2) | (SHORT_RESET_CYCLES << 5))});
    while (port_rst_n[SHORT_PORT]) begin
      @(posedge core_clk);
    end
    while (!port_rst_n[SHORT_PORT]) begin
      @(posedge core_clk);
    end
    repeat (200) @(posedge core_clk);
    short_status("in the drain wait behind its paused MAC", 1'b1);

    // the frames granted before the reset are reported in the drain wait and dropped
    short_report();
    while (drain_wait[SHORT_PORT]) begin
      @(posedge core_clk);
    end
    repeat (200) @(posedge core_clk);
    short_status("after the drain wait", 1'b0);
    ring_read(SHORT_PORT + 1, 'h02A, drops_after);
    if (drops_after - drops_before != 32'(SHORT_ENTRIES)) begin
      fail($sformatf("port %0d STATUS_DROP_COUNT rose by %0d over a short port reset, expected %0d", SHORT_PORT,
                     drops_after - drops_before, SHORT_ENTRIES));
    end

    // Stream 50 has a budget of 1 ns, so every entry that a status word retires from now on reports
    // an overrun, while an entry left from before the reset would not.
    ring_read(SHORT_PORT + 1, 'h02B, overruns_before);
    short_granted.delete();
    short_overran.delete();
    short_watch = 1'b1;
    for (int l = 0; l < SHORT_LATE; l++) begin
      lane_queue[l].push_back(make_request(l, SHORT_PORT, 50, 64));
    end
    wait_port(SHORT_PORT, 10_000.0);
    short_report();
    short_watch = 1'b0;
    ring_read(SHORT_PORT + 1, 'h02B, overruns_after);
    if (overruns_after - overruns_before != 32'(SHORT_LATE) || short_overran != short_granted) begin
      fail($sformatf("port %0d reports %0d overruns for %0d grants after a short port reset, OVERRUN_COUNT rose by %0d",
                     SHORT_PORT, short_overran.size(), short_granted.size(), overruns_after - overruns_before));
    end
    short_status("once the grants after the reset are reported", 1'b0);
    ring_read(SHORT_PORT + 1, 'h02A, drops_before);
    if (drops_before != drops_after) begin
      fail($sformatf("port %0d STATUS_DROP_COUNT went from %0d to %0d after the drain wait", SHORT_PORT,
                     drops_after, drops_before));
    end

    // the table takes its full count again
    short_fill();
    short_report();
    short_status("once the refilled table is reported", 1'b0);
  endtask

  // a step forward during the drain wait after a port reset
  localparam int DRAIN_PORT = 1;
  localparam int DRAIN_LEAD_NS = 2000;

  longint drain_step_cycle = -1;
  longint drain_first_grant = -1;

  task automatic drain_grant(input int port);
    if (port == DRAIN_PORT && drain_step_cycle >= 0 && drain_first_grant < 0) begin
      drain_first_grant = cycle;
      if (cycle - drain_step_cycle < longint'(DRAIN_LEAD_NS * 4 / 5)) begin
        fail($sformatf("port %0d grants %0d cycles after a time step in its drain wait, before a full grant lead of %0d ns",
                       port, cycle - drain_step_cycle, DRAIN_LEAD_NS));
      end
    end
  endtask

  task automatic drain_phase();
    longint released;
    ring_access(1'b1, DRAIN_PORT + 1, 'h001, 32'(DRAIN_LEAD_NS));
    ring_drain();
    bench_ops.push_back({32'd0, OP_RESET, 88'(1 | (DRAIN_PORT << 2) | (40 << 5))});
    while (port_rst_n[DRAIN_PORT]) begin
      @(posedge core_clk);
    end
    while (!port_rst_n[DRAIN_PORT]) begin
      @(posedge core_clk);
    end
    released = cycle;
    for (int l = 0; l < 4; l++) begin
      lane_queue[l].push_back(make_request(l, DRAIN_PORT, 0, 200));
    end
    while (cycle < released + longint'(DRAIN_LEAD_NS * 2 / 5)) begin
      @(posedge core_clk);
    end
    step_to(switch_now() + 1_000_000);
    drain_step_cycle = last_step_cycle;
    wait_answered(20_000.0);
    $display("drain wait: first grant %0d cycles after the step", drain_first_grant - drain_step_cycle);
  endtask

endmodule

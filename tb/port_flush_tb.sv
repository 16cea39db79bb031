`timescale 1ns/1ps

module port_flush_tb;

  localparam int DEPTH = 48;
  localparam int CLASSES = 8;
  localparam int INGRESS = 8;
  localparam int LEAD_NS = 2000;
  localparam int LEAD_RESET_NS = 40;
  localparam int WIRE_OVERHEAD = 20;
  localparam int SHAPED_CLASS = 5;
  localparam logic [31:0] IDLE_SLOPE = 32'h08000;
  localparam logic [31:0] SEND_SLOPE = 32'h10000;
  localparam real PORT_PERIOD_NS = 6.4;
  localparam real PORT_PHASE_NS = 0.37;
  localparam int SHORTEST = 60;
  localparam int LONGEST = 200;
  localparam int LATER_REQUESTS = 24;
  localparam longint DRAIN_READ_CYCLES = 400;
  localparam longint FILL_QUIET_CYCLES = 1000;
  localparam longint SETTLE_CYCLES = 300;
  localparam longint REQUEST_AGAIN_CYCLES = 8;
  localparam int SHOWN_REPEATS = 3;

  // grants may still leave for a few cycles after port_rst_n falls, through the port-down
  // synchronizer and the two grant registers
  localparam longint PORT_RESET_GRACE = 8;

  // partition registers
  localparam logic [15:0] GRANT_LEAD_NS = 16'h001;
  localparam logic [15:0] SHAPER_ENABLE = 16'h006;
  localparam logic [15:0] IDLE_SLOPE_BASE = 16'h010;
  localparam logic [15:0] SEND_SLOPE_BASE = 16'h018;
  localparam logic [15:0] CREDIT_BASE = 16'h020;
  localparam logic [15:0] STATUS = 16'h028;
  localparam logic [15:0] STATUS_DROP_COUNT = 16'h02A;
  localparam logic [15:0] OVERRUN_COUNT = 16'h02B;

  // rounds
  localparam int ROUNDS = 7;
  localparam int ROUND_ENTRIES [ROUNDS] = '{48, 48, 48, 48, 48, 48, 20};
  localparam real ROUND_RESET_NS [ROUNDS] = '{30.0, 30.0, 30.0, 30.0, 50.0, 50.0, 30.0};
  localparam real ROUND_PHASE_NS [ROUNDS] = '{0.4, 2.0, 3.6, 5.2, 5.6, 1.2, 2.8};
  localparam bit ROUND_KEEPS [ROUNDS] = '{1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0};

  typedef struct packed {
    logic [2:0]  ingress;
    logic [2:0]  class_id;
    logic [13:0] length;
  } request_t;

  typedef struct {
    request_t request;
    real      grant_time;
    bit       before_reset;
  } frame_t;

  // clocks
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic port_clk;

  initial begin
    forever #0.625 core_clk = ~core_clk;
  end

  initial begin
    #3.1;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // device
  logic        core_rst_n = 1'b0;
  logic        port_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [31:0] scan_out;
  logic        req_valid = 1'b0;
  logic [2:0]  req_ingress = '0;
  logic [2:0]  req_class = '0;
  logic [13:0] req_length = '0;
  logic [23:0] req_deadline = '0;
  logic        req_hold;
  logic [14:0] gnt_event;
  logic        gcl_en;
  logic        gcl_we;
  logic [7:0]  gcl_addr;
  logic [33:0] gcl_wdata;
  logic [33:0] gcl_rdata = '0;
  logic [47:0] time_now = '0;
  logic        ring_in_valid;
  logic        ring_in_write;
  logic        ring_in_done;
  logic [3:0]  ring_in_hop;
  logic [15:0] ring_in_addr;
  logic [31:0] ring_in_data;
  logic        ring_out_valid;
  logic        ring_out_write;
  logic        ring_out_done;
  logic [3:0]  ring_out_hop;
  logic [15:0] ring_out_addr;
  logic [31:0] ring_out_data;
  logic        mac_status_valid;
  logic        mac_status_express;
  logic [13:0] mac_status_length;
  logic [23:0] mac_status_time;
  logic        mac_status_empty;
  logic        mac_hold;

  sch_port #(
    .OGT_DEPTH(DEPTH)
  ) dut (
    .core_clk(core_clk),
    .port_clk(port_clk),
    .ring_clk(ring_clk),
    .scan_clk(1'b0),
    .core_rst_n(core_rst_n),
    .port_rst_n(port_rst_n),
    .ring_rst_n(ring_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .req_valid(req_valid),
    .req_reject(1'b0),
    .req_ingress(req_ingress),
    .req_class(req_class),
    .req_length(req_length),
    .req_deadline(req_deadline),
    .req_unchecked(1'b0),
    .req_hold(req_hold),
    .gnt_event(gnt_event),
    .gcl_en(gcl_en),
    .gcl_we(gcl_we),
    .gcl_addr(gcl_addr),
    .gcl_wdata(gcl_wdata),
    .gcl_rdata(gcl_rdata),
    .time_now(time_now),
    .time_step(1'b0),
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
    .mac_status_valid(mac_status_valid),
    .mac_status_express(mac_status_express),
    .mac_status_length(mac_status_length),
    .mac_status_time(mac_status_time),
    .mac_status_empty(mac_status_empty),
    .mac_hold(mac_hold)
  );

  // gate-list memory behind the top's registers
  logic [33:0] gate_memory [256];
  logic        memory_enable = 1'b0;
  logic        memory_write = 1'b0;
  logic [7:0]  memory_address = '0;
  logic [33:0] memory_data = '0;
  logic [33:0] memory_read = '0;

  initial begin
    for (int word = 0; word < 256; word++) begin
      gate_memory[word] = '0;
    end
  end

  always @(posedge core_clk) begin
    memory_enable <= gcl_en;
    memory_write <= gcl_we;
    memory_address <= gcl_addr;
    memory_data <= gcl_wdata;
    if (memory_enable) begin
      if (memory_write) begin
        gate_memory[memory_address] <= memory_data;
      end
      memory_read <= gate_memory[memory_address];
    end
    gcl_rdata <= memory_read;
  end

  // switch time, 1.25 ns a cycle
  logic [63:0] time_fixed = 64'd5_000_000 << 16;
  longint      switch_ns = 5_000_000;

  // MAC
  logic        take_valid = 1'b0;
  real         take_time = 0.0;
  logic [13:0] take_length = '0;
  logic [5:0]  take_tag = '0;
  logic        mac_paused = 1'b0;
  logic [15:0] lead_ns = 16'(LEAD_RESET_NS);
  logic        done_valid;
  logic [5:0]  done_tag;
  real         busy_before;
  real         step_from;
  real         step_until;
  real         idle_since;
  logic        mac_holding;
  logic        mac_fault;

  mac_model #(
    .PHASE_NS(PORT_PHASE_NS)
  ) u_mac (
    .core_clk(core_clk),
    .port_clk(port_clk),
    .mac_hold(mac_hold),
    .status_valid(mac_status_valid),
    .status_express(mac_status_express),
    .status_length(mac_status_length),
    .status_time(mac_status_time),
    .status_empty(mac_status_empty),
    .take_valid(take_valid),
    .take_time(take_time),
    .take_length(take_length),
    .take_express(1'b0),
    .take_tag(take_tag),
    .lead_ns(lead_ns),
    .paused(mac_paused),
    .honours_hold(1'b0),
    .ppm(16'sd0),
    .byte_time(0.8),
    .switch_ns(switch_ns),
    .done_valid(done_valid),
    .done_tag(done_tag),
    .busy_before(busy_before),
    .step_from(step_from),
    .step_until(step_until),
    .idle_since(idle_since),
    .holding(mac_holding),
    .fault(mac_fault)
  );

  // ring host
  logic        armed = 1'b0;
  logic        ring_request_toggle = 1'b0;
  logic        ring_request_write = 1'b0;
  logic [15:0] ring_request_address = '0;
  logic [31:0] ring_request_data = '0;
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
    .request_write(ring_request_write),
    .request_hop(4'd0),
    .request_addr(ring_request_address),
    .request_data(ring_request_data),
    .answer_toggle(ring_answer_toggle),
    .answer_done(ring_answer_done),
    .answer_lost(ring_answer_lost),
    .answer_data(ring_answer_data),
    .answer_hop(ring_answer_hop),
    .fault(ring_fault)
  );

  // run state
  longint cycle = 0;
  int     round = 0;
  int     failures = 0;
  int     failures_before_round = 0;
  int     round_repeats = 0;
  string  first_failure = "";

  // queue manager
  bit       slot_busy [CLASSES][INGRESS];
  request_t slot_request [CLASSES][INGRESS];
  request_t send_queue [$];
  longint   again_due [$];
  request_t again_request [$];
  bit       backlog_class = 1'b0;
  int       sequence_count = 0;
  longint   last_grant_cycle = -10;
  longint   last_grant_seen = 0;
  int       grants_seen = 0;
  longint   first_request_cycle = -1;
  bit       first_request_pending = 1'b0;
  request_t first_request;
  bit       first_request_granted = 1'b0;

  // granted frames
  frame_t   held [$];
  frame_t   handoff [$];
  frame_t   on_wire [$];
  frame_t   retiring [$];
  frame_t   granted_before [$];
  int       shaped_wire = 0;
  int       dropped_expected = 0;
  int       overruns_seen = 0;
  int       retired_after = 0;
  bit       before_reset = 1'b1;

  // port reset under test
  longint   reset_fall_cycle = 0;
  real      release_time = 0.0;
  bit       drain_open = 1'b0;
  real      drain_from = 0.0;

  // a table left with stale entries mismatches every later status word, so only the first few are shown
  task automatic fail(input string reason, input bit repeats = 1'b0);
    failures++;
    if (failures == 1) begin
      first_failure = $sformatf("round %0d: %s", round, reason);
    end
    if (repeats) begin
      round_repeats++;
    end
    if (!repeats || round_repeats <= SHOWN_REPEATS) begin
      $display("FAIL round %0d, cycle %0d: %s", round, cycle, reason);
    end
  endtask

  task automatic finish_run();
    if (failures == 0) begin
      $display("PORT FLUSH PASS");
      $finish;
    end else if (failures > 1) begin
      $display("PORT FLUSH FAIL: %s (%0d checks failed)", first_failure, failures);
      $fatal(0);
    end else begin
      $display("PORT FLUSH FAIL: %s", first_failure);
      $fatal(0);
    end
  endtask

  // watchdog
  initial begin
    #1_000_000;
    fail("watchdog: the run did not end within 1 ms of simulated time");
    finish_run();
  end

  function automatic int random_length();
    return SHORTEST + int'($urandom_range(LONGEST - SHORTEST));
  endfunction

  task automatic send(input int class_id, input int ingress);
    request_t request;
    request.ingress = 3'(ingress);
    request.class_id = 3'(class_id);
    request.length = 14'(random_length());
    slot_busy[class_id][ingress] = 1'b1;
    slot_request[class_id][ingress] = request;
    send_queue.push_back(request);
  endtask

  task automatic take_grant(input int ingress, input int class_id);
    frame_t frame;
    if (cycle - last_grant_cycle < 2) begin
      fail("the port grants in two consecutive cycles");
    end
    last_grant_cycle = cycle;
    last_grant_seen = cycle;
    if (!port_rst_n && cycle - reset_fall_cycle > PORT_RESET_GRACE) begin
      fail("the port grants while port_rst_n is low");
    end
    if (drain_open) begin
      fail($sformatf("the port grants ingress %0d class %0d %0.1f ns after the release, before its MAC has shown empty one grant lead after it",
                     ingress, class_id, $realtime - release_time));
    end
    if (!slot_busy[class_id][ingress]) begin
      fail($sformatf("the port grants ingress %0d class %0d, which has no request outstanding", ingress, class_id));
      return;
    end
    slot_busy[class_id][ingress] = 1'b0;
    grants_seen++;
    frame.request = slot_request[class_id][ingress];
    frame.before_reset = before_reset;

    // the queue manager sees the grant one cycle later, behind the top's grant output register
    frame.grant_time = $realtime + 1.25;
    if (first_request_pending && frame.request == first_request) begin
      first_request_pending = 1'b0;
      first_request_granted = 1'b1;
    end
    if (before_reset) begin
      granted_before.push_back(frame);
      if (class_id == SHAPED_CLASS) begin
        shaped_wire += int'(frame.request.length) + WIRE_OVERHEAD;
      end
    end
    if (mac_paused) begin
      held.push_back(frame);
    end else begin
      handoff.push_back(frame);
    end
    if (backlog_class && class_id == SHAPED_CLASS) begin
      again_due.push_back(cycle + REQUEST_AGAIN_CYCLES);
      again_request.push_back(frame.request);
    end
  endtask

  // string literals of unequal length pad to the longer one in a conditional, so pick through a function
  function automatic string choose(input bit condition, input string yes, input string no);
    return condition ? yes : no;
  endfunction

  function automatic string before_note(input int ingress, input int class_id);
    foreach (granted_before[i]) begin
      if (int'(granted_before[i].request.ingress) == ingress && int'(granted_before[i].request.class_id) == class_id) begin
        return " (the slot of a grant made before the reset)";
      end
    end
    return "";
  endfunction

  task automatic take_overrun(input int ingress, input int class_id);
    frame_t expected;
    overruns_seen++;
    if (retiring.size() == 0) begin
      fail($sformatf("an overrun names ingress %0d class %0d%s while no status word of a frame granted after the reset is pending",
                     ingress, class_id, before_note(ingress, class_id)));
      return;
    end
    expected = retiring.pop_front();
    retired_after++;
    if (int'(expected.request.ingress) != ingress || int'(expected.request.class_id) != class_id) begin
      fail($sformatf("status word %0d after the drain wait retired ingress %0d class %0d%s, expected the grant of ingress %0d class %0d made after the reset",
                     retired_after, ingress, class_id, before_note(ingress, class_id),
                     expected.request.ingress, expected.request.class_id), 1'b1);
    end
  endtask

  task automatic take_event(input logic [14:0] event_word);
    int kind;
    int ingress;
    int class_id;
    kind = int'(event_word[2:1]);
    ingress = int'(event_word[5:3]);
    class_id = int'(event_word[8:6]);
    if (int'(event_word[14:10]) != sequence_count) begin
      fail($sformatf("event sequence %0d, expected %0d", event_word[14:10], sequence_count));
    end
    sequence_count = (sequence_count + 1) % 32;
    case (kind)
      0: take_grant(ingress, class_id);
      2: take_overrun(ingress, class_id);
      default: fail($sformatf("unexpected event of kind %0d for ingress %0d class %0d", kind, ingress, class_id));
    endcase
  endtask

  // core edge
  always @(posedge core_clk) begin
    logic [14:0] event_word;
    logic        hold;
    event_word = gnt_event;
    hold = req_hold;
    cycle++;
    time_fixed = time_fixed + 64'h14000;
    switch_ns = longint'(time_fixed >> 16);
    time_now <= 48'(time_fixed >> 16);
    take_valid <= 1'b0;
    req_valid <= 1'b0;

    if (core_rst_n && event_word[0]) begin
      take_event(event_word);
    end
    if (mac_fault) begin
      fail("the MAC model retired a status out of grant order");
    end
    if (ring_fault[0] || ring_fault[1]) begin
      fail("a ring packet came back unsent or not within the host's timeout");
    end

    while (again_due.size() > 0 && again_due[0] <= cycle) begin
      request_t request;
      void'(again_due.pop_front());
      request = again_request.pop_front();
      if (backlog_class && !slot_busy[request.class_id][request.ingress]) begin
        send(int'(request.class_id), int'(request.ingress));
      end
    end

    if (core_rst_n && !hold && send_queue.size() > 0) begin
      request_t request;
      request = send_queue.pop_front();
      if (first_request_pending && request == first_request) begin
        first_request_cycle = cycle;
      end
      req_valid <= 1'b1;
      req_ingress <= request.ingress;
      req_class <= request.class_id;
      req_length <= request.length;

      // the deadline has already passed, so every retired entry sends an overrun that names it
      req_deadline <= 24'((switch_ns >> 6) - 1);
    end

    if (handoff.size() > 0) begin
      frame_t frame;
      frame = handoff.pop_front();
      take_valid <= 1'b1;
      take_time <= frame.grant_time;
      take_length <= frame.request.length;
      take_tag <= {frame.request.ingress, frame.request.class_id};
      on_wire.push_back(frame);
    end
  end

  // port edge
  always @(posedge port_clk) begin
    if (mac_status_valid) begin
      if (on_wire.size() == 0) begin
        fail("the MAC sends a status word with no frame on its wire");
      end else begin
        frame_t frame;
        frame = on_wire.pop_front();
        if (mac_status_length != frame.request.length) begin
          fail($sformatf("the MAC reports length %0d for a frame of %0d bytes", mac_status_length, frame.request.length));
        end
        if (frame.before_reset) begin
          dropped_expected++;
        end else begin
          retiring.push_back(frame);
        end
      end
    end
    if (drain_open && port_rst_n && mac_status_empty && $realtime >= drain_from) begin
      drain_open = 1'b0;
    end
  end

  // ring access, one at a time
  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             input bit at_once, output logic [31:0] value);
    if (!at_once) begin
      @(posedge core_clk);
    end
    ring_request_write = write;
    ring_request_address = address;
    ring_request_data = data;
    ring_request_toggle = ~ring_request_toggle;
    while (ring_answer_toggle != ring_request_toggle) begin
      @(posedge core_clk);
    end
    if (!ring_answer_done) begin
      fail($sformatf("ring %s of address %03h was not served", choose(write, "write", "read"), address));
    end
    value = ring_answer_data;
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] value;
    ring_access(1'b1, address, data, 1'b0, value);
    if (address == GRANT_LEAD_NS) begin
      lead_ns = data[15:0];
    end
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [31:0] value);
    ring_access(1'b0, address, '0, 1'b0, value);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // configuration, then the drain wait of the core reset
  task automatic configure();
    logic [31:0] value;
    int polls;
    ring_write(GRANT_LEAD_NS, 32'(LEAD_NS));
    ring_write(IDLE_SLOPE_BASE + 16'(SHAPED_CLASS), IDLE_SLOPE);
    ring_write(SEND_SLOPE_BASE + 16'(SHAPED_CLASS), SEND_SLOPE);
    ring_write(SHAPER_ENABLE, 32'(1 << SHAPED_CLASS));
    polls = 0;
    do begin
      ring_read(STATUS, value);
      polls++;
    end while (value[1] && polls < 50);
    if (value[1] || !value[0] || value[23:16] != 8'd0) begin
      fail($sformatf("STATUS reads %08h after the core reset, expected the port up, no drain wait and no grant outstanding", value));
    end
  endtask

  task automatic core_reset();
    wait_cycles(2);
    core_rst_n = 1'b0;
    wait_cycles(40);
    send_queue.delete();
    again_due.delete();
    again_request.delete();
    held.delete();
    for (int k = 0; k < CLASSES; k++) begin
      for (int i = 0; i < INGRESS; i++) begin
        slot_busy[k][i] = 1'b0;
      end
    end
    sequence_count = 0;
    lead_ns = 16'(LEAD_RESET_NS);
    mac_paused = 1'b0;
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    wait_cycles(100);
  endtask

  function automatic bit settled();
    foreach (slot_busy[k, i]) begin
      if (slot_busy[k][i]) begin
        return 1'b0;
      end
    end
    return send_queue.size() == 0 && handoff.size() == 0 && on_wire.size() == 0 && retiring.size() == 0
           && mac_status_empty && !drain_open && cycle - last_grant_seen > SETTLE_CYCLES;
  endfunction

  // fill behind a paused MAC
  task automatic fill(input int entries, input string when);
    logic [31:0] value;
    int grants_before;
    int slots [$];
    longint quiet_from;
    mac_paused = 1'b1;
    wait_cycles(20);
    grants_before = grants_seen;
    if (entries == DEPTH) begin
      backlog_class = 1'b1;
      for (int slot = 0; slot < CLASSES * INGRESS; slot++) begin
        slots.push_back(slot);
      end
      slots.shuffle();
      foreach (slots[s]) begin
        send(slots[s] / INGRESS, slots[s] % INGRESS);
      end
    end else begin
      for (int slot = 0; slot < CLASSES * INGRESS; slot++) begin
        if (slot / INGRESS != SHAPED_CLASS) begin
          slots.push_back(slot);
        end
      end
      slots.shuffle();
      for (int s = 0; s < entries; s++) begin
        send(slots[s] / INGRESS, slots[s] % INGRESS);
      end
    end
    quiet_from = cycle;
    while (send_queue.size() > 0 || cycle - quiet_from < FILL_QUIET_CYCLES) begin
      @(posedge core_clk);
      if (send_queue.size() > 0 || last_grant_seen > quiet_from) begin
        quiet_from = cycle;
      end
      if (grants_seen - grants_before > entries) begin
        fail($sformatf("the table takes a grant beyond the %0d expected %s", entries, when));
        break;
      end
    end
    backlog_class = 1'b0;
    if (grants_seen - grants_before != entries) begin
      fail($sformatf("the port stopped at %0d grants %s, expected %0d", grants_seen - grants_before, when, entries));
    end
    ring_read(STATUS, value);
    if (value[23:16] != 8'(entries) || value[1]) begin
      fail($sformatf("STATUS reads %08h (%0d outstanding) with the table filled %s, expected %0d outstanding and no drain wait",
                     value, value[23:16], when, entries));
    end
  endtask

  // port reset, released at a phase of port_clk
  task automatic port_reset(input real duration, input real phase);
    real fall_offset;
    fall_offset = phase - duration;
    while (fall_offset < 0.0) begin
      fall_offset += PORT_PERIOD_NS;
    end
    @(posedge port_clk);
    #(fall_offset);
    port_rst_n = 1'b0;
    reset_fall_cycle = cycle;
    #(duration);
    port_rst_n = 1'b1;
    release_time = $realtime;
    drain_open = 1'b1;
    drain_from = release_time + real'(lead_ns) - 5.0;
  endtask

  function automatic request_t free_slot();
    int slots [$];
    int slot;
    request_t request;
    for (int s = 0; s < CLASSES * INGRESS; s++) begin
      if (!slot_busy[s / INGRESS][s % INGRESS]) begin
        slots.push_back(s);
      end
    end
    slot = slots[$urandom_range(slots.size() - 1)];
    request.ingress = 3'(slot % INGRESS);
    request.class_id = 3'(slot / INGRESS);
    request.length = 14'(random_length());
    return request;
  endfunction

  task automatic run_round(input int index);
    logic [31:0] value;
    logic [31:0] drops_before;
    logic [31:0] overruns_before;
    logic [31:0] credit_before;
    logic [31:0] credit_after;
    longint      credit_read_cycle;
    longint      release_cycle;
    longint      credit_window;
    longint      returned;
    int          entries;
    int          outstanding_first;
    int          outstanding_drain;
    int          limit;
    bit          keeps;
    string       what;

    round = index + 1;
    failures_before_round = failures;
    round_repeats = 0;
    entries = ROUND_ENTRIES[index];
    keeps = ROUND_KEEPS[index];
    what = $sformatf("%0d entries, %0.0f ns reset released %0.1f ns after port_clk rose, MAC %s",
                     entries, ROUND_RESET_NS[index], ROUND_PHASE_NS[index],
                     choose(keeps, "keeps the frames granted before it", "drops the frames granted before it"));
    if (index > 0) begin
      core_reset();
    end
    configure();
    ring_read(STATUS_DROP_COUNT, drops_before);
    ring_read(OVERRUN_COUNT, overruns_before);
    granted_before.delete();
    shaped_wire = 0;
    dropped_expected = 0;
    overruns_seen = 0;
    retired_after = 0;
    before_reset = 1'b1;

    // fill and shaped credit
    fill(entries, "before the reset");
    credit_read_cycle = cycle;
    ring_read(CREDIT_BASE + 16'(SHAPED_CLASS), credit_before);

    // reset and the first accesses after it
    port_reset(ROUND_RESET_NS[index], ROUND_PHASE_NS[index]);
    release_cycle = cycle;
    credit_window = reset_fall_cycle - credit_read_cycle;
    before_reset = 1'b0;
    first_request = free_slot();
    slot_busy[first_request.class_id][first_request.ingress] = 1'b1;
    slot_request[first_request.class_id][first_request.ingress] = first_request;
    send_queue.push_front(first_request);
    first_request_pending = 1'b1;
    first_request_granted = 1'b0;
    first_request_cycle = -1;
    ring_access(1'b0, STATUS, '0, 1'b1, value);
    outstanding_first = int'(value[23:16]);
    if (first_request_cycle != release_cycle + 1) begin
      fail($sformatf("the first request after the release went out %0d cycles after it", first_request_cycle - release_cycle));
    end
    if (!value[1] || value[23:16] > 8'(entries)) begin
      fail($sformatf("STATUS reads %08h at the first ring edge after the release, expected the drain wait bit and at most %0d outstanding",
                     value, entries));
    end

    // drain wait
    while (cycle < release_cycle + DRAIN_READ_CYCLES) begin
      @(posedge core_clk);
    end
    ring_read(STATUS, value);
    outstanding_drain = int'(value[23:16]);
    if (value[23:16] != 8'd0) begin
      fail($sformatf("STATUS bits 23:16 read %0d in the drain wait %0d cycles after the release, expected 0",
                     value[23:16], DRAIN_READ_CYCLES));
    end
    if (!value[0] || !value[1]) begin
      fail($sformatf("STATUS reads %08h %0d cycles after the release, expected the port up and in its drain wait",
                     value, DRAIN_READ_CYCLES));
    end
    if (entries == DEPTH) begin
      ring_read(CREDIT_BASE + 16'(SHAPED_CLASS), credit_after);
      returned = longint'(signed'(credit_after)) - longint'(signed'(credit_before));
      if (returned < longint'(shaped_wire) * 65536
          || returned > longint'(shaped_wire) * 65536 + longint'(IDLE_SLOPE) * (credit_window + 8)) begin
        fail($sformatf("CREDIT[%0d] rose by %0.2f bytes over the reset, expected the %0d wire bytes of its outstanding grants plus at most %0.1f bytes of idle slope",
                       SHAPED_CLASS, real'(returned) / 65536.0, shaped_wire,
                       real'(IDLE_SLOPE) * real'(credit_window + 8) / 65536.0));
      end
    end

    // MAC resumes, more requests
    for (int r = 0; r < LATER_REQUESTS; r++) begin
      request_t request;
      request = free_slot();
      send(int'(request.class_id), int'(request.ingress));
    end
    mac_paused = 1'b0;
    if (keeps) begin
      foreach (held[i]) begin
        handoff.push_back(held[i]);
      end
    end
    held.delete();
    limit = 0;
    while (!settled() && limit < 60_000) begin
      @(posedge core_clk);
      limit++;
    end
    if (!settled()) begin
      fail($sformatf("the port did not settle after the reset: %0d status words of frames granted after it still wait for their entry, %0d frames on the wire",
                     retiring.size(), on_wire.size()));
    end
    if (!first_request_granted) begin
      fail("the request sent in the first cycle after the release was never granted");
    end

    // after the drain wait
    ring_read(STATUS, value);
    if (value[23:16] != 8'd0) begin
      fail($sformatf("STATUS bits 23:16 read %0d after the MAC reported every frame granted after the reset, expected 0",
                     value[23:16]));
    end
    if (!value[0] || value[1]) begin
      fail($sformatf("STATUS reads %08h after the reset settled, expected the port up and no drain wait", value));
    end
    ring_read(STATUS_DROP_COUNT, value);
    if (value - drops_before != 32'(dropped_expected)) begin
      fail($sformatf("STATUS_DROP_COUNT rose by %0d, expected %0d for the status words of frames granted before the reset",
                     value - drops_before, dropped_expected));
    end
    ring_read(OVERRUN_COUNT, value);
    if (value - overruns_before != 32'(overruns_seen)) begin
      fail($sformatf("OVERRUN_COUNT rose by %0d while %0d overruns were sent", value - overruns_before, overruns_seen));
    end
    if (retired_after == 0) begin
      fail("no frame granted after the reset was retired");
    end

    // whole table again
    fill(DEPTH, "after the reset");
    if (round_repeats > SHOWN_REPEATS) begin
      $display("FAIL round %0d: %0d more status words retired the wrong entry", round, round_repeats - SHOWN_REPEATS);
    end
    $display("round %0d (%s): %0d outstanding, %0d just after the release, %0d in the drain wait, %0d frames retired after it, %0d status words dropped, %s",
             round, what, entries, outstanding_first, outstanding_drain, retired_after, dropped_expected,
             choose(failures == failures_before_round, "pass", "FAIL"));
  endtask

  initial begin
    void'($urandom(32'd4211));
    #200.3;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    port_rst_n = 1'b1;
    wait_cycles(100);
    armed = 1'b1;
    for (int index = 0; index < ROUNDS; index++) begin
      run_round(index);
    end
    finish_run();
  end

endmodule

`timescale 1ns/1ps

module xcheck_tb;

  localparam int PORTS = sch_pkg::PORTS;
  localparam int CLASSES = sch_pkg::CLASSES;
  localparam int SCAN_CHAINS = sch_pkg::SCAN_CHAINS;
  localparam int MAC_SLOTS = 64;
  localparam int DUPLICATES = 8;
  localparam real CORE_NS = 1.25;
  localparam real GRANT_LEAD_NS = 40.0;
  localparam real WATCHDOG_NS = 10000.0;

  // stream table entries written before traffic
  localparam logic [9:0] STREAM_LONG = 10'd1;
  localparam logic [9:0] STREAM_SHORT = 10'd2;
  localparam logic [2:0] CLASS_LONG = 3'd5;
  localparam logic [2:0] CLASS_SHORT = 3'd2;
  localparam int MAX_FRAME_SHORT = 256;

  // clocks
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic [PORTS-1:0] port_clk = '0;

  // The phases keep every port_clk and ring_clk edge off the core_clk edges, where the outputs
  // are sampled.
  always #(CORE_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #3.1;
    forever #5.0 ring_clk = ~ring_clk;
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_port_clock
    initial begin
      #(0.307 + 0.411 * port);
      forever #3.2 port_clk[port] = ~port_clk[port];
    end
  end

  // inputs at their idle values
  logic                   core_rst_n;
  logic [PORTS-1:0]       port_rst_n;
  logic                   ring_rst_n;
  logic                   test_mode = 1'b0;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [PORTS*64-1:0]    req_data = '0;
  logic [PORTS-1:0]       mac_status_valid = '0;
  logic [PORTS-1:0]       mac_status_express = '0;
  logic [PORTS*14-1:0]    mac_status_length = '0;
  logic [PORTS*24-1:0]    mac_status_time = '0;
  logic [PORTS-1:0]       mac_status_empty = '1;
  logic [19:0]            time_rate = 20'h14000;
  logic                   time_step = 1'b0;
  logic [47:0]            time_step_value = '0;
  logic                   ring_in_valid = 1'b0;
  logic                   ring_in_write = 1'b0;
  logic                   ring_in_done = 1'b0;
  logic [3:0]             ring_in_hop = '0;
  logic [15:0]            ring_in_addr = '0;
  logic [31:0]            ring_in_data = '0;

  // outputs
  logic [SCAN_CHAINS-1:0] scan_out;
  logic [PORTS*16-1:0]    gnt_data;
  logic                   gnt_ready;
  logic [PORTS-1:0]       mac_hold;
  logic                   ring_out_valid;
  logic                   ring_out_write;
  logic                   ring_out_done;
  logic [3:0]             ring_out_hop;
  logic [15:0]            ring_out_addr;
  logic [31:0]            ring_out_data;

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

  // results
  logic   armed = 1'b0;
  integer checked_cycles = 0;
  integer failures = 0;
  integer event_data_unknown_idle = 0;
  integer ring_data_unknown_idle = 0;
  integer requests = 0;
  integer grants = 0;
  integer rejects = 0;
  integer drops = 0;
  integer overruns = 0;
  integer ring_served = 0;
  integer ring_unserved = 0;
  integer ring_lost = 0;
  integer status_words = 0;
  logic [PORTS-1:0] granted_ports = '0;

  task automatic fail(input string reason);
    $display("XCHECK FAIL %0t ps: %s", $realtime, reason);
    failures = failures + 1;
  endtask

  task automatic report_memory(input string name, input logic enable, input logic write, input logic [7:0] address);
    fail($sformatf("memory control unknown at %s (ce_in %b, we_in %b, addr_in %b)", name, enable, write, address));
  endtask

  // four-state check of the outputs, every core cycle
  task automatic check_control(input string name, input logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      fail($sformatf("unknown control output %s = %b", name, value));
    end
  endtask

  task automatic check_data(input string name, input logic [31:0] value, input int width);
    logic [31:0] mask;
    mask = (64'd1 << width) - 1;
    if (^(value & mask) === 1'bx) begin
      fail($sformatf("unknown data output %s = %b while its valid is set", name, value & mask));
    end
  endtask

  always @(negedge core_clk) begin
    if (armed) begin
      checked_cycles = checked_cycles + 1;

      check_control("gnt_ready", gnt_ready);
      for (int lane = 0; lane < PORTS; lane++) begin
        check_control($sformatf("gnt_data[%0d] (lane %0d valid)", 16 * lane, lane), gnt_data[16*lane]);
        check_control($sformatf("gnt_data[%0d] (lane %0d credit)", 16 * lane + 15, lane), gnt_data[16*lane+15]);
        if (gnt_data[16*lane] === 1'b1) begin
          check_data($sformatf("gnt_data[%0d:%0d] (lane %0d event)", 16 * lane + 14, 16 * lane + 1, lane),
                     32'(gnt_data[16*lane+1 +: 14]), 14);
        end else if (^gnt_data[16*lane+1 +: 14] === 1'bx) begin
          event_data_unknown_idle = event_data_unknown_idle + 1;
        end
      end

      for (int port = 0; port < PORTS; port++) begin
        check_control($sformatf("mac_hold[%0d]", port), mac_hold[port]);
      end

      check_control("ring_out_valid", ring_out_valid);
      check_control("ring_out_write", ring_out_write);
      check_control("ring_out_done", ring_out_done);
      if (ring_out_valid === 1'b1) begin
        check_data("ring_out_hop", 32'(ring_out_hop), 4);
        check_data("ring_out_addr", 32'(ring_out_addr), 16);
        check_data("ring_out_data", ring_out_data, 32);
      end else if (^{ring_out_hop, ring_out_addr, ring_out_data} === 1'bx) begin
        ring_data_unknown_idle = ring_data_unknown_idle + 1;
      end

      if (^scan_out === 1'bx) begin
        for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
          check_control($sformatf("scan_out[%0d]", chain), scan_out[chain]);
        end
      end

      if (failures != 0) begin
        $fatal(1, "unknown output after %0d checked cycles", checked_cycles);
      end
    end
  end

  // switch time as the bench sees it, good to a few cycles
  real switch_ns = 0.0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      switch_ns = 0.0;
    end else if (time_step) begin
      switch_ns = time_step_value;
    end else begin
      switch_ns = switch_ns + CORE_NS;
    end
  end

  // queue manager: credits, answers and requests
  integer credits [PORTS];
  logic   outstanding [PORTS*CLASSES*PORTS];
  integer request_length [PORTS*CLASSES*PORTS];
  logic   traffic_on = 1'b0;
  logic   first_request_pending = 1'b0;
  logic   reserve_lane = 1'b0;
  integer first_request_egress = 0;
  integer core_cycles = 0;
  integer release_cycle = 0;
  integer seed = 1;
  integer duplicates = 0;

  // MAC frame queues, written on core_clk and read on port_clk
  real    mac_end [PORTS*MAC_SLOTS];
  integer mac_length [PORTS*MAC_SLOTS];
  logic   mac_express [PORTS*MAC_SLOTS];
  real    mac_busy_until [PORTS];
  integer mac_head [PORTS];
  integer mac_tail [PORTS];

  initial begin
    for (int index = 0; index < PORTS * CLASSES * PORTS; index++) begin
      outstanding[index] = 1'b0;
      request_length[index] = 64;
    end
    for (int port = 0; port < PORTS; port++) begin
      credits[port] = 0;
      mac_busy_until[port] = 0.0;
      mac_head[port] = 0;
      mac_tail[port] = 0;
    end
  end

  function automatic integer slot_key(input integer egress, input integer class_code, input integer ingress);
    return (egress * CLASSES + class_code) * PORTS + ingress;
  endfunction

  always @(posedge core_clk) begin
    logic [PORTS*64-1:0] next_request;

    core_cycles = core_cycles + 1;

    // credits and events of the last cycle
    for (int lane = 0; lane < PORTS; lane++) begin
      if (!core_rst_n || gnt_ready !== 1'b1) begin
        credits[lane] = 0;
      end else if (gnt_data[16*lane+15] === 1'b1) begin
        credits[lane] = credits[lane] + 1;
      end
    end

    if (!core_rst_n) begin
      for (int index = 0; index < PORTS * CLASSES * PORTS; index++) begin
        outstanding[index] = 1'b0;
      end
    end

    for (int port = 0; port < PORTS; port++) begin
      if (gnt_data[16*port] === 1'b1 && core_rst_n) begin
        logic [1:0] kind;
        integer     key;
        integer     slot;
        kind = gnt_data[16*port+1 +: 2];
        key = slot_key(port, gnt_data[16*port+6 +: 3], gnt_data[16*port+3 +: 3]);
        case (kind)
          2'd0: begin
            grants = grants + 1;
            granted_ports[port] = 1'b1;
            outstanding[key] = 1'b0;
            if (mac_tail[port] - mac_head[port] < MAC_SLOTS) begin
              slot = port * MAC_SLOTS + mac_tail[port] % MAC_SLOTS;
              if (mac_busy_until[port] < $realtime + GRANT_LEAD_NS) begin
                mac_busy_until[port] = $realtime + GRANT_LEAD_NS;
              end
              mac_busy_until[port] = mac_busy_until[port] + (request_length[key] + 20) * 0.8;
              mac_end[slot] = mac_busy_until[port];
              mac_length[slot] = request_length[key];
              mac_express[slot] = gnt_data[16*port+9];
              mac_tail[port] = mac_tail[port] + 1;
            end
          end
          2'd1: begin
            rejects = rejects + 1;
            outstanding[key] = 1'b0;
          end
          2'd2: begin
            overruns = overruns + 1;
          end
          default: begin
            drops = drops + 1;
          end
        endcase
      end
    end

    // new requests, one credit each
    next_request = '0;
    if (traffic_on && core_rst_n && gnt_ready === 1'b1) begin
      for (int lane = 0; lane < PORTS; lane++) begin
        integer     egress;
        integer     key;
        logic [9:0] stream;
        integer     length;
        logic [2:0] class_code;

        if (credits[lane] == 0) begin
          continue;
        end

        if (lane == 0 && first_request_pending) begin
          egress = first_request_egress;
          stream = STREAM_LONG;
          length = 64;
          first_request_pending = 1'b0;
          reserve_lane = 1'b0;
          $display("XCHECK first request to port %0d after a reset sent %0d core cycles after release",
                   egress, core_cycles - release_cycle);
        end else begin
          if ((lane == 0 && reserve_lane) || $unsigned($random(seed)) % 4 != 0) begin
            continue;
          end
          egress = $unsigned($random(seed)) % PORTS;
          if ($unsigned($random(seed)) % 4 == 0) begin
            stream = STREAM_SHORT;
            length = ($unsigned($random(seed)) % 8 == 0) ? MAX_FRAME_SHORT + 44 : 64 + $unsigned($random(seed)) % 192;
          end else begin
            stream = STREAM_LONG;
            length = ($unsigned($random(seed)) % 16 == 0) ? 1500 : 64 + $unsigned($random(seed)) % 256;
          end
        end

        // a few requests break the one-outstanding rule and are answered by drops
        class_code = stream == STREAM_LONG ? CLASS_LONG : CLASS_SHORT;
        key = slot_key(egress, class_code, lane);
        if (outstanding[key]) begin
          if (duplicates == DUPLICATES || $unsigned($random(seed)) % 8 != 0) begin
            continue;
          end
          duplicates = duplicates + 1;
        end

        outstanding[key] = 1'b1;
        request_length[key] = length;
        credits[lane] = credits[lane] - 1;
        requests = requests + 1;
        next_request[64*lane +: 64] = {36'($rtoi(switch_ns) - 50), 14'(length), stream, 3'(egress), 1'b1};
      end
    end
    req_data <= next_request;
  end

  // MAC of each port: reports every granted frame when its wire time has passed
  for (genvar port = 0; port < PORTS; port++) begin : g_mac
    always @(posedge port_clk[port]) begin
      integer slot;
      mac_status_valid[port] <= 1'b0;
      if (!port_rst_n[port]) begin
        mac_head[port] = mac_tail[port];
        mac_busy_until[port] = 0.0;
      end else if (mac_head[port] != mac_tail[port]) begin
        slot = port * MAC_SLOTS + mac_head[port] % MAC_SLOTS;
        if ($realtime >= mac_end[slot]) begin
          mac_status_valid[port] <= 1'b1;
          mac_status_express[port] <= mac_express[slot];
          mac_status_length[14*port +: 14] <= 14'(mac_length[slot]);
          mac_status_time[24*port +: 24] <= 24'($rtoi(switch_ns));
          mac_head[port] = mac_head[port] + 1;
          status_words = status_words + 1;
        end
      end
      mac_status_empty[port] <= mac_head[port] == mac_tail[port];
    end
  end

  // register ring host, one packet on the ring at a time
  task automatic ring_access(input logic write, input logic [3:0] hop, input logic [15:0] address,
                             input logic [31:0] data);
    integer waited;
    @(posedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_write <= write;
    ring_in_done <= 1'b0;
    ring_in_hop <= hop;
    ring_in_addr <= address;
    ring_in_data <= write ? data : 32'd0;
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_write <= 1'b0;
    ring_in_hop <= '0;
    ring_in_addr <= '0;
    ring_in_data <= '0;

    waited = 0;
    while (ring_out_valid !== 1'b1 && ring_rst_n && waited < 200) begin
      @(posedge ring_clk);
      waited = waited + 1;
    end
    if (!ring_rst_n) begin
      ring_lost = ring_lost + 1;
      wait (ring_rst_n);
    end else if (waited >= 200) begin
      fail($sformatf("ring access to hop %0d address 0x%h never came back", hop, address));
    end else if (ring_out_done === 1'b1) begin
      ring_served = ring_served + 1;
    end else begin
      ring_unserved = ring_unserved + 1;
    end
  endtask

  // the ring domain takes its first packet at the third ring_clk edge after release
  task automatic ring_wait_ready();
    @(posedge ring_clk);
  endtask

  task automatic step_time(input logic [47:0] value);
    @(posedge core_clk);
    time_step <= 1'b1;
    time_step_value <= value;
    @(posedge core_clk);
    time_step <= 1'b0;
  endtask

  // scenario
  initial begin
    // Resets fall just after time zero, since a flop only sees an asynchronous reset on an edge.
    // The check starts once every clock has had two rising edges in reset.
    #0.1;
    core_rst_n = 1'b0;
    port_rst_n = '0;
    ring_rst_n = 1'b0;
    #19.9;
    armed = 1'b1;
    #30.0;
    core_rst_n = 1'b1;
    #0.7;
    port_rst_n = '1;
    #1.1;
    ring_rst_n = 1'b1;

    // Streams of classes 5 and 2 in two banks, where the short one also takes oversize rejects.
    // Both take the residence budget of the one low word written, short enough for overruns.
    ring_wait_ready();
    ring_access(1'b1, 4'd0, 16'h1000 + 16'(2 * STREAM_LONG), 32'd400);
    ring_access(1'b1, 4'd0, 16'h1001 + 16'(2 * STREAM_LONG), {14'd0, 1'b1, CLASS_LONG, 14'd1522});
    ring_access(1'b1, 4'd0, 16'h1001 + 16'(2 * STREAM_SHORT), {14'd0, 1'b1, CLASS_SHORT, 14'(MAX_FRAME_SHORT)});
    step_time(48'd1000000);
    traffic_on = 1'b1;

    // core reset in mid-traffic, then a request as soon as the credits are back
    #150.0;
    core_rst_n = 1'b0;
    #30.0;
    core_rst_n = 1'b1;
    release_cycle = core_cycles;
    first_request_egress = 5;
    first_request_pending = 1'b1;
    wait (gnt_ready === 1'b1);
    #100.0;

    // port 0 preempts with class 5 express and its gate list on, port 1 shapes class 5, and
    // port 3 is reset in the middle of these accesses
    fork
      begin
        ring_access(1'b1, 4'd1, 16'h0000, 32'h0000_2007);
        ring_access(1'b1, 4'd2, 16'h0015, 32'h0000_6400);
        ring_access(1'b1, 4'd2, 16'h001D, 32'h0001_0000);
        ring_access(1'b1, 4'd2, 16'h0006, 32'h0000_0020);
        ring_access(1'b1, 4'd1, 16'h0100, 32'hFF00_2000);
        ring_access(1'b1, 4'd1, 16'h0101, 32'h0000_0000);
      end
      begin
        #300.0;
        reserve_lane = 1'b1;
        port_rst_n[3] = 1'b0;
        #40.0;
        @(posedge core_clk);
        port_rst_n[3] = 1'b1;
        release_cycle = core_cycles;
        first_request_egress = 3;
        first_request_pending = 1'b1;
      end
    join
    step_time(48'd2000000);

    // ring reset with a read in flight, then an access in the first ring cycle after release
    fork
      ring_access(1'b0, 4'd0, 16'h0000, 32'd0);
      begin
        #80.0;
        ring_rst_n = 1'b0;
        #30.0;
        ring_rst_n = 1'b1;
      end
    join
    ring_wait_ready();
    ring_access(1'b0, 4'd1, 16'h0100, 32'd0);

    #50.0;
    traffic_on = 1'b0;
    #150.0;

    $display("XCHECK cycles %0d, requests %0d, grants %0d, rejects %0d, drops %0d, overruns %0d, status words %0d",
             checked_cycles, requests, grants, rejects, drops, overruns, status_words);
    $display("XCHECK ring accesses served %0d, unserved %0d, lost to the ring reset %0d",
             ring_served, ring_unserved, ring_lost);
    $display("XCHECK cycles with unknown event fields while not valid %0d, unknown ring fields while not valid %0d",
             event_data_unknown_idle, ring_data_unknown_idle);

    // the run shows nothing unless traffic reached every port
    if (granted_ports != '1) begin
      fail($sformatf("grants reached only ports %b", granted_ports));
    end
    if (rejects == 0 || drops == 0 || overruns == 0) begin
      fail("no reject, drop or overrun was seen");
    end
    if (ring_served != 10 || ring_lost != 1) begin
      fail("ring accesses were not served as planned");
    end

    if (failures != 0) begin
      $fatal(1, "the run did not reach what it needs to show");
    end
    $display("XCHECK PASS");
    $finish(0);
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog");
    $fatal(1, "time-out");
  end

endmodule

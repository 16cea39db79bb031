`timescale 1ns/1ps

module mac_model #(
  parameter real PHASE_NS = 0.0
) (
  input  logic               core_clk,
  output logic               port_clk,
  input  logic               mac_hold,
  output logic               status_valid,
  output logic               status_express,
  output logic [13:0]        status_length,
  output logic [23:0]        status_time,
  output logic               status_empty,
  input  logic               take_valid,
  input  real                take_time,
  input  logic [13:0]        take_length,
  input  logic               take_express,
  input  logic [5:0]         take_tag,
  input  logic [15:0]        lead_ns,
  input  logic               paused,
  input  logic               honours_hold,
  input  logic signed [15:0] ppm,
  input  real                byte_time,
  input  longint             switch_ns,
  output logic               done_valid,
  output logic [5:0]         done_tag,
  output real                busy_before,
  output real                step_from,
  output real                step_until,
  output real                idle_since,
  output logic               holding,
  output logic               fault
);

  typedef struct packed {
    logic [13:0] length;
    logic        express;
    logic [5:0]  tag;
    logic [31:0] kind_order;
    logic [63:0] ready_ps;
  } frame_t;

  typedef struct packed {
    logic        express;
    logic [13:0] length;
    logic [23:0] finish;
  } status_t;

  frame_t  express_queue [$];
  frame_t  preempt_queue [$];
  status_t status_queue [$];
  logic [5:0] done_queue [$];

  frame_t express_frame;
  frame_t preempt_frame;
  int     express_left = 0;
  int     preempt_left = 0;
  int     express_taken = 0;
  int     preempt_taken = 0;
  int     express_retired = 0;
  int     preempt_retired = 0;
  real    busy_ns = 0.0;

  initial begin
    status_valid = 1'b0;
    status_express = 1'b0;
    status_length = '0;
    status_time = '0;
    status_empty = 1'b1;
    done_valid = 1'b0;
    done_tag = '0;
    busy_before = 0.0;
    step_from = 0.0;
    step_until = 0.0;
    idle_since = 0.0;
    holding = 1'b0;
    fault = 1'b0;
  end

  function automatic real scale();
    return 1.0 + real'(ppm) * 1.0e-6;
  endfunction

  function automatic logic [63:0] ps_of(input real ns);
    return 64'(longint'(ns * 1000.0));
  endfunction

  // port clock, slowed or sped up with the wire
  initial begin
    real next_edge;
    port_clk = 1'b0;
    next_edge = PHASE_NS;
    forever begin
      #(next_edge - $realtime);
      port_clk = ~port_clk;
      next_edge = next_edge + 3.2 / scale();
    end
  end

  // frames from the queue manager
  always @(posedge core_clk) begin
    if (take_valid) begin
      frame_t frame;
      frame.length = take_length;
      frame.express = take_express;
      frame.tag = take_tag;
      frame.ready_ps = ps_of(take_time + real'(lead_ns));
      if (take_express && honours_hold) begin
        frame.kind_order = 32'(express_taken);
        express_taken = express_taken + 1;
        express_queue.push_back(frame);
      end else begin
        frame.kind_order = 32'(take_express ? express_taken : preempt_taken);
        if (take_express) begin
          express_taken = express_taken + 1;
        end else begin
          preempt_taken = preempt_taken + 1;
        end
        preempt_queue.push_back(frame);
      end
    end
  end

  function automatic bit ready(ref frame_t queue [$]);
    return queue.size() > 0 && queue[0].ready_ps <= ps_of($realtime);
  endfunction

  function automatic real earliest_ready();
    real earliest;
    earliest = 1.0e18;
    if (express_queue.size() > 0) begin
      earliest = real'(express_queue[0].ready_ps) / 1000.0;
    end
    if (preempt_queue.size() > 0 && real'(preempt_queue[0].ready_ps) / 1000.0 < earliest) begin
      earliest = real'(preempt_queue[0].ready_ps) / 1000.0;
    end
    return earliest;
  endfunction

  task automatic retire(input frame_t frame);
    status_t status;
    // statuses of one kind must leave in the order their grants came
    if (frame.express) begin
      if (frame.kind_order != 32'(express_retired)) begin
        fault = 1'b1;
      end
      express_retired = express_retired + 1;
    end else begin
      if (frame.kind_order != 32'(preempt_retired)) begin
        fault = 1'b1;
      end
      preempt_retired = preempt_retired + 1;
    end
    status.express = frame.express;
    status.length = frame.length;
    status.finish = switch_ns[23:0];
    status_queue.push_back(status);
    done_queue.push_back(frame.tag);
  endtask

  // wire, in steps of up to sixteen bytes
  initial begin
    real byte_ns;
    int  chunk;
    bit  express_sent;
    forever begin
      byte_ns = byte_time / scale();
      chunk = 0;
      express_sent = 1'b0;
      if (!paused) begin
        if (honours_hold) begin
          if (express_left == 0 && ready(express_queue)) begin
            express_frame = express_queue.pop_front();
            express_left = int'(express_frame.length) + 20;
          end
          if (express_left == 0 && preempt_left == 0 && !mac_hold && ready(preempt_queue)) begin
            preempt_frame = preempt_queue.pop_front();
            preempt_left = int'(preempt_frame.length) + 20;
          end
          if (express_left > 0) begin
            chunk = express_left < 16 ? express_left : 16;
            express_left = express_left - chunk;
            express_sent = 1'b1;
          end else if (preempt_left > 0 && !mac_hold) begin
            chunk = preempt_left < 16 ? preempt_left : 16;
            preempt_left = preempt_left - chunk;
          end
        end else begin
          // without preemption every frame goes out in grant order
          if (express_left == 0 && preempt_left == 0 && ready(express_queue)) begin
            express_frame = express_queue.pop_front();
            express_left = int'(express_frame.length) + 20;
          end
          if (express_left == 0 && preempt_left == 0 && ready(preempt_queue)) begin
            preempt_frame = preempt_queue.pop_front();
            preempt_left = int'(preempt_frame.length) + 20;
          end
          if (express_left > 0) begin
            chunk = express_left < 16 ? express_left : 16;
            express_left = express_left - chunk;
            express_sent = 1'b1;
          end else if (preempt_left > 0) begin
            chunk = preempt_left < 16 ? preempt_left : 16;
            preempt_left = preempt_left - chunk;
          end
        end
      end
      holding = express_left > 0 || preempt_left > 0 || express_queue.size() > 0 || preempt_queue.size() > 0;

      if (chunk > 0) begin
        busy_before = busy_ns;
        step_from = $realtime;
        step_until = $realtime + real'(chunk) * byte_ns;
        busy_ns = busy_ns + real'(chunk) * byte_ns;
        #(real'(chunk) * byte_ns);

        if (express_sent && express_left == 0) begin
          retire(express_frame);
        end
        if (!express_sent && preempt_left == 0) begin
          retire(preempt_frame);
        end
        if (express_left == 0 && preempt_left == 0) begin
          idle_since = $realtime;
        end
      end else if (!holding) begin
        @(posedge core_clk);
      end else if (earliest_ready() > $realtime && earliest_ready() - $realtime < 16.0 * byte_ns) begin
        #(earliest_ready() - $realtime);
      end else begin
        #(16.0 * byte_ns);
      end
    end
  end

  // status words and the empty level
  always @(posedge port_clk) begin
    // empty stays low in the cycle of the last status word, so the word is never overtaken
    status_empty <= !paused && express_left == 0 && preempt_left == 0 && status_queue.size() == 0
                    && !ready(express_queue) && !ready(preempt_queue);
    if (!paused && status_queue.size() > 0) begin
      status_t status;
      status = status_queue.pop_front();
      status_valid <= 1'b1;
      status_express <= status.express;
      status_length <= status.length;
      status_time <= status.finish;
    end else begin
      status_valid <= 1'b0;
    end
  end

  // completions back to the bench, one a core cycle
  always @(posedge core_clk) begin
    if (done_queue.size() > 0) begin
      done_valid <= 1'b1;
      done_tag <= done_queue.pop_front();
    end else begin
      done_valid <= 1'b0;
    end
  end

endmodule

module port_ogt
  import sch_pkg::*;
#(
  parameter int OGT_DEPTH = 32
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [31:0]                   time_now,
  input  logic                          time_step,
  input  logic [5:0]                    cfg_wire_overhead,
  input  logic [CLASSES-1:0][16:0]      cfg_send_slope,
  input  logic                          alloc_valid,
  input  logic [2:0]                    alloc_class,
  input  logic [2:0]                    alloc_ingress,
  input  logic                          alloc_express,
  input  logic [LENGTH_BITS:0]          alloc_wire,
  input  logic [DEADLINE_BITS-1:0]      alloc_deadline,
  input  logic [15:0]                   alloc_transmit,
  input  logic                          alloc_skip,
  input  logic                          status_valid,
  input  logic                          status_express,
  input  logic [LENGTH_BITS-1:0]        status_length,
  input  logic [STATUS_TIME_BITS-1:0]   status_time,
  input  logic                          drain_wait,
  input  logic                          flush,
  output logic                          full,
  output logic [7:0]                    count,
  output logic                          retire_busy,
  output logic                          recon_valid,
  output logic [2:0]                    recon_class,
  output logic [31:0]                   recon_value,
  output logic                          overrun_valid,
  output logic [2:0]                    overrun_ingress,
  output logic [2:0]                    overrun_class,
  output logic                          correction_valid,
  output logic                          correction_express,
  output logic [31:0]                   correction_time,
  output logic [15:0]                   status_drop_count,
  output logic [15:0]                   overrun_count
);

  localparam int INDEX_BITS = (OGT_DEPTH > 32) ? 6 : ((OGT_DEPTH > 16) ? 5 : 4);
  localparam int COUNT_BITS = INDEX_BITS + 1;

  // list 0 holds preemptable frames, list 1 express frames
  logic [OGT_DEPTH-1:0]                    entry_valid;
  logic [OGT_DEPTH-1:0]                    entry_skip;
  logic [OGT_DEPTH-1:0][INDEX_BITS-1:0]    entry_next;
  logic [OGT_DEPTH-1:0][2:0]               entry_class;
  logic [OGT_DEPTH-1:0][2:0]               entry_ingress;
  logic [OGT_DEPTH-1:0][LENGTH_BITS:0]     entry_wire;
  logic [OGT_DEPTH-1:0][DEADLINE_BITS-1:0] entry_deadline;
  logic [OGT_DEPTH-1:0][15:0]              entry_transmit;
  logic [1:0][INDEX_BITS-1:0]              head;
  logic [1:0][INDEX_BITS-1:0]              tail;
  logic [1:0]                              empty;
  logic [1:0][21:0]                        outstanding;
  logic [INDEX_BITS-1:0]                   free_index;
  logic [COUNT_BITS-1:0]                   used;

  // retire decision: a status word, or one entry a cycle while the port is down
  logic                  retire_express;
  logic                  retire_request;
  logic                  retire;
  logic                  drop;
  logic [INDEX_BITS-1:0] retire_index;

  assign retire_express = flush ? empty[0] : status_express;
  assign retire_request = flush ? empty != 2'b11 : status_valid && !drain_wait;
  assign retire = retire_request && !empty[retire_express];
  assign drop = status_valid && (flush || drain_wait || empty[status_express]);
  assign retire_index = head[retire_express];

  // list pointers
  logic [1:0] append;
  logic [1:0] remove;

  assign append = {alloc_valid && alloc_express, alloc_valid && !alloc_express};
  assign remove = {retire && retire_express, retire && !retire_express};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      empty <= 2'b11;
    end else begin
      for (int list = 0; list < 2; list++) begin
        if (append[list]) begin
          tail[list] <= free_index;
          if (empty[list] || (remove[list] && head[list] == tail[list])) begin
            head[list] <= free_index;
          end else if (remove[list]) begin
            head[list] <= entry_next[head[list]];
          end
          empty[list] <= 1'b0;
        end else if (remove[list]) begin
          if (head[list] == tail[list]) begin
            empty[list] <= 1'b1;
          end else begin
            head[list] <= entry_next[head[list]];
          end
        end
      end
    end
  end

  // next links, written on append behind the old tail
  always_ff @(posedge clk) begin
    for (int list = 0; list < 2; list++) begin
      if (append[list] && !empty[list]) begin
        entry_next[tail[list]] <= free_index;
      end
    end
  end

  // entry flags and fill
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_skip <= '0;
      used <= '0;
    end else begin
      if (time_step) begin
        entry_skip <= '1;
      end
      if (retire) begin
        entry_valid[retire_index] <= 1'b0;
      end
      if (alloc_valid) begin
        entry_valid[free_index] <= 1'b1;
        entry_skip[free_index] <= alloc_skip || time_step;
      end
      used <= used + COUNT_BITS'(alloc_valid) - COUNT_BITS'(retire);
    end
  end

  assign full = used == COUNT_BITS'(OGT_DEPTH);
  assign count = 8'(used);

  // first free entry, ready a cycle ahead; allocations are at least two cycles apart
  always_ff @(posedge clk) begin
    free_index <= '0;
    for (int entry = OGT_DEPTH - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry]) begin
        free_index <= INDEX_BITS'(entry);
      end
    end
  end

  // gated entry banks
  for (genvar entry = 0; entry < OGT_DEPTH; entry++) begin : g_entry
    logic entry_clock;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(alloc_valid && free_index == INDEX_BITS'(entry)),
      .scan_en(scan_en),
      .clk_gated(entry_clock)
    );

    logic [2:0]               class_code;
    logic [2:0]               ingress;
    logic [LENGTH_BITS:0]     wire_bytes;
    logic [DEADLINE_BITS-1:0] deadline;
    logic [15:0]              transmit;

    always_ff @(posedge entry_clock) begin
      class_code <= alloc_class;
      ingress <= alloc_ingress;
      wire_bytes <= alloc_wire;
      deadline <= alloc_deadline;
      transmit <= alloc_transmit;
    end

    assign entry_class[entry] = class_code;
    assign entry_ingress[entry] = ingress;
    assign entry_wire[entry] = wire_bytes;
    assign entry_deadline[entry] = deadline;
    assign entry_transmit[entry] = transmit;
  end

  // transmit time still outstanding in each list
  logic [1:0][21:0] outstanding_next;

  always_comb begin
    for (int list = 0; list < 2; list++) begin
      outstanding_next[list] = outstanding[list];
      if (append[list]) begin
        outstanding_next[list] = outstanding_next[list] + 22'(alloc_transmit);
      end
      if (remove[list]) begin
        outstanding_next[list] = outstanding_next[list] - 22'(entry_transmit[retire_index]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding_next;
    end
  end

  // retire stage 1: read the entry, rebuild the completion time
  logic                     retired;
  logic                     retired_flush;
  logic                     retired_express;
  logic                     retired_skip;
  logic [2:0]               retired_class;
  logic [2:0]               retired_ingress;
  logic [DEADLINE_BITS-1:0] retired_deadline;
  logic [15:0]              retired_difference;
  logic [16:0]              retired_slope;
  logic [31:0]              retired_completion;
  logic [21:0]              retired_outstanding;
  logic                     completion_wrap;

  // the completion time carries 24 bits; the upper bits come from switch time, one lower when it wrapped
  assign completion_wrap = status_time > time_now[23:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retired <= 1'b0;
    end else begin
      retired <= retire;
    end
  end

  always_ff @(posedge clk) begin
    retired_flush <= flush;
    retired_express <= retire_express;
    retired_skip <= entry_skip[retire_index] || time_step;
    retired_class <= entry_class[retire_index];
    retired_ingress <= entry_ingress[retire_index];
    retired_deadline <= entry_deadline[retire_index];
    retired_slope <= cfg_send_slope[entry_class[retire_index]];
    retired_completion <= {time_now[31:24] - 8'(completion_wrap), status_time};
    retired_outstanding <= outstanding_next[retire_express];
    if (flush) begin
      retired_difference <= 16'(entry_wire[retire_index]);
    end else begin
      retired_difference <= 16'(entry_wire[retire_index]) - 16'(cfg_wire_overhead) - 16'(status_length);
    end
  end

  assign retire_busy = retired && !retired_flush;

  // retire stage 2: credit reconciliation, overrun, projection correction
  logic                     checked;
  logic [DEADLINE_BITS-1:0] lateness;
  logic                     overrun;

  assign checked = retired && !retired_flush && !retired_skip && !time_step;
  assign lateness = retired_completion[29:6] - retired_deadline;
  assign overrun = checked && !lateness[DEADLINE_BITS-1] && lateness != '0;

  logic signed [31:0] difference_signed;
  logic signed [31:0] slope_signed;
  logic signed [31:0] product;

  // the product fits 32 bits: at most 16,446 bytes times a slope below 2.0
  assign difference_signed = {{16{retired_difference[15]}}, retired_difference};
  assign slope_signed = {15'd0, retired_slope};
  assign product = difference_signed * slope_signed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recon_valid <= 1'b0;
      overrun_valid <= 1'b0;
      correction_valid <= 1'b0;
    end else begin
      recon_valid <= retired;
      overrun_valid <= overrun;
      correction_valid <= checked;
    end
  end

  always_ff @(posedge clk) begin
    recon_class <= retired_class;
    recon_value <= product;
    overrun_ingress <= retired_ingress;
    overrun_class <= retired_class;
    correction_express <= retired_express;
    correction_time <= retired_completion + 32'(retired_outstanding);
  end

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_drop_count <= '0;
      overrun_count <= '0;
    end else begin
      if (drop && status_drop_count != 16'hFFFF) begin
        status_drop_count <= status_drop_count + 16'd1;
      end
      if (overrun && overrun_count != 16'hFFFF) begin
        overrun_count <= overrun_count + 16'd1;
      end
    end
  end

endmodule

module port_status_fifo
  import sch_pkg::*;
(
  input  logic                        port_clk,
  input  logic                        port_rst_n,
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        scan_en,
  input  logic                        mac_status_valid,
  input  logic                        mac_status_express,
  input  logic [LENGTH_BITS-1:0]      mac_status_length,
  input  logic [STATUS_TIME_BITS-1:0] mac_status_time,
  output logic                        port_ready,
  input  logic                        port_up,
  input  logic                        read_allowed,
  output logic                        read,
  output logic                        empty,
  output logic                        status_valid,
  output logic                        status_express,
  output logic [LENGTH_BITS-1:0]      status_length,
  output logic [STATUS_TIME_BITS-1:0] status_time
);

  localparam int WORD_BITS = 1 + LENGTH_BITS + STATUS_TIME_BITS;

  logic [7:0][WORD_BITS-1:0] memory;
  logic [3:0]                write_binary;
  logic [3:0]                write_gray;
  logic [3:0]                read_binary;
  logic [3:0]                read_gray;

  // port side: pin registers, write, full
  logic                        in_valid;
  logic                        in_express;
  logic [LENGTH_BITS-1:0]      in_length;
  logic [STATUS_TIME_BITS-1:0] in_time;
  logic [3:0]                  read_gray_seen;
  logic                        full;
  logic                        write;
  logic [3:0]                  write_binary_next;

  always_ff @(posedge port_clk) begin
    if (!port_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= mac_status_valid;
    end
  end

  always_ff @(posedge port_clk) begin
    in_express <= mac_status_express;
    in_length <= mac_status_length;
    in_time <= mac_status_time;
  end

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_read_sync
    sync_bit u_sync (
      .clk(port_clk),
      .rst_n(port_rst_n),
      .data_in(read_gray[bit_index]),
      .data_out(read_gray_seen[bit_index])
    );
  end

  assign full = write_gray == {~read_gray_seen[3:2], read_gray_seen[1:0]};
  assign write = in_valid && !full;
  assign write_binary_next = write_binary + 4'd1;

  // the ready flag drops on the same edge as the write pointer resets
  always_ff @(posedge port_clk) begin
    if (!port_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
      port_ready <= 1'b0;
    end else begin
      port_ready <= 1'b1;
      if (write) begin
        write_binary <= write_binary_next;
        write_gray <= write_binary_next ^ (write_binary_next >> 1);
      end
    end
  end

  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic entry_clock;

    clock_gate u_entry_gate (
      .clk(port_clk),
      .enable(write && write_binary[2:0] == 3'(entry)),
      .scan_en(scan_en),
      .clk_gated(entry_clock)
    );

    logic [WORD_BITS-1:0] word;

    always_ff @(posedge entry_clock) begin
      word <= {in_express, in_length, in_time};
    end

    assign memory[entry] = word;
  end

  // core side: the write pointer takes one stage more than the port ready flag, so that a pointer reset
  // is never seen before the port goes down
  logic [3:0] write_gray_sync;
  logic [3:0] write_gray_seen;
  logic [3:0] read_binary_next;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_write_sync
    sync_bit u_sync (
      .clk(core_clk),
      .rst_n(core_rst_n),
      .data_in(write_gray[bit_index]),
      .data_out(write_gray_sync[bit_index])
    );
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_gray_seen <= '0;
    end else begin
      write_gray_seen <= write_gray_sync;
    end
  end

  assign empty = read_gray == write_gray_seen;
  assign read = port_up && read_allowed && !empty;
  assign read_binary_next = read_binary + 4'd1;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !port_up) begin
      read_binary <= '0;
      read_gray <= '0;
      status_valid <= 1'b0;
    end else begin
      status_valid <= read;
      if (read) begin
        read_binary <= read_binary_next;
        read_gray <= read_binary_next ^ (read_binary_next >> 1);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (read) begin
      {status_express, status_length, status_time} <= memory[read_binary[2:0]];
    end
  end

endmodule

module top_lookup
  import sch_pkg::*;
#(
  localparam int SUM_BITS = DEADLINE_BITS + 6,
  localparam int ENTRY_BITS = 50
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [PORTS-1:0]                    candidate_valid,
  input  logic [PORTS-1:0][STREAM_BITS-1:0]   candidate_stream,
  input  logic [PORTS-1:0][1:0]               head_bank,
  input  logic [PORTS-1:0][2:0]               head_egress,
  input  logic [PORTS-1:0][LENGTH_BITS-1:0]   head_length,
  input  logic [PORTS-1:0][SUM_BITS-1:0]      head_arrival,
  input  logic [PORTS-1:0]                    taken,
  output logic [PORTS-1:0]                    issue,
  output logic [PORTS-1:0]                    result_valid,
  output logic [PORTS-1:0][2:0]               result_egress,
  output logic [PORTS-1:0]                    result_reject,
  output logic [PORTS-1:0][2:0]               result_class,
  output logic [PORTS-1:0][LENGTH_BITS-1:0]   result_length,
  output logic [PORTS-1:0][DEADLINE_BITS-1:0] result_deadline,
  output logic [PORTS-1:0]                    rejected,
  input  logic                                ring_request,
  input  logic                                ring_write,
  input  logic [STREAM_BITS-1:0]              ring_stream,
  input  logic [STREAM_WORD_BITS-1:0]         ring_write_data,
  output logic                                ring_done,
  output logic [ENTRY_BITS-1:0]               ring_read_data
);

  localparam int BANKS = 4;

  logic [BANKS-1:0]                       bank_enable;
  logic [BANKS-1:0]                       bank_write;
  logic [7:0]                             bank_address [BANKS];
  logic [STREAM_WORD_BITS-1:0]            bank_write_data [BANKS];
  // Word bits 63:50 are written as zero, and budget bits 31:30 fall outside the coarse deadline.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [STREAM_WORD_BITS-1:0]            bank_read_data [BANKS];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [PORTS-1:0]                       bank_want [BANKS];
  logic [PORTS-1:0]                       bank_pick [BANKS];
  logic [PORTS-1:0]                       bank_mask [BANKS];
  logic [7:0]                             lane_address [BANKS];
  logic [BANKS-1:0]                       ring_start;
  logic                                   ring_busy;
  logic                                   ring_read;
  logic                                   ring_capture;
  logic [PORTS-1:0]                       lookup_read;
  logic [PORTS-1:0]                       lookup_capture;
  logic [PORTS-1:0]                       lookup_reject;
  logic [PORTS-1:0][2:0]                  lookup_class;
  logic [PORTS-1:0][SUM_BITS-1:0]         deadline_sum;

  function automatic logic [PORTS-1:0] lowest(input logic [PORTS-1:0] bits);
    return bits & (~bits + PORTS'(1));
  endfunction

  // bank arbitration, round robin from the lane after the last winner
  always_comb begin
    issue = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int lane = 0; lane < PORTS; lane++) begin
        bank_want[bank][lane] = candidate_valid[lane] && candidate_stream[lane][1:0] == 2'(bank);
      end
      if ((bank_want[bank] & bank_mask[bank]) != 0) begin
        bank_pick[bank] = lowest(bank_want[bank] & bank_mask[bank]);
      end else begin
        bank_pick[bank] = lowest(bank_want[bank]);
      end
      issue = issue | bank_pick[bank];
      lane_address[bank] = '0;
      for (int lane = 0; lane < PORTS; lane++) begin
        lane_address[bank] = lane_address[bank] | ({8{bank_pick[bank][lane]}} & candidate_stream[lane][STREAM_BITS-1:2]);
      end
      ring_start[bank] = ring_request && !ring_busy && !ring_done && ring_stream[1:0] == 2'(bank) && bank_want[bank] == 0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_mask[bank] <= '0;
      end
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (bank_want[bank] != 0) begin
          bank_mask[bank] <= ~(bank_pick[bank] | (bank_pick[bank] - PORTS'(1)));
        end
      end
    end
  end

  // sram address registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_enable[bank] <= bank_want[bank] != 0 || ring_start[bank];
        bank_write[bank] <= ring_start[bank] && ring_write;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank_want[bank] != 0) begin
        bank_address[bank] <= lane_address[bank];
      end else if (ring_start[bank]) begin
        bank_address[bank] <= ring_stream[STREAM_BITS-1:2];
      end
      if (ring_start[bank]) begin
        bank_write_data[bank] <= ring_write_data;
      end
    end
  end

  // stream table banks
  sram_stream u_stream_mem_0 (
    .clk(clk),
    .enable(bank_enable[0]),
    .write(bank_write[0]),
    .address(bank_address[0]),
    .write_data(bank_write_data[0]),
    .read_data(bank_read_data[0])
  );

  sram_stream u_stream_mem_1 (
    .clk(clk),
    .enable(bank_enable[1]),
    .write(bank_write[1]),
    .address(bank_address[1]),
    .write_data(bank_write_data[1]),
    .read_data(bank_read_data[1])
  );

  sram_stream u_stream_mem_2 (
    .clk(clk),
    .enable(bank_enable[2]),
    .write(bank_write[2]),
    .address(bank_address[2]),
    .write_data(bank_write_data[2]),
    .read_data(bank_read_data[2])
  );

  sram_stream u_stream_mem_3 (
    .clk(clk),
    .enable(bank_enable[3]),
    .write(bank_write[3]),
    .address(bank_address[3]),
    .write_data(bank_write_data[3]),
    .read_data(bank_read_data[3])
  );

  // read tracking
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_read <= '0;
      lookup_capture <= '0;
      ring_read <= 1'b0;
      ring_capture <= 1'b0;
      ring_done <= 1'b0;
      ring_busy <= 1'b0;
    end else begin
      lookup_read <= issue;
      lookup_capture <= lookup_read;
      ring_read <= ring_start != 0;
      ring_capture <= ring_read;
      ring_done <= ring_capture;
      if (ring_start != 0) begin
        ring_busy <= 1'b1;
      end else if (ring_done) begin
        ring_busy <= 1'b0;
      end
    end
  end

  // Each lane's lookup returns while its request is the FIFO head, so the head's stream
  // selects the bank. Word bits 63:32 hold STREAM_HI and bits 31:0 STREAM_LO.
  always_comb begin
    for (int lane = 0; lane < PORTS; lane++) begin
      logic                   stream_valid;
      logic [2:0]             stream_class;
      logic [LENGTH_BITS-1:0] max_frame;
      logic [SUM_BITS-1:0]    budget;
      stream_valid = bank_read_data[head_bank[lane]][49];
      stream_class = bank_read_data[head_bank[lane]][46 +: 3];
      max_frame = bank_read_data[head_bank[lane]][32 +: LENGTH_BITS];
      budget = bank_read_data[head_bank[lane]][SUM_BITS-1:0];
      lookup_reject[lane] = !stream_valid || head_length[lane] > max_frame;
      lookup_class[lane] = stream_valid ? stream_class : 3'd0;
      deadline_sum[lane] = head_arrival[lane] + budget;
    end
  end

  // lane result registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= '0;
      rejected <= '0;
    end else begin
      for (int lane = 0; lane < PORTS; lane++) begin
        if (lookup_capture[lane]) begin
          result_valid[lane] <= 1'b1;
        end else if (taken[lane]) begin
          result_valid[lane] <= 1'b0;
        end
        rejected[lane] <= lookup_capture[lane] && lookup_reject[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < PORTS; lane++) begin
      if (lookup_capture[lane]) begin
        result_egress[lane] <= head_egress[lane];
        result_reject[lane] <= lookup_reject[lane];
        result_class[lane] <= lookup_class[lane];
        result_length[lane] <= head_length[lane];
        result_deadline[lane] <= deadline_sum[lane][SUM_BITS-1:6];
      end
    end
  end

  // ring access result
  always_ff @(posedge clk) begin
    if (ring_capture) begin
      ring_read_data <= bank_read_data[ring_stream[1:0]][ENTRY_BITS-1:0];
    end
  end

endmodule

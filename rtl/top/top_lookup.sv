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
  input  logic [PORTS-1:0][LENGTH_BITS-1:0]   head_length,
  input  logic [PORTS-1:0][ARRIVAL_BITS-1:0]  head_arrival,
  input  logic [ARRIVAL_BITS-1:0]             switch_time,
  input  logic                                switch_step,
  input  logic [PORTS-1:0]                    taken,
  output logic [PORTS-1:0]                    issue,
  output logic [PORTS-1:0]                    result_loading,
  output logic [PORTS-1:0]                    result_valid,
  output logic [PORTS-1:0]                    result_reject,
  output logic [PORTS-1:0]                    result_unchecked,
  output logic [PORTS-1:0][2:0]               result_class,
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
  localparam int SPLIT_BITS = 14;
  localparam int HIGH_BITS = SUM_BITS - SPLIT_BITS;
  localparam int HALF_BITS = ARRIVAL_BITS / 2;

  logic [BANKS-1:0]                       bank_enable;
  logic [BANKS-1:0]                       bank_write;
  logic [7:0]                             bank_address [BANKS];
  logic [STREAM_WORD_BITS-1:0]            bank_write_data [BANKS];
  // Word bits 63:50 are written as zero, and budget bits 31:30 fall outside the coarse deadline.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [STREAM_WORD_BITS-1:0]            bank_read_data [BANKS];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [STREAM_BITS-1:0]                 stream [PORTS];
  logic [PORTS-1:0]                       bank_want [BANKS];
  logic [PORTS-1:0]                       bank_pick [BANKS];
  logic [PORTS-1:0]                       bank_mask [BANKS];
  logic [7:0]                             lane_address [BANKS];
  logic [BANKS-1:0]                       ring_start;
  logic                                   ring_busy;
  logic                                   ring_read;
  logic                                   ring_capture;
  logic [PORTS-1:0]                       bank_reading [BANKS];
  logic [PORTS-1:0]                       bank_returning [BANKS];
  logic [ARRIVAL_BITS-1:0]                reading_arrival [BANKS];
  logic [LENGTH_BITS-1:0]                 reading_length [BANKS];
  logic [SUM_BITS-1:0]                    bank_arrival [BANKS];
  logic [LENGTH_BITS-1:0]                 bank_length [BANKS];
  logic [BANKS-1:0]                       bank_reject;
  logic [2:0]                             bank_class [BANKS];
  logic [SPLIT_BITS:0]                    low_sum [BANKS];
  logic [HIGH_BITS-1:0]                   high_sum [BANKS];
  logic [HIGH_BITS-1:0]                   high_sum_carry [BANKS];
  logic [ARRIVAL_BITS-1:0]                base_time;
  logic                                   base_old;
  logic [ARRIVAL_BITS-1:0]                latest_arrival;
  logic [1:0]                             base_turns;
  logic                                   base_bit;
  logic                                   step_late;
  logic [2:0]                             future_next [BANKS];
  logic [2:0]                             early_next [BANKS];
  logic [2:0]                             future_parts [BANKS];
  logic [2:0]                             early_parts [BANKS];
  logic [BANKS-1:0]                       bank_unchecked;
  logic [PORTS-1:0]                       lookup_unchecked;
  logic [PORTS-1:0]                       lookup_capture;
  logic [PORTS-1:0]                       lookup_reject;
  logic [PORTS-1:0][2:0]                  lookup_class;
  logic [PORTS-1:0][SPLIT_BITS-7:0]       lookup_low;
  logic [PORTS-1:0]                       lookup_carry;
  logic [PORTS-1:0][HIGH_BITS-1:0]        lookup_high;
  logic [PORTS-1:0][HIGH_BITS-1:0]        lookup_high_carry;
  logic [PORTS-1:0][SPLIT_BITS-7:0]       deadline_low;
  logic [PORTS-1:0]                       deadline_carry;
  logic [PORTS-1:0][HIGH_BITS-1:0]        deadline_high;
  logic [PORTS-1:0][HIGH_BITS-1:0]        deadline_high_carry;

  function automatic logic [PORTS-1:0] lowest(input logic [PORTS-1:0] bits);
    return bits & (~bits + PORTS'(1));
  endfunction

  // bank arbitration, round robin from the lane after the last winner
  always_comb begin
    for (int lane = 0; lane < PORTS; lane++) begin
      stream[lane] = candidate_stream[lane];
    end
  end

  always_comb begin
    issue = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int lane = 0; lane < PORTS; lane++) begin
        bank_want[bank][lane] = candidate_valid[lane] && stream[lane][1:0] == 2'(bank);
      end
      if ((bank_want[bank] & bank_mask[bank]) != 0) begin
        bank_pick[bank] = lowest(bank_want[bank] & bank_mask[bank]);
      end else begin
        bank_pick[bank] = lowest(bank_want[bank]);
      end
      issue = issue | bank_pick[bank];
      lane_address[bank] = '0;
      for (int lane = 0; lane < PORTS; lane++) begin
        lane_address[bank] = lane_address[bank] | ({8{bank_pick[bank][lane]}} & stream[lane][STREAM_BITS-1:2]);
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
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_reading[bank] <= '0;
        bank_returning[bank] <= '0;
      end
      ring_read <= 1'b0;
      ring_capture <= 1'b0;
      ring_done <= 1'b0;
      ring_busy <= 1'b0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_reading[bank] <= bank_pick[bank];
        bank_returning[bank] <= bank_reading[bank];
      end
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

  // The checks and the deadline sum are made once per bank, on the request of the lane that
  // the bank serves. Its arrival and length are picked up during the SRAM read, so the SRAM
  // output goes straight into the adders. The upper half of the sum is formed for both
  // carries, and the carry of the lower half selects one in the next cycle.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      reading_arrival[bank] = '0;
      reading_length[bank] = '0;
      for (int lane = 0; lane < PORTS; lane++) begin
        reading_arrival[bank] = reading_arrival[bank] | ({ARRIVAL_BITS{bank_reading[bank][lane]}} & head_arrival[lane]);
        reading_length[bank] = reading_length[bank] | ({LENGTH_BITS{bank_reading[bank][lane]}} & head_length[lane]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_arrival[bank] <= reading_arrival[bank][SUM_BITS-1:0];
      bank_length[bank] <= reading_length[bank];
    end
  end

  // The queue manager's clock runs a few cycles ahead of this copy of switch time, so an arrival
  // counts as after switch time only beyond 1,024 ns.
  always_ff @(posedge clk) begin
    latest_arrival <= switch_time + ARRIVAL_BITS'(1024);
  end

  // A request is unchecked when its arrival is after switch time or before the last step.
  // Both are signs of 36-bit differences, taken in halves: each upper half is formed for
  // both borrows during the SRAM read and picked by the lower borrow in the next cycle.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [HALF_BITS-1:0] arrival_high;
      logic [HALF_BITS-1:0] now_high;
      logic [HALF_BITS-1:0] base_high;
      logic [HALF_BITS:0]   future_low;
      logic [HALF_BITS-1:0] future_high;
      logic [HALF_BITS-1:0] future_high_borrow;
      logic [HALF_BITS:0]   early_low;
      logic [HALF_BITS-1:0] early_high;
      logic [HALF_BITS-1:0] early_high_borrow;
      arrival_high = reading_arrival[bank][ARRIVAL_BITS-1:HALF_BITS];
      now_high = latest_arrival[ARRIVAL_BITS-1:HALF_BITS];
      base_high = base_time[ARRIVAL_BITS-1:HALF_BITS];
      future_low = {1'b0, latest_arrival[HALF_BITS-1:0]} - {1'b0, reading_arrival[bank][HALF_BITS-1:0]};
      future_high = now_high - arrival_high;
      future_high_borrow = now_high - arrival_high - HALF_BITS'(1);
      early_low = {1'b0, reading_arrival[bank][HALF_BITS-1:0]} - {1'b0, base_time[HALF_BITS-1:0]};
      early_high = arrival_high - base_high;
      early_high_borrow = arrival_high - base_high - HALF_BITS'(1);
      future_next[bank] = {future_high_borrow[HALF_BITS-1], future_high[HALF_BITS-1], future_low[HALF_BITS]};
      early_next[bank] = {early_high_borrow[HALF_BITS-1], early_high[HALF_BITS-1], early_low[HALF_BITS]};
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      future_parts[bank] <= future_next[bank];
      early_parts[bank] <= early_next[bank];
    end
  end

  // The before-step check stops at the third turn of switch time bit 33 after the step,
  // between 2^34 and 3 x 2^33 ns later, so that the 36-bit differences never wrap.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_time <= '0;
      base_old <= 1'b0;
      base_turns <= '0;
      base_bit <= 1'b0;
      step_late <= 1'b0;
    end else begin
      base_bit <= switch_time[33];
      step_late <= switch_step;
      if (switch_step) begin
        base_time <= switch_time;
        base_old <= 1'b0;
        base_turns <= '0;
      end else if (base_bit != switch_time[33] && !base_old) begin
        base_turns <= base_turns + 2'd1;
        base_old <= base_turns == 2'd2;
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic future;
      logic early;
      future = future_parts[bank][0] ? future_parts[bank][2] : future_parts[bank][1];
      early = early_parts[bank][0] ? early_parts[bank][2] : early_parts[bank][1];
      bank_unchecked[bank] = future || (early && !base_old) || step_late || switch_step;
    end
  end

  // word bits 63:32 hold STREAM_HI, bits 31:0 STREAM_LO
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic                stream_valid;
      logic [SUM_BITS-1:0] budget;
      stream_valid = bank_read_data[bank][49];
      budget = bank_read_data[bank][SUM_BITS-1:0];
      bank_reject[bank] = !stream_valid || bank_length[bank] > bank_read_data[bank][32 +: LENGTH_BITS];
      bank_class[bank] = bank_read_data[bank][46 +: 3];
      low_sum[bank] = (SPLIT_BITS + 1)'(bank_arrival[bank][SPLIT_BITS-1:0]) + (SPLIT_BITS + 1)'(budget[SPLIT_BITS-1:0]);
      high_sum[bank] = bank_arrival[bank][SUM_BITS-1:SPLIT_BITS] + budget[SUM_BITS-1:SPLIT_BITS];
      high_sum_carry[bank] = bank_arrival[bank][SUM_BITS-1:SPLIT_BITS] + budget[SUM_BITS-1:SPLIT_BITS] + HIGH_BITS'(1);
    end
  end

  // back to the lanes
  always_comb begin
    for (int lane = 0; lane < PORTS; lane++) begin
      lookup_capture[lane] = 1'b0;
      lookup_reject[lane] = 1'b0;
      lookup_unchecked[lane] = 1'b0;
      lookup_class[lane] = '0;
      lookup_low[lane] = '0;
      lookup_carry[lane] = 1'b0;
      lookup_high[lane] = '0;
      lookup_high_carry[lane] = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        lookup_capture[lane] = lookup_capture[lane] | bank_returning[bank][lane];
        lookup_reject[lane] = lookup_reject[lane] | (bank_returning[bank][lane] & bank_reject[bank]);
        lookup_unchecked[lane] = lookup_unchecked[lane] | (bank_returning[bank][lane] & bank_unchecked[bank]);
        lookup_class[lane] = lookup_class[lane] | ({3{bank_returning[bank][lane]}} & bank_class[bank]);
        lookup_low[lane] = lookup_low[lane] | ({(SPLIT_BITS - 6){bank_returning[bank][lane]}} & low_sum[bank][SPLIT_BITS-1:6]);
        lookup_carry[lane] = lookup_carry[lane] | (bank_returning[bank][lane] & low_sum[bank][SPLIT_BITS]);
        lookup_high[lane] = lookup_high[lane] | ({HIGH_BITS{bank_returning[bank][lane]}} & high_sum[bank]);
        lookup_high_carry[lane] = lookup_high_carry[lane] | ({HIGH_BITS{bank_returning[bank][lane]}} & high_sum_carry[bank]);
      end
    end
  end

  // lane result registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= '0;
      result_unchecked <= '0;
      rejected <= '0;
    end else begin
      for (int lane = 0; lane < PORTS; lane++) begin
        if (lookup_capture[lane]) begin
          result_valid[lane] <= 1'b1;
        end else if (taken[lane]) begin
          result_valid[lane] <= 1'b0;
        end
        rejected[lane] <= lookup_capture[lane] && lookup_reject[lane];
        if (lookup_capture[lane]) begin
          result_unchecked[lane] <= lookup_unchecked[lane];
        end else if (switch_step) begin
          result_unchecked[lane] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < PORTS; lane++) begin
      if (lookup_capture[lane]) begin
        result_reject[lane] <= lookup_reject[lane];
        result_class[lane] <= lookup_class[lane];
        deadline_low[lane] <= lookup_low[lane];
        deadline_carry[lane] <= lookup_carry[lane];
        deadline_high[lane] <= lookup_high[lane];
        deadline_high_carry[lane] <= lookup_high_carry[lane];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < PORTS; lane++) begin
      result_deadline[lane] = {deadline_carry[lane] ? deadline_high_carry[lane] : deadline_high[lane], deadline_low[lane]};
    end
  end

  assign result_loading = lookup_capture;

  // ring access result
  always_ff @(posedge clk) begin
    if (ring_capture) begin
      ring_read_data <= bank_read_data[ring_stream[1:0]][ENTRY_BITS-1:0];
    end
  end

endmodule

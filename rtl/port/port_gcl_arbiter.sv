module port_gcl_arbiter (
  input  logic        clk,
  input  logic        rst_n,

  // engine prefetch and search, never refused
  input  logic        engine_request,
  input  logic [7:0]  engine_address,
  input  logic [1:0]  engine_tag,

  // copy-back
  input  logic        copy_request,
  input  logic        copy_write,
  input  logic [7:0]  copy_address,
  input  logic [33:0] copy_write_data,
  output logic        copy_grant,

  // ring
  input  logic        ring_request,
  input  logic        ring_write,
  input  logic [7:0]  ring_address,
  input  logic [33:0] ring_write_data,
  output logic        ring_grant,

  // look-ahead reader
  input  logic        reader_request,
  input  logic [7:0]  reader_address,
  input  logic        reader_flush,
  output logic        reader_grant,

  // read returns
  output logic        engine_return,
  output logic        copy_return,
  output logic        ring_return,
  output logic        reader_return,
  output logic [1:0]  return_tag,
  output logic [33:0] return_data,

  // gate-list SRAM pins
  output logic        gcl_en,
  output logic        gcl_we,
  output logic [7:0]  gcl_addr,
  output logic [33:0] gcl_wdata,
  input  logic [33:0] gcl_rdata
);

  localparam int RETURN_STAGES = 5;

  logic        access;
  logic        access_write;
  logic [7:0]  access_address;
  logic [33:0] access_write_data;
  logic [3:0]  access_source;
  logic [1:0]  access_tag;

  logic [3:0]  read_source [RETURN_STAGES];
  logic [1:0]  read_tag [RETURN_STAGES];

  // fixed priority
  assign copy_grant = copy_request && !engine_request;
  assign ring_grant = ring_request && !engine_request && !copy_request;
  assign reader_grant = reader_request && !engine_request && !copy_request && !ring_request;

  assign access = engine_request || copy_request || ring_request || reader_request;

  always_comb begin
    access_write = 1'b0;
    access_address = reader_address;
    access_write_data = '0;
    access_source = 4'b1000;
    access_tag = 2'd0;
    if (engine_request) begin
      access_address = engine_address;
      access_source = 4'b0001;
      access_tag = engine_tag;
    end else if (copy_request) begin
      access_write = copy_write;
      access_address = copy_address;
      access_write_data = copy_write_data;
      access_source = 4'b0010;
      access_tag = 2'd0;
    end else if (ring_request) begin
      access_write = ring_write;
      access_address = ring_address;
      access_write_data = ring_write_data;
      access_source = 4'b0100;
      access_tag = 2'd0;
    end
  end

  // pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gcl_en <= 1'b0;
      gcl_we <= 1'b0;
      gcl_addr <= '0;
      gcl_wdata <= '0;
      return_data <= '0;
    end else begin
      gcl_en <= access;
      gcl_we <= access && access_write;
      gcl_addr <= access_address;
      gcl_wdata <= access_write_data;
      return_data <= gcl_rdata;
    end
  end

  // the word is in return_data four cycles after gcl_en is registered: one
  // register at the top, the SRAM read, and the top's output register.
  // a reader flush drops every reader word in flight, one granted in the
  // same cycle included, so the reader needs no tag.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < RETURN_STAGES; stage++) begin
        read_source[stage] <= '0;
        read_tag[stage] <= '0;
      end
    end else begin
      read_source[0] <= (access && !access_write) ? access_source & {!reader_flush, 3'b111} : 4'b0000;
      read_tag[0] <= access_tag;
      for (int stage = 1; stage < RETURN_STAGES; stage++) begin
        read_source[stage] <= read_source[stage - 1] & {!reader_flush, 3'b111};
        read_tag[stage] <= read_tag[stage - 1];
      end
    end
  end

  assign engine_return = read_source[RETURN_STAGES - 1][0];
  assign copy_return = read_source[RETURN_STAGES - 1][1];
  assign ring_return = read_source[RETURN_STAGES - 1][2];
  assign reader_return = read_source[RETURN_STAGES - 1][3];
  assign return_tag = read_tag[RETURN_STAGES - 1];

endmodule

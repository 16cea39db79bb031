module top_gate_memory
  import sch_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic [PORTS-1:0]                     gcl_en,
  input  logic [PORTS-1:0]                     gcl_we,
  input  logic [PORTS-1:0][GCL_ADDR_BITS-1:0]  gcl_addr,
  input  logic [PORTS-1:0][GCL_WORD_BITS-1:0]  gcl_wdata,
  output logic [PORTS-1:0][GCL_WORD_BITS-1:0]  gcl_rdata
);

  logic [PORTS-1:0]         enable;
  logic [PORTS-1:0]         write;
  logic [GCL_ADDR_BITS-1:0] address [PORTS];
  logic [GCL_WORD_BITS-1:0] write_data [PORTS];
  logic [GCL_WORD_BITS-1:0] read_data [PORTS];
  logic [PORTS-1:0]         read_return;

  // access registers beside each sram
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= '0;
      write <= '0;
      read_return <= '0;
    end else begin
      enable <= gcl_en;
      write <= gcl_we;
      read_return <= enable & ~write;
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      address[port] <= gcl_addr[port];
      write_data[port] <= gcl_wdata[port];
    end
  end

  // gate-list srams
  sram_gate_list u_gcl_mem_0 (
    .clk(clk),
    .enable(enable[0]),
    .write(write[0]),
    .address(address[0]),
    .write_data(write_data[0]),
    .read_data(read_data[0])
  );

  sram_gate_list u_gcl_mem_1 (
    .clk(clk),
    .enable(enable[1]),
    .write(write[1]),
    .address(address[1]),
    .write_data(write_data[1]),
    .read_data(read_data[1])
  );

  sram_gate_list u_gcl_mem_2 (
    .clk(clk),
    .enable(enable[2]),
    .write(write[2]),
    .address(address[2]),
    .write_data(write_data[2]),
    .read_data(read_data[2])
  );

  sram_gate_list u_gcl_mem_3 (
    .clk(clk),
    .enable(enable[3]),
    .write(write[3]),
    .address(address[3]),
    .write_data(write_data[3]),
    .read_data(read_data[3])
  );

  sram_gate_list u_gcl_mem_4 (
    .clk(clk),
    .enable(enable[4]),
    .write(write[4]),
    .address(address[4]),
    .write_data(write_data[4]),
    .read_data(read_data[4])
  );

  sram_gate_list u_gcl_mem_5 (
    .clk(clk),
    .enable(enable[5]),
    .write(write[5]),
    .address(address[5]),
    .write_data(write_data[5]),
    .read_data(read_data[5])
  );

  sram_gate_list u_gcl_mem_6 (
    .clk(clk),
    .enable(enable[6]),
    .write(write[6]),
    .address(address[6]),
    .write_data(write_data[6]),
    .read_data(read_data[6])
  );

  sram_gate_list u_gcl_mem_7 (
    .clk(clk),
    .enable(enable[7]),
    .write(write[7]),
    .address(address[7]),
    .write_data(write_data[7]),
    .read_data(read_data[7])
  );

  // The SRAM output is undefined in cycles without a read, so the return register
  // loads only the word of a read and holds it otherwise.
  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (read_return[port]) begin
        gcl_rdata[port] <= read_data[port];
      end
    end
  end

endmodule

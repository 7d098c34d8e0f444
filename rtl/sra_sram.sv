// SRAM macro wrapper

module sra_sram (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_rdata;
  logic        read_pending;

  // Request registers next to the macro
  // Leave these without reset, because they copy the caller's request
  // registers, which reset, and so are clean one edge into any reset.
  always_ff @(posedge clk) begin
    ram_ce    <= ce;
    ram_we    <= we;
    ram_addr  <= addr;
    ram_wdata <= wdata;
  end

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wdata),
    .rd_out  (ram_rdata)
  );

  // Track reads through the macro
  always_ff @(posedge clk) begin
    read_pending <= ram_ce & ~ram_we;
  end

  // Capture read data only after a read, so idle X never reaches rdata
  always_ff @(posedge clk) begin
    if (read_pending) begin
      rdata <= ram_rdata;
    end
  end

endmodule

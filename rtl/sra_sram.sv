// SRAM macro wrapper

module sra_sram (
  input  logic        clk,
  input  logic        test_mode,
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
  logic        ram_clk;
  logic        read_pending;
  logic        rdata_clk;

  // Request registers next to the macro
  // Leave these without reset, because they copy the caller's request
  // registers, which reset, and so are clean one edge into any reset.
  always_ff @(posedge clk) begin
    ram_ce    <= ce;
    ram_we    <= we;
    ram_addr  <= addr;
    ram_wdata <= wdata;
  end

  // Clock the macro only on the edges that it serves
  // The macro draws its clock power on every edge whatever ce_in holds. ram_ce
  // is stable for the whole cycle before the edge that it serves, and the macro
  // holds no state that a reset clears, so the gate's reset input is tied off.
  sra_clkgate u_ram_gate (
    .clk       (clk),
    .enable    (ram_ce),
    .rst_n     (1'b1),
    .test_mode (test_mode),
    .gclk      (ram_clk)
  );

  fakeram_256x64 u_ram (
    .clk     (ram_clk),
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
  sra_clkgate u_rdata_gate (
    .clk       (clk),
    .enable    (read_pending),
    .rst_n     (1'b1),
    .test_mode (test_mode),
    .gclk      (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata <= ram_rdata;
  end

endmodule

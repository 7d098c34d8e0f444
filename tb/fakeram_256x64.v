// Behavioural model of fakeram_256x64

module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [63:0] wd_in;
  input             clk;
  input             ce_in;

  reg [63:0] mem [0:255];
  integer    row;

  always @(posedge clk) begin
    // Read the old word, or X when the macro is idle
    if (ce_in === 1'b1 && ^addr_in !== 1'bx) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {64{1'bx}};
    end

    // Write by plain overwrite
    if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      mem[addr_in] <= wd_in;
    end else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      // Corrupt what an unknown write could have reached
      if (^addr_in === 1'bx) begin
        for (row = 0; row < 256; row = row + 1) begin
          mem[row] <= {64{1'bx}};
        end
      end else begin
        mem[addr_in] <= {64{1'bx}};
      end
    end
  end

endmodule

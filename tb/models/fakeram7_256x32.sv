// -----------------------------------------------------------------------------
// fakeram7_256x32.sv    Behavioural model of the 32-bit SRAM macro
// -----------------------------------------------------------------------------

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] mem [256];

  // A read returns the word held before the edge. An unknown write enable or
  // address spoils the whole array, and a disabled macro drives unknown data,
  // as the kit model does.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (int i = 0; i < 256; i++) begin
          mem[i] <= 'x;
        end
        rd_out <= 'x;
      end else begin
        if (we_in) begin
          mem[addr_in] <= wd_in;
        end
        rd_out <= mem[addr_in];
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule

// One 256x128 SRAM macro with its read capture bank.
module cpe_sram_256x128 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // MACRO
  logic [127:0] macro_rdata;

  fakeram_256x128 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

  // CAPTURE BANK
  // The macro output is valid only in the cycle after a read, so the bank loads then and holds until the next read.
  logic read_last;  // a read was issued in the previous cycle

  always_ff @(posedge clk) begin
    read_last <= ce & ~we;
  end

  always_ff @(posedge clk) begin
    if (read_last) begin
      rdata <= macro_rdata;
    end
  end

endmodule

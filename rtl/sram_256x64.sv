module sram_256x64 (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,
  input  logic          enable,
  input  logic          write,
  input  logic [7:0]   addr,
  input  logic [63:0]  wdata,
  input  logic [63:0]  wmask,
  output logic [63:0]  rdata
);

  logic [63:0] dout;

  // memory enable held low in scan shift
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable & ~test_mode),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (wmask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

  // read data registered at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= dout;
    end
  end

endmodule

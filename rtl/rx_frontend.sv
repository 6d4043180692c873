module rx_frontend (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [5:0]  rx_i,
  input  logic [5:0]  rx_q,
  input  logic        rx_valid,
  output logic        sample_valid,
  output logic [11:0] sample,
  output logic [31:0] sample_count
);

  // pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample       <= '0;
    end else begin
      sample_valid <= rx_valid;
      sample       <= {rx_i, rx_q};
    end
  end

  // absolute sample count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
    end else if (sample_valid) begin
      sample_count <= sample_count + 32'd1;
    end
  end

endmodule

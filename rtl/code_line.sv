module code_line #(
  parameter int LANES = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             chip,
  input  logic             segment,
  input  logic             active,
  output logic [LANES-1:0] lane_chip,
  output logic [LANES-1:0] lane_segment,
  output logic [LANES-1:0] lane_active,
  output logic [LANES-1:0] lane_active_prev
);

  // one extra active stage gives the last lane its previous cycle
  logic [LANES:0] active_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_chip    <= '0;
      lane_segment <= '0;
      active_line  <= '0;
    end else begin
      lane_chip    <= {lane_chip[LANES-2:0], chip};
      lane_segment <= {lane_segment[LANES-2:0], segment};
      active_line  <= {active_line[LANES-1:0], active};
    end
  end

  // lane k held one cycle ago what lane k+1 holds now
  assign lane_active      = active_line[LANES-1:0];
  assign lane_active_prev = active_line[LANES:1];

endmodule

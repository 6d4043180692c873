module code_gen (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic [3:0] tap_a,
  input  logic [3:0] tap_b,
  input  logic [3:0] seg_log2,
  output logic       chip,
  output logic       segment,
  output logic       active
);

  logic        running;
  logic [10:0] half_chip;
  logic [10:1] g1;
  logic [10:1] g2;
  logic [3:0]  select_a;
  logic [3:0]  select_b;
  logic [3:0]  segment_log2;

  // taps of 0 or above 10 act as 10, segments are clamped to 2^4 to 2^11
  logic [3:0] clamp_a;
  logic [3:0] clamp_b;
  logic [3:0] clamp_log2;

  assign clamp_a    = (tap_a == 4'd0 || tap_a > 4'd10) ? 4'd10 : tap_a;
  assign clamp_b    = (tap_b == 4'd0 || tap_b > 4'd10) ? 4'd10 : tap_b;
  assign clamp_log2 = (seg_log2 < 4'd4) ? 4'd4 : (seg_log2 > 4'd11) ? 4'd11 : seg_log2;

  // gold code sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running      <= 1'b0;
      half_chip    <= '0;
      g1           <= '1;
      g2           <= '1;
      select_a     <= 4'd2;
      select_b     <= 4'd6;
      segment_log2 <= 4'd7;
    end else if (start) begin
      running      <= 1'b1;
      half_chip    <= '0;
      g1           <= '1;
      g2           <= '1;
      select_a     <= clamp_a;
      select_b     <= clamp_b;
      segment_log2 <= clamp_log2;
    end else if (running) begin
      half_chip <= half_chip + 11'd1;
      if (half_chip[0]) begin
        g1 <= {g1[9:1], g1[3] ^ g1[10]};
        g2 <= {g2[9:1], g2[2] ^ g2[3] ^ g2[6] ^ g2[8] ^ g2[9] ^ g2[10]};
      end
      if (half_chip == 11'd2047) begin
        running <= 1'b0;
      end
    end
  end

  // template entry for lane 0
  logic        code_chip;
  logic [10:0] segment_mask;

  assign code_chip    = (half_chip[10:1] == 10'd1023) ? 1'b0 : g1[10] ^ g2[select_a] ^ g2[select_b];
  assign segment_mask = 11'((12'd1 << segment_log2) - 12'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip    <= 1'b0;
      segment <= 1'b0;
      active  <= 1'b0;
    end else begin
      chip    <= running & code_chip;
      segment <= running & ((half_chip & segment_mask) == '0);
      active  <= running;
    end
  end

endmodule

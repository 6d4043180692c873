module track_code_doppler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] increment,
  output logic [10:0] doppler,
  output logic [21:0] code_step
);

  logic signed [23:0] frequency;
  logic signed [26:0] times_seven;
  logic signed [25:0] times_three;
  logic signed [36:0] upper_terms;
  logic signed [32:0] lower_terms;
  logic signed [10:0] doppler_next;

  assign frequency = increment;

  // 27962 = 8 * 3591 - 2 * 383, with 3591 = 7 * 513
  // every stage reads the live increment, so the result is valid three cycles after it settles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      times_seven <= '0;
      times_three <= '0;
      upper_terms <= '0;
      lower_terms <= '0;
      doppler     <= '0;
    end else begin
      times_seven <= (27'(frequency) <<< 3) - 27'(frequency);
      times_three <= (26'(frequency) <<< 1) + 26'(frequency);
      upper_terms <= (37'(times_seven) <<< 9) + 37'(times_seven);
      lower_terms <= 33'(frequency) - (33'(times_three) <<< 7);
      doppler     <= doppler_next;
    end
  end

  assign doppler_next = 11'(((39'(upper_terms) <<< 3) + (39'(lower_terms) <<< 1)) >>> 28);

  // 2^21 + doppler, which lies between 2^21 - 874 and 2^21 + 873
  assign code_step = {~doppler[10], {10{doppler[10]}}, doppler};

endmodule

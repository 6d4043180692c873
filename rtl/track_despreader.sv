module track_despreader (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               accumulate,
  input  logic               clear,
  input  logic signed [7:0]  derotated_i,
  input  logic signed [7:0]  derotated_q,
  input  logic               chip_early,
  input  logic               chip_prompt,
  input  logic               chip_late,
  output logic signed [23:0] early_i,
  output logic signed [23:0] early_q,
  output logic signed [23:0] prompt_i,
  output logic signed [23:0] prompt_q,
  output logic signed [23:0] late_i,
  output logic signed [23:0] late_q
);

  // the clear selects after the adder to keep it off the carry path
  function automatic logic signed [23:0] despread(input logic signed [23:0] total, input logic start,
                                                  input logic signed [7:0] value, input logic chip);
    logic signed [23:0] term;
    term = chip ? -24'(value) : 24'(value);
    despread = start ? term : total + term;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_i  <= '0;
      early_q  <= '0;
      prompt_i <= '0;
      prompt_q <= '0;
      late_i   <= '0;
      late_q   <= '0;
    end else if (accumulate) begin
      early_i  <= despread(early_i, clear, derotated_i, chip_early);
      early_q  <= despread(early_q, clear, derotated_q, chip_early);
      prompt_i <= despread(prompt_i, clear, derotated_i, chip_prompt);
      prompt_q <= despread(prompt_q, clear, derotated_q, chip_prompt);
      late_i   <= despread(late_i, clear, derotated_i, chip_late);
      late_q   <= despread(late_q, clear, derotated_q, chip_late);
    end
  end

endmodule

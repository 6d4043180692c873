module track_loop_filter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               capture,
  input  logic               close,
  input  logic signed [23:0] early_i,
  input  logic signed [23:0] early_q,
  input  logic signed [23:0] prompt_i,
  input  logic signed [23:0] prompt_q,
  input  logic signed [23:0] late_i,
  input  logic signed [23:0] late_q,
  input  logic [3:0]         dll_shift,
  input  logic [3:0]         pll_shift_p,
  input  logic [3:0]         pll_shift_i,
  output logic [23:0]        phase_correction,
  output logic [23:0]        increment_correction,
  output logic               in_lock,
  output logic [31:0]        code_correction
);

  logic               magnitude_stage;
  logic               difference_stage;
  logic               code_stage;
  logic [24:0]        early_major;
  logic [24:0]        early_minor;
  logic [24:0]        late_major;
  logic [24:0]        late_minor;
  logic signed [24:0] costas_error;
  logic [23:0]        prompt_i_size;
  logic [23:0]        prompt_q_size;
  logic signed [25:0] magnitude_difference;

  function automatic logic [23:0] size(input logic signed [23:0] value);
    size = value[23] ? 24'(-value) : 24'(value);
  endfunction

  // carrier loop
  assign phase_correction     = 24'($signed({costas_error, 12'd0}) >>> pll_shift_p);
  assign increment_correction = 24'(costas_error >>> pll_shift_i);
  assign in_lock              = {1'b0, prompt_i_size} >= {prompt_q_size, 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_stage      <= 1'b0;
      difference_stage     <= 1'b0;
      code_stage           <= 1'b0;
      magnitude_difference <= '0;
      early_major          <= '0;
      early_minor     <= '0;
      late_major      <= '0;
      late_minor      <= '0;
      costas_error    <= '0;
      prompt_i_size   <= '0;
      prompt_q_size   <= '0;
      code_correction <= '0;
    end else begin
      magnitude_stage  <= close;
      difference_stage <= magnitude_stage;
      code_stage       <= difference_stage;

      // the accumulators only change late in a sample, so they are sampled in every idle cycle
      if (capture) begin
        early_major   <= {1'b0, size(early_i)};
        early_minor   <= {1'b0, size(early_q)};
        late_major    <= {1'b0, size(late_i)};
        late_minor    <= {1'b0, size(late_q)};
        costas_error  <= prompt_i[23] ? -25'(prompt_q) : 25'(prompt_q);
        prompt_i_size <= size(prompt_i);
        prompt_q_size <= size(prompt_q);
      end

      // larger and smaller component
      if (close) begin
        if (early_minor > early_major) begin
          early_major <= early_minor;
          early_minor <= early_major;
        end
        if (late_minor > late_major) begin
          late_major <= late_minor;
          late_minor <= late_major;
        end
      end

      // max plus half the min
      if (magnitude_stage) begin
        early_major <= early_major + (early_minor >> 1);
        late_major  <= late_major + (late_minor >> 1);
      end

      // code loop
      if (difference_stage) begin
        magnitude_difference <= $signed({1'b0, early_major}) - $signed({1'b0, late_major});
      end

      if (code_stage) begin
        code_correction <= 32'($signed({magnitude_difference, 12'd0}) >>> dll_shift);
      end
    end
  end

endmodule

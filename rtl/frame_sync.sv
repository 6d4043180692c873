module frame_sync
  import dbb_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t    cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic       locked,
  input  logic       sym_valid,
  input  logic [3:0] sym_soft,
  output logic       out_valid,
  output logic [3:0] out_soft,
  output logic       out_block_start,
  output logic       out_abort,
  output logic       frame_active,
  output logic [7:0] frame_count,
  output logic [7:0] frame_aborts
);

  // bit 31 is sent first, so it meets the oldest symbol of the window
  localparam logic [31:0] SYNC_WORD = 32'h1ACF_FC1D;

  logic [31:0][3:0]   window;
  logic               sum_stage;
  logic               total_stage;
  logic               decide_stage;
  logic [7:0][6:0]    partial;
  logic [7:0][6:0]    partial_next;
  logic signed [9:0]  total_next;
  logic signed [9:0]  correlation;
  logic [9:0]         correlation_size;
  logic               inverted;
  logic [3:0]         last_block;
  logic [3:0]         block;
  logic [10:0]        position;

  // a -1 weight is applied as the complement plus one, and the ones are added at the end
  always_comb begin
    for (int group = 0; group < 8; group++) begin
      partial_next[group] = '0;
      for (int k = 4 * group; k < 4 * group + 4; k++) begin
        partial_next[group] = partial_next[group] + 7'(signed'(SYNC_WORD[k] ? ~window[k] : window[k]));
      end
    end
  end

  always_comb begin
    total_next = 10'sd19;
    for (int group = 0; group < 8; group++) begin
      total_next = total_next + 10'(signed'(partial[group]));
    end
  end

  assign correlation_size = correlation[9] ? 10'(-correlation) : 10'(correlation);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window          <= '0;
      sum_stage       <= 1'b0;
      total_stage     <= 1'b0;
      decide_stage    <= 1'b0;
      partial         <= '0;
      correlation     <= '0;
      inverted        <= 1'b0;
      last_block      <= '0;
      block           <= '0;
      position        <= '0;
      out_valid       <= 1'b0;
      out_soft        <= '0;
      out_block_start <= 1'b0;
      out_abort       <= 1'b0;
      frame_active    <= 1'b0;
      frame_count     <= '0;
      frame_aborts    <= '0;
    end else begin
      out_valid       <= 1'b0;
      out_block_start <= 1'b0;
      out_abort       <= 1'b0;

      // correlation pipeline
      sum_stage    <= sym_valid && locked && !frame_active;
      total_stage  <= sum_stage;
      decide_stage <= total_stage;
      if (sym_valid) begin
        window <= {window[30:0], sym_soft};
      end
      if (sum_stage) begin
        partial <= partial_next;
      end
      if (total_stage) begin
        correlation <= total_next;
      end

      if (frame_active) begin
        if (!locked) begin
          frame_active <= 1'b0;
          out_abort    <= 1'b1;
          frame_aborts <= frame_aborts + 8'd1;
        end else if (sym_valid) begin
          out_valid       <= 1'b1;
          out_soft        <= inverted ? 4'(-sym_soft) : sym_soft;
          out_block_start <= (position == 11'd0);
          position        <= position + 11'd1;
          if (position == 11'd2047) begin
            block <= block + 4'd1;
            if (block == last_block) begin
              frame_active <= 1'b0;
            end
          end
        end
      end else if (decide_stage && locked && correlation_size >= {2'd0, cfg.sync_threshold}) begin
        frame_active <= 1'b1;
        frame_count  <= frame_count + 8'd1;
        inverted     <= correlation[9];
        last_block   <= cfg.frame_blocks;
        block        <= '0;
        position     <= '0;
      end
    end
  end

endmodule

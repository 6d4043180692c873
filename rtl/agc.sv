module agc
  import dbb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t     cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        sample_valid,
  input  logic [11:0] sample,
  output logic [5:0]  gain
);

  logic signed [5:0] sample_i;
  logic signed [5:0] sample_q;
  logic              high_i;
  logic              high_q;
  logic              mid_i;
  logic              mid_q;
  logic              count_high;
  logic              count_mid;
  logic [7:0]        sample_index;
  logic              window_end;
  logic [8:0]        high_count;
  logic [8:0]        mid_count;
  logic [8:0]        high_base;
  logic [8:0]        mid_base;

  // level classes
  assign sample_i = sample[11:6];
  assign sample_q = sample[5:0];

  assign high_i = (sample_i >= 6'sd24) || (sample_i <= -6'sd24);
  assign high_q = (sample_q >= 6'sd24) || (sample_q <= -6'sd24);
  assign mid_i  = (sample_i >= 6'sd12) || (sample_i <= -6'sd12);
  assign mid_q  = (sample_q >= 6'sd12) || (sample_q <= -6'sd12);

  assign count_high = sample_valid && (high_i || high_q);
  assign count_mid  = sample_valid && (mid_i || mid_q);

  // window position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_index <= '0;
      window_end   <= 1'b0;
    end else begin
      window_end <= sample_valid && (sample_index == 8'd255);
      if (sample_valid) begin
        sample_index <= sample_index + 8'd1;
      end
    end
  end

  // window counts
  // the counts are judged in the cycle after the last sample of a window, and
  // a sample arriving in that cycle already counts towards the next window
  assign high_base = window_end ? 9'd0 : high_count;
  assign mid_base  = window_end ? 9'd0 : mid_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_count <= '0;
      mid_count  <= '0;
    end else begin
      high_count <= high_base + {8'd0, count_high};
      mid_count  <= mid_base + {8'd0, count_mid};
    end
  end

  // gain step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain <= CONFIG_RESET.agc_init;
    end else if (window_end) begin
      if (!cfg.agc_en) begin
        gain <= cfg.agc_init;
      end else if (high_count > {1'b0, cfg.agc_high}) begin
        if (gain != 6'd0) begin
          gain <= gain - 6'd1;
        end
      end else if (mid_count < {1'b0, cfg.agc_low}) begin
        if (gain != 6'd63) begin
          gain <= gain + 6'd1;
        end
      end
    end
  end

endmodule

module search_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        launch,
  input  logic [5:0]  bin,
  input  logic [10:0] start_phase,
  input  logic [15:0] bin_step,
  input  logic        read_first,
  input  logic        read_wrap,
  input  logic [11:0] sample,
  input  logic        sample_wrap,
  output logic [7:0]  derotated_i,
  output logic [7:0]  derotated_q,
  output logic        derotated_wrap
);

  // start phase of the next pass, one shift-add step a cycle
  // steps 1 to 6 form bin * bin_step with bin msb first, steps 7 to 17 multiply that by start_phase
  logic        launched;
  logic [4:0]  setup_step;
  logic [4:0]  next_step;
  logic [17:0] multiplier;
  logic        step_bit;
  logic        step_negate;
  logic        step_restart;
  logic        step_bin;
  logic [23:0] setup_sum;
  logic [23:0] next_increment;
  logic [23:0] operand;
  logic [23:0] shifted;
  logic [23:0] addend;
  logic [23:0] setup_next;

  always_comb begin
    if (launched) begin
      next_step = 5'd1;
    end else if (setup_step == '0 || setup_step == 5'd17) begin
      next_step = '0;
    end else begin
      next_step = setup_step + 5'd1;
    end
  end

  // controls of each step are registered a cycle ahead to keep the decode out of the adder path,
  // so the sequence starts a cycle after the launch, once the pass registers hold the new pass
  assign multiplier = {1'b0, bin, start_phase};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launched     <= 1'b0;
      setup_step   <= '0;
      step_bit     <= 1'b0;
      step_negate  <= 1'b0;
      step_restart <= 1'b0;
      step_bin     <= 1'b0;
    end else begin
      launched     <= launch;
      setup_step   <= next_step;
      step_bit     <= multiplier[5'd17 - next_step];
      step_negate  <= next_step == 5'd1;
      step_restart <= next_step == 5'd1 || next_step == 5'd7;
      step_bin     <= next_step <= 5'd6;
    end
  end

  // bit 5 of the bin weighs -32
  assign operand    = step_bin ? {8'd0, bin_step} : next_increment;
  assign shifted    = step_restart ? '0 : {setup_sum[22:0], 1'b0};
  assign addend     = step_bit ? (operand ^ {24{step_negate}}) : '0;
  assign setup_next = shifted + addend + 24'(step_bit & step_negate);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_sum      <= '0;
      next_increment <= '0;
    end else begin
      if (setup_step != '0) begin
        setup_sum <= setup_next;
      end
      if (setup_step == 5'd6) begin
        next_increment <= setup_next;
      end
    end
  end

  // phase of each stream sample
  logic [23:0] increment;
  logic [23:0] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      increment <= '0;
      phase     <= '0;
    end else if (read_first) begin
      increment <= next_increment;
      phase     <= setup_sum;
    end else if (read_wrap) begin
      phase <= '0;
    end else begin
      phase <= phase + increment;
    end
  end

  // cosine and sine tables
  function automatic logic signed [7:0] cosine(input logic [5:0] index);
    case (index)
      6'd0: cosine = 8'sd127;
      6'd1: cosine = 8'sd126;
      6'd2: cosine = 8'sd125;
      6'd3: cosine = 8'sd122;
      6'd4: cosine = 8'sd117;
      6'd5: cosine = 8'sd112;
      6'd6: cosine = 8'sd106;
      6'd7: cosine = 8'sd98;
      6'd8: cosine = 8'sd90;
      6'd9: cosine = 8'sd81;
      6'd10: cosine = 8'sd71;
      6'd11: cosine = 8'sd60;
      6'd12: cosine = 8'sd49;
      6'd13: cosine = 8'sd37;
      6'd14: cosine = 8'sd25;
      6'd15: cosine = 8'sd12;
      6'd16: cosine = 8'sd0;
      6'd17: cosine = -8'sd12;
      6'd18: cosine = -8'sd25;
      6'd19: cosine = -8'sd37;
      6'd20: cosine = -8'sd49;
      6'd21: cosine = -8'sd60;
      6'd22: cosine = -8'sd71;
      6'd23: cosine = -8'sd81;
      6'd24: cosine = -8'sd90;
      6'd25: cosine = -8'sd98;
      6'd26: cosine = -8'sd106;
      6'd27: cosine = -8'sd112;
      6'd28: cosine = -8'sd117;
      6'd29: cosine = -8'sd122;
      6'd30: cosine = -8'sd125;
      6'd31: cosine = -8'sd126;
      6'd32: cosine = -8'sd127;
      6'd33: cosine = -8'sd126;
      6'd34: cosine = -8'sd125;
      6'd35: cosine = -8'sd122;
      6'd36: cosine = -8'sd117;
      6'd37: cosine = -8'sd112;
      6'd38: cosine = -8'sd106;
      6'd39: cosine = -8'sd98;
      6'd40: cosine = -8'sd90;
      6'd41: cosine = -8'sd81;
      6'd42: cosine = -8'sd71;
      6'd43: cosine = -8'sd60;
      6'd44: cosine = -8'sd49;
      6'd45: cosine = -8'sd37;
      6'd46: cosine = -8'sd25;
      6'd47: cosine = -8'sd12;
      6'd48: cosine = 8'sd0;
      6'd49: cosine = 8'sd12;
      6'd50: cosine = 8'sd25;
      6'd51: cosine = 8'sd37;
      6'd52: cosine = 8'sd49;
      6'd53: cosine = 8'sd60;
      6'd54: cosine = 8'sd71;
      6'd55: cosine = 8'sd81;
      6'd56: cosine = 8'sd90;
      6'd57: cosine = 8'sd98;
      6'd58: cosine = 8'sd106;
      6'd59: cosine = 8'sd112;
      6'd60: cosine = 8'sd117;
      6'd61: cosine = 8'sd122;
      6'd62: cosine = 8'sd125;
      6'd63: cosine = 8'sd126;
    endcase
  endfunction

  logic signed [7:0] cos_value;
  logic signed [7:0] sin_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cos_value <= '0;
      sin_value <= '0;
    end else begin
      cos_value <= cosine(phase[23:18]);
      sin_value <= cosine(phase[23:18] + 6'd48);
    end
  end

  // derotation
  logic signed [5:0]  in_i;
  logic signed [5:0]  in_q;
  logic signed [14:0] real_part;
  logic signed [14:0] imag_part;

  assign in_i      = sample[11:6];
  assign in_q      = sample[5:0];
  assign real_part = in_i * cos_value + in_q * sin_value;
  assign imag_part = in_q * cos_value - in_i * sin_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      derotated_i    <= '0;
      derotated_q    <= '0;
      derotated_wrap <= 1'b0;
    end else begin
      derotated_i    <= 8'(real_part >>> 6);
      derotated_q    <= 8'(imag_part >>> 6);
      derotated_wrap <= sample_wrap;
    end
  end

endmodule

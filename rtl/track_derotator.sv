module track_derotator (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              load,
  input  logic [5:0]        angle,
  input  logic [11:0]       sample,
  output logic signed [7:0] derotated_i,
  output logic signed [7:0] derotated_q
);

  logic signed [5:0]  sample_i;
  logic signed [5:0]  sample_q;
  logic signed [7:0]  cosine;
  logic signed [7:0]  sine;
  logic               first_half;
  logic               second_half;
  logic               last;
  logic signed [5:0]  cosine_operand;
  logic signed [5:0]  sine_operand;
  logic signed [13:0] cosine_product;
  logic signed [13:0] sine_product;
  logic signed [14:0] sum;
  logic signed [14:0] difference;

  function automatic logic signed [7:0] cosine_table(input logic [5:0] k);
    case (k)
      6'd0:  cosine_table = 8'sd127;
      6'd1:  cosine_table = 8'sd126;
      6'd2:  cosine_table = 8'sd125;
      6'd3:  cosine_table = 8'sd122;
      6'd4:  cosine_table = 8'sd117;
      6'd5:  cosine_table = 8'sd112;
      6'd6:  cosine_table = 8'sd106;
      6'd7:  cosine_table = 8'sd98;
      6'd8:  cosine_table = 8'sd90;
      6'd9:  cosine_table = 8'sd81;
      6'd10: cosine_table = 8'sd71;
      6'd11: cosine_table = 8'sd60;
      6'd12: cosine_table = 8'sd49;
      6'd13: cosine_table = 8'sd37;
      6'd14: cosine_table = 8'sd25;
      6'd15: cosine_table = 8'sd12;
      6'd16: cosine_table = 8'sd0;
      6'd17: cosine_table = -8'sd12;
      6'd18: cosine_table = -8'sd25;
      6'd19: cosine_table = -8'sd37;
      6'd20: cosine_table = -8'sd49;
      6'd21: cosine_table = -8'sd60;
      6'd22: cosine_table = -8'sd71;
      6'd23: cosine_table = -8'sd81;
      6'd24: cosine_table = -8'sd90;
      6'd25: cosine_table = -8'sd98;
      6'd26: cosine_table = -8'sd106;
      6'd27: cosine_table = -8'sd112;
      6'd28: cosine_table = -8'sd117;
      6'd29: cosine_table = -8'sd122;
      6'd30: cosine_table = -8'sd125;
      6'd31: cosine_table = -8'sd126;
      6'd32: cosine_table = -8'sd127;
      6'd33: cosine_table = -8'sd126;
      6'd34: cosine_table = -8'sd125;
      6'd35: cosine_table = -8'sd122;
      6'd36: cosine_table = -8'sd117;
      6'd37: cosine_table = -8'sd112;
      6'd38: cosine_table = -8'sd106;
      6'd39: cosine_table = -8'sd98;
      6'd40: cosine_table = -8'sd90;
      6'd41: cosine_table = -8'sd81;
      6'd42: cosine_table = -8'sd71;
      6'd43: cosine_table = -8'sd60;
      6'd44: cosine_table = -8'sd49;
      6'd45: cosine_table = -8'sd37;
      6'd46: cosine_table = -8'sd25;
      6'd47: cosine_table = -8'sd12;
      6'd48: cosine_table = 8'sd0;
      6'd49: cosine_table = 8'sd12;
      6'd50: cosine_table = 8'sd25;
      6'd51: cosine_table = 8'sd37;
      6'd52: cosine_table = 8'sd49;
      6'd53: cosine_table = 8'sd60;
      6'd54: cosine_table = 8'sd71;
      6'd55: cosine_table = 8'sd81;
      6'd56: cosine_table = 8'sd90;
      6'd57: cosine_table = 8'sd98;
      6'd58: cosine_table = 8'sd106;
      6'd59: cosine_table = 8'sd112;
      6'd60: cosine_table = 8'sd117;
      6'd61: cosine_table = 8'sd122;
      6'd62: cosine_table = 8'sd125;
      6'd63: cosine_table = 8'sd126;
    endcase
  endfunction

  // one multiplier pair serves both outputs over two cycles
  assign cosine_operand = second_half ? sample_q : sample_i;
  assign sine_operand   = second_half ? sample_i : sample_q;
  assign sum            = 15'(cosine_product) + 15'(sine_product);
  assign difference     = 15'(cosine_product) - 15'(sine_product);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_i       <= '0;
      sample_q       <= '0;
      cosine         <= '0;
      sine           <= '0;
      first_half     <= 1'b0;
      second_half    <= 1'b0;
      last           <= 1'b0;
      cosine_product <= '0;
      sine_product   <= '0;
      derotated_i    <= '0;
      derotated_q    <= '0;
    end else begin
      first_half  <= load;
      second_half <= first_half;
      last        <= second_half;

      if (load) begin
        sample_i <= sample[11:6];
        sample_q <= sample[5:0];
        cosine   <= cosine_table(angle);
        sine     <= cosine_table(angle - 6'd16);
      end

      if (first_half || second_half) begin
        cosine_product <= cosine_operand * cosine;
        sine_product   <= sine_operand * sine;
      end

      if (second_half) begin
        derotated_i <= 8'(sum >>> 6);
      end

      if (last) begin
        derotated_q <= 8'(difference >>> 6);
      end
    end
  end

endmodule

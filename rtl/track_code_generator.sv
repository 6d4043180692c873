module track_code_generator (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       restart,
  input  logic       follow,
  input  logic [9:0] target,
  input  logic [3:0] tap_a,
  input  logic [3:0] tap_b,
  output logic       aligned,
  output logic       chip_previous,
  output logic       chip_current,
  output logic       chip_next
);

  logic [10:1] g1;
  logic [10:1] g2;
  logic [9:0]  index;

  logic [10:1] g1_forward;
  logic [10:1] g2_forward;
  logic [10:1] g1_backward;
  logic [10:1] g2_backward;
  logic [9:0]  distance;

  function automatic logic tap(input logic [10:1] stages, input logic [3:0] position);
    case (position)
      4'd1:    tap = stages[1];
      4'd2:    tap = stages[2];
      4'd3:    tap = stages[3];
      4'd4:    tap = stages[4];
      4'd5:    tap = stages[5];
      4'd6:    tap = stages[6];
      4'd7:    tap = stages[7];
      4'd8:    tap = stages[8];
      4'd9:    tap = stages[9];
      default: tap = stages[10];
    endcase
  endfunction

  function automatic logic chip(input logic first_last, input logic [10:1] second,
                                input logic [3:0] position_a, input logic [3:0] position_b);
    chip = first_last ^ tap(second, position_a) ^ tap(second, position_b);
  endfunction

  // one step either way
  assign g1_forward  = {g1[9:1], g1[3] ^ g1[10]};
  assign g2_forward  = {g2[9:1], g2[2] ^ g2[3] ^ g2[6] ^ g2[8] ^ g2[9] ^ g2[10]};
  assign g1_backward = {g1[1] ^ g1[4], g1[10:2]};
  assign g2_backward = {g2[1] ^ g2[3] ^ g2[4] ^ g2[7] ^ g2[9] ^ g2[10], g2[10:2]};

  // both registers are all ones at chips 1023 and 0, so crossing that boundary holds them
  assign chip_current  = (index == 10'd1023) ? 1'b0 : chip(g1[10], g2, tap_a, tap_b);
  assign chip_previous = (index == 10'd0) ? 1'b0 : chip(g1_backward[10], g2_backward, tap_a, tap_b);

  always_comb begin
    if (index == 10'd1022) begin
      chip_next = 1'b0;
    end else if (index == 10'd1023) begin
      chip_next = chip(g1[10], g2, tap_a, tap_b);
    end else begin
      chip_next = chip(g1_forward[10], g2_forward, tap_a, tap_b);
    end
  end

  // follow the target by the shorter way round
  assign distance = target - index;
  assign aligned  = (distance == 10'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      g1    <= '1;
      g2    <= '1;
      index <= '0;
    end else if (restart) begin
      g1    <= '1;
      g2    <= '1;
      index <= '0;
    end else if (follow && !aligned) begin
      if (!distance[9]) begin
        index <= index + 10'd1;
        if (index != 10'd1023) begin
          g1 <= g1_forward;
          g2 <= g2_forward;
        end
      end else begin
        index <= index - 10'd1;
        if (index != 10'd0) begin
          g1 <= g1_backward;
          g2 <= g2_backward;
        end
      end
    end
  end

endmodule

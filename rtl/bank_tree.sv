module bank_tree #(
  parameter int LANES = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [7:0]            sample_i,
  input  logic [7:0]            sample_q,
  input  logic                  sample_wrap,
  output logic [LANES-1:0][7:0] lane_i,
  output logic [LANES-1:0][7:0] lane_q,
  output logic [LANES-1:0]      lane_wrap,
  input  logic [LANES-1:0]      lane_dump,
  input  logic [LANES-1:0][18:0] lane_metric,
  output logic                  dump_valid,
  output logic [18:0]           dump_metric
);

  localparam int GROUP_LANES = 8;
  localparam int GROUPS = (LANES + GROUP_LANES - 1) / GROUP_LANES;

  logic [GROUPS-1:0][7:0]  group_i;
  logic [GROUPS-1:0][7:0]  group_q;
  logic [GROUPS-1:0]       group_wrap;
  logic [GROUPS-1:0]       group_valid;
  logic [GROUPS-1:0][18:0] group_metric;

  // broadcast, one register per group of lanes
  // the copies sit with their lanes, keep stops synthesis from merging them back into one
  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        group_i[g]    <= '0;
        group_q[g]    <= '0;
        group_wrap[g] <= 1'b0;
      end else begin
        group_i[g]    <= sample_i;
        group_q[g]    <= sample_q;
        group_wrap[g] <= sample_wrap;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_i[k]    = group_i[k / GROUP_LANES];
      lane_q[k]    = group_q[k / GROUP_LANES];
      lane_wrap[k] = group_wrap[k / GROUP_LANES];
    end
  end

  // dump reduction
  // only one lane dumps in a cycle, so an OR merges them
  logic [GROUPS-1:0]       next_valid;
  logic [GROUPS-1:0][18:0] next_metric;

  always_comb begin
    next_valid  = '0;
    next_metric = '0;
    for (int k = 0; k < LANES; k++) begin
      next_valid[k / GROUP_LANES]  = next_valid[k / GROUP_LANES] | lane_dump[k];
      next_metric[k / GROUP_LANES] = next_metric[k / GROUP_LANES] | (lane_metric[k] & {19{lane_dump[k]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid  <= '0;
      group_metric <= '0;
    end else begin
      group_valid  <= next_valid;
      group_metric <= next_metric;
    end
  end

  always_comb begin
    dump_valid  = 1'b0;
    dump_metric = '0;
    for (int g = 0; g < GROUPS; g++) begin
      dump_valid  = dump_valid | group_valid[g];
      dump_metric = dump_metric | group_metric[g];
    end
  end

endmodule

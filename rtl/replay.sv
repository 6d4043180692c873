module replay #(
  parameter int LANES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        launch,
  input  logic [10:0] start_phase,
  input  logic        buffer,
  output logic        launch_slot,
  output logic        read_enable,
  output logic [7:0]  read_address,
  input  logic [95:0] word_a,
  input  logic [95:0] word_b,
  output logic        address_first,
  output logic        memory_first,
  output logic        memory_wrap,
  output logic        pins_first,
  output logic [11:0] sample,
  output logic        sample_wrap
);

  localparam int LAST = 2046 + LANES;

  // search_nco needs 18 cycles after the launch to form the start phase
  localparam int LEAD = 18;

  // launch to first read
  logic       queued;
  logic [4:0] lead_count;
  logic       streaming;
  logic [11:0] index;
  logic [10:0] window;
  logic       start;

  assign start       = queued && lead_count == '0 && (!streaming || index == 12'(LAST));
  assign launch_slot = !queued && (!streaming || index == 12'(LAST + 1 - LEAD));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued     <= 1'b0;
      lead_count <= '0;
    end else if (launch) begin
      queued     <= 1'b1;
      lead_count <= 5'(LEAD - 2);
    end else if (start) begin
      queued <= 1'b0;
    end else if (lead_count != '0) begin
      lead_count <= lead_count - 5'd1;
    end
  end

  // address stage, holds sample t before edge t
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      streaming     <= 1'b0;
      index         <= '0;
      window        <= '0;
      read_enable   <= 1'b0;
      address_first <= 1'b0;
    end else if (start) begin
      streaming     <= 1'b1;
      index         <= '0;
      window        <= start_phase;
      read_enable   <= 1'b1;
      address_first <= 1'b1;
    end else if (streaming && index != 12'(LAST)) begin
      index         <= index + 12'd1;
      window        <= window + 11'd1;
      read_enable   <= window[2:0] == 3'd7;
      address_first <= 1'b0;
    end else begin
      streaming     <= 1'b0;
      read_enable   <= 1'b0;
      address_first <= 1'b0;
    end
  end

  assign read_address = window[10:3];

  // memory and pin stages
  logic [2:0] memory_slot;
  logic [2:0] pins_slot;
  logic       pins_wrap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_first <= 1'b0;
      memory_wrap  <= 1'b0;
      memory_slot  <= '0;
      pins_first   <= 1'b0;
      pins_wrap    <= 1'b0;
      pins_slot    <= '0;
    end else begin
      memory_first <= address_first;
      memory_wrap  <= streaming && !address_first && window == '0;
      memory_slot  <= window[2:0];
      pins_first   <= memory_first;
      pins_wrap    <= memory_wrap;
      pins_slot    <= memory_slot;
    end
  end

  // sample selection
  logic [95:0] word;

  assign word = buffer ? word_b : word_a;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample      <= '0;
      sample_wrap <= 1'b0;
    end else begin
      sample      <= word[12 * pins_slot +: 12];
      sample_wrap <= pins_wrap;
    end
  end

endmodule

module byte_out (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bit_valid,
  input  logic       bit_data,
  output logic       bit_ready,
  output logic [7:0] byte_data,
  output logic       byte_valid,
  input  logic       byte_ready
);

  logic [6:0]      pack_bits;
  logic [2:0]      pack_count;
  logic            accept;
  logic            push;

  logic [1:0][7:0] queue_data;
  logic [1:0]      queue_count;
  logic            queue_write;
  logic            queue_read;
  logic            queue_has_data;
  logic [7:0]      queue_head;
  logic            pop_taken;
  logic            pop_held;
  logic [1:0]      count_taken;
  logic [1:0]      count_held;
  logic [7:0]      data_held;

  // packing, first bit in the msb
  assign bit_ready = (pack_count != 3'd7) | (queue_count != 2'd2);
  assign accept    = bit_valid & bit_ready;
  assign push      = accept & (pack_count == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_bits  <= '0;
      pack_count <= '0;
    end else if (accept) begin
      pack_bits  <= {pack_bits[5:0], bit_data};
      pack_count <= pack_count + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_data  <= '0;
      queue_write <= 1'b0;
    end else if (push) begin
      queue_data[queue_write] <= {pack_bits, bit_data};
      queue_write             <= ~queue_write;
    end
  end

  // byte_ready only selects between next states prepared from registers, to keep it one gate from the pin
  assign queue_has_data = (queue_count != 2'd0);
  assign queue_head     = queue_data[queue_read];
  assign pop_taken      = queue_has_data;
  assign pop_held       = queue_has_data & ~byte_valid;
  assign count_taken    = queue_count + 2'(push) - 2'(pop_taken);
  assign count_held     = queue_count + 2'(push) - 2'(pop_held);
  assign data_held      = byte_valid ? byte_data : queue_head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_read  <= 1'b0;
      byte_valid  <= 1'b0;
      byte_data   <= '0;
    end else begin
      queue_count <= byte_ready ? count_taken : count_held;
      queue_read  <= byte_ready ? (queue_read ^ pop_taken) : (queue_read ^ pop_held);
      byte_valid  <= byte_ready ? queue_has_data : (byte_valid | queue_has_data);
      byte_data   <= byte_ready ? queue_head : data_held;
    end
  end

endmodule

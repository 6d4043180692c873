module corr_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  sample_i,
  input  logic [7:0]  sample_q,
  input  logic        wrap,
  input  logic        chip,
  input  logic        segment,
  input  logic        active,
  input  logic        active_prev,
  output logic        dump,
  output logic [18:0] metric
);

  logic        open;
  logic        first;
  logic        close;
  logic [18:0] acc_i;
  logic [18:0] acc_q;
  logic [18:0] base_i;
  logic [18:0] base_q;
  logic [18:0] term_i;
  logic [18:0] term_q;

  assign open  = segment | wrap;
  assign first = active & ~active_prev;
  assign close = active_prev & (open | ~active);

  // despread and coherent sums
  assign base_i = open ? '0 : acc_i;
  assign base_q = open ? '0 : acc_q;
  assign term_i = {{11{sample_i[7] ^ chip}}, sample_i ^ {8{chip}}};
  assign term_q = {{11{sample_q[7] ^ chip}}, sample_q ^ {8{chip}}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_i <= '0;
      acc_q <= '0;
    end else begin
      acc_i <= base_i + term_i + 19'(chip);
      acc_q <= base_q + term_q + 19'(chip);
    end
  end

  // magnitude of a closed segment
  // ones' complement magnitudes, the +1 owed by a negative sum goes in as a carry
  logic [17:0] abs_i;
  logic [17:0] abs_q;
  logic        sign_i;
  logic        sign_q;
  logic        i_major;
  logic [18:0] total_i_major;
  logic [18:0] total_q_major;

  assign sign_i = acc_i[18];
  assign sign_q = acc_q[18];
  assign abs_i  = acc_i[17:0] ^ {18{sign_i}};
  assign abs_q  = acc_q[17:0] ^ {18{sign_q}};

  // (m + s) >> 1 = (m >> 1) + (s & m[0])
  function automatic logic [18:0] add_magnitude(
    input logic [18:0] sum,
    input logic [17:0] major,
    input logic        major_sign,
    input logic [17:0] minor,
    input logic        minor_sign
  );
    logic [18:0] addend_major;
    logic [18:0] addend_minor;
    logic [18:0] partial_sum;
    logic [17:0] partial_carry;
    addend_major  = {1'b0, major};
    addend_minor  = {2'b00, minor[17:1]};
    partial_sum   = sum ^ addend_major ^ addend_minor;
    partial_carry = (sum[17:0] & addend_major[17:0]) | (sum[17:0] & addend_minor[17:0]) | (addend_major[17:0] & addend_minor[17:0]);
    return partial_sum + {partial_carry, minor_sign & minor[0]} + 19'(major_sign);
  endfunction

  // both orders are summed while the compare runs, to keep one carry chain in the cycle
  assign i_major       = {abs_i, sign_i} >= {abs_q, sign_q};
  assign total_i_major = add_magnitude(metric, abs_i, sign_i, abs_q, sign_q);
  assign total_q_major = add_magnitude(metric, abs_q, sign_q, abs_i, sign_i);

  // non-coherent sum, also the dump register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric <= '0;
      dump   <= 1'b0;
    end else begin
      if (first) begin
        metric <= '0;
      end else if (close) begin
        metric <= i_major ? total_i_major : total_q_major;
      end
      dump <= active_prev & ~active;
    end
  end

endmodule

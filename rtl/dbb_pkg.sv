package dbb_pkg;

  // configuration fields, ring bits 129:0
  typedef struct packed {
    logic [7:0]  agc_low;
    logic [7:0]  agc_high;
    logic [5:0]  agc_init;
    logic [3:0]  frame_blocks;
    logic [7:0]  sync_threshold;
    logic [4:0]  soft_shift;
    logic [3:0]  pll_shift_i;
    logic [3:0]  pll_shift_p;
    logic [3:0]  dll_shift;
    logic [3:0]  sf_log2;
    logic [3:0]  code_tap_b;
    logic [3:0]  code_tap_a;
    logic [18:0] threshold;
    logic [3:0]  seg_log2;
    logic [15:0] bin_step;
    logic [6:0]  group_count;
    logic [6:0]  group_first;
    logic [4:0]  bin_count;
    logic [5:0]  bin_first;
    logic        agc_en;
    logic        track_en;
    logic        search_en;
  } config_t;

  localparam int CONFIG_BITS = 130;

  localparam config_t CONFIG_RESET = '{
    agc_low:        8'd16,
    agc_high:       8'd8,
    agc_init:       6'd32,
    frame_blocks:   4'd0,
    sync_threshold: 8'd160,
    soft_shift:     5'd10,
    pll_shift_i:    4'd12,
    pll_shift_p:    4'd6,
    dll_shift:      4'd8,
    sf_log2:        4'd4,
    code_tap_b:     4'd6,
    code_tap_a:     4'd2,
    threshold:      19'h7FFFF,
    seg_log2:       4'd7,
    bin_step:       16'd32768,
    group_count:    7'd0,
    group_first:    7'd0,
    bin_count:      5'd0,
    bin_first:      6'd0,
    agc_en:         1'b0,
    track_en:       1'b0,
    search_en:      1'b0
  };

  // one entry of the top-four list, lowest field first in the ring
  typedef struct packed {
    logic [10:0] phase;
    logic [5:0]  bin;
    logic [18:0] metric;
    logic        valid;
  } peak_t;

  // status sent by the core, ring bits 335:132
  typedef struct packed {
    peak_t [3:0] top;
    logic [7:0]  frame_aborts;
    logic [7:0]  frame_count;
    logic [15:0] drop_count;
    logic [11:0] pass_cycles;
    logic [7:0]  round_count;
    logic        frame_active;
    logic        locked;
    logic [1:0]  search_state;
  } status_t;

  localparam int STATUS_BITS = 204;

endpackage

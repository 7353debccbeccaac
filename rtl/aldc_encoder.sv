// ----------------------------------------------------------------------------
// aldc_encoder.sv : ALDC match engine of one channel
// ----------------------------------------------------------------------------

module aldc_encoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        register_rst_n,
  input  logic        test_mode,

  // record FIFO, show-ahead
  input  logic        rec_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] rec_word,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        rec_take,

  // output FIFO
  output logic        out_valid,
  output logic [63:0] out_word,
  input  logic [8:0]  out_free,

  // control
  input  logic        enable,
  input  logic        hold,
  input  logic        start,
  input  logic        start_append,
  input  logic [31:0] start_position,
  input  logic        mask_all,
  output logic        idle,
  output logic        record_open,
  output logic [31:0] position,
  output logic        byte_pulse,
  output logic        word_pulse,
  output logic        record_pulse,

  // refill
  input  logic        refill_write,
  input  logic [7:0]  refill_word,
  input  logic [3:0]  refill_lanes,
  input  logic [31:0] refill_data,
  input  logic        refill_done_full,
  output logic [10:0] written_count,
  output logic        writing,
  output logic [9:0]  write_row
);

  logic [31:0]   first_position;

  logic          feed_valid;
  logic [7:0]    feed_byte;
  logic          feed_first;
  logic          feed_last;
  logic [9:0]    feed_row;

  logic [1023:0] row_valid;
  logic [1023:0] match;
  logic [31:0]   segment_any;
  logic          match_enable;
  logic          restart;
  logic          sample;

  logic          compare_valid;
  logic          compare_first;
  logic          compare_last;
  logic [7:0]    compare_byte;
  logic [9:0]    compare_row;

  logic          token_valid;
  logic          token_string;
  logic          token_literal;
  logic [8:0]    token_length;
  logic [7:0]    token_byte;
  logic          token_end;
  logic [9:0]    end_row;

  logic          control_busy;
  logic          packer_busy;

  // An access point starts at position 0
  assign first_position = start_append ? start_position : 32'd0;

  // --------------------------------------------------------------------------
  // Feed
  // --------------------------------------------------------------------------

  aldc_byte_feed feed (
    .clk            (clk),
    .rst_n          (rst_n),
    .register_rst_n (register_rst_n),
    .rec_valid      (rec_valid),
    .rec_word       (rec_word[34:0]),
    .rec_take       (rec_take),
    .out_free       (out_free),
    .enable         (enable),
    .hold           (hold),
    .start          (start),
    .start_position (first_position),
    .feed_valid     (feed_valid),
    .feed_byte      (feed_byte),
    .feed_first     (feed_first),
    .feed_last      (feed_last),
    .feed_row       (feed_row),
    .position       (position),
    .record_open    (record_open)
  );

  // --------------------------------------------------------------------------
  // Match pipeline
  // --------------------------------------------------------------------------

  aldc_readiness readiness (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (start),
    .start_row        (first_position[9:0]),
    .mask_all         (mask_all),
    .writing          (compare_valid),
    .write_row        (compare_row),
    .refill_write     (refill_write),
    .refill_word      (refill_word),
    .refill_done_full (refill_done_full),
    .row_valid        (row_valid),
    .written_count    (written_count)
  );

  aldc_match_array array (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .feed_valid    (feed_valid),
    .feed_byte     (feed_byte),
    .feed_first    (feed_first),
    .feed_last     (feed_last),
    .feed_row      (feed_row),
    .row_valid     (row_valid),
    .refill_write  (refill_write),
    .refill_word   (refill_word),
    .refill_lanes  (refill_lanes),
    .refill_data   (refill_data),
    .match_enable  (match_enable),
    .restart       (restart),
    .segment_any   (segment_any),
    .match         (match),
    .compare_valid (compare_valid),
    .compare_first (compare_first),
    .compare_last  (compare_last),
    .compare_byte  (compare_byte),
    .compare_row   (compare_row)
  );

  aldc_match_ctrl control (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .compare_valid (compare_valid),
    .compare_first (compare_first),
    .compare_last  (compare_last),
    .compare_byte  (compare_byte),
    .segment_any   (segment_any),
    .match_enable  (match_enable),
    .restart       (restart),
    .sample        (sample),
    .token_valid   (token_valid),
    .token_string  (token_string),
    .token_literal (token_literal),
    .token_length  (token_length),
    .token_byte    (token_byte),
    .token_end     (token_end),
    .busy          (control_busy)
  );

  aldc_pos_encoder pos_encoder (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .sample    (sample),
    .match     (match),
    .end_row   (end_row)
  );

  // --------------------------------------------------------------------------
  // Output
  // --------------------------------------------------------------------------

  aldc_token_packer packer (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .token_valid   (token_valid),
    .token_string  (token_string),
    .token_literal (token_literal),
    .token_length  (token_length),
    .token_byte    (token_byte),
    .token_end     (token_end),
    .end_row       (end_row),
    .out_valid     (out_valid),
    .out_word      (out_word),
    .word_pulse    (word_pulse),
    .record_pulse  (record_pulse),
    .busy          (packer_busy)
  );

  assign byte_pulse = feed_valid;
  assign writing    = compare_valid;
  assign write_row  = compare_row;
  assign idle       = ~record_open & ~feed_valid & ~compare_valid & ~control_busy & ~packer_busy;

endmodule

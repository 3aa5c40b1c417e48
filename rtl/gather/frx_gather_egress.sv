module frx_gather_egress
  import frx_pkg::*;
#(
  parameter int EGR_CREDITS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         stage_valid,
  input  logic         stage_emit,
  input  logic         stage_last,
  input  logic [5:0]   stage_keep,
  input  logic [2:0]   stage_word_shift,
  input  logic [2:0]   stage_byte_shift,
  input  logic [9:0]   stage_user,

  input  logic [511:0] read_words,
  input  logic [511:0] read_data,

  output logic         read_stall,

  output logic         out_valid,
  output logic         out_last,
  output logic [511:0] out_data,
  output logic [63:0]  out_keep,
  output logic [9:0]   out_user,
  input  logic         out_credit
);

  typedef struct packed {
    logic       emit;
    logic       last;
    logic [5:0] keep;
    logic [2:0] word_shift;
    logic [2:0] byte_shift;
    logic [9:0] user;
  } control_t;

  localparam int CREDIT_W = $clog2(EGR_CREDITS + 1);

  // credits for the output register
  logic                credit_return;
  logic [CREDIT_W-1:0] credits;
  logic                credit_ok;
  logic                fire;

  assign credit_ok = credits != '0 || credit_return;

  // read control, one register per stage, all held while the output waits for a credit
  control_t stage_control;
  control_t fetch_control;
  control_t align_control;
  logic       beat_last;
  logic [5:0] beat_keep;
  logic [2:0] beat_shift;
  logic [9:0] beat_user;
  logic       beat_emit;
  logic     fetch_valid;
  logic     align_valid;
  logic     beat_valid;

  always_comb begin
    stage_control.emit = stage_emit;
    stage_control.last = stage_last;
    stage_control.keep = stage_keep;
    stage_control.word_shift = stage_word_shift;
    stage_control.byte_shift = stage_byte_shift;
    stage_control.user = stage_user;
  end

  assign read_stall = beat_valid && beat_emit && !credit_ok;
  assign fire = beat_valid && beat_emit && credit_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      credits <= CREDIT_W'(EGR_CREDITS);
      fetch_valid <= 1'b0;
      align_valid <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      credit_return <= out_credit;
      credits <= credits + CREDIT_W'(credit_return) - CREDIT_W'(fire);
      if (!read_stall) begin
        fetch_valid <= stage_valid;
        align_valid <= fetch_valid;
        beat_valid <= align_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!read_stall) begin
      fetch_control <= stage_control;
      align_control <= fetch_control;
      beat_emit <= align_control.emit;
      beat_last <= align_control.last;
      beat_keep <= align_control.keep;
      beat_shift <= align_control.byte_shift;
      beat_user <= align_control.user;
    end
  end

  // first word of each row straight from the macros, for the carry of the row before
  logic        carry_clk;
  logic [63:0] carry_word;

  frx_clock_gate u_carry_gate (
    .clk         (clk),
    .enable      (fetch_valid && !read_stall),
    .test_enable (scan_en),
    .gated_clk   (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    carry_word <= read_words[64*fetch_control.word_shift +: 64];
  end

  // word rotate into datagram order
  logic         row_clk;
  logic [511:0] row;
  logic [511:0] aligned;

  always_comb begin
    aligned = '0;
    for (int shift = 0; shift < 8; shift++) begin
      for (int word = 0; word < 8; word++) begin
        aligned[64*word +: 64] = aligned[64*word +: 64]
                               | (read_data[64*((word + shift) % 8) +: 64] & {64{align_control.word_shift == 3'(shift)}});
      end
    end
  end

  frx_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (align_valid && !read_stall),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row <= aligned;
  end

  // byte rotate with carry from the next row
  logic         out_clk;
  logic [575:0] joined;
  logic [511:0] shifted;
  logic [63:0]  keep;

  assign joined = {carry_word, row};

  always_comb begin
    shifted = '0;
    for (int shift = 0; shift < 8; shift++) begin
      shifted = shifted | (joined[8*shift +: 512] & {512{beat_shift == 3'(shift)}});
    end
  end

  always_comb begin
    for (int lane = 0; lane < 64; lane++) begin
      keep[lane] = lane <= int'(beat_keep);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= fire;
    end
  end

  frx_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (fire),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_last <= beat_last;
    out_data <= shifted;
    out_keep <= keep;
    out_user <= beat_user;
  end

endmodule

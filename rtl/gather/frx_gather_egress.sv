module frx_gather_egress
  import frx_pkg::*;
#(
  parameter int EGR_CREDITS = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         stage_valid,
  input  logic         stage_emit,
  input  logic         stage_last,
  input  logic         stage_need_next,
  input  logic [5:0]   stage_keep,
  input  logic [2:0]   stage_word_shift,
  input  logic [2:0]   stage_byte_shift,
  input  logic [2:0]   stage_carry_shift,
  input  logic [9:0]   stage_user,

  input  logic [63:0]  carry_word,
  input  logic [511:0] read_data,

  output logic         read_ready,
  output logic         read_fetch,
  output logic         read_take,
  output logic         egress_blocked,
  output logic [7:0]   carry_select,

  output logic         out_valid,
  output logic         out_last,
  output logic [511:0] out_data,
  output logic [63:0]  out_keep,
  output logic [9:0]   out_user,
  input  logic         out_credit
);

  typedef struct packed {
    logic       last;
    logic       need_next;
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
  assign egress_blocked = !credit_ok;

  // read control, one register per stage. A stage moves on whenever the one after it is empty or moving,
  // so empty slots close up behind a beat that waits for a credit.
  control_t   stage_control;
  control_t   fetch_control;
  logic       fetch_emit;
  logic [7:0] fetch_carry_select;
  control_t   align_control;
  logic       beat_last;
  logic       beat_need_next;
  logic [5:0] beat_keep;
  logic [2:0] beat_shift;
  logic [9:0] beat_user;
  logic       fetch_valid;
  logic       align_valid;
  logic       beat_valid;
  logic       beat_free;
  logic       align_move;
  logic       align_free;
  logic       fetch_take;
  logic       fetch_free;
  logic       carry_to_align;

  always_comb begin
    stage_control.last = stage_last;
    stage_control.need_next = stage_need_next;
    stage_control.keep = stage_keep;
    stage_control.word_shift = stage_word_shift;
    stage_control.byte_shift = stage_byte_shift;
    stage_control.user = stage_user;
  end

  // The first word of each read is the carry of the row just ahead of it, in the align or the beat stage,
  // and goes into that row's own carry register as the read leaves the fetch stage. A read of a carry word
  // alone then ends there, so it leaves no empty slot behind a beat that waits.
  assign fire = beat_valid && credit_ok && (!beat_need_next || beat_carried);
  assign beat_free = !beat_valid || fire;
  assign align_move = align_valid && beat_free;
  assign align_free = !align_valid || beat_free;
  assign fetch_take = fetch_valid && (!fetch_emit || align_free);
  assign carry_to_align = align_valid && !align_move;
  assign fetch_free = !fetch_valid || fetch_take;
  assign read_ready = !stage_valid || fetch_free;
  assign read_fetch = stage_valid && fetch_free;
  assign read_take = fetch_take && fetch_emit;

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
      if (fetch_free) begin
        fetch_valid <= stage_valid;
      end
      if (align_free) begin
        align_valid <= read_take;
      end
      if (beat_free) begin
        beat_valid <= align_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_free) begin
      fetch_control <= stage_control;
      fetch_emit <= stage_emit;
      fetch_carry_select <= 8'(1) << stage_carry_shift;
    end
    if (align_free) begin
      align_control <= fetch_control;
    end
    if (beat_free) begin
      beat_last <= align_control.last;
      beat_need_next <= align_control.need_next;
      beat_keep <= align_control.keep;
      beat_shift <= align_control.byte_shift;
      beat_user <= align_control.user;
    end
  end

  // carry registers of the align and beat stages
  logic        align_carry_clk;
  logic [63:0] align_carry;
  logic        align_carried;
  logic        align_absorb;
  logic        beat_carry_clk;
  logic [63:0] beat_carry;
  logic        beat_carried;
  logic        beat_absorb;

  assign carry_select = fetch_carry_select;
  assign align_absorb = fetch_take && carry_to_align;
  assign beat_absorb = fetch_take && !align_valid && !beat_carried;

  always_ff @(posedge clk) begin
    if (align_free) begin
      align_carried <= 1'b0;
    end else if (align_absorb) begin
      align_carried <= 1'b1;
    end
    if (beat_free) begin
      beat_carried <= align_carried || fetch_take;
    end else if (beat_absorb) begin
      beat_carried <= 1'b1;
    end
  end

  frx_clock_gate u_align_carry_gate (
    .clk         (clk),
    .enable      (align_absorb),
    .test_enable (scan_en),
    .gated_clk   (align_carry_clk)
  );

  always_ff @(posedge align_carry_clk) begin
    align_carry <= carry_word;
  end

  frx_clock_gate u_beat_carry_gate (
    .clk         (clk),
    .enable      (align_move || beat_absorb),
    .test_enable (scan_en),
    .gated_clk   (beat_carry_clk)
  );

  always_ff @(posedge beat_carry_clk) begin
    beat_carry <= align_move && align_carried ? align_carry : carry_word;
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
    .enable      (align_move),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row <= aligned;
  end

  // byte rotate with the carry of the next read
  logic         out_clk;
  logic [575:0] joined;
  logic [511:0] shifted;
  logic [63:0]  keep;

  assign joined = {beat_carry, row};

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

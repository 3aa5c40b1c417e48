module frx_gather_ingress
  import frx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic         in_last,
  input  logic [511:0] in_data,
  input  logic [63:0]  in_keep,
  input  logic [25:0]  in_user,

  output logic         write_beat,
  output logic [7:0]   write_landed,
  output logic [511:0] write_words,
  output logic [4:0]   write_row,
  output logic [2:0]   write_shift,
  output logic [11:0]  write_pages,
  output logic [1:0]   write_partition,

  input  logic [7:0]   column_overlap,
  input  logic [31:0]  page_clear,
  output logic [31:0]  overlap_flags,

  output logic [3:0]   landed_valid,
  output logic [59:0]  landed_data
);

  // payload beat register
  logic         beat_valid;
  logic         beat_last;
  logic [511:0] beat_data;
  logic [63:0]  beat_keep;
  pay_user_t    beat_user;
  logic [4:0]   beat_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
    end else begin
      beat_valid <= in_valid;
      beat_last <= in_last;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= in_data;
    beat_keep <= in_keep;
    beat_user <= pay_user_t'(in_user);
  end

  // index of the registered beat within its packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_index <= 5'd0;
    end else if (beat_valid) begin
      beat_index <= beat_last ? 5'd0 : beat_index + 5'd1;
    end
  end

  // word rotate: column c takes word (c - offset) mod 8 of the beat
  logic [7:0] word_landed;
  logic [7:0] in_second_window;
  logic [7:0] column_second;

  always_comb begin
    for (int word = 0; word < 8; word++) begin
      word_landed[word] = |beat_keep[8*word +: 8];
    end
  end

  assign write_shift = beat_user.offset[2:0];
  assign write_row = beat_user.offset[7:3] + beat_index;
  assign write_partition = beat_user.partition;
  assign write_beat = beat_valid;

  always_comb begin
    for (int window = 0; window < WINDOWS; window++) begin
      write_pages[3*window +: 3] = beat_user.pages[window].page;
    end
  end

  always_comb begin
    for (int column = 0; column < 8; column++) begin
      logic [2:0] word;
      word = 3'(column) - write_shift;
      write_landed[column] = word_landed[word];
      column_second[column] = in_second_window[word];
    end
  end

  // and-or form, which maps to fewer cells than a mux tree
  always_comb begin
    write_words = '0;
    for (int shift = 0; shift < 8; shift++) begin
      for (int column = 0; column < 8; column++) begin
        write_words[64*column +: 64] = write_words[64*column +: 64]
                                     | (beat_data[64*((column + 8 - shift) % 8) +: 64] & {64{write_shift == 3'(shift)}});
      end
    end
  end

  // words landed in the first page touched and in the next one
  logic [7:0] base;
  logic [3:0] first_count;
  logic [3:0] second_count;
  logic [1:0] first_window;

  assign base = {write_row, write_shift};
  assign first_window = base[7:6];

  always_comb begin
    first_count = 4'd0;
    second_count = 4'd0;
    for (int word = 0; word < 8; word++) begin
      in_second_window[word] = {1'b0, base[5:0]} + 7'(word) >= 7'd64;
      if (word_landed[word] && in_second_window[word]) begin
        second_count = second_count + 4'd1;
      end else if (word_landed[word]) begin
        first_count = first_count + 4'd1;
      end
    end
  end

  // landed notice, two cycles behind the write registers to meet the overlap result
  logic      notice_valid;
  logic      notice_late_valid;
  logic [1:0] notice_partition;
  logic [1:0] notice_late_partition;
  landed_t   notice;
  landed_t   notice_late;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notice_valid <= 1'b0;
      notice_late_valid <= 1'b0;
    end else begin
      notice_valid <= beat_valid;
      notice_late_valid <= notice_valid;
    end
  end

  always_ff @(posedge clk) begin
    notice_partition <= beat_user.partition;
    notice.overlap <= 1'b0;
    notice.first_page <= beat_user.pages[first_window].page;
    notice.first_count <= first_count;
    notice.second_page <= beat_user.pages[first_window + 2'd1].page;
    notice.second_count <= second_count;
    notice_late_partition <= notice_partition;
    notice_late <= notice;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landed_valid <= 4'b0000;
    end else begin
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        landed_valid[partition] <= notice_late_valid && notice_late_partition == 2'(partition);
      end
    end
  end

  landed_t notice_out;

  always_comb begin
    notice_out = notice_late;
    notice_out.overlap = |column_overlap;
  end

  always_ff @(posedge clk) begin
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      if (notice_late_valid && notice_late_partition == 2'(partition)) begin
        landed_data[LANDED_W*partition +: LANDED_W] <= notice_out;
      end
    end
  end

  // overlap flag per page; a column past the window boundary hit the second page
  logic [7:0] notice_second;
  logic [7:0] notice_late_second;

  always_ff @(posedge clk) begin
    notice_second <= column_second;
    notice_late_second <= notice_second;
  end

  always_ff @(posedge clk) begin
    for (int page = 0; page < 32; page++) begin
      logic first_hit;
      logic second_hit;
      first_hit = |(column_overlap & ~notice_late_second) && page == int'({notice_late_partition, notice_late.first_page});
      second_hit = |(column_overlap & notice_late_second) && page == int'({notice_late_partition, notice_late.second_page});
      if (!rst_n || page_clear[page]) begin
        overlap_flags[page] <= 1'b0;
      end else if (notice_late_valid && (first_hit || second_hit)) begin
        overlap_flags[page] <= 1'b1;
      end
    end
  end

endmodule

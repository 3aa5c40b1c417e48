module frx_gather
  import frx_pkg::*;
#(
  parameter int EGR_CREDITS = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [GATHER_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [GATHER_SCAN_CHAINS-1:0] scan_out,

  input  logic         in_valid,
  input  logic         in_last,
  input  logic [511:0] in_data,
  input  logic [63:0]  in_keep,
  input  logic [25:0]  in_user,

  output logic         out_valid,
  output logic         out_last,
  output logic [511:0] out_data,
  output logic [63:0]  out_keep,
  output logic [9:0]   out_user,
  input  logic         out_credit,

  input  logic [3:0]   egr_req_valid,
  input  logic [167:0] egr_req_data,
  output logic [3:0]   egr_done_valid,
  output logic [3:0]   egr_done_overlap,
  output logic [31:0]  egr_done_tag,

  output logic [3:0]   landed_valid,
  output logic [59:0]  landed_data,

  input  logic [31:0]  page_clear,
  input  logic [31:0]  page_drained
);

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // page clear register
  logic [31:0] clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear <= '0;
    end else begin
      clear <= page_clear;
    end
  end

  // ingress
  logic         write_beat;
  logic [7:0]   write_landed;
  logic [511:0] write_words;
  logic [4:0]   write_row;
  logic [2:0]   write_shift;
  logic [11:0]  write_pages;
  logic [1:0]   write_partition;
  logic [7:0]   column_overlap;
  logic [31:0]  overlap_flags;

  frx_gather_ingress u_ingress (
    .clk                 (clk),
    .rst_n               (rst_n),
    .in_valid            (in_valid),
    .in_last             (in_last),
    .in_data             (in_data),
    .in_keep             (in_keep),
    .in_user             (in_user),
    .write_beat          (write_beat),
    .write_landed        (write_landed),
    .write_words         (write_words),
    .write_row           (write_row),
    .write_shift         (write_shift),
    .write_pages         (write_pages),
    .write_partition     (write_partition),
    .column_overlap      (column_overlap),
    .page_clear          (clear),
    .overlap_flags       (overlap_flags),
    .landed_valid        (landed_valid),
    .landed_data         (landed_data)
  );

  // columns, west to east
  logic [255:0] column_page_full;
  logic [31:0]  column_check_done;
  logic [31:0]  check_page;
  logic [23:0]  check_last;
  logic         read_ready;
  logic         read_fetch;
  logic         read_take;
  logic         egress_blocked;
  logic         read_issue;
  logic [4:0]   read_row;
  logic [2:0]   read_shift;
  logic [11:0]  read_pages;
  logic [1:0]   read_partition;
  logic         carry_issue;
  logic [4:0]   carry_row;
  logic [2:0]   carry_shift;
  logic [11:0]  carry_pages;
  logic [1:0]   carry_partition;
  logic [7:0]   carry_select;
  logic [63:0]  column_carry [8];
  logic [63:0]  carry_word;
  logic [511:0] read_data;

  for (genvar column = 0; column < 8; column++) begin : gen_column
    frx_gather_column #(
      .COLUMN (column)
    ) u_column (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .write_beat      (write_beat),
      .write_landed    (write_landed[column]),
      .write_word      (write_words[64*column +: 64]),
      .write_row       (write_row),
      .write_shift     (write_shift),
      .write_pages     (write_pages),
      .write_partition (write_partition),
      .overlap         (column_overlap[column]),
      .page_clear      (clear),
      .page_full       (column_page_full[32*column +: 32]),
      .check_page      (check_page),
      .check_last      (check_last),
      .check_done      (column_check_done[4*column +: 4]),
      .read_load       (read_ready),
      .read_fetch      (read_fetch),
      .read_take       (read_take),
      .read_issue      (read_issue),
      .read_row        (read_row),
      .read_shift      (read_shift),
      .read_pages      (read_pages),
      .read_partition  (read_partition),
      .carry_issue     (carry_issue),
      .carry_row       (carry_row),
      .carry_shift     (carry_shift),
      .carry_pages     (carry_pages),
      .carry_partition (carry_partition),
      .carry_select    (carry_select[column]),
      .carry_word      (column_carry[column]),
      .read_data       (read_data[64*column +: 64])
    );
  end

  // carry words of the columns ORed, so that 64 wires run to the egress at the east end where a mux
  // there drew all 512
  assign carry_word = ((column_carry[0] | column_carry[1]) | (column_carry[2] | column_carry[3]))
                    | ((column_carry[4] | column_carry[5]) | (column_carry[6] | column_carry[7]));

  // egress scheduling
  logic       stage_valid;
  logic       stage_emit;
  logic       stage_last;
  logic       stage_need_next;
  logic [5:0] stage_keep;
  logic [2:0] stage_word_shift;
  logic [2:0] stage_byte_shift;
  logic [2:0] stage_carry_shift;
  logic [9:0] stage_user;

  frx_gather_scheduler u_scheduler (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .egr_req_valid     (egr_req_valid),
    .egr_req_data      (egr_req_data),
    .page_drained      (page_drained),
    .overlap_flags     (overlap_flags),
    .column_page_full  (column_page_full),
    .column_check_done (column_check_done),
    .check_page        (check_page),
    .check_last        (check_last),
    .read_ready        (read_ready),
    .read_fetch        (read_fetch),
    .egress_blocked    (egress_blocked),
    .read_issue        (read_issue),
    .read_row          (read_row),
    .read_shift        (read_shift),
    .read_pages        (read_pages),
    .read_partition    (read_partition),
    .carry_issue       (carry_issue),
    .carry_row         (carry_row),
    .carry_shift       (carry_shift),
    .carry_pages       (carry_pages),
    .carry_partition   (carry_partition),
    .stage_valid       (stage_valid),
    .stage_emit        (stage_emit),
    .stage_last        (stage_last),
    .stage_need_next   (stage_need_next),
    .stage_keep        (stage_keep),
    .stage_word_shift  (stage_word_shift),
    .stage_byte_shift  (stage_byte_shift),
    .stage_carry_shift (stage_carry_shift),
    .stage_user        (stage_user),
    .egr_done_valid    (egr_done_valid),
    .egr_done_tag      (egr_done_tag),
    .egr_done_overlap  (egr_done_overlap)
  );

  // egress rotate, credits and output registers
  frx_gather_egress #(
    .EGR_CREDITS (EGR_CREDITS)
  ) u_egress (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .stage_valid      (stage_valid),
    .stage_emit       (stage_emit),
    .stage_last       (stage_last),
    .stage_need_next  (stage_need_next),
    .stage_keep       (stage_keep),
    .stage_word_shift (stage_word_shift),
    .stage_byte_shift (stage_byte_shift),
    .stage_carry_shift (stage_carry_shift),
    .stage_user       (stage_user),
    .carry_word       (carry_word),
    .read_data        (read_data),
    .read_ready       (read_ready),
    .read_fetch       (read_fetch),
    .read_take        (read_take),
    .egress_blocked   (egress_blocked),
    .carry_select     (carry_select),
    .out_valid        (out_valid),
    .out_last         (out_last),
    .out_data         (out_data),
    .out_keep         (out_keep),
    .out_user         (out_user),
    .out_credit       (out_credit)
  );

endmodule

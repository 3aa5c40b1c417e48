module frx_gather_column
  import frx_pkg::*;
#(
  parameter int COLUMN = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write_beat,
  input  logic        write_landed,
  input  logic [63:0] write_word,
  input  logic [4:0]  write_row,
  input  logic [2:0]  write_shift,
  input  logic [11:0] write_pages,
  input  logic [1:0]  write_partition,
  output logic        overlap,

  input  logic [31:0] page_clear,
  output logic [31:0] page_full,
  input  logic [31:0] check_page,
  input  logic [23:0] check_last,
  output logic [3:0]  check_done,

  input  logic        read_load,
  input  logic        read_fetch,
  input  logic        read_take,
  input  logic        read_issue,
  input  logic [4:0]  read_row,
  input  logic [2:0]  read_shift,
  input  logic [11:0] read_pages,
  input  logic [1:0]  read_partition,
  input  logic        carry_issue,
  input  logic [4:0]  carry_row,
  input  logic [2:0]  carry_shift,
  input  logic [11:0] carry_pages,
  input  logic [1:0]  carry_partition,
  input  logic        carry_select,
  output logic [63:0] carry_word,
  output logic [63:0] read_data
);

  // row {partition[0], page, word[5:3]} of this column for a run of eight words
  function automatic logic [6:0] row_address(
    input logic [4:0]  row,
    input logic [2:0]  shift,
    input logic [11:0] pages,
    input logic        partition_low
  );
    logic [4:0] word_row;
    logic [2:0] page;
    word_row = row + {4'd0, COLUMN < int'(shift)};
    page = pages[3*word_row[4:3] +: 3];
    return {partition_low, page, word_row[2:0]};
  endfunction

  // write registers
  logic       write_clk;
  logic [1:0] write_enable;
  logic       write_group;
  logic [6:0] write_address;
  logic [63:0] write_data;

  frx_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_beat),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 2'b00;
    end else begin
      write_enable[0] <= write_beat && write_landed && !write_partition[1];
      write_enable[1] <= write_beat && write_landed && write_partition[1];
    end
  end

  always_ff @(posedge write_clk) begin
    write_group <= write_partition[1];
    write_address <= row_address(write_row, write_shift, write_pages, write_partition[0]);
    write_data <= write_word;
  end

  // read registers, one address per macro. A carry read of one group can share the cycle with a row
  // read of the other, so each macro takes its own row and the two selects below can differ.
  logic       read_clk;
  logic       data_hit [2];
  logic       carry_hit [2];
  logic [1:0] read_enable;
  logic [6:0] read_address [2];
  logic       data_group;
  logic       carry_group;
  logic       fetch_data_group;
  logic       fetch_carry_group;
  logic [63:0] group0_data;
  logic [63:0] group1_data;

  always_comb begin
    for (int group = 0; group < 2; group++) begin
      data_hit[group] = read_issue && read_partition[1] == 1'(group);
      carry_hit[group] = carry_issue && carry_partition[1] == 1'(group) && carry_shift == 3'(COLUMN);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 2'b00;
    end else if (read_load) begin
      read_enable <= {data_hit[1] || carry_hit[1], data_hit[0] || carry_hit[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (read_load) begin
      for (int group = 0; group < 2; group++) begin
        read_address[group] <= data_hit[group] ? row_address(read_row, read_shift, read_pages, read_partition[0])
                                               : row_address(carry_row, carry_shift, carry_pages, carry_partition[0]);
      end
      data_group <= read_partition[1];
      carry_group <= carry_issue ? carry_partition[1] : read_partition[1];
    end
  end

  always_ff @(posedge clk) begin
    if (read_fetch) begin
      fetch_data_group <= data_group;
      fetch_carry_group <= carry_group;
    end
  end

  // page macros; a macro whose read is held keeps the last word read at its output
  frx_ram_128x64 u_group0 (
    .clk           (clk),
    .read_enable   (read_enable[0] && read_fetch),
    .read_address  (read_address[0]),
    .read_data     (group0_data),
    .write_enable  (write_enable[0]),
    .write_address (write_address),
    .write_data    (write_data)
  );

  frx_ram_128x64 u_group1 (
    .clk           (clk),
    .read_enable   (read_enable[1] && read_fetch),
    .read_address  (read_address[1]),
    .read_data     (group1_data),
    .write_enable  (write_enable[1]),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // only the column that holds the carry read drives its word, so that the gather can OR the eight words
  assign carry_word = carry_select ? (fetch_carry_group ? group1_data : group0_data) : '0;

  frx_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_take),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= fetch_data_group ? group1_data : group0_data;
  end

  // written bits, one per word of this column, indexed {partition, page, row}
  logic [255:0] written;
  logic [7:0]   write_index;
  logic         write_any;

  assign write_index = {write_group, write_address};
  assign write_any = |write_enable;

  always_ff @(posedge clk) begin
    for (int index = 0; index < 256; index++) begin
      if (!rst_n || page_clear[index / 8]) begin
        written[index] <= 1'b0;
      end else if (write_any && write_index == 8'(index)) begin
        written[index] <= 1'b1;
      end
    end
  end

  // overlap of a landing word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overlap <= 1'b0;
    end else begin
      overlap <= write_any && written[write_index];
    end
  end

  // page status
  always_comb begin
    for (int page = 0; page < 32; page++) begin
      page_full[page] = &written[8*page +: 8];
    end
  end

  // rows of the last page that each partition checks, up to its last word
  logic [3:0] check_result;

  always_comb begin
    for (int partition = 0; partition < 4; partition++) begin
      logic [7:0] rows;
      logic [2:0] last_row;
      logic [2:0] last_column;
      logic [7:0] needed;
      rows = '0;
      for (int page = 0; page < 8; page++) begin
        rows = rows | (written[64*partition + 8*page +: 8] & {8{check_page[8*partition + page]}});
      end
      last_row = check_last[6*partition+3 +: 3];
      last_column = check_last[6*partition +: 3];
      for (int row = 0; row < 8; row++) begin
        needed[row] = row < int'(last_row) || (row == int'(last_row) && COLUMN <= int'(last_column));
      end
      check_result[partition] = &(rows | ~needed);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_done <= 4'b0000;
    end else begin
      check_done <= check_result;
    end
  end

endmodule

module frx_top_pull_issue
  import frx_pkg::*;
  import frx_top_pkg::*;
#(
  parameter logic [1:0] PARTITION = 2'd0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  handle_push,
  input  logic                  handle_push_merged,
  input  logic [21:0]           handle_first,
  input  logic [21:0]           handle_second,
  output logic                  handle_room,

  input  logic                  pull_ret_valid,
  input  pull_ret_t             pull_ret_data,

  output logic                  pull_valid,
  input  logic                  pull_ready,
  output pull_t                 pull_data,
  output logic                  pull_sent
);

  typedef struct packed {
    logic        discard;
    page_map_t   pages;
    logic [10:0] length;
    logic [7:0]  offset;
  } pull_info_t;

  logic [4:0]  write_pointer;
  logic [4:0]  join_pointer;
  logic [4:0]  read_pointer;
  logic [4:0]  occupied;
  logic        return_valid;
  pull_ret_t   return_data;
  logic [21:0] handle [HANDLE_DEPTH];
  pull_info_t  info [HANDLE_DEPTH];
  pull_info_t  first_info;
  pull_info_t  second_info;
  logic [HANDLE_DEPTH-1:0] read_select;
  logic [21:0] head_handle;
  pull_info_t  head_info;
  logic        head_ready;
  logic        pull_load;

  // return lane capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= pull_ret_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_data <= pull_ret_data;
  end

  // handles in grant order, first fragment then second
  for (genvar k = 0; k < HANDLE_DEPTH; k++) begin : g_entry
    logic        handle_write;
    logic        handle_clock;
    logic [21:0] handle_value;
    logic        info_write;
    logic        info_clock;
    pull_info_t  info_value;
    logic [3:0]  slot;

    assign slot = 4'(k);
    assign handle_write = handle_push && (write_pointer[3:0] == slot
                          || (handle_push_merged && write_pointer[3:0] + 4'd1 == slot));
    assign info_write = return_valid && (join_pointer[3:0] == slot
                        || (return_data.merged && join_pointer[3:0] + 4'd1 == slot));

    frx_clock_gate u_handle_gate (
      .clk         (clk),
      .enable      (handle_write),
      .test_enable (scan_en),
      .gated_clk   (handle_clock)
    );

    always_ff @(posedge handle_clock) begin
      handle_value <= (slot[0] == write_pointer[0]) ? handle_first : handle_second;
    end

    assign handle[k] = handle_value;

    frx_clock_gate u_info_gate (
      .clk         (clk),
      .enable      (info_write),
      .test_enable (scan_en),
      .gated_clk   (info_clock)
    );

    always_ff @(posedge info_clock) begin
      info_value <= (slot[0] == join_pointer[0]) ? first_info : second_info;
    end

    assign info[k] = info_value;
  end

  // each fragment of a return joins the next handle
  always_comb begin
    first_info.discard = return_data.first_discard;
    first_info.pages = return_data.pages;
    first_info.length = return_data.first_length;
    first_info.offset = return_data.first_offset;
    second_info.discard = return_data.second_discard;
    second_info.pages = return_data.pages;
    second_info.length = return_data.second_length;
    second_info.offset = return_data.second_offset;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      join_pointer <= '0;
    end else begin
      if (handle_push) begin
        write_pointer <= write_pointer + 5'd1 + 5'(handle_push_merged);
      end
      if (return_valid) begin
        join_pointer <= join_pointer + 5'd1 + 5'(return_data.merged);
      end
    end
  end

  // room check one cycle early
  // The flag is registered to keep the pointers out of the grant path. It
  // leaves room for two more entries, which a grant made meanwhile can take.
  assign occupied = write_pointer - read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handle_room <= 1'b1;
    end else begin
      handle_room <= 6'(occupied) + (handle_push ? 6'd1 + 6'(handle_push_merged) : 6'd0)
                     <= 6'(HANDLE_DEPTH - 4);
    end
  end

  // pull register next to the pins
  assign head_ready = read_pointer != join_pointer;
  assign pull_load = !pull_valid || pull_ready;

  // the read pointer is also kept one-hot for the head select
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_select <= HANDLE_DEPTH'(1);
      pull_valid <= 1'b0;
      pull_sent <= 1'b0;
    end else begin
      if (pull_load) begin
        pull_valid <= head_ready;
      end
      if (pull_load && head_ready) begin
        read_pointer <= read_pointer + 5'd1;
        read_select <= {read_select[HANDLE_DEPTH-2:0], read_select[HANDLE_DEPTH-1]};
      end
      pull_sent <= pull_valid && pull_ready;
    end
  end

  always_comb begin
    head_handle = '0;
    head_info = '0;
    for (int k = 0; k < HANDLE_DEPTH; k++) begin
      head_handle = head_handle | (handle[k] & {22{read_select[k]}});
      head_info = head_info | (info[k] & {$bits(pull_info_t){read_select[k]}});
    end
  end

  // the pull register loads on an enable of its own and not behind a clock gate: pull_ready arrives
  // 355 ps into the cycle, and a gate is clocked a gate delay ahead of the registers that it feeds
  always_ff @(posedge clk) begin
    if (pull_load && head_ready) begin
      pull_data.discard <= head_info.discard;
      pull_data.partition <= PARTITION;
      pull_data.pages <= head_info.pages;
      pull_data.length <= head_info.length;
      pull_data.offset <= head_info.offset;
      pull_data.handle <= head_handle;
    end
  end

endmodule

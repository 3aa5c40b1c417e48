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
  logic        pop;
  logic        skid_valid;
  pull_t       skid_data;
  pull_t       head_pull;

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
  // An entry held in the skid register still counts, so the room is the
  // same as if it had stayed in the queue.
  assign occupied = write_pointer - read_pointer + 5'(skid_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handle_room <= 1'b1;
    end else begin
      handle_room <= 6'(occupied) + (handle_push ? 6'd1 + 6'(handle_push_merged) : 6'd0)
                     <= 6'(HANDLE_DEPTH - 4);
    end
  end

  // pull register and skid register next to the pins
  // pull_ready reaches only these two registers and pull_valid. The queue is read on registered state
  // alone: its head is taken while the skid register is free, since the pull register or, if pull_ready
  // stays low, the skid register then has room for it. The skid register is emptied into the pull
  // register first, so the pulls leave in queue order and at one a cycle while pull_ready stays high.
  assign head_ready = read_pointer != join_pointer;
  assign pull_load = !pull_valid || pull_ready;
  assign pop = head_ready && !skid_valid;

  // the read pointer is also kept one-hot for the head select
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_select <= HANDLE_DEPTH'(1);
      pull_valid <= 1'b0;
      skid_valid <= 1'b0;
      pull_sent <= 1'b0;
    end else begin
      if (pull_load) begin
        pull_valid <= skid_valid || pop;
      end
      skid_valid <= skid_valid ? !pull_load : pop && !pull_load;
      if (pop) begin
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

  always_comb begin
    head_pull.discard = head_info.discard;
    head_pull.partition = PARTITION;
    head_pull.pages = head_info.pages;
    head_pull.length = head_info.length;
    head_pull.offset = head_info.offset;
    head_pull.handle = head_handle;
  end

  // neither register is behind a clock gate: pull_ready arrives 355 ps into the cycle, and a gate is
  // clocked a gate delay ahead of the registers that it feeds
  always_ff @(posedge clk) begin
    if (pull_load && (skid_valid || pop)) begin
      pull_data <= skid_valid ? skid_data : head_pull;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && !pull_load) begin
      skid_data <= head_pull;
    end
  end

endmodule

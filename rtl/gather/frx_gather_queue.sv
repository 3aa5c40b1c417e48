module frx_gather_queue #(
  parameter int WIDTH = 41,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic             head_ready,
  output logic             head_overlap,
  output logic [WIDTH-1:0] head_data,
  output logic [WIDTH-1:0] check_data,
  input  logic             result_ready,
  input  logic             result_overlap
);

  localparam int POINTER_W = $clog2(DEPTH);

  logic [WIDTH-1:0]     entries [DEPTH];
  logic [DEPTH-1:0]     valid;
  logic [DEPTH-1:0]     ready;
  logic [DEPTH-1:0]     overlap;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] check_slot;
  logic [POINTER_W-1:0] checked_slot;
  logic                 check_live;
  logic                 checked_live;

  // storage, one clock gate per slot
  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    frx_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_W'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entries[entry] = value;
  end

  // A slot's ready mark is set by the check of its own entry and cleared when the slot is written again.
  // Readiness never reverts while the entry waits, so entries behind the head may be found ready first.
  logic [POINTER_W-1:0] following;
  logic [DEPTH-1:0]     pushed;
  logic [DEPTH-1:0]     marked;
  logic [DEPTH-1:0]     ready_next;
  logic [DEPTH-1:0]     overlap_next;

  assign following = read_pointer + 1'b1;

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      pushed[entry] = push && write_pointer == POINTER_W'(entry);
      marked[entry] = checked_live && result_ready && checked_slot == POINTER_W'(entry);
      ready_next[entry] = !pushed[entry] && (ready[entry] || marked[entry]);
      overlap_next[entry] = pushed[entry] ? 1'b0 : marked[entry] ? result_overlap : overlap[entry];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      valid <= '0;
      ready <= '0;
      overlap <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= following;
      end
      valid <= (valid & ~(DEPTH'(pop) << read_pointer)) | pushed;
      ready <= ready_next;
      overlap <= overlap_next;
    end
  end

  // The head's marks are registered for the slot that is the head in the next cycle, so the pick starts
  // from registers. A pop only selects between the head slot and the one after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_ready <= 1'b0;
      head_overlap <= 1'b0;
    end else if (pop) begin
      head_valid <= valid[following] || pushed[following];
      head_ready <= (valid[following] || pushed[following]) && ready_next[following];
      head_overlap <= overlap_next[following];
    end else begin
      head_valid <= valid[read_pointer] || pushed[read_pointer];
      head_ready <= (valid[read_pointer] || pushed[read_pointer]) && ready_next[read_pointer];
      head_overlap <= overlap_next[read_pointer];
    end
  end

  // the head's entry is registered likewise, on an enable and not behind a clock gate, since the pop
  // settles late in the cycle
  always_ff @(posedge clk) begin
    if (pop) begin
      head_data <= pushed[following] ? push_data : entries[following];
    end else if (pushed[read_pointer]) begin
      head_data <= push_data;
    end
  end

  // slot to check next: the oldest waiting entry that has no check in flight, else the oldest waiting one.
  // An entry pushed in this cycle can be checked in the next. A check with no waiting entry marks nothing,
  // since its slot may be written again before the result.
  logic [DEPTH-1:0] waiting;
  logic [DEPTH-1:0] fresh;
  logic [DEPTH-1:0] idle;

  always_comb begin
    waiting = (valid & ~ready) | (DEPTH'(push) << write_pointer);
    fresh = waiting & ~(DEPTH'(1) << check_slot) & ~(DEPTH'(1) << checked_slot);
    idle = fresh != '0 ? fresh : waiting;
  end

  logic [POINTER_W-1:0] choice;

  always_comb begin
    choice = check_slot;
    for (int offset = DEPTH - 1; offset >= 0; offset--) begin
      if (idle[read_pointer + POINTER_W'(offset)]) begin
        choice = read_pointer + POINTER_W'(offset);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_slot <= '0;
      checked_slot <= '0;
      check_live <= 1'b0;
      checked_live <= 1'b0;
    end else begin
      check_slot <= choice;
      checked_slot <= check_slot;
      check_live <= idle != '0;
      checked_live <= check_live;
    end
  end

  // the entry under check is registered, so the column checks start from a register
  always_ff @(posedge clk) begin
    check_data <= push && choice == write_pointer ? push_data : entries[choice];
  end

endmodule

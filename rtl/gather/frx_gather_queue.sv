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

  // A slot's ready flag is set by the check of its own entry and cleared when the slot is written again.
  // Readiness never reverts while the entry waits, so entries behind the head may be found ready first.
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
        read_pointer <= read_pointer + 1'b1;
      end
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (push && write_pointer == POINTER_W'(entry)) begin
          valid[entry] <= 1'b1;
          ready[entry] <= 1'b0;
          overlap[entry] <= 1'b0;
        end else begin
          if (pop && read_pointer == POINTER_W'(entry)) begin
            valid[entry] <= 1'b0;
          end
          if (checked_live && result_ready && checked_slot == POINTER_W'(entry)) begin
            ready[entry] <= 1'b1;
            overlap[entry] <= result_overlap;
          end
        end
      end
    end
  end

  assign head_valid = valid[read_pointer];
  assign head_ready = valid[read_pointer] && ready[read_pointer];
  assign head_overlap = overlap[read_pointer];
  assign head_data = entries[read_pointer];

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

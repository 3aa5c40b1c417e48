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
  output logic [WIDTH-1:0] head_data,
  output logic             head_load,
  output logic             head_refill,
  output logic [WIDTH-1:0] next_data
);

  // the head register is the oldest entry, the rest wait in storage
  localparam int STORED = DEPTH - 1;
  localparam int POINTER_W = $clog2(STORED);

  logic [WIDTH-1:0]     entries [STORED];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0]   stored;
  logic                 head_free;
  logic                 to_head;
  logic                 from_storage;
  logic                 to_storage;

  assign head_free = pop || !head_valid;
  assign from_storage = head_free && stored != '0;
  assign to_head = head_free && stored == '0 && push;
  assign to_storage = push && !to_head;
  assign head_load = from_storage || to_head;
  assign head_refill = from_storage;

  function automatic logic [POINTER_W-1:0] advance(input logic [POINTER_W-1:0] pointer);
    return pointer == POINTER_W'(STORED - 1) ? '0 : pointer + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      head_valid <= 1'b0;
    end else begin
      if (to_storage) begin
        write_pointer <= advance(write_pointer);
      end
      if (from_storage) begin
        read_pointer <= advance(read_pointer);
      end
      stored <= stored + (POINTER_W+1)'(to_storage) - (POINTER_W+1)'(from_storage);
      if (head_free) begin
        head_valid <= stored != '0 || push;
      end
    end
  end

  // storage, one clock gate per entry
  // A push is written at the write pointer even when it goes straight to the head. The slot is free then
  // and the pointer stays, so the write is never read, and the gates' enables do not wait for the pop,
  // which ends the scheduler's longest path.
  for (genvar entry = 0; entry < STORED; entry++) begin : gen_entry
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

  // oldest stored entry, the head after the next pop
  assign next_data = entries[read_pointer];

  // head
  logic head_clk;

  frx_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= from_storage ? entries[read_pointer] : push_data;
  end

endmodule

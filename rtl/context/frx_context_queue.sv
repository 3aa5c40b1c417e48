module frx_context_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8,
  parameter int WRITES = 1,
  localparam int INDEX_W = $clog2(DEPTH),
  localparam int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [WRITES-1:0]             write_valid,
  input  logic [WRITES-1:0][WIDTH-1:0]  write_data,
  input  logic                          read_enable,
  output logic                          read_valid,
  output logic [WIDTH-1:0]              read_data,
  output logic [COUNT_W-1:0]            count
);

  function automatic logic [INDEX_W-1:0] advance(input logic [INDEX_W-1:0] index, input int step);
    int next;
    next = int'(index) + step;
    if (next >= DEPTH) begin
      next = next - DEPTH;
    end
    advance = INDEX_W'(next);
  endfunction

  logic [INDEX_W-1:0] write_index;
  logic [INDEX_W-1:0] read_index;
  logic [WIDTH-1:0]   entries [DEPTH];

  // write slots, ports in order
  logic [WRITES-1:0][INDEX_W-1:0] slot;
  int                             write_count;

  always_comb begin
    write_count = 0;
    for (int k = 0; k < WRITES; k++) begin
      slot[k] = advance(write_index, write_count);
      if (write_valid[k]) begin
        write_count = write_count + 1;
      end
    end
  end

  logic pop;

  assign read_valid = (count != '0);
  assign pop = read_enable && read_valid;
  assign read_data = entries[read_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      write_index <= advance(write_index, write_count);
      if (pop) begin
        read_index <= advance(read_index, 1);
      end
      count <= COUNT_W'(int'(count) + write_count - int'(pop));
    end
  end

  // entry storage
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             load;
    logic [WIDTH-1:0] load_data;
    logic [WIDTH-1:0] value;

    assign entries[e] = value;

    always_comb begin
      load = 1'b0;
      load_data = write_data[0];
      for (int k = 0; k < WRITES; k++) begin
        if (write_valid[k] && (slot[k] == INDEX_W'(e))) begin
          load = 1'b1;
          load_data = write_data[k];
        end
      end
    end

    if (WIDTH >= 32) begin : g_gated
      logic gated_clk;

      frx_clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        value <= load_data;
      end
    end else begin : g_plain
      always_ff @(posedge clk) begin
        if (load) begin
          value <= load_data;
        end
      end
    end
  end

  // the producers reserve room before they write
  // checked from the first reset on, because the count starts arbitrary at power-up and the reset reaches
  // the partition a few edges after the pin
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (int'(count) + write_count <= DEPTH));
`endif

endmodule

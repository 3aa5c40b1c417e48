module frx_top_credit_port #(
  parameter int WIDTH = 128,
  parameter int CREDITS = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             credit,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // the output register is the last of the sender's credits
  localparam int ENTRIES = CREDITS - 1;
  localparam int POINTER_W = $clog2(ENTRIES);

  logic [WIDTH-1:0]     entry [ENTRIES];
  logic [POINTER_W-1:0] write_pointer;
  logic [ENTRIES-1:0]   read_select;
  logic [WIDTH-1:0]     head;
  logic [POINTER_W:0]   count;
  logic                 out_load;
  logic                 take;

  // the ready pin reaches only the output register and the read side
  assign out_load = !out_valid || out_ready;
  assign take = out_load && (count != '0 || in_valid);

  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] value;

    frx_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (in_valid && write_pointer == POINTER_W'(k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= in_data;
    end

    assign entry[k] = value;
  end

  // every beat is written to an entry, and an empty buffer also passes it straight on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_select <= ENTRIES'(1);
      count <= '0;
      out_valid <= 1'b0;
      credit <= 1'b0;
    end else begin
      if (in_valid) begin
        write_pointer <= (write_pointer == POINTER_W'(ENTRIES - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (take) begin
        read_select <= {read_select[ENTRIES-2:0], read_select[ENTRIES-1]};
      end
      count <= count + (POINTER_W+1)'(in_valid) - (POINTER_W+1)'(take);
      if (out_load) begin
        out_valid <= count != '0 || in_valid;
      end
      credit <= out_valid && out_ready;
    end
  end

  // oldest entry, or the arriving beat when none is held
  always_comb begin
    head = in_data & {WIDTH{count == '0}};
    for (int k = 0; k < ENTRIES; k++) begin
      head = head | (entry[k] & {WIDTH{read_select[k] && count != '0}});
    end
  end

  // the output register loads on an enable of its own and not behind a clock gate: out_ready arrives
  // 445 ps into the cycle, and a gate is clocked a gate delay ahead of the registers that it feeds
  always_ff @(posedge clk) begin
    if (take) begin
      out_data <= head;
    end
  end

endmodule

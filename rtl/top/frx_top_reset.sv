module frx_top_reset
  import frx_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  s_axil_aresetn,
  input  logic                  test_mode,

  output logic                  axil_clk,
  output logic                  core_rst_n,
  output logic [PARTITIONS-1:0] context_rst_n,
  output logic                  gather_rst_n,
  output logic                  axil_rst_n
);

  logic core_sync_n;
  logic axil_sync_n;

  frx_reset_sync u_core_sync (
    .clk           (clk),
    .async_reset_n (rst_n),
    .sync_reset_n  (core_sync_n)
  );

  // on clk, since the core also takes the settings at their reset values from it
  frx_reset_sync u_axil_sync (
    .clk           (clk),
    .async_reset_n (s_axil_aresetn),
    .sync_reset_n  (axil_sync_n)
  );

  frx_clock_divider u_divider (
    .clk         (clk),
    .test_enable (test_mode),
    .divided_clk (axil_clk)
  );

  // one register per destination
  // Each is kept, because synthesis would otherwise merge the equal registers into one, which then has
  // to reach every partition's reset pin from the west band within a cycle.
  logic [PARTITIONS-1:0] context_reset_q;
  logic                  gather_reset_q;
  logic                  core_reset_q;

  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : g_context_reset
    (* keep *) always_ff @(posedge clk) begin
      context_reset_q[partition] <= core_sync_n;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    gather_reset_q <= core_sync_n;
  end

  (* keep *) always_ff @(posedge clk) begin
    core_reset_q <= core_sync_n;
  end

  assign context_rst_n = context_reset_q;
  assign gather_rst_n = gather_reset_q;
  assign core_rst_n = core_reset_q;

  // low for at least two core edges, so every reset reaches an axil_clk edge
  always_ff @(posedge clk) begin
    axil_rst_n <= axil_sync_n;
  end

endmodule

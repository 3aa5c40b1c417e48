`timescale 1ps / 1fs

module frx_fourstate_tb;
  import frx_pkg::*;

  localparam realtime HALF_PERIOD = 444.445;
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 200;
  localparam int WAIT_LIMIT = 400;
  localparam logic [31:0] ID_VALUE = 32'h46525801;

  logic                             clk = 1'b0;
  logic                             rst_n = 1'b0;
  logic                             s_axil_aresetn = 1'b0;
  logic                             axil_clk_out;
  logic                             test_mode = 1'b0;
  logic                             scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0]           scan_in = '0;
  logic [SCAN_CHAINS-1:0]           scan_out;
  logic [LANES-1:0]                 desc_valid = '0;
  logic [LANES-1:0]                 desc_ready;
  logic [LANES*DESC_W-1:0]          desc_data = '0;
  logic                             pay_tvalid = 1'b0;
  logic                             pay_tready;
  logic [511:0]                     pay_tdata = '0;
  logic [63:0]                      pay_tkeep = '0;
  logic                             pay_tlast = 1'b0;
  logic [PAY_USER_W-1:0]            pay_tuser = '0;
  logic [PORTS-1:0]                 pull_valid;
  logic [PORTS-1:0]                 pull_ready = '1;
  logic [PORTS*PULL_W-1:0]          pull_data;
  logic                             egr_tvalid;
  logic                             egr_tready = 1'b1;
  logic [511:0]                     egr_tdata;
  logic [63:0]                      egr_tkeep;
  logic                             egr_tlast;
  logic [EGR_USER_W-1:0]            egr_tuser;
  logic [PARTITIONS-1:0]            cpl_valid;
  logic [PARTITIONS-1:0]            cpl_ready = '1;
  logic [PARTITIONS*CPL_W-1:0]      cpl_data;
  logic                             s_axil_awvalid = 1'b0;
  logic                             s_axil_awready;
  logic [7:0]                       s_axil_awaddr = '0;
  logic                             s_axil_wvalid = 1'b0;
  logic                             s_axil_wready;
  logic [31:0]                      s_axil_wdata = '0;
  logic [3:0]                       s_axil_wstrb = '0;
  logic                             s_axil_bvalid;
  logic                             s_axil_bready = 1'b1;
  logic [1:0]                       s_axil_bresp;
  logic                             s_axil_arvalid = 1'b0;
  logic                             s_axil_arready;
  logic [7:0]                       s_axil_araddr = '0;
  logic                             s_axil_rvalid;
  logic                             s_axil_rready = 1'b1;
  logic [31:0]                      s_axil_rdata;
  logic [1:0]                       s_axil_rresp;

  frx_top dut (.*);

  // the divider's phase register has no reset, so its power-up value is deposited for the first edge
  initial begin
    force dut.\u_reset.u_divider.phase$_DFF_P_ .D = 1'b0;
    @(posedge clk);
    #1;
    release dut.\u_reset.u_divider.phase$_DFF_P_ .D;
  end

  always #(HALF_PERIOD) clk = !clk;

  // checks
  int passed = 0;
  int failed = 0;
  bit watching = 1'b0;

  task automatic expect_true(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("fail at %0t ps: %s", $realtime, what);
      end
    end
  endtask

  // data, keep, user and last bits, pull_data, cpl_data, bresp, rdata, rresp and scan_out carry no meaning while their valid is low
  task automatic check_core_controls();
    expect_true(!$isunknown(desc_ready), $sformatf("desc_ready = %b", desc_ready));
    expect_true(!$isunknown(pay_tready), $sformatf("pay_tready = %b", pay_tready));
    expect_true(!$isunknown(pull_valid), $sformatf("pull_valid = %b", pull_valid));
    expect_true(!$isunknown(egr_tvalid), $sformatf("egr_tvalid = %b", egr_tvalid));
    expect_true(!$isunknown(cpl_valid), $sformatf("cpl_valid = %b", cpl_valid));
    expect_true(!$isunknown(axil_clk_out), $sformatf("axil_clk_out = %b", axil_clk_out));
  endtask

  task automatic check_axil_controls();
    expect_true(!$isunknown(s_axil_awready), $sformatf("s_axil_awready = %b", s_axil_awready));
    expect_true(!$isunknown(s_axil_wready), $sformatf("s_axil_wready = %b", s_axil_wready));
    expect_true(!$isunknown(s_axil_bvalid), $sformatf("s_axil_bvalid = %b", s_axil_bvalid));
    expect_true(!$isunknown(s_axil_arready), $sformatf("s_axil_arready = %b", s_axil_arready));
    expect_true(!$isunknown(s_axil_rvalid), $sformatf("s_axil_rvalid = %b", s_axil_rvalid));
  endtask

  // each port is judged where its receiver samples it: core ports at clk edges, axi4-lite ports at the
  // edges of axil_clk_out, which has none while both resets are held
  always @(posedge clk) begin
    if (watching) begin
      check_core_controls();
    end
  end

  always @(posedge axil_clk_out) begin
    if (watching) begin
      check_axil_controls();
    end
  end

  // axi4-lite read, inputs change away from every clk edge
  task automatic axil_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    int cycles = 0;
    @(negedge clk);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    do begin
      @(posedge axil_clk_out);
      cycles++;
    end while (s_axil_arready !== 1'b1 && cycles < WAIT_LIMIT);
    @(negedge clk);
    s_axil_arvalid = 1'b0;
    while (s_axil_rvalid !== 1'b1 && cycles < WAIT_LIMIT) begin
      @(posedge axil_clk_out);
      cycles++;
    end
    expect_true(cycles < WAIT_LIMIT, $sformatf("no read answer for address 0x%02h", address));
    data = s_axil_rdata;
    response = s_axil_rresp;
    @(negedge clk);
  endtask

  // one descriptor on one lane
  task automatic send_descriptor(input int lane, input desc_t descriptor);
    int cycles = 0;
    @(negedge clk);
    desc_data[DESC_W*lane +: DESC_W] = descriptor;
    desc_valid[lane] = 1'b1;
    do begin
      @(posedge clk);
      cycles++;
    end while (desc_ready[lane] !== 1'b1 && cycles < WAIT_LIMIT);
    expect_true(cycles < WAIT_LIMIT, $sformatf("descriptor not taken on lane %0d", lane));
    @(negedge clk);
    desc_valid[lane] = 1'b0;
    desc_data[DESC_W*lane +: DESC_W] = '0;
  endtask

  task automatic wait_pull(input int port, output pull_t pull);
    int cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
    end while (pull_valid[port] !== 1'b1 && cycles < WAIT_LIMIT);
    expect_true(cycles < WAIT_LIMIT, $sformatf("no pull on lane %0d", port));
    pull = pull_data[PULL_W*port +: PULL_W];
  endtask

  initial begin
    logic [31:0] data;
    logic [1:0]  response;
    desc_t       descriptor;
    logic [9:0]  hash;
    int          port;
    pull_t       pull;

    // reset with every register still unknown
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    watching = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);

    axil_read(8'h0C, data, response);
    expect_true(response === 2'b00, $sformatf("ID read answered %b", response));
    expect_true(data === ID_VALUE, $sformatf("ID read 0x%08h, expected 0x%08h", data, ID_VALUE));

    // last fragment of a 64-byte datagram
    descriptor = '0;
    descriptor.key = 48'h0000_1234_5678;
    descriptor.handle = 22'h2A5A5;
    descriptor.length = 11'd64;
    descriptor.offset = 8'd0;
    descriptor.more = 1'b0;
    hash = key_hash(descriptor.key);
    port = 2 * hash[1:0] + hash[2];
    send_descriptor(0, descriptor);
    wait_pull(port, pull);
    expect_true(pull.handle === descriptor.handle, $sformatf("pull handle 0x%06h", pull.handle));
    expect_true(pull.discard === 1'b0, "pull discarded");
    expect_true(pull.length === descriptor.length && pull.offset === descriptor.offset,
                $sformatf("pull length %0d offset %0d", pull.length, pull.offset));
    repeat (SETTLE_CYCLES) @(posedge clk);

    watching = 1'b0;
    $display("fourstate: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish(0);
  end

  initial begin
    #(HALF_PERIOD * 2 * 5000);
    $display("fail at %0t ps: time limit", $realtime);
    $display("fourstate: %0d passed, %0d failed", passed, failed + 1);
    $fatal(1);
  end

endmodule

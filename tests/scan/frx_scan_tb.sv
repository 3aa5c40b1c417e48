`timescale 1ns / 1ps

module frx_scan_tb;
  import frx_pkg::*;

  // untyped, because Icarus stops on a compare of string parameters of unequal length
  parameter LEVEL = "frx_context";
  localparam int PORT_WIDTH = LEVEL == "frx_top" ? SCAN_CHAINS : LEVEL == "frx_gather" ? GATHER_SCAN_CHAINS : CONTEXT_SCAN_CHAINS;
  localparam int OWN_CHAINS = LEVEL == "frx_top" ? TOP_SCAN_CHAINS : PORT_WIDTH;
  localparam int MAX_LENGTH = 1000;
  localparam int OBSERVE = 128;
  localparam int MIN_WINDOW = 64;
  localparam int MAX_CYCLES = MAX_LENGTH + OBSERVE;
  localparam realtime HALF_PERIOD = 5.0;

  logic                  clk = 1'b0;
  logic                  scan_en = 1'b1;
  logic [PORT_WIDTH-1:0] scan_in = '0;
  logic [PORT_WIDTH-1:0] scan_out;

  // resets held deasserted and every other input left open, since shift ignores the functional inputs
  if (LEVEL == "frx_top") begin : g_top
    frx_top dut (
      .clk            (clk),
      .rst_n          (1'b1),
      .s_axil_aresetn (1'b1),
      .test_mode      (1'b1),
      .scan_en        (scan_en),
      .scan_in        (scan_in),
      .scan_out       (scan_out)
    );
  end else if (LEVEL == "frx_gather") begin : g_gather
    frx_gather dut (
      .clk      (clk),
      .rst_n    (1'b1),
      .scan_en  (scan_en),
      .scan_in  (scan_in),
      .scan_out (scan_out)
    );
  end else begin : g_context
    frx_context dut (
      .clk      (clk),
      .rst_n    (1'b1),
      .scan_en  (scan_en),
      .scan_in  (scan_in),
      .scan_out (scan_out)
    );
  end

  always #(HALF_PERIOD) clk = !clk;

  int listed [OWN_CHAINS];
  int wrong [OWN_CHAINS];
  logic pattern [OWN_CHAINS][MAX_CYCLES];
  logic observed [OWN_CHAINS][MAX_CYCLES];
  int passed = 0;
  int failed = 0;

  task automatic fail(input string what);
    failed++;
    $display("FAIL %s", what);
  endtask

  // chain listing: chain, index from the scan input, instance
  task automatic read_listing(input string path);
    int file;
    int chain;
    int index;
    string name;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    foreach (listed[chain]) begin
      listed[chain] = 0;
    end
    while ($fscanf(file, "%d %d %s\n", chain, index, name) == 3) begin
      if (chain < 0 || chain >= OWN_CHAINS) begin
        fail($sformatf("listing names chain %0d, outside the %0d own chains", chain, OWN_CHAINS));
      end else if (index != listed[chain]) begin
        fail($sformatf("listing has index %0d of chain %0d where %0d was due", index, chain, listed[chain]));
      end else begin
        listed[chain]++;
      end
    end
    if (!$feof(file)) begin
      fail("listing has a line that does not read as chain, index and instance");
    end
    $fclose(file);
  endtask

  // flop at index j of a chain holds the bit shifted in j cycles before the last one, inverted
  // once for itself and once for every flop ahead of it
  task automatic check_flop(input int chain, input int index, input string name, input logic value, input int cycles);
    logic expected;
    expected = pattern[chain][cycles - 1 - index] ^ !index[0];
    if (value !== expected) begin
      wrong[chain]++;
      if (wrong[chain] <= 3) begin
        $display("chain %0d index %0d: %s holds %b, %b was due", chain, index, name, value, expected);
      end
    end
  endtask

  // a chain of n flops repeats its input n cycles late, inverted when n is odd
  function automatic bit lag_matches(input int chain, input int lag, input int cycles);
    for (int cycle = lag - 1; cycle < cycles; cycle++) begin
      if (observed[chain][cycle] !== (pattern[chain][cycle + 1 - lag] ^ lag[0])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    string listing;
    int longest;
    int shortest;
    int cycles;
    int measured;
    string polarity;
    logic [31:0] state [OWN_CHAINS];

    if (!$value$plusargs("listing=%s", listing)) begin
      $fatal(1, "no +listing= given");
    end
    read_listing(listing);
    longest = 0;
    shortest = MAX_LENGTH + 1;
    foreach (listed[chain]) begin
      longest = listed[chain] > longest ? listed[chain] : longest;
      shortest = listed[chain] < shortest ? listed[chain] : shortest;
    end
    if (shortest == 0) begin
      fail("a chain of the level is missing from the listing");
    end
    if (longest > MAX_LENGTH) begin
      fail($sformatf("longest chain has %0d flops, above %0d", longest, MAX_LENGTH));
      longest = MAX_LENGTH;
    end
    if (longest - shortest > 1) begin
      fail($sformatf("chains are not balanced: %0d to %0d flops", shortest, longest));
    end
    cycles = longest + OBSERVE;
    $display("%s: %0d chains of %0d to %0d flops, %0d shift cycles", LEVEL, OWN_CHAINS, shortest, longest, cycles);

    // pseudo-random stream for each chain, from its own seed
    foreach (state[chain]) begin
      state[chain] = 32'h9e3779b9 * (chain + 1) | 32'h1;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      foreach (state[chain]) begin
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        pattern[chain][cycle] = state[chain][0];
      end
    end

    // inputs change and outputs are sampled on the falling edge, away from the shift edge
    @(negedge clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < OWN_CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      @(negedge clk);
      for (int chain = 0; chain < OWN_CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
      end
    end

    // every listed flop, then the output
    foreach (wrong[chain]) begin
      wrong[chain] = 0;
    end
    `include "scan_flops.svh"

    // the measured length is the first lag that repeats the input over the rest of the run
    for (int chain = 0; chain < OWN_CHAINS; chain++) begin
      measured = 0;
      for (int lag = 1; lag <= cycles - MIN_WINDOW && measured == 0; lag++) begin
        if (lag_matches(chain, lag, cycles)) begin
          measured = lag;
        end
      end
      if (measured == 0) begin
        fail($sformatf("chain %0d: listed %0d flops, output never repeats the input", chain, listed[chain]));
      end else if (measured != listed[chain]) begin
        fail($sformatf("chain %0d: listed %0d flops, measured %0d", chain, listed[chain], measured));
      end else if (wrong[chain] > 0) begin
        fail($sformatf("chain %0d: %0d flops, %0d of them out of the listed order", chain, measured, wrong[chain]));
      end else begin
        passed++;
        polarity = measured % 2 ? "inverted" : "true";
        $display("PASS chain %0d: %0d flops, output %s", chain, measured, polarity);
      end
    end
    $display("scan shift: %0d chains passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

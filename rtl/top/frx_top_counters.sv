module frx_top_counters
  import frx_pkg::*;
  import frx_top_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [LANES-1:0]           accepted_lanes,
  input  logic [LANES-1:0]           merged_lanes,
  input  logic [PORTS-1:0]           pulls_sent,
  input  logic [PARTITIONS-1:0]      completions_sent,
  input  logic [PARTITIONS-1:0]      exceptions_sent,
  input  logic [PARTITIONS-1:0][3:0] pages_used,

  input  logic                       settings_rst_n,
  input  logic                       control_enable,
  input  logic [15:0]                control_timeout,
  input  logic [15:0]                control_prescale,

  output logic                       enable,
  output logic [15:0]                cfg_timeout,
  output logic [PARTITIONS-1:0]      time_tick,

  output logic [31:0]                accepted,
  output logic [31:0]                merged,
  output logic [31:0]                exceptions,
  output logic [31:0]                completions,
  output logic [31:0]                pulls,
  output logic [31:0]                occupancy
);

  logic [LANES-1:0]           accepted_events;
  logic [LANES-1:0]           merged_events;
  logic [3:0]                 accepted_step;
  logic [3:0]                 merged_step;
  logic [3:0]                 pulls_step;
  logic [2:0]                 completions_step;
  logic [2:0]                 exceptions_step;
  logic [PARTITIONS-1:0][3:0] pages_captured;
  logic [15:0]                prescale;
  logic [15:0]                tick_count;
  logic                       tick;

  function automatic logic [3:0] count_ones(input logic [7:0] bits);
    count_ones = '0;
    for (int i = 0; i < 8; i++) begin
      count_ones = count_ones + 4'(bits[i]);
    end
  endfunction

  // settings from the AXI4-Lite block
  // while that block is in reset its registers are taken at their reset values, which they reach
  // only on the next axil_clk edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else if (!settings_rst_n) begin
      enable <= ENABLE_RESET;
    end else begin
      enable <= control_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (!settings_rst_n) begin
      cfg_timeout <= TIMEOUT_RESET;
      prescale <= PRESCALE_RESET;
    end else begin
      cfg_timeout <= control_timeout;
      prescale <= control_prescale;
    end
  end

  // event counts, summed one cycle before they are added
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_events <= '0;
      merged_events <= '0;
      accepted_step <= '0;
      merged_step <= '0;
      pulls_step <= '0;
      completions_step <= '0;
      exceptions_step <= '0;
      accepted <= '0;
      merged <= '0;
      exceptions <= '0;
      completions <= '0;
      pulls <= '0;
    end else begin
      accepted_events <= accepted_lanes;
      merged_events <= merged_lanes;
      accepted_step <= count_ones(accepted_events);
      merged_step <= count_ones(merged_events);
      pulls_step <= count_ones(pulls_sent);
      completions_step <= 3'(count_ones({4'd0, completions_sent}));
      exceptions_step <= 3'(count_ones({4'd0, exceptions_sent}));
      accepted <= accepted + 32'(accepted_step);
      merged <= merged + 32'(merged_step);
      pulls <= pulls + 32'(pulls_step);
      completions <= completions + 32'(completions_step);
      exceptions <= exceptions + 32'(exceptions_step);
    end
  end

  // page occupancy of each partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pages_captured <= '0;
    end else begin
      pages_captured <= pages_used;
    end
  end

  always_comb begin
    occupancy = '0;
    for (int q = 0; q < PARTITIONS; q++) begin
      occupancy[8*q +: 4] = pages_captured[q];
    end
  end

  // time base tick every prescale + 1 cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_count <= '0;
      tick <= 1'b0;
      time_tick <= '0;
    end else begin
      tick <= tick_count >= prescale;
      tick_count <= (tick_count >= prescale) ? 16'd0 : tick_count + 16'd1;
      time_tick <= {PARTITIONS{tick}};
    end
  end

endmodule

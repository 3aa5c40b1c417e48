`timescale 1ps / 1fs

module frx_clock_waveform_tb;

  localparam int SETTLE_PERIODS = 4;
  localparam int MEASURED_PERIODS = 8;
  localparam int CYCLE_LIMIT = 64;

  realtime period;
  int phase;
  logic clk = 1'b0;
  logic divided_clk;

  frx_clock_divider dut (
    .clk         (clk),
    .test_enable (1'b0),
    .divided_clk (divided_clk)
  );

  // the phase register has no reset and powers up either way, so the run deposits the value it is given
  initial begin
    if (!$value$plusargs("period=%f", period) || !$value$plusargs("phase=%d", phase) || period <= 0.0
        || (phase != 0 && phase != 1)) begin
      $display("STOPPED no +period or +phase");
      $finish(0);
    end
    if (phase == 1) begin
      force dut.phase = 1'b1;
    end else begin
      force dut.phase = 1'b0;
    end
    #1;
    release dut.phase;
  end

  initial begin
    wait (period > 0.0);
    repeat (2 * CYCLE_LIMIT) begin
      #(period / 2.0);
      clk = !clk;
    end
  end

  // edges after the first few periods
  int rises = 0;
  int unknown = 0;
  int falls = 0;
  realtime rise_times [0:MEASURED_PERIODS];
  realtime fall_times [0:MEASURED_PERIODS];

  always @(divided_clk) begin
    if ($realtime > 0.0) begin
      if ($isunknown(divided_clk)) begin
        unknown++;
      end else if (divided_clk) begin
        if (rises >= SETTLE_PERIODS && rises - SETTLE_PERIODS <= MEASURED_PERIODS) begin
          rise_times[rises - SETTLE_PERIODS] = $realtime;
        end
        rises++;
      end else if (rises > SETTLE_PERIODS && falls < MEASURED_PERIODS) begin
        fall_times[falls] = $realtime;
        falls++;
      end
    end
  end

  // rise offset from a clk rise, and the largest departure of any period from the first. The
  // offset is taken in whole femtoseconds, since a sum of real half periods lands a hair either side.
  realtime high;
  realtime low;
  longint offset;
  realtime spread;

  function automatic realtime distance(input realtime a, input realtime b);
    return a > b ? a - b : b - a;
  endfunction

  initial begin
    for (int cycle = 1; cycle < CYCLE_LIMIT && rises <= SETTLE_PERIODS + MEASURED_PERIODS; cycle++) begin
      @(posedge clk);
    end
    #(period / 4.0);
    if (rises <= SETTLE_PERIODS + MEASURED_PERIODS || falls < MEASURED_PERIODS) begin
      $display("STOPPED phase %0d rises %0d falls %0d unknown %0d", phase, rises, falls, unknown);
      $finish(0);
    end
    high = fall_times[0] - rise_times[0];
    low = rise_times[1] - fall_times[0];
    offset = (longint'(rise_times[0] * 1000.0) - longint'(period * 500.0)) % longint'(period * 1000.0);
    spread = 0.0;
    for (int index = 1; index < MEASURED_PERIODS; index++) begin
      if (distance(fall_times[index] - rise_times[index], high) > spread) begin
        spread = distance(fall_times[index] - rise_times[index], high);
      end
      if (distance(rise_times[index + 1] - fall_times[index], low) > spread) begin
        spread = distance(rise_times[index + 1] - fall_times[index], low);
      end
    end
    $display("MEASURED phase %0d period %.3f high %.3f low %.3f rise %.3f spread %.3f unknown %0d", phase,
      high + low, high, low, offset / 1000.0, spread, unknown);
    $finish(0);
  end

endmodule

module frx_top_lane
  import frx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,

  input  logic        desc_valid,
  output logic        desc_ready,
  input  desc_t       desc_data,

  output logic [47:0] stage1_key,
  output logic        stage1_advance,

  output logic        stage2_valid,
  output desc_t       stage2_desc,
  output logic [9:0]  stage2_hash,
  input  logic        stage2_advance
);

  logic       accept;
  logic       stage1_valid;
  logic       head_valid;
  desc_t      head_desc;
  logic       skid_valid;
  desc_t      skid_desc;
  logic       head_advance;
  logic       head_load;
  logic       head_from_skid;
  logic       head_valid_next;
  logic       skid_load;
  logic       skid_valid_next;
  desc_t      stage1_desc;
  logic [9:0] stage1_hash;
  logic       head_clock;
  logic       skid_clock;
  logic       stage1_clock;
  logic       stage2_clock;

  assign accept = desc_valid && desc_ready;
  assign stage1_advance = stage1_valid && (!stage2_valid || stage2_advance);
  assign head_advance = head_valid && (!stage1_valid || stage1_advance);

  // lane register with skid, so desc_ready can come from a register
  always_comb begin
    head_load = 1'b0;
    head_from_skid = 1'b0;
    head_valid_next = head_valid;
    skid_load = 1'b0;
    skid_valid_next = skid_valid;
    if (!head_valid || head_advance) begin
      if (skid_valid) begin
        head_load = 1'b1;
        head_from_skid = 1'b1;
        head_valid_next = 1'b1;
        skid_load = accept;
        skid_valid_next = accept;
      end else begin
        head_load = accept;
        head_valid_next = accept;
      end
    end else begin
      skid_load = accept;
      skid_valid_next = skid_valid || accept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      desc_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      desc_ready <= enable && !(head_valid_next && skid_valid_next);
    end
  end

  frx_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_desc <= head_from_skid ? skid_desc : desc_data;
  end

  frx_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_desc <= desc_data;
  end

  // hash stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= head_advance || (stage1_valid && !stage1_advance);
    end
  end

  frx_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (head_advance),
    .test_enable (scan_en),
    .gated_clk   (stage1_clock)
  );

  always_ff @(posedge stage1_clock) begin
    stage1_desc <= head_desc;
    stage1_hash <= key_hash(head_desc.key);
  end

  assign stage1_key = stage1_desc.key;

  // compare stage, the equality bits live in the merge block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_advance || (stage2_valid && !stage2_advance);
    end
  end

  frx_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_advance),
    .test_enable (scan_en),
    .gated_clk   (stage2_clock)
  );

  always_ff @(posedge stage2_clock) begin
    stage2_desc <= stage1_desc;
    stage2_hash <= stage1_hash;
  end

endmodule

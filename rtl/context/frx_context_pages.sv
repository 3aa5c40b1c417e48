module frx_context_pages
  import frx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // c3 results of both sub-banks
  input  logic [1:0][7:0]      alloc_mask,
  input  logic [1:0][6:0]      alloc_entry,
  input  logic [1:0][7:0]      release_mask,
  input  logic [1:0][7:0][7:0] raise_words,
  input  logic [7:0]           overlap_busy,

  input  logic                 landed_valid,
  input  logic [LANDED_W-1:0]  landed_data,

  // free pages offered to c3
  output logic [3:0][2:0]      low_pages,
  output logic [3:0][2:0]      high_pages,
  output logic [3:0]           free_count,

  // overlap aborts, one queue per sub-bank
  output logic [1:0]           overlap_valid,
  output logic [1:0][6:0]      overlap_entry,
  output logic [1:0][2:0]      overlap_page,
  input  logic [1:0]           overlap_take,

  output logic [7:0]           page_clear,
  output logic [7:0]           page_drained,
  output logic [3:0]           pages_used
);

  function automatic logic [3:0] count_ones(input logic [7:0] bits);
    count_ones = 4'd0;
    for (int i = 0; i < 8; i++) begin
      count_ones = count_ones + {3'b000, bits[i]};
    end
  endfunction

  // landed notice register
  logic    landed_seen;
  landed_t landed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landed_seen <= 1'b0;
    end else begin
      landed_seen <= landed_valid;
    end
  end

  always_ff @(posedge clk) begin
    landed <= landed_t'(landed_data);
  end

  // free list
  logic [7:0] free;
  logic [7:0] releasing;
  logic [7:0] pending;
  logic [7:0] available;
  logic [7:0] returned;
  logic [7:0] free_next;

  assign available = free & ~alloc_mask[0] & ~alloc_mask[1];
  assign returned = releasing & page_drained & ~pending & ~overlap_busy;
  assign free_next = available | returned;
  assign free_count = count_ones(available);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= 8'hff;
      releasing <= 8'd0;
      page_clear <= 8'd0;
      pages_used <= 4'd0;
    end else begin
      free <= free_next;
      releasing <= (releasing & ~returned) | release_mask[0] | release_mask[1];
      page_clear <= alloc_mask[0] | alloc_mask[1];
      pages_used <= 4'd8 - count_ones(free_next);
    end
  end

  // lowest four free pages for sub-bank 0, highest four for sub-bank 1
  always_comb begin
    low_pages = '0;
    high_pages = '0;
    for (int p = 0; p < PAGES; p++) begin
      for (int k = 0; k < 4; k++) begin
        if (available[p] && (count_ones(available & ((8'd1 << p) - 8'd1)) == 4'(k))) begin
          low_pages[k] = low_pages[k] | 3'(p);
        end
        if (available[p] && (count_ones(available & ~((8'd2 << p) - 8'd1)) == 4'(k))) begin
          high_pages[k] = high_pages[k] | 3'(p);
        end
      end
    end
  end

  // outstanding pulled words per page. drained is decided without the carry chain of the new count.
  logic [7:0][11:0] outstanding;

  function automatic logic sum_equals(input logic [12:0] a, input logic [12:0] b, input logic [12:0] c);
    logic [12:0] carry_in;
    logic [11:0] carry_out;
    carry_in = a ^ b ^ c;
    carry_out = (a[11:0] & b[11:0]) | ((a[11:0] ^ b[11:0]) & ~c[11:0]);
    sum_equals = (carry_in == {carry_out, 1'b0});
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      page_drained <= 8'hff;
    end else begin
      for (int p = 0; p < PAGES; p++) begin
        logic [4:0]  landed_words;
        logic [8:0]  raised_words;
        landed_words = 5'd0;
        if (landed_seen && (landed.first_page == 3'(p))) begin
          landed_words = landed_words + {1'b0, landed.first_count};
        end
        if (landed_seen && (landed.second_page == 3'(p))) begin
          landed_words = landed_words + {1'b0, landed.second_count};
        end
        raised_words = {1'b0, raise_words[0][p]} + {1'b0, raise_words[1][p]};
        outstanding[p] <= outstanding[p] + {3'd0, raised_words} - {7'd0, landed_words};
        page_drained[p] <= sum_equals({1'b0, outstanding[p]}, {4'd0, raised_words}, {8'd0, landed_words});
      end
    end
  end

  // owner table
  logic [7:0]      owner_valid;
  logic [7:0][7:0] owner_tag;
  logic [2:0]      hit_page;
  logic            notice;
  logic [7:0]      dropped;

  assign hit_page = (landed.first_count != 4'd0) ? landed.first_page : landed.second_page;
  assign notice = landed_seen && landed.overlap && owner_valid[hit_page];

  always_comb begin
    for (int p = 0; p < PAGES; p++) begin
      dropped[p] = notice && (owner_tag[p] == owner_tag[hit_page]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner_valid <= 8'd0;
    end else begin
      owner_valid <= (owner_valid & ~dropped & ~release_mask[0] & ~release_mask[1]) | alloc_mask[0] | alloc_mask[1];
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PAGES; p++) begin
      if (alloc_mask[0][p]) begin
        owner_tag[p] <= {1'b0, alloc_entry[0]};
      end else if (alloc_mask[1][p]) begin
        owner_tag[p] <= {1'b1, alloc_entry[1]};
      end
    end
  end

  // pending overlap aborts, lowest page first
  logic [7:0] taken;

  always_comb begin
    overlap_valid = 2'b00;
    overlap_page = '0;
    overlap_entry = '0;
    taken = 8'd0;
    for (int s = 0; s < 2; s++) begin
      for (int p = PAGES - 1; p >= 0; p--) begin
        if (pending[p] && (owner_tag[p][7] == 1'(s))) begin
          overlap_valid[s] = 1'b1;
          overlap_page[s] = 3'(p);
          overlap_entry[s] = owner_tag[p][6:0];
        end
      end
      if (overlap_take[s]) begin
        taken[overlap_page[s]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 8'd0;
    end else begin
      pending <= (pending & ~taken) | (notice ? (8'd1 << hit_page) : 8'd0);
    end
  end

endmodule

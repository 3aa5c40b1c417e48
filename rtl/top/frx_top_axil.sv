module frx_top_axil
  import frx_top_pkg::*;
(
  input  logic        axil_clk,
  input  logic        rst_n,

  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  // verilator lint_on UNUSEDSIGNAL
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [7:0]  s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  input  logic [31:0] accepted,
  input  logic [31:0] merged,
  input  logic [31:0] exceptions,
  input  logic [31:0] completions,
  input  logic [31:0] pulls,
  input  logic [31:0] occupancy,

  output logic        control_enable,
  output logic [15:0] timeout,
  output logic [15:0] prescale
);

  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;
  localparam logic [31:0] IDENTITY = 32'h4652_5801;

  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] TIMEOUT = 8'h04;
  localparam logic [7:0] PRESCALE = 8'h08;
  localparam logic [7:0] ID = 8'h0c;
  localparam logic [7:0] ACCEPTED = 8'h10;
  localparam logic [7:0] MERGED = 8'h14;
  localparam logic [7:0] EXCEPTIONS = 8'h18;
  localparam logic [7:0] COMPLETIONS = 8'h1c;
  localparam logic [7:0] PULLS = 8'h20;
  localparam logic [7:0] OCCUPANCY = 8'h24;

  logic        write_apply;
  logic [7:0]  write_address;
  logic [15:0] write_data;
  logic [1:0]  write_strobe;
  logic        write_error;
  logic        read_apply;
  logic [7:0]  read_address;
  logic [31:0] read_value;
  logic        read_error;

  // write address and data are taken together, one write at a time
  always_ff @(posedge axil_clk) begin
    if (!rst_n) begin
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      write_apply <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= OKAY;
    end else begin
      s_axil_awready <= s_axil_awvalid && s_axil_wvalid && !s_axil_awready && !write_apply
                        && !s_axil_bvalid;
      s_axil_wready <= s_axil_awvalid && s_axil_wvalid && !s_axil_awready && !write_apply
                       && !s_axil_bvalid;
      write_apply <= s_axil_awready;
      if (write_apply) begin
        s_axil_bvalid <= 1'b1;
        s_axil_bresp <= write_error ? SLVERR : OKAY;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axil_clk) begin
    if (s_axil_awready) begin
      write_address <= s_axil_awaddr;
      write_data <= s_axil_wdata[15:0];
      write_strobe <= s_axil_wstrb[1:0];
    end
  end

  assign write_error = write_address != CONTROL && write_address != TIMEOUT
                       && write_address != PRESCALE;

  // writable registers
  always_ff @(posedge axil_clk) begin
    if (!rst_n) begin
      control_enable <= ENABLE_RESET;
      timeout <= TIMEOUT_RESET;
      prescale <= PRESCALE_RESET;
    end else if (write_apply) begin
      case (write_address)
        CONTROL: begin
          if (write_strobe[0]) begin
            control_enable <= write_data[0];
          end
        end
        TIMEOUT: begin
          if (write_strobe[0]) begin
            timeout[7:0] <= write_data[7:0];
          end
          if (write_strobe[1]) begin
            timeout[15:8] <= write_data[15:8];
          end
        end
        PRESCALE: begin
          if (write_strobe[0]) begin
            prescale[7:0] <= write_data[7:0];
          end
          if (write_strobe[1]) begin
            prescale[15:8] <= write_data[15:8];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // reads
  always_ff @(posedge axil_clk) begin
    if (!rst_n) begin
      s_axil_arready <= 1'b0;
      read_apply <= 1'b0;
      s_axil_rvalid <= 1'b0;
      s_axil_rresp <= OKAY;
    end else begin
      s_axil_arready <= s_axil_arvalid && !s_axil_arready && !read_apply && !s_axil_rvalid;
      read_apply <= s_axil_arready;
      if (read_apply) begin
        s_axil_rvalid <= 1'b1;
        s_axil_rresp <= read_error ? SLVERR : OKAY;
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axil_clk) begin
    if (s_axil_arready) begin
      read_address <= s_axil_araddr;
    end
  end

  // counters come from the core domain, one core cycle before this edge
  always_comb begin
    read_error = 1'b0;
    case (read_address)
      CONTROL: read_value = {31'd0, control_enable};
      TIMEOUT: read_value = {16'd0, timeout};
      PRESCALE: read_value = {16'd0, prescale};
      ID: read_value = IDENTITY;
      ACCEPTED: read_value = accepted;
      MERGED: read_value = merged;
      EXCEPTIONS: read_value = exceptions;
      COMPLETIONS: read_value = completions;
      PULLS: read_value = pulls;
      OCCUPANCY: read_value = occupancy;
      default: begin
        read_value = 32'd0;
        read_error = 1'b1;
      end
    endcase
  end

  always_ff @(posedge axil_clk) begin
    if (!rst_n) begin
      s_axil_rdata <= 32'd0;
    end else if (read_apply) begin
      s_axil_rdata <= read_value;
    end
  end

endmodule

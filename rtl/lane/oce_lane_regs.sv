module oce_lane_regs (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        sts_valid,
  output logic        sts_error,
  output logic [31:0] sts_rdata,
  input  logic [3:0]  lane_status,
  input  logic        node_accepted,
  input  logic        bin_coded,
  input  logic        word_moved,
  input  logic        slice_done,
  output logic        enable,
  output logic [13:0] x0,
  output logic [13:0] y0,
  output logic [13:0] z0,
  output logic [6:0]  nl,
  output logic [3:0]  dmin,
  output logic [7:0]  pth,
  output logic        table_we,
  output logic [5:0]  table_addr,
  output logic [15:0] table_wdata,
  output logic        table_read,
  output logic [5:0]  table_raddr,
  input  logic [15:0] table_rdata
);

  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h01;
  localparam logic [7:0] ORIGIN_XY = 8'h02;
  localparam logic [7:0] ORIGIN_Z = 8'h03;
  localparam logic [7:0] PARAMS = 8'h04;
  localparam logic [7:0] NODES = 8'h08;
  localparam logic [7:0] BINS = 8'h09;
  localparam logic [7:0] WORDS = 8'h0A;
  localparam logic [7:0] SLICES = 8'h0B;

  logic        request_valid;
  logic        request_write;
  logic [7:0]  request_addr;
  logic [29:0] request_wdata;
  logic [1:0]  unused_wdata;
  logic        idle;
  logic        laser_access;
  logic        mapped;
  logic        writable;
  logic        idle_only;
  logic        error;
  logic        write_ok;
  logic [31:0] read_data;
  logic [3:0]  event_pulse;
  logic [31:0] node_count;
  logic [31:0] bin_count;
  logic [31:0] word_count;
  logic [31:0] slice_count;

  // request capture
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cfg_valid;
    end
  end

  // qualified by request_valid, so these need neither reset nor load enable
  always_ff @(posedge core_clk) begin
    request_write <= cfg_write;
    request_addr <= cfg_addr;
    request_wdata <= cfg_wdata[29:0];
  end

  assign unused_wdata = cfg_wdata[31:30];

  // decode
  // a set enable moves the lane out of idle at the next edge, before another request can arrive
  assign idle = lane_status[0];
  assign laser_access = request_addr[7:6] == 2'b01;

  always_comb begin
    mapped = 1'b1;
    writable = 1'b0;
    idle_only = 1'b0;
    read_data = 32'd0;
    if (laser_access) begin
      writable = 1'b1;
      idle_only = 1'b1;
      read_data = {16'd0, table_rdata};
    end else begin
      case (request_addr)
        CTRL: begin
          writable = 1'b1;
          read_data = {31'd0, enable};
        end
        STATUS: begin
          read_data = {28'd0, lane_status};
        end
        ORIGIN_XY: begin
          writable = 1'b1;
          idle_only = 1'b1;
          read_data = {2'd0, y0, 2'd0, x0};
        end
        ORIGIN_Z: begin
          writable = 1'b1;
          idle_only = 1'b1;
          read_data = {18'd0, z0};
        end
        PARAMS: begin
          writable = 1'b1;
          idle_only = 1'b1;
          read_data = {8'd0, pth, 4'd0, dmin, 1'd0, nl};
        end
        NODES: begin
          read_data = node_count;
        end
        BINS: begin
          read_data = bin_count;
        end
        WORDS: begin
          read_data = word_count;
        end
        SLICES: begin
          read_data = slice_count;
        end
        default: begin
          mapped = 1'b0;
        end
      endcase
    end
  end

  assign error = !mapped || (request_write && (!writable || (idle_only && !idle)));
  assign write_ok = request_valid && request_write && !error;

  // response
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sts_valid <= 1'b0;
      sts_error <= 1'b0;
    end else begin
      sts_valid <= request_valid;
      sts_error <= request_valid && error;
    end
  end

  always_ff @(posedge core_clk) begin
    sts_rdata <= (request_valid && !request_write && !error) ? read_data : 32'd0;
  end

  // lane registers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      enable <= 1'b0;
      x0 <= 14'd0;
      y0 <= 14'd0;
      z0 <= 14'd0;
      nl <= 7'd0;
      dmin <= 4'hF;
      pth <= 8'hC0;
    end else if (write_ok) begin
      case (request_addr)
        CTRL: begin
          enable <= request_wdata[0];
        end
        ORIGIN_XY: begin
          x0 <= request_wdata[13:0];
          y0 <= request_wdata[29:16];
        end
        ORIGIN_Z: begin
          z0 <= request_wdata[13:0];
        end
        PARAMS: begin
          nl <= request_wdata[6:0];
          dmin <= request_wdata[11:8];
          pth <= request_wdata[23:16];
        end
        default: begin
        end
      endcase
    end
  end

  // laser table port
  assign table_we = write_ok && laser_access;
  assign table_addr = request_addr[5:0];
  assign table_wdata = request_wdata[15:0];
  assign table_read = request_valid && !request_write && laser_access;
  assign table_raddr = request_addr[5:0];

  // counters
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      event_pulse <= 4'd0;
    end else begin
      event_pulse <= {slice_done, word_moved, bin_coded, node_accepted};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      node_count <= 32'd0;
      bin_count <= 32'd0;
      word_count <= 32'd0;
      slice_count <= 32'd0;
    end else begin
      node_count <= node_count + {31'd0, event_pulse[0]};
      bin_count <= bin_count + {31'd0, event_pulse[1]};
      word_count <= word_count + {31'd0, event_pulse[2]};
      slice_count <= slice_count + {31'd0, event_pulse[3]};
    end
  end

endmodule

module oce_bridge #(
  parameter int LANES = 3
) (
  input  logic                hclk,
  input  logic                hresetn,
  input  logic                request,
  input  logic [1:0]          request_lane,
  input  logic [7:0]          request_offset,
  input  logic                request_write,
  input  logic [31:0]         request_wdata,
  output logic                response,
  output logic                response_error,
  output logic [31:0]         response_rdata,
  input  logic                core_clk,
  input  logic                core_rst_n,
  output logic [LANES-1:0]    cfg_valid,
  output logic                cfg_write,
  output logic [7:0]          cfg_addr,
  output logic [31:0]         cfg_wdata,
  input  logic [LANES-1:0]    sts_valid,
  input  logic [LANES-1:0]    sts_error,
  input  logic [32*LANES-1:0] sts_rdata
);

  // hclk side
  logic pending;
  logic request_flag;
  logic hclk_up;
  logic hclk_linked;
  logic core_up_seen;
  logic core_linked_seen;
  logic acknowledge_seen;
  logic hclk_up_echo_seen;
  logic start;
  logic abort;
  logic finish;
  logic [1:0] held_lane;
  logic [7:0] held_offset;
  logic held_write;
  logic [31:0] held_wdata;

  // core side
  logic request_seen;
  logic hclk_up_seen;
  logic core_up_echo_seen;
  logic quiet;
  logic [1:0] core_quiet;
  logic core_up;
  logic core_linked;
  logic busy;
  logic acknowledge;
  logic drop;
  logic take;
  logic [LANES-1:0] target;
  logic [LANES-1:0] target_next;
  logic status_valid;
  logic status_error;
  logic [31:0] status_rdata;
  logic held_error;
  logic [31:0] held_rdata;

  // synchronizers into hclk
  oce_sync2 u_core_up_sync (
    .clock(hclk),
    .data_in(core_up),
    .data_out(core_up_seen)
  );

  oce_sync2 u_core_linked_sync (
    .clock(hclk),
    .data_in(core_linked),
    .data_out(core_linked_seen)
  );

  oce_sync2 u_acknowledge_sync (
    .clock(hclk),
    .data_in(acknowledge),
    .data_out(acknowledge_seen)
  );

  oce_sync2 u_hclk_up_echo_sync (
    .clock(hclk),
    .data_in(hclk_up_seen),
    .data_out(hclk_up_echo_seen)
  );

  // synchronizers into core_clk
  oce_sync2 u_request_sync (
    .clock(core_clk),
    .data_in(request_flag),
    .data_out(request_seen)
  );

  oce_sync2 u_hclk_up_sync (
    .clock(core_clk),
    .data_in(hclk_up),
    .data_out(hclk_up_seen)
  );

  oce_sync2 u_core_up_echo_sync (
    .clock(core_clk),
    .data_in(core_up_seen),
    .data_out(core_up_echo_seen)
  );

  // hclk side handshake
  // After its reset each side stays down until the other side echoes the down
  // state, and starts traffic only once the other side echoes the up state.
  // A reset of either side is then always seen by the other, however short.
  // Requests are cleared on the same synchronizer output that is echoed, so a
  // request raised on a stale view is launched no later than the echo falls.
  assign hclk_linked = hclk_up & hclk_up_echo_seen;
  assign start = pending & ~request_flag & ~acknowledge_seen & hclk_linked & core_up_seen & core_linked_seen;
  assign abort = (pending | request_flag) & ~core_up_seen;
  assign finish = request_flag & acknowledge_seen & core_up_seen;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      pending <= 1'b0;
      request_flag <= 1'b0;
      hclk_up <= 1'b0;
    end else begin
      pending <= request | (pending & ~start & ~abort);
      request_flag <= (start | (request_flag & ~acknowledge_seen)) & core_up_seen;
      hclk_up <= hclk_up | ~hclk_up_echo_seen;
    end
  end

  // held request
  // No reset, so a request that the core side takes during an hresetn still
  // carries its own address and data.
  always_ff @(posedge hclk) begin
    if (start) begin
      held_lane <= request_lane;
      held_offset <= request_offset;
      held_write <= request_write;
      held_wdata <= request_wdata;
    end
  end

  assign response = abort | finish;
  assign response_error = abort | held_error;
  assign response_rdata = held_rdata;

  // core side link
  // A request raised on a stale view of this side can pass its synchronizer
  // up to two cycles after the echo, so both are checked in three successive
  // cycles.
  assign quiet = ~core_up_echo_seen & ~request_seen;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_quiet <= 2'b00;
      core_up <= 1'b0;
      core_linked <= 1'b0;
    end else begin
      core_quiet <= {core_quiet[0] & quiet, quiet};
      core_up <= core_up | (core_quiet[1] & quiet);
      core_linked <= core_up & core_up_echo_seen;
    end
  end

  // lane select
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      target_next[lane] = held_lane == 2'(lane);
    end
  end

  assign take = ~busy & ~acknowledge & core_up & request_seen;

  // lane status
  always_comb begin
    status_valid = 1'b0;
    status_error = 1'b0;
    status_rdata = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      status_valid = status_valid | (target[lane] & sts_valid[lane]);
      status_error = status_error | (target[lane] & sts_error[lane]);
      status_rdata = status_rdata | ({32{target[lane]}} & sts_rdata[32*lane +: 32]);
    end
  end

  // core side handshake
  // A lane transfer always runs to its status, even across an hresetn, so the
  // lane never sees a second request early. Its response is then dropped.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
      acknowledge <= 1'b0;
      drop <= 1'b0;
      cfg_valid <= '0;
    end else begin
      busy <= take | (busy & ~status_valid);
      acknowledge <= (busy & status_valid & ~drop & hclk_up_seen) | (acknowledge & request_seen);
      drop <= busy & ~status_valid & (drop | ~hclk_up_seen);
      cfg_valid <= take ? target_next : '0;
    end
  end

  // request into the lane
  always_ff @(posedge core_clk) begin
    if (take) begin
      target <= target_next;
      cfg_write <= held_write;
      cfg_addr <= held_offset;
      cfg_wdata <= held_wdata;
    end
  end

  // held response
  always_ff @(posedge core_clk) begin
    if (busy & status_valid) begin
      held_error <= status_error;
      held_rdata <= status_rdata;
    end
  end

endmodule

module oce_node_input (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        node_valid,
  output logic        node_ready,
  input  logic [63:0] node_data,
  input  logic        enable,
  input  logic        slice_done,
  output logic        word_valid,
  input  logic        word_ready,
  output logic [57:0] word_data,
  output logic        sweep,
  output logic [7:0]  sweep_addr,
  output logic        node_accepted,
  output logic [3:0]  lane_status
);

  localparam int IDLE = 0;
  localparam int SWEEP = 1;
  localparam int RUN = 2;
  localparam int DRAIN = 3;

  localparam int LAST_BIT = 57;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [7:0]  sweep_count;
  logic        ready;
  logic        ready_next;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic [57:0] head;
  logic [57:0] tail;
  logic        last_taken;
  logic        last_taken_next;
  logic        started;
  logic        started_next;
  logic        push;
  logic        pop;
  logic        pop_last;
  logic        head_load;
  logic        tail_load;
  logic        sweep_end;
  logic [5:0]  unused_data;

  assign unused_data = node_data[63:58];

  // handshakes
  assign push = node_valid & ready;
  assign word_valid = state[RUN] & (count != 2'd0);
  assign word_data = head;
  assign pop = word_valid & word_ready;
  assign pop_last = pop & head[LAST_BIT];
  assign node_accepted = push;

  // reset forces the port low without waiting for an edge
  assign node_ready = ready & core_rst_n;

  // slice control
  assign sweep_end = sweep_count == 8'd255;

  always_comb begin
    state_next = state;
    case (1'b1)
      state[IDLE]: begin
        if (enable) begin
          state_next = 4'b0010;
        end
      end
      state[SWEEP]: begin
        if (!enable) begin
          state_next = 4'b0001;
        end else if (sweep_end) begin
          state_next = 4'b0100;
        end
      end
      state[RUN]: begin
        if (pop_last) begin
          state_next = 4'b1000;
        end else if (!enable && !started && !push) begin
          state_next = 4'b0001;
        end
      end
      state[DRAIN]: begin
        if (slice_done && enable) begin
          state_next = 4'b0010;
        end else if (slice_done) begin
          state_next = 4'b0001;
        end
      end
      default: begin
        state_next = 4'b0001;
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state <= 4'b0001;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !state[SWEEP]) begin
      sweep_count <= 8'd0;
    end else begin
      sweep_count <= sweep_count + 8'd1;
    end
  end

  assign sweep = state[SWEEP];
  assign sweep_addr = sweep_count;
  assign lane_status = state;

  // skid buffer
  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end else if (pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  assign head_load = pop ? (push || count == 2'd2) : (push && count == 2'd0);
  assign tail_load = push && !pop && count == 2'd1;

  always_ff @(posedge core_clk) begin
    if (head_load) begin
      head <= (count == 2'd2) ? tail : node_data[57:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (tail_load) begin
      tail <= node_data[57:0];
    end
  end

  // nothing after a last word enters the buffer, so the next slice waits at the port
  assign last_taken_next = state_next[RUN] && (last_taken || (push && node_data[LAST_BIT]));
  assign started_next = state_next[RUN] && (started || push);
  assign ready_next = state_next[RUN] && !last_taken_next && count_next != 2'd2;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      count <= 2'd0;
      ready <= 1'b0;
      last_taken <= 1'b0;
      started <= 1'b0;
    end else begin
      count <= count_next;
      ready <= ready_next;
      last_taken <= last_taken_next;
      started <= started_next;
    end
  end

endmodule

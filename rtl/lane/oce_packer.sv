module oce_packer (
  input  logic        core_clk,
  input  logic        array_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        sweep,
  input  logic        ev_valid,
  input  logic [1:0]  ev_count,
  input  logic        ev_carry,
  input  logic [7:0]  ev_byte0,
  input  logic [7:0]  ev_byte1,
  input  logic        ev_end,
  output logic        pk_almost_full,
  output logic        code_valid,
  input  logic        code_ready,
  output logic [31:0] code_data,
  output logic        code_last,
  output logic [1:0]  code_bytes,
  output logic        slice_done
);

  logic [7:0]  cache;
  logic        cache_valid;
  logic [23:0] run;
  logic        first_resolves;
  logic        second_resolves;
  logic        resolves;
  logic        push;
  logic [43:0] push_item;

  logic [43:0] head_item;
  logic        head_valid;
  logic        head_last;
  logic        head_lead_valid;
  logic [7:0]  head_lead;
  logic        head_run_zero;
  logic [23:0] head_run;
  logic        head_tail_valid;
  logic [7:0]  head_tail;
  logic        pop;

  logic        lead_sent;
  logic [23:0] run_sent;
  logic [23:0] run_sent_next;
  logic        send_lead;
  logic        run_pending;
  logic [7:0]  out_byte;
  logic        item_done;
  logic        closes_word;
  logic        byte_taken;

  logic [23:0] assembly;
  logic [1:0]  fill;
  logic [31:0] placed_byte;

  // carry resolution
  // an event of two shifts gives at most one item: the pending byte plus the
  // carry, the run, and the first event byte when the second shift resolves too
  assign first_resolves = ev_carry | (ev_byte0 != 8'hFF);
  assign second_resolves = ev_count[1] & (ev_byte1 != 8'hFF);
  assign resolves = first_resolves | second_resolves;

  // the first resolution of a slice can find nothing to send
  assign push = ev_valid & resolves & (cache_valid | (run != 24'd0) | second_resolves);

  assign push_item = {ev_end,
                      cache_valid,
                      cache + {7'd0, ev_carry},
                      ev_carry,
                      run,
                      second_resolves,
                      ev_byte0};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || sweep) begin
      cache <= 8'd0;
      cache_valid <= 1'b0;
      run <= 24'd0;
    end else if (ev_valid) begin
      if (second_resolves) begin
        cache <= ev_byte1;
        run <= 24'd0;
      end else if (first_resolves) begin
        cache <= ev_byte0;
        run <= {23'd0, ev_count[1]};
      end else begin
        run <= run + {22'd0, ev_count};
      end
      cache_valid <= cache_valid | resolves;
    end
  end

  // resolved items, the queue and the expansion are empty again when a slice ends
  oce_packer_fifo items (
    .core_clk    (core_clk),
    .array_clk   (array_clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .push        (push),
    .push_item   (push_item),
    .pop         (pop),
    .head_item   (head_item),
    .head_valid  (head_valid),
    .almost_full (pk_almost_full)
  );

  assign head_last = head_item[43];
  assign head_lead_valid = head_item[42];
  assign head_lead = head_item[41:34];
  assign head_run_zero = head_item[33];
  assign head_run = head_item[32:9];
  assign head_tail_valid = head_item[8];
  assign head_tail = head_item[7:0];

  // item expansion, one byte a cycle
  assign send_lead = head_lead_valid & ~lead_sent;
  assign run_pending = run_sent != head_run;
  assign run_sent_next = run_sent + 24'd1;

  always_comb begin
    if (send_lead) begin
      out_byte = head_lead;
      item_done = ~run_pending & ~head_tail_valid;
    end else if (run_pending) begin
      out_byte = head_run_zero ? 8'h00 : 8'hFF;
      item_done = (run_sent_next == head_run) & ~head_tail_valid;
    end else begin
      out_byte = head_tail;
      item_done = 1'b1;
    end
  end

  // a byte that completes a word waits for an empty output register
  assign closes_word = (fill == 2'd3) | (item_done & head_last);
  assign byte_taken = head_valid & (~closes_word | ~code_valid);
  assign pop = byte_taken & item_done;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lead_sent <= 1'b0;
      run_sent <= 24'd0;
    end else if (byte_taken) begin
      if (item_done) begin
        lead_sent <= 1'b0;
        run_sent <= 24'd0;
      end else if (send_lead) begin
        lead_sent <= 1'b1;
      end else begin
        run_sent <= run_sent_next;
      end
    end
  end

  // word assembly, first byte in bits 7:0
  always_comb begin
    case (fill)
      2'd0: placed_byte = {24'd0, out_byte};
      2'd1: placed_byte = {16'd0, out_byte, 8'd0};
      2'd2: placed_byte = {8'd0, out_byte, 16'd0};
      default: placed_byte = {out_byte, 24'd0};
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      assembly <= 24'd0;
      fill <= 2'd0;
    end else if (byte_taken) begin
      if (closes_word) begin
        assembly <= 24'd0;
        fill <= 2'd0;
      end else begin
        assembly <= assembly | placed_byte[23:0];
        fill <= fill + 2'd1;
      end
    end
  end

  // output register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      code_valid <= 1'b0;
    end else if (byte_taken & closes_word) begin
      code_valid <= 1'b1;
    end else if (code_ready) begin
      code_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      code_last <= 1'b0;
      code_bytes <= 2'd0;
    end else if (byte_taken & closes_word) begin
      code_last <= item_done & head_last;
      code_bytes <= fill;
    end
  end

  always_ff @(posedge core_clk) begin
    if (byte_taken & closes_word) begin
      code_data <= {8'd0, assembly} | placed_byte;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      slice_done <= 1'b0;
    end else begin
      slice_done <= code_valid & code_ready & code_last;
    end
  end

endmodule

// ----------------------------------------------------------------------------
// tsm_candidate_fifo.sv : candidate FIFO and head register of one stream
// ----------------------------------------------------------------------------
module tsm_candidate_fifo
  import tsm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  // Candidate port
  input  logic                 cand_valid,
  input  logic [PKT_W-1:0]     cand_pkt,
  input  logic [TIME_W-1:0]    cand_bound,
  input  logic                 cand_bound_valid,
  output logic                 cand_credit,

  // Head
  output logic                 head_valid,
  output logic [PKT_W-1:0]     head_pkt,
  input  logic                 pop,

  // Order bit inputs for the next cycle
  output logic [TIME_W-1:0]    next_time,
  output logic [TIME_W-1:0]    next_bound,
  output logic                 bound_valid,

  output logic                 busy
);

  // The head register holds one entry, the body the other seven
  localparam int BODY_DEPTH = CAND_FIFO_DEPTH - 1;
  localparam int PTR_W      = 3;

  localparam logic [PTR_W-1:0] LAST_SLOT = PTR_W'(BODY_DEPTH - 1);

  logic                                    in_valid;
  logic [PKT_W-1:0]                        in_pkt;
  logic [TIME_W-1:0]                       in_time;
  logic [TIME_W-1:0]                       in_bound;
  logic                                    in_bound_valid;

  logic [BODY_DEPTH-1:0][TIME_W-1:0]       body_time;
  logic [BODY_DEPTH-1:0][PKT_TIME_LSB-1:0] body_rest;
  logic [BODY_DEPTH-1:0]                   body_write;
  logic [BODY_DEPTH-1:0]                   body_clk;
  logic [PTR_W-1:0]                        read_ptr;
  logic [PTR_W-1:0]                        write_ptr;
  logic [PTR_W-1:0]                        following_ptr;
  logic [PTR_W-1:0]                        body_count;
  logic                                    body_empty;
  logic                                    body_single;
  logic [TIME_W-1:0]                       following_time;
  logic [TIME_W-1:0]                       oldest_time;

  logic                                    advance;
  logic                                    take_body;
  logic                                    push_body;
  logic                                    head_load;
  logic [PKT_W-1:0]                        next_entry;
  logic                                    head_clk;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid       <= 1'b0;
      in_bound_valid <= 1'b0;
    end else begin
      in_valid       <= cand_valid;
      in_bound_valid <= cand_bound_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_pkt   <= cand_pkt;
    in_bound <= cand_bound;
  end

  // The bound is used one cycle after its port register, when the packet that
  // came with it has reached the FIFO. A packet still in the port register is
  // covered by the bound received before it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bound_valid <= 1'b0;
    end else begin
      bound_valid <= in_bound_valid;
    end
  end

  assign next_bound = in_bound;

  // --------------------------------------------------------------------------
  // Body
  // --------------------------------------------------------------------------
  // Every arrival behind a valid head is written at the write pointer, which
  // only moves when the entry stays in the body. The gate enables then come
  // from flops and not from the release select. The slot written is always
  // free, because the credits never let more than eight packets in.
  for (genvar k = 0; k < BODY_DEPTH; k++) begin : g_body
    logic [PKT_W-1:0] entry;

    assign body_write[k] = in_valid & head_valid & (write_ptr == PTR_W'(k));

    tsm_clock_gate u_gate (
      .clk       (clk),
      .enable    (body_write[k]),
      .test_mode (test_mode),
      .gated_clk (body_clk[k])
    );

    always_ff @(posedge body_clk[k]) begin
      entry <= in_pkt;
    end

    assign body_time[k] = entry[PKT_W-1:PKT_TIME_LSB];
    assign body_rest[k] = entry[PKT_TIME_LSB-1:0];
  end

  assign body_empty  = body_count == '0;
  assign body_single = body_count == PTR_W'(1);
  assign advance     = !head_valid | pop;
  assign take_body   = advance & !body_empty;
  assign push_body   = in_valid & !(advance & body_empty);
  assign head_load   = advance & (in_valid | !body_empty);

  // The time of the oldest body entry is kept in its own register, so the
  // order comparators see a register and not the body read mux.
  assign in_time        = in_pkt[PKT_W-1:PKT_TIME_LSB];
  assign following_ptr  = (read_ptr == LAST_SLOT) ? '0 : read_ptr + 1'b1;
  assign following_time = body_time[following_ptr];

  always_ff @(posedge clk) begin
    if (take_body && !body_single) begin
      oldest_time <= following_time;
    end else if (push_body && (body_empty || take_body)) begin
      oldest_time <= in_time;
    end
  end

  always_comb begin
    if (body_empty) begin
      next_entry = in_pkt;
    end else begin
      next_entry = {oldest_time, body_rest[read_ptr]};
    end
  end

  assign next_time = next_entry[PKT_W-1:PKT_TIME_LSB];

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr   <= '0;
      write_ptr  <= '0;
      body_count <= '0;
    end else begin
      if (take_body) begin
        read_ptr <= following_ptr;
      end
      if (push_body) begin
        write_ptr <= (write_ptr == LAST_SLOT) ? '0 : write_ptr + 1'b1;
      end
      if (push_body && !take_body) begin
        body_count <= body_count + 1'b1;
      end else if (take_body && !push_body) begin
        body_count <= body_count - 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Head register
  // --------------------------------------------------------------------------
  tsm_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .test_mode (test_mode),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_pkt <= next_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (advance) begin
      head_valid <= in_valid | !body_empty;
    end
  end

  // --------------------------------------------------------------------------
  // Credit return
  // --------------------------------------------------------------------------
  // A credit spent by the slice in cycle 0 can be spent again in cycle 6. The
  // six cycles are the slice output register, this port register, the head
  // register, the release with this credit register, the slice input register
  // and the slice credit counter. Eight credits therefore let a slice alone
  // send one packet a cycle, with two to spare.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_credit <= 1'b0;
    end else begin
      cand_credit <= pop;
    end
  end

  assign busy = in_valid | head_valid;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  body_no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    !(push_body && !take_body && body_count == PTR_W'(BODY_DEPTH)));

  body_behind_head : assert property (@(posedge clk) disable iff (!rst_n)
    head_valid || body_empty);

  pop_needs_head : assert property (@(posedge clk) disable iff (!rst_n)
    !pop || head_valid);

endmodule

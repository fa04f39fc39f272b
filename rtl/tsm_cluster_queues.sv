// ----------------------------------------------------------------------------
// tsm_cluster_queues.sv : per-cluster head entries and SRAM queue slots
// ----------------------------------------------------------------------------
module tsm_cluster_queues
  import tsm_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             test_mode,

  // Entry from the front
  input  logic                             entry_valid,
  input  logic [2:0]                       entry_cluster,
  input  logic [PKT_W-1:0]                 entry_pkt,
  output logic [CLUSTERS-1:0]              cluster_ready,

  // Heads to the order select
  output logic [CLUSTERS-1:0]              head_valid,
  output logic [CLUSTERS-1:0][PKT_W-1:0]   head_pkt,
  output logic [CLUSTERS-1:0]              next_valid,
  output logic [CLUSTERS-1:0][TIME_W-1:0]  next_time,
  output logic [CLUSTERS-1:0]              refill_pending,
  output logic [TIME_W-1:0]                refill_time,
  input  logic [CLUSTERS-1:0]              pop,
  output logic                             queues_empty,

  // SRAM banks
  output logic [1:0]                       bank_enable,
  output logic [1:0]                       bank_write,
  output logic [1:0][7:0]                  bank_address,
  output logic [1:0][PKT_W-1:0]            bank_write_data,
  input  logic [1:0][PKT_W-1:0]            bank_read_data
);

  localparam int POINTER_W   = 7;
  localparam int READY_FREE  = 8;
  localparam int READY_LIMIT = SRAM_SLOTS - READY_FREE;

  // Cluster state
  logic [CLUSTERS-1:0]                 head_valid_q;
  logic [CLUSTERS-1:0]                 next_valid_q;
  logic [CLUSTERS-1:0][POINTER_W-1:0]  write_pointer_q;
  logic [CLUSTERS-1:0][POINTER_W-1:0]  read_pointer_q;
  logic [CLUSTERS-1:0]                 refill_pending_q;
  logic                                refill_from_buffer_q;
  logic                                refill_bank_q;
  logic [CLUSTERS-1:0]                 cluster_ready_q;

  // Per-cluster decisions
  logic [CLUSTERS-1:0][POINTER_W-1:0]  stored;
  logic [CLUSTERS-1:0][POINTER_W-1:0]  stored_next;
  logic [CLUSTERS-1:0][POINTER_W-1:0]  write_pointer_next;
  logic [CLUSTERS-1:0][POINTER_W-1:0]  read_pointer_next;
  logic [CLUSTERS-1:0]                 ready_next;
  logic [CLUSTERS-1:0]                 stored_any;
  logic [CLUSTERS-1:0]                 entry_match;
  logic [CLUSTERS-1:0]                 first_kept;
  logic [CLUSTERS-1:0]                 second_kept;
  logic [CLUSTERS-1:0]                 straight;
  logic [CLUSTERS-1:0]                 store;
  logic [CLUSTERS-1:0]                 shift;
  logic [CLUSTERS-1:0]                 head_load;
  logic [CLUSTERS-1:0]                 next_load;
  logic [CLUSTERS-1:0]                 refill_to_next;
  logic [CLUSTERS-1:0]                 refill_start;
  logic [CLUSTERS-1:0]                 head_valid_next;
  logic [CLUSTERS-1:0]                 next_valid_next;

  // Refill and buffer
  logic [PKT_W-1:0]                    refill_pkt;
  logic [CLUSTERS-1:0][5:0]            read_slot;
  logic [CLUSTERS-1:0]                 buffer_hit;
  logic [CLUSTERS-1:0]                 take;
  logic [CLUSTERS-1:0]                 read_start;
  logic [1:0]                          bank_read;
  logic [7:0]                          read_address;
  logic [PKT_W-1:0]                    taken_data;
  logic [1:0]                          buffer_write;
  logic [1:0][7:0]                     buffer_address;
  logic                                link_hold;
  logic                                buffer_empty;

  // --------------------------------------------------------------------------
  // Entry placement
  // --------------------------------------------------------------------------
  // The straight path into the head entries is taken only when no entry of
  // the cluster is in the SRAM or the write buffer, and the refill that is
  // landing this cycle goes ahead of the new entry.
  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      stored[c]      = write_pointer_q[c] - read_pointer_q[c];
      stored_any[c]  = write_pointer_q[c] != read_pointer_q[c];
      entry_match[c] = entry_valid & (entry_cluster == 3'(c));

      first_kept[c]  = pop[c] ? next_valid_q[c] : head_valid_q[c];
      second_kept[c] = !pop[c] & next_valid_q[c];

      straight[c] = entry_match[c] & !stored_any[c] & !second_kept[c] & !(first_kept[c] & refill_pending_q[c]);
      store[c]    = entry_match[c] & !straight[c];

      refill_start[c] = pop[c] & stored_any[c];
    end
  end

  // --------------------------------------------------------------------------
  // Head entries
  // --------------------------------------------------------------------------
  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      shift[c]          = pop[c] & next_valid_q[c];
      head_load[c]      = shift[c] | (!first_kept[c] & (refill_pending_q[c] | straight[c]));
      next_load[c]      = !second_kept[c] & (first_kept[c] ? (refill_pending_q[c] | straight[c])
                                                             : (refill_pending_q[c] & straight[c]));
      refill_to_next[c] = first_kept[c] & refill_pending_q[c];

      head_valid_next[c] = first_kept[c] | refill_pending_q[c] | straight[c];
      next_valid_next[c] = second_kept[c] | next_load[c];
    end
  end

  for (genvar c = 0; c < CLUSTERS; c++) begin : g_cluster
    logic             head_clk;
    logic             next_clk;
    logic [PKT_W-1:0] head_data;
    logic [PKT_W-1:0] next_data;

    tsm_clock_gate u_head_gate (
      .clk       (clk),
      .enable    (head_load[c]),
      .test_mode (test_mode),
      .gated_clk (head_clk)
    );

    tsm_clock_gate u_next_gate (
      .clk       (clk),
      .enable    (next_load[c]),
      .test_mode (test_mode),
      .gated_clk (next_clk)
    );

    always_ff @(posedge head_clk) begin
      if (shift[c]) begin
        head_data <= next_data;
      end else if (refill_pending_q[c]) begin
        head_data <= refill_pkt;
      end else begin
        head_data <= entry_pkt;
      end
    end

    always_ff @(posedge next_clk) begin
      if (refill_to_next[c]) begin
        next_data <= refill_pkt;
      end else begin
        next_data <= entry_pkt;
      end
    end

    assign head_pkt[c]  = head_data;
    assign next_time[c] = next_data[PKT_W-1:PKT_TIME_LSB];
  end

  // --------------------------------------------------------------------------
  // Refill read
  // --------------------------------------------------------------------------
  // The refill read starts in the cycle of the pop, so a cluster with stored
  // entries always has both head places taken or landing, and its head
  // never empties while a refill is under way. A slot whose write still
  // waits in the buffer is taken from the buffer instead of the SRAM.
  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      read_slot[c] = read_pointer_q[c][5:0];
    end
  end

  always_comb begin
    bank_read    = '0;
    read_address = '0;
    for (int c = 0; c < CLUSTERS; c++) begin
      take[c]       = refill_start[c] & buffer_hit[c];
      read_start[c] = refill_start[c] & !buffer_hit[c];
      if (read_start[c]) begin
        bank_read[read_slot[c][0]] = 1'b1;
        read_address               = {3'(c), read_slot[c][5:1]};
      end
    end
  end

  assign refill_pkt  = refill_from_buffer_q ? taken_data : bank_read_data[refill_bank_q];
  assign refill_time = refill_pkt[PKT_W-1:PKT_TIME_LSB];

  // --------------------------------------------------------------------------
  // Write buffer and SRAM ports
  // --------------------------------------------------------------------------
  tsm_write_buffer u_write_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .push          (|store),
    .push_cluster  (entry_cluster),
    .push_slot     (write_pointer_q[entry_cluster][5:0]),
    .push_data     (entry_pkt),
    .arriving      (entry_valid),
    .lookup_slot   (read_slot),
    .lookup_hit    (buffer_hit),
    .take          (take),
    .taken_data    (taken_data),
    .bank_read     (bank_read),
    .read_address  (read_address),
    .bank_write    (buffer_write),
    .write_address (buffer_address),
    .write_data    (bank_write_data),
    .link_hold     (link_hold),
    .empty         (buffer_empty)
  );

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_enable[b]  = bank_read[b] | buffer_write[b];
      bank_write[b]   = buffer_write[b];
      bank_address[b] = bank_read[b] ? read_address : buffer_address[b];
    end
  end

  // --------------------------------------------------------------------------
  // Cluster state
  // --------------------------------------------------------------------------
  // Stored entries sit behind two full head places, so the free count is
  // the free SRAM slots and the ready test needs the stored count alone.
  // A write buffer short of room holds every cluster.
  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      write_pointer_next[c] = write_pointer_q[c] + POINTER_W'(store[c]);
      read_pointer_next[c]  = read_pointer_q[c] + POINTER_W'(refill_start[c]);
      stored_next[c]        = write_pointer_next[c] - read_pointer_next[c];
      ready_next[c]         = stored_next[c] <= POINTER_W'(READY_LIMIT);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q         <= '0;
      next_valid_q         <= '0;
      write_pointer_q      <= '0;
      read_pointer_q       <= '0;
      refill_pending_q     <= '0;
      refill_from_buffer_q <= 1'b0;
      refill_bank_q        <= 1'b0;
      cluster_ready_q      <= '1;
    end else begin
      head_valid_q         <= head_valid_next;
      next_valid_q         <= next_valid_next;
      write_pointer_q      <= write_pointer_next;
      read_pointer_q       <= read_pointer_next;
      refill_pending_q     <= refill_start;
      refill_from_buffer_q <= |take;
      refill_bank_q        <= bank_read[1];
      cluster_ready_q      <= ready_next & {CLUSTERS{!link_hold}};
    end
  end

  assign head_valid     = head_valid_q;
  assign next_valid     = next_valid_q;
  assign refill_pending = refill_pending_q;
  assign cluster_ready  = cluster_ready_q;

  assign queues_empty = !(|head_valid_q) & !(|refill_pending_q) & !(|stored_any) & buffer_empty;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  // The head update is written for two head entries
  head_depth_two : assert property (@(posedge clk)
    HEAD_DEPTH == 2);

  // At most one pop a cycle
  pop_single : assert property (@(posedge clk) disable iff (!rst_n)
    (pop & (pop - 1'b1)) == '0);

  for (genvar c = 0; c < CLUSTERS; c++) begin : g_check
    // Pop only a present head
    pop_present : assert property (@(posedge clk) disable iff (!rst_n)
      !pop[c] | head_valid_q[c]);

    // Heads fill from the front, and a refill lands behind a head
    head_filled_first : assert property (@(posedge clk) disable iff (!rst_n)
      !(next_valid_q[c] | refill_pending_q[c]) | head_valid_q[c]);
    refill_has_place : assert property (@(posedge clk) disable iff (!rst_n)
      !(next_valid_q[c] & refill_pending_q[c]));

    // Stored entries only behind full head places
    stored_behind_heads : assert property (@(posedge clk) disable iff (!rst_n)
      !stored_any[c] | next_valid_q[c] | refill_pending_q[c]);

    // No store into a full SRAM queue
    store_has_slot : assert property (@(posedge clk) disable iff (!rst_n)
      !(store[c] & (stored[c] == POINTER_W'(SRAM_SLOTS))));
  end

endmodule

// ----------------------------------------------------------------------------
// tsm_write_buffer.sv : two-entry write buffer in front of the queue SRAMs
// ----------------------------------------------------------------------------
module tsm_write_buffer
  import tsm_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             test_mode,

  // New entry
  input  logic                             push,
  input  logic [2:0]                       push_cluster,
  input  logic [5:0]                       push_slot,
  input  logic [PKT_W-1:0]                 push_data,

  // Refill lookup
  input  logic [CLUSTERS-1:0][5:0]         lookup_slot,
  output logic [CLUSTERS-1:0]              lookup_hit,
  input  logic [CLUSTERS-1:0]              take,
  output logic [PKT_W-1:0]                 taken_data,

  // Bank writes
  input  logic [1:0]                       bank_read,
  input  logic [7:0]                       read_address,
  output logic [1:0]                       bank_write,
  output logic [1:0][7:0]                  write_address,
  output logic [1:0][PKT_W-1:0]            write_data,

  // Status
  output logic                             crowded,
  output logic                             crowded_bank,
  output logic                             empty
);

  localparam int ENTRIES = 2;

  logic [ENTRIES-1:0]                valid_q;
  logic [ENTRIES-1:0]                taken_q;
  logic                              older_q;
  logic [ENTRIES-1:0][2:0]           cluster_q;
  logic [ENTRIES-1:0][5:0]           slot_q;
  logic [ENTRIES-1:0][PKT_W-1:0]     data_q;

  logic [CLUSTERS-1:0][ENTRIES-1:0]  match;
  logic [ENTRIES-1:0]                take_now;
  logic [ENTRIES-1:0]                waiting;
  logic [ENTRIES-1:0]                bank;
  logic [ENTRIES-1:0][7:0]           address;
  logic [ENTRIES-1:0]                want;
  logic                              conflict;
  logic [ENTRIES-1:0]                grant;
  logic [ENTRIES-1:0]                stay;
  logic                              allocate;
  logic [ENTRIES-1:0]                load;

  // --------------------------------------------------------------------------
  // Refill lookup
  // --------------------------------------------------------------------------
  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        match[c][e] = valid_q[e] & !taken_q[e] & (cluster_q[e] == 3'(c)) & (slot_q[e] == lookup_slot[c]);
      end
      lookup_hit[c] = |match[c];
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      take_now[e] = 1'b0;
      for (int c = 0; c < CLUSTERS; c++) begin
        take_now[e] = take_now[e] | (take[c] & match[c][e]);
      end
    end
  end

  // A taken entry stays one more cycle, because the refill reads its data
  // in the cycle after the pop, as it would read the SRAM.
  assign taken_data = taken_q[1] ? data_q[1] : data_q[0];

  // --------------------------------------------------------------------------
  // Bank writes
  // --------------------------------------------------------------------------
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      waiting[e] = valid_q[e] & !taken_q[e] & !take_now[e];
      bank[e]    = slot_q[e][0];
      address[e] = {cluster_q[e], slot_q[e][5:1]};
      want[e]    = waiting[e] & !bank_read[bank[e]];
    end
  end

  // Oldest first when both wait for the same bank
  assign conflict = want[0] & want[1] & (bank[0] == bank[1]);
  assign grant[0] = want[0] & !(conflict & older_q);
  assign grant[1] = want[1] & !(conflict & !older_q);

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_write[b]    = (grant[0] & (bank[0] == 1'(b))) | (grant[1] & (bank[1] == 1'(b)));
      write_address[b] = (grant[1] & (bank[1] == 1'(b))) ? address[1] : address[0];
      write_data[b]    = (grant[1] & (bank[1] == 1'(b))) ? data_q[1] : data_q[0];
    end
  end

  // --------------------------------------------------------------------------
  // Entry state
  // --------------------------------------------------------------------------
  assign stay     = valid_q & ~taken_q & ~grant;
  assign allocate = stay[0];
  assign load[0]  = push & !allocate;
  assign load[1]  = push & allocate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      taken_q <= '0;
      older_q <= 1'b0;
    end else begin
      valid_q <= stay | load;
      taken_q <= take_now;
      if (push) begin
        older_q <= allocate ? 1'b0 : stay[1];
      end
    end
  end

  // Entry data, clocked only on a push
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic entry_clk;
    logic [2:0]       cluster;
    logic [5:0]       slot;
    logic [PKT_W-1:0] data;

    tsm_clock_gate u_gate (
      .clk       (clk),
      .enable    (load[e]),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      cluster <= push_cluster;
      slot    <= push_slot;
      data    <= push_data;
    end

    assign cluster_q[e] = cluster;
    assign slot_q[e]    = slot;
    assign data_q[e]    = data;
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------
  assign crowded      = valid_q[0] & valid_q[1] & !taken_q[0] & !taken_q[1] & (bank[0] == bank[1]);
  assign crowded_bank = bank[0];
  assign empty        = !valid_q[0] & !valid_q[1];

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  // No room is left for a push
  push_has_room : assert property (@(posedge clk) disable iff (!rst_n)
    !(push & stay[0] & stay[1]));

  // A read never reaches an address whose write is still buffered
  for (genvar b = 0; b < 2; b++) begin : g_read_check
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry_check
      read_not_buffered : assert property (@(posedge clk) disable iff (!rst_n)
        !(bank_read[b] & valid_q[e] & (bank[e] == 1'(b)) & (address[e] == read_address)));
    end
  end

  // A take always finds its entry
  for (genvar c = 0; c < CLUSTERS; c++) begin : g_take_check
    take_hits : assert property (@(posedge clk) disable iff (!rst_n)
      !take[c] | lookup_hit[c]);
  end

endmodule

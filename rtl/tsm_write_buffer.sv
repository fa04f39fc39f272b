// ----------------------------------------------------------------------------
// tsm_write_buffer.sv : write buffer in front of the queue SRAMs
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
  input  logic                             arriving,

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
  output logic                             link_hold,
  output logic                             empty
);

  localparam int ENTRIES   = WRITE_BUFFER_DEPTH;
  localparam int IN_FLIGHT = 6;
  localparam int PENDING_W   = $clog2(ENTRIES + 2);

  logic [ENTRIES-1:0]                valid_q;
  logic [ENTRIES-1:0]                taken_q;
  logic [ENTRIES-1:0][2:0]           cluster_q;
  logic [ENTRIES-1:0][5:0]           slot_q;
  logic [ENTRIES-1:0][PKT_W-1:0]     data_q;

  logic [CLUSTERS-1:0][ENTRIES-1:0]  match;
  logic [ENTRIES-1:0]                take_now;
  logic [ENTRIES-1:0]                waiting;
  logic [ENTRIES-1:0]                bank;
  logic [1:0][ENTRIES-1:0]           want;
  logic [1:0][ENTRIES-1:0]           grant;
  logic [ENTRIES-1:0]                granted;
  logic [ENTRIES-1:0]                stay;
  logic [ENTRIES-1:0]                free;
  logic [ENTRIES-1:0]                load;
  logic [PENDING_W-1:0]                pending;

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
  always_comb begin
    taken_data = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      taken_data = taken_data | ({PKT_W{taken_q[e]}} & data_q[e]);
    end
  end

  // --------------------------------------------------------------------------
  // Bank writes
  // --------------------------------------------------------------------------
  // A refill read always has its bank. Each other bank writes its
  // lowest-numbered waiting entry.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      waiting[e] = valid_q[e] & !taken_q[e] & !take_now[e];
      bank[e]    = slot_q[e][0];
    end
    for (int b = 0; b < 2; b++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        want[b][e] = waiting[e] & (bank[e] == 1'(b)) & !bank_read[b];
      end
      grant[b] = want[b] & (~want[b] + 1'b1);
    end
    granted = grant[0] | grant[1];
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_write[b]    = |grant[b];
      write_address[b] = '0;
      write_data[b]    = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        write_address[b] = write_address[b] | ({8{grant[b][e]}} & {cluster_q[e], slot_q[e][5:1]});
        write_data[b]    = write_data[b] | ({PKT_W{grant[b][e]}} & data_q[e]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Entry state
  // --------------------------------------------------------------------------
  assign stay = valid_q & ~taken_q & ~granted;
  assign free = ~stay;
  assign load = {ENTRIES{push}} & free & (~free + 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      taken_q <= '0;
    end else begin
      valid_q <= stay | load;
      taken_q <= take_now;
    end
  end

  // Entry data, clocked only on a push
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic             entry_clk;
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
  // Link hold
  // --------------------------------------------------------------------------
  // The queues turn the hold into cluster_ready low a cycle later, and up to
  // IN_FLIGHT entries can still arrive after that, so the hold starts while
  // the waiting entries and the one arriving now leave fewer than IN_FLIGHT
  // entries free. The count ignores this cycle's writes and takes to keep it
  // off the pop path.
  always_comb begin
    pending = PENDING_W'(arriving);
    for (int e = 0; e < ENTRIES; e++) begin
      pending = pending + PENDING_W'(valid_q[e] & !taken_q[e]);
    end
  end

  assign link_hold = pending > PENDING_W'(ENTRIES - IN_FLIGHT);
  assign empty     = !(|valid_q);

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  // The link hold leaves room for every entry past the ready check
  push_has_room : assert property (@(posedge clk) disable iff (!rst_n)
    !(push & (&stay)));

  // A read never reaches an address whose write is still buffered
  for (genvar b = 0; b < 2; b++) begin : g_read_check
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry_check
      read_not_buffered : assert property (@(posedge clk) disable iff (!rst_n)
        !(bank_read[b] & valid_q[e] & (bank[e] == 1'(b)) & ({cluster_q[e], slot_q[e][5:1]} == read_address)));
    end
  end

  // A take always finds its entry
  for (genvar c = 0; c < CLUSTERS; c++) begin : g_take_check
    take_hits : assert property (@(posedge clk) disable iff (!rst_n)
      !take[c] | lookup_hit[c]);
  end

endmodule

// ----------------------------------------------------------------------------
// tsm_skid_fifo.sv : ingress skid FIFO with empty bypass
// ----------------------------------------------------------------------------
module tsm_skid_fifo
  import tsm_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_mode,

  // Link side
  input  logic                                in_valid,
  input  logic [FLIT_CHECK_LSB-1:0]           in_data,
  input  logic [FLIT_W-FLIT_CHECK_LSB-1:0]    in_syndrome,
  output logic                                in_ready,

  // Decode side
  output logic                                out_valid,
  output logic [FLIT_CHECK_LSB-1:0]           out_data,
  output logic [FLIT_W-FLIT_CHECK_LSB-1:0]    out_syndrome,
  input  logic                                out_take,

  output logic                                empty
);

  // Depth and threshold. A flit can still arrive in each of the four cycles
  // after the one in which in_ready is computed low: the in_ready flop, the
  // top's ready register at the pin, then the top's ingress register and the
  // slice input register. in_ready therefore stays high only while four
  // entries remain free after this cycle's push and pop, and four entries are
  // enough to hold the flits under way.
  localparam int CHECK_W   = FLIT_W - FLIT_CHECK_LSB;
  localparam int DEPTH     = 4;
  localparam int THRESHOLD = 4;
  localparam int PTR_W     = 2;
  localparam int FILL_W    = 3;

  logic [FLIT_CHECK_LSB-1:0] slot [DEPTH];
  logic [CHECK_W-1:0]        slot_syndrome [DEPTH];
  logic [PTR_W-1:0]          read_ptr;
  logic [DEPTH-1:0]          read_slot;
  logic [CHECK_W-1:0]        head_syndrome;
  logic [PTR_W-1:0]          write_ptr;
  logic [FILL_W-1:0]         fill;
  logic [FILL_W-1:0]         fill_next;
  logic [FILL_W-1:0]         fill_take;
  logic [FILL_W-1:0]         fill_hold;
  logic                      ready_take;
  logic                      ready_hold;
  logic                      push;
  logic                      pop;

  // --------------------------------------------------------------------------
  // Bypass and head
  // --------------------------------------------------------------------------
  // The syndrome is on the path to the decode decision, so it is selected
  // by a one-hot copy of the read pointer, and empty is a flop of its own.
  always_comb begin
    head_syndrome = '0;
    for (int k = 0; k < DEPTH; k++) begin
      head_syndrome = head_syndrome | (slot_syndrome[k] & {CHECK_W{read_slot[k]}});
    end
  end

  assign out_valid    = in_valid | !empty;
  assign out_data     = empty ? in_data : slot[read_ptr];
  assign out_syndrome = empty ? in_syndrome : head_syndrome;

  assign pop  = out_take & !empty;
  assign push = in_valid & !(out_take & empty);

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------
  // Every arriving flit is written at the write pointer, and only the pointer
  // waits for the decode decision. A bypassed flit leaves the pointer where it
  // is, so its copy is overwritten by the next arrival. The syndrome is formed
  // before the FIFO and stored in place of the check bits, so that the decode
  // stage does not wait for the head select.
  for (genvar k = 0; k < DEPTH; k++) begin : g_slot
    logic                       slot_clk;
    logic [FLIT_CHECK_LSB-1:0]  data_q;
    logic [CHECK_W-1:0]         syndrome_q;

    tsm_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (in_valid && write_ptr == PTR_W'(k)),
      .test_mode (test_mode),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data_q     <= in_data;
      syndrome_q <= in_syndrome;
    end

    assign slot[k]          = data_q;
    assign slot_syndrome[k] = syndrome_q;
  end

  // Next state for both outcomes of the decode decision, which arrives last
  assign fill_take  = empty ? '0 : fill - 1'b1 + FILL_W'(in_valid);
  assign fill_hold  = fill + FILL_W'(in_valid);
  assign fill_next  = out_take ? fill_take : fill_hold;
  assign ready_take = (FILL_W'(DEPTH) - fill_take) >= FILL_W'(THRESHOLD);
  assign ready_hold = (FILL_W'(DEPTH) - fill_hold) >= FILL_W'(THRESHOLD);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr  <= '0;
      read_slot <= DEPTH'(1);
      write_ptr <= '0;
      fill      <= '0;
      empty     <= 1'b1;
      in_ready  <= 1'b0;
    end else begin
      if (pop) begin
        read_ptr  <= read_ptr + 1'b1;
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      end
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      fill     <= fill_next;
      empty    <= out_take ? (fill_take == '0) : (fill_hold == '0);
      in_ready <= out_take ? ready_take : ready_hold;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  skid_no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    !(push && !pop && fill == FILL_W'(DEPTH)));

  skid_take_needs_flit : assert property (@(posedge clk) disable iff (!rst_n)
    !out_take || out_valid);

  skid_empty_matches_fill : assert property (@(posedge clk) disable iff (!rst_n)
    empty == (fill == '0));

  skid_slot_matches_pointer : assert property (@(posedge clk) disable iff (!rst_n)
    read_slot == (DEPTH'(1) << read_ptr));

endmodule

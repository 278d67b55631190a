// Distribution: equal-latency register stages to and from the eight tiles
//
// To the tiles. The sequencer gives the strobes of cycle S, the cycle in which
// the SRAM addresses are presented. The strobes pass a stage that stands for
// the SRAM's cycle (S + 1), a central stage (S + 2) and a per-tile stage near
// the tile's pins (S + 3). The data read in cycle S leave the central registers
// of the activation buffers and weight banks in cycle S + 2 (the row-1 block
// one cycle later, from the skew register) and pass the same per-tile stage,
// so a tile sees the strobes and data of cycle S in cycle S + 3. The tiles'
// reset is the synchronized compute reset through the same three stages.
//
// From the tiles. Each tile's drain result is taken by a gather register near
// its pins in the cycle after it is presented.
module distribution #(
  parameter int COLUMNS = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // strobes of cycle S
  input  logic                    st_window_valid,
  input  logic                    st_window_swap,
  input  logic [2:0]              st_accum_pixel,
  input  logic                    st_accum_clear,
  input  logic                    st_weight_valid,
  input  logic [2:0]              st_weight_pe,
  input  logic                    st_drain_valid,
  input  logic [2:0]              st_drain_pixel,

  // central data registers
  input  logic [63:0]             act_d0,
  input  logic [63:0]             act_d1,
  input  logic [4*88-1:0]         wwords,

  // to the tiles
  output logic [7:0]              t_rst_n,
  output logic [7:0]              t_window_valid,
  output logic [7:0]              t_window_swap,
  output logic [8*64-1:0]         t_window_data0,
  output logic [8*64-1:0]         t_window_data1,
  output logic [8*3-1:0]          t_accum_pixel,
  output logic [7:0]              t_accum_clear,
  output logic [7:0]              t_weight_valid,
  output logic [8*3-1:0]          t_weight_pe,
  output logic [8*44-1:0]         t_weight_block,
  output logic [7:0]              t_drain_valid,
  output logic [8*3-1:0]          t_drain_pixel,

  // from the tiles
  input  logic [8*32*COLUMNS-1:0] t_drain_result,
  input  logic [7:0]              t_drain_result_valid,
  output logic [8*32*COLUMNS-1:0] g_result,
  output logic [7:0]              g_valid
);

  // Strobes with a reset (valid and its qualifiers) and without (indexes)
  localparam int CW = 5;
  localparam int IW = 9;

  logic [CW-1:0] sc;
  logic [IW-1:0] si;
  logic [CW-1:0] c1_q;
  logic [CW-1:0] c2_q;
  logic [IW-1:0] i1_q;
  logic [IW-1:0] i2_q;
  logic          r1_q;
  logic          r2_q;

  assign sc = {st_window_valid, st_window_swap, st_accum_clear, st_weight_valid, st_drain_valid};
  assign si = {st_accum_pixel, st_weight_pe, st_drain_pixel};

  // Stage of the SRAM's cycle and central stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_q <= '0;
      c2_q <= '0;
      r1_q <= 1'b0;
      r2_q <= 1'b0;
    end else begin
      c1_q <= sc;
      c2_q <= c1_q;
      r1_q <= 1'b1;
      r2_q <= r1_q;
    end
  end

  always_ff @(posedge clk) begin
    i1_q <= si;
    i2_q <= i1_q;
  end

  // Per-tile stage. The copies of the strobes and of the activation blocks are
  // equal in all tiles; keep stops synthesis from joining them, as each must
  // stand at its own tile.
  for (genvar t = 0; t < 8; t++) begin : g_tile
    (* keep *) logic [CW-1:0] c_q;
    (* keep *) logic [IW-1:0] i_q;
    (* keep *) logic          rst_q;
    (* keep *) logic [63:0]   d0_q;
    (* keep *) logic [63:0]   d1_q;
    logic [43:0]              wb_q;
    logic                     gv_q;
    logic [32*COLUMNS-1:0]    gr_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        c_q   <= '0;
        rst_q <= 1'b0;
        gv_q  <= 1'b0;
      end else begin
        c_q   <= c2_q;
        rst_q <= r2_q;
        gv_q  <= t_drain_result_valid[t];
      end
    end

    always_ff @(posedge clk) begin
      i_q  <= i2_q;
      d0_q <= act_d0;
      d1_q <= act_d1;
      wb_q <= wwords[88*(t%4) + 44*(t/4) +: 44];
      gr_q <= t_drain_result[32*COLUMNS*t +: 32*COLUMNS];
    end

    assign t_rst_n[t]              = rst_q;
    assign {t_window_valid[t], t_window_swap[t], t_accum_clear[t], t_weight_valid[t],
            t_drain_valid[t]} = c_q;
    assign {t_accum_pixel[3*t +: 3], t_weight_pe[3*t +: 3], t_drain_pixel[3*t +: 3]} = i_q;
    assign t_window_data0[64*t +: 64] = d0_q;
    assign t_window_data1[64*t +: 64] = d1_q;
    assign t_weight_block[44*t +: 44] = wb_q;
    assign g_valid[t]                 = gv_q;
    assign g_result[32*COLUMNS*t +: 32*COLUMNS] = gr_q;
  end

endmodule

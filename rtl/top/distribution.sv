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
  input  logic                    strobe_window_valid,
  input  logic                    strobe_window_swap,
  input  logic [2:0]              strobe_accum_pixel,
  input  logic                    strobe_accum_clear,
  input  logic                    strobe_weight_valid,
  input  logic [2:0]              strobe_weight_pe,
  input  logic                    strobe_drain_valid,
  input  logic [2:0]              strobe_drain_pixel,

  // central data registers
  input  logic [63:0]             activation_data0,
  input  logic [63:0]             activation_data1,
  input  logic [4*88-1:0]         weight_words,

  // to the tiles
  output logic [7:0]              tile_rst_n,
  output logic [7:0]              tile_window_valid,
  output logic [7:0]              tile_window_swap,
  output logic [8*64-1:0]         tile_window_data0,
  output logic [8*64-1:0]         tile_window_data1,
  output logic [8*3-1:0]          tile_accum_pixel,
  output logic [7:0]              tile_accum_clear,
  output logic [7:0]              tile_weight_valid,
  output logic [8*3-1:0]          tile_weight_pe,
  output logic [8*44-1:0]         tile_weight_block,
  output logic [7:0]              tile_drain_valid,
  output logic [8*3-1:0]          tile_drain_pixel,

  // from the tiles
  input  logic [8*32*COLUMNS-1:0] tile_drain_result,
  input  logic [7:0]              tile_drain_result_valid,
  output logic [8*32*COLUMNS-1:0] gather_result,
  output logic [7:0]              gather_valid
);

  // Strobes with a reset (valid and its qualifiers) and without (indexes)
  localparam int CONTROL_WIDTH = 5;
  localparam int INDEX_WIDTH   = 9;

  logic [CONTROL_WIDTH-1:0] controls;
  logic [INDEX_WIDTH-1:0]   indexes;
  logic [CONTROL_WIDTH-1:0] control1_q;
  logic [CONTROL_WIDTH-1:0] control2_q;
  logic [INDEX_WIDTH-1:0]   index1_q;
  logic [INDEX_WIDTH-1:0]   index2_q;
  logic                     reset1_q;
  logic                     reset2_q;

  assign controls = {strobe_window_valid, strobe_window_swap, strobe_accum_clear, strobe_weight_valid, strobe_drain_valid};
  assign indexes  = {strobe_accum_pixel, strobe_weight_pe, strobe_drain_pixel};

  // Stage of the SRAM's cycle and central stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control1_q <= '0;
      control2_q <= '0;
      reset1_q   <= 1'b0;
      reset2_q   <= 1'b0;
    end else begin
      control1_q <= controls;
      control2_q <= control1_q;
      reset1_q   <= 1'b1;
      reset2_q   <= reset1_q;
    end
  end

  always_ff @(posedge clk) begin
    index1_q <= indexes;
    index2_q <= index1_q;
  end

  // Per-tile stage. The copies of the strobes and of the activation blocks are
  // equal in all tiles; keep stops synthesis from joining them, as each must
  // stand at its own tile.
  for (genvar t = 0; t < 8; t++) begin : g_tile
    (* keep *) logic [CONTROL_WIDTH-1:0] control_q;
    (* keep *) logic [INDEX_WIDTH-1:0]   index_q;
    (* keep *) logic                     rst_q;
    (* keep *) logic [63:0]              data0_q;
    (* keep *) logic [63:0]              data1_q;
    logic [43:0]                         weight_block_q;
    logic                                gather_valid_q;
    logic [32*COLUMNS-1:0]               gather_result_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        control_q      <= '0;
        rst_q          <= 1'b0;
        gather_valid_q <= 1'b0;
      end else begin
        control_q      <= control2_q;
        rst_q          <= reset2_q;
        gather_valid_q <= tile_drain_result_valid[t];
      end
    end

    always_ff @(posedge clk) begin
      index_q         <= index2_q;
      data0_q         <= activation_data0;
      data1_q         <= activation_data1;
      weight_block_q  <= weight_words[88*(t%4) + 44*(t/4) +: 44];
      gather_result_q <= tile_drain_result[32*COLUMNS*t +: 32*COLUMNS];
    end

    assign tile_rst_n[t]                 = rst_q;
    assign {tile_window_valid[t], tile_window_swap[t], tile_accum_clear[t], tile_weight_valid[t],
            tile_drain_valid[t]} = control_q;
    assign {tile_accum_pixel[3*t +: 3], tile_weight_pe[3*t +: 3], tile_drain_pixel[3*t +: 3]} = index_q;
    assign tile_window_data0[64*t +: 64] = data0_q;
    assign tile_window_data1[64*t +: 64] = data1_q;
    assign tile_weight_block[44*t +: 44] = weight_block_q;
    assign gather_valid[t]               = gather_valid_q;
    assign gather_result[32*COLUMNS*t +: 32*COLUMNS] = gather_result_q;
  end

endmodule

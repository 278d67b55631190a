// Wragby-SSA: block-sparse FP8 systolic matrix engine, top level
//
// Eight compute tiles (ssa_tile, u_tile_0 to u_tile_7) under the stream
// ports, the activation buffers and weight banks, the sequencer, the
// distribution registers, output staging and the AHB-Lite slave.
//
// End-to-end latency, idle engine, weights loaded, result_ready high (cycle A:
// last activation beat taken; S0: first cycle of the pass):
//   A + 1, A + 2   the tile's last two words are written
//   S0 = A + 3     the pass starts: activation word 0 read
//   S0 + 3         window write of word u = 0 at the tiles (u at S0 + 3 + u)
//   pixel 0's last window write at u = P*K/2 - 8, drain 7 cycles later,
//   result 3 cycles after that, per-tile and central gather registers:
//   W0 = A + P*K/2 + 10   staging row of pixel 0 written (rows 1..7 follow)
//   W0 + 8         first readout (the drain writes win the cycles before)
//   W0 + 10 = A + P*K/2 + 20   first result beat offered
module wragby_ssa (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [8:0]   scan_in,         // read once layout stitches the chains
  // verilator lint_on UNUSEDSIGNAL
  output logic [8:0]   scan_out,

  input  logic         activation_valid,
  output logic         activation_ready,
  input  logic [255:0] activation_data,

  input  logic         weight_valid,
  output logic         weight_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] weight_data,     // bits 127:88 unused
  // verilator lint_on UNUSEDSIGNAL

  output logic         result_valid,
  input  logic         result_ready,
  output logic [127:0] result_data,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic         ahb_hready,
  input  logic [31:0]  ahb_hwdata,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp
);

  // PE columns per tile: must equal ssa_tile's default, as the tiles are
  // instantiated without a parameter override
  localparam int COLUMNS = 4;
  localparam int RB      = 32 * COLUMNS;

  // ---------------------------------------------------------------------------
  // Compute-domain reset
  logic rst_c_n;

  reset_sync u_rst_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_c_n)
  );

  // Scan chains are stitched in layout
  assign scan_out = 9'd0;

  // ---------------------------------------------------------------------------
  // Activation stream and feeder
  logic         act_fire;
  logic         act_allow;
  logic [8:0]   act_side_in;
  logic         act_h_valid;
  logic [255:0] act_h_data;
  logic [8:0]   act_h_side;
  logic         act_h_pop;

  stream_in #(.W(256), .SW(9)) u_act_in (
    .clk       (clk),
    .rst_n     (rst_c_n),
    .scan_en   (scan_en),
    .in_valid  (activation_valid),
    .in_ready  (activation_ready),
    .in_data   (activation_data),
    .in_side   (act_side_in),
    .allow     (act_allow),
    .out_pop   (act_h_pop),
    .fire      (act_fire),
    .out_valid (act_h_valid),
    .out_data  (act_h_data),
    .out_side  (act_h_side)
  );

  logic        af_avail;
  logic [4:0]  af_pairs;
  logic [1:0]  buf_avail;
  logic        tile_open;
  logic        tile_open_buf;
  logic        tile_done;
  logic        tile_done_buf;
  logic        a_rd_en;
  logic        a_rd_buf;
  logic [7:0]  a_rd_addr;
  logic [63:0] act_d0;
  logic [63:0] act_d1;

  activation_feeder u_feeder (
    .clk           (clk),
    .rst_n         (rst_c_n),
    .fire          (act_fire),
    .allow         (act_allow),
    .beat_side     (act_side_in),
    .h_valid       (act_h_valid),
    .h_data        (act_h_data),
    .h_side        (act_h_side),
    .h_pop         (act_h_pop),
    .af_avail      (af_avail),
    .af_pairs      (af_pairs),
    .buf_avail     (buf_avail),
    .tile_open     (tile_open),
    .tile_open_buf (tile_open_buf),
    .tile_done     (tile_done),
    .tile_done_buf (tile_done_buf),
    .rd_en         (a_rd_en),
    .rd_buf        (a_rd_buf),
    .rd_addr       (a_rd_addr),
    .act_d0        (act_d0),
    .act_d1        (act_d1)
  );

  // ---------------------------------------------------------------------------
  // Weight stream and banks (bits 127:88 of a beat are unused)
  logic        wt_fire;
  logic        wt_allow;
  logic [11:0] wt_side_in;
  logic        wt_h_valid;
  logic [87:0] wt_h_data;
  logic [11:0] wt_h_side;
  logic        wt_h_pop;

  stream_in #(.W(88), .SW(12)) u_wt_in (
    .clk       (clk),
    .rst_n     (rst_c_n),
    .scan_en   (scan_en),
    .in_valid  (weight_valid),
    .in_ready  (weight_ready),
    .in_data   (weight_data[87:0]),
    .in_side   (wt_side_in),
    .allow     (wt_allow),
    .out_pop   (wt_h_pop),
    .fire      (wt_fire),
    .out_valid (wt_h_valid),
    .out_data  (wt_h_data),
    .out_side  (wt_h_side)
  );

  logic           wq_avail;
  logic           wq_set;
  logic [9:0]     wq_last;
  logic           wl_closed;
  logic           wl_loaded;
  logic           wl_loaded_set;
  logic           w_rd_en;
  logic           w_rd_set;
  logic [7:0]     w_rd_addr;
  logic [4*88-1:0] wwords;

  weight_banks u_weights (
    .clk           (clk),
    .rst_n         (rst_c_n),
    .fire          (wt_fire),
    .allow         (wt_allow),
    .beat_side     (wt_side_in),
    .h_valid       (wt_h_valid),
    .h_data        (wt_h_data),
    .h_side        (wt_h_side),
    .h_pop         (wt_h_pop),
    .wq_avail      (wq_avail),
    .wq_set        (wq_set),
    .wq_last       (wq_last),
    .wl_closed     (wl_closed),
    .wl_loaded     (wl_loaded),
    .wl_loaded_set (wl_loaded_set),
    .rd_en         (w_rd_en),
    .rd_set        (w_rd_set),
    .rd_addr       (w_rd_addr),
    .words         (wwords)
  );

  // ---------------------------------------------------------------------------
  // Sequencer
  logic        enqueue;
  logic [4:0]  en_pairs;
  logic        en_dense;
  logic        en_clear;
  logic        en_drain;
  logic [15:0] en_tiles;
  logic        q_room;
  logic [1:0]  queued;
  logic [15:0] done_count;
  logic        room8;
  logic        reserve8;
  logic        st_window_valid;
  logic        st_window_swap;
  logic [2:0]  st_accum_pixel;
  logic        st_accum_clear;
  logic        st_weight_valid;
  logic [2:0]  st_weight_pe;
  logic        st_drain_valid;
  logic [2:0]  st_drain_pixel;

  sequencer #(.COLUMNS(COLUMNS)) u_seq (
    .clk             (clk),
    .rst_n           (rst_c_n),
    .enqueue         (enqueue),
    .en_pairs        (en_pairs),
    .en_dense        (en_dense),
    .en_clear        (en_clear),
    .en_drain        (en_drain),
    .en_tiles        (en_tiles),
    .q_room          (q_room),
    .queued          (queued),
    .done_count      (done_count),
    .af_avail        (af_avail),
    .af_pairs        (af_pairs),
    .buf_avail       (buf_avail),
    .tile_open       (tile_open),
    .tile_open_buf   (tile_open_buf),
    .tile_done       (tile_done),
    .tile_done_buf   (tile_done_buf),
    .wq_avail        (wq_avail),
    .wq_set          (wq_set),
    .wq_last         (wq_last),
    .wl_closed       (wl_closed),
    .wl_loaded       (wl_loaded),
    .wl_loaded_set   (wl_loaded_set),
    .room8           (room8),
    .reserve8        (reserve8),
    .a_rd_en         (a_rd_en),
    .a_rd_buf        (a_rd_buf),
    .a_rd_addr       (a_rd_addr),
    .w_rd_en         (w_rd_en),
    .w_rd_set        (w_rd_set),
    .w_rd_addr       (w_rd_addr),
    .st_window_valid (st_window_valid),
    .st_window_swap  (st_window_swap),
    .st_accum_pixel  (st_accum_pixel),
    .st_accum_clear  (st_accum_clear),
    .st_weight_valid (st_weight_valid),
    .st_weight_pe    (st_weight_pe),
    .st_drain_valid  (st_drain_valid),
    .st_drain_pixel  (st_drain_pixel)
  );

  // ---------------------------------------------------------------------------
  // Distribution and tiles
  logic [7:0]      t_rst_n;
  logic [7:0]      t_window_valid;
  logic [7:0]      t_window_swap;
  logic [8*64-1:0] t_window_data0;
  logic [8*64-1:0] t_window_data1;
  logic [8*3-1:0]  t_accum_pixel;
  logic [7:0]      t_accum_clear;
  logic [7:0]      t_weight_valid;
  logic [8*3-1:0]  t_weight_pe;
  logic [8*44-1:0] t_weight_block;
  logic [7:0]      t_drain_valid;
  logic [8*3-1:0]  t_drain_pixel;
  logic [8*RB-1:0] t_drain_result;
  logic [7:0]      t_drain_result_valid;
  logic [8*RB-1:0] g_result;
  logic [7:0]      g_valid;

  distribution #(.COLUMNS(COLUMNS)) u_dist (
    .clk                  (clk),
    .rst_n                (rst_c_n),
    .st_window_valid      (st_window_valid),
    .st_window_swap       (st_window_swap),
    .st_accum_pixel       (st_accum_pixel),
    .st_accum_clear       (st_accum_clear),
    .st_weight_valid      (st_weight_valid),
    .st_weight_pe         (st_weight_pe),
    .st_drain_valid       (st_drain_valid),
    .st_drain_pixel       (st_drain_pixel),
    .act_d0               (act_d0),
    .act_d1               (act_d1),
    .wwords               (wwords),
    .t_rst_n              (t_rst_n),
    .t_window_valid       (t_window_valid),
    .t_window_swap        (t_window_swap),
    .t_window_data0       (t_window_data0),
    .t_window_data1       (t_window_data1),
    .t_accum_pixel        (t_accum_pixel),
    .t_accum_clear        (t_accum_clear),
    .t_weight_valid       (t_weight_valid),
    .t_weight_pe          (t_weight_pe),
    .t_weight_block       (t_weight_block),
    .t_drain_valid        (t_drain_valid),
    .t_drain_pixel        (t_drain_pixel),
    .t_drain_result       (t_drain_result),
    .t_drain_result_valid (t_drain_result_valid),
    .g_result             (g_result),
    .g_valid              (g_valid)
  );

  // Tile scan chains are stitched in layout
  // verilator lint_off UNUSEDSIGNAL
  logic [15:0] tile_scan_out;
  // verilator lint_on UNUSEDSIGNAL

  ssa_tile u_tile_0 (
    .clk                (clk),
    .rst_n              (t_rst_n[0]),
    .window_valid       (t_window_valid[0]),
    .window_swap        (t_window_swap[0]),
    .window_data0       (t_window_data0[0 +: 64]),
    .window_data1       (t_window_data1[0 +: 64]),
    .accum_pixel        (t_accum_pixel[0 +: 3]),
    .accum_clear        (t_accum_clear[0]),
    .weight_valid       (t_weight_valid[0]),
    .weight_pe          (t_weight_pe[0 +: 3]),
    .weight_block       (t_weight_block[0 +: 44]),
    .drain_valid        (t_drain_valid[0]),
    .drain_pixel        (t_drain_pixel[0 +: 3]),
    .drain_result       (t_drain_result[RB*0 +: RB]),
    .drain_result_valid (t_drain_result_valid[0]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (2'b00),
    .scan_out           (tile_scan_out[0 +: 2])
  );

  ssa_tile u_tile_1 (
    .clk                (clk),
    .rst_n              (t_rst_n[1]),
    .window_valid       (t_window_valid[1]),
    .window_swap        (t_window_swap[1]),
    .window_data0       (t_window_data0[64 +: 64]),
    .window_data1       (t_window_data1[64 +: 64]),
    .accum_pixel        (t_accum_pixel[3 +: 3]),
    .accum_clear        (t_accum_clear[1]),
    .weight_valid       (t_weight_valid[1]),
    .weight_pe          (t_weight_pe[3 +: 3]),
    .weight_block       (t_weight_block[44 +: 44]),
    .drain_valid        (t_drain_valid[1]),
    .drain_pixel        (t_drain_pixel[3 +: 3]),
    .drain_result       (t_drain_result[RB*1 +: RB]),
    .drain_result_valid (t_drain_result_valid[1]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (2'b00),
    .scan_out           (tile_scan_out[2 +: 2])
  );

  ssa_tile u_tile_2 (
    .clk                (clk),
    .rst_n              (t_rst_n[2]),
    .window_valid       (t_window_valid[2]),
    .window_swap        (t_window_swap[2]),
    .window_data0       (t_window_data0[128 +: 64]),
    .window_data1       (t_window_data1[128 +: 64]),
    .accum_pixel        (t_accum_pixel[6 +: 3]),
    .accum_clear        (t_accum_clear[2]),
    .weight_valid       (t_weight_valid[2]),
    .weight_pe          (t_weight_pe[6 +: 3]),
    .weight_block       (t_weight_block[88 +: 44]),
    .drain_valid        (t_drain_valid[2]),
    .drain_pixel        (t_drain_pixel[6 +: 3]),
    .drain_result       (t_drain_result[RB*2 +: RB]),
    .drain_result_valid (t_drain_result_valid[2]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (2'b00),
    .scan_out           (tile_scan_out[4 +: 2])
  );

  ssa_tile u_tile_3 (
    .clk                (clk),
    .rst_n              (t_rst_n[3]),
    .window_valid       (t_window_valid[3]),
    .window_swap        (t_window_swap[3]),
    .window_data0       (t_window_data0[192 +: 64]),
    .window_data1       (t_window_data1[192 +: 64]),
    .accum_pixel        (t_accum_pixel[9 +: 3]),
    .accum_clear        (t_accum_clear[3]),
    .weight_valid       (t_weight_valid[3]),
    .weight_pe          (t_weight_pe[9 +: 3]),
    .weight_block       (t_weight_block[132 +: 44]),
    .drain_valid        (t_drain_valid[3]),
    .drain_pixel        (t_drain_pixel[9 +: 3]),
    .drain_result       (t_drain_result[RB*3 +: RB]),
    .drain_result_valid (t_drain_result_valid[3]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (2'b00),
    .scan_out           (tile_scan_out[6 +: 2])
  );

  ssa_tile u_tile_4 (
    .clk                (clk),
    .rst_n              (t_rst_n[4]),
    .window_valid       (t_window_valid[4]),
    .window_swap        (t_window_swap[4]),
    .window_data0       (t_window_data0[256 +: 64]),
    .window_data1       (t_window_data1[256 +: 64]),
    .accum_pixel        (t_accum_pixel[12 +: 3]),
    .accum_clear        (t_accum_clear[4]),
    .weight_valid       (t_weight_valid[4]),
    .weight_pe          (t_weight_pe[12 +: 3]),
    .weight_block       (t_weight_block[176 +: 44]),
    .drain_valid        (t_drain_valid[4]),
    .drain_pixel        (t_drain_pixel[12 +: 3]),
    .drain_result       (t_drain_result[RB*4 +: RB]),
    .drain_result_valid (t_drain_result_valid[4]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (2'b00),
    .scan_out           (tile_scan_out[8 +: 2])
  );

  ssa_tile u_tile_5 (
    .clk                (clk),
    .rst_n              (t_rst_n[5]),
    .window_valid       (t_window_valid[5]),
    .window_swap        (t_window_swap[5]),
    .window_data0       (t_window_data0[320 +: 64]),
    .window_data1       (t_window_data1[320 +: 64]),
    .accum_pixel        (t_accum_pixel[15 +: 3]),
    .accum_clear        (t_accum_clear[5]),
    .weight_valid       (t_weight_valid[5]),
    .weight_pe          (t_weight_pe[15 +: 3]),
    .weight_block       (t_weight_block[220 +: 44]),
    .drain_valid        (t_drain_valid[5]),
    .drain_pixel        (t_drain_pixel[15 +: 3]),
    .drain_result       (t_drain_result[RB*5 +: RB]),
    .drain_result_valid (t_drain_result_valid[5]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (2'b00),
    .scan_out           (tile_scan_out[10 +: 2])
  );

  ssa_tile u_tile_6 (
    .clk                (clk),
    .rst_n              (t_rst_n[6]),
    .window_valid       (t_window_valid[6]),
    .window_swap        (t_window_swap[6]),
    .window_data0       (t_window_data0[384 +: 64]),
    .window_data1       (t_window_data1[384 +: 64]),
    .accum_pixel        (t_accum_pixel[18 +: 3]),
    .accum_clear        (t_accum_clear[6]),
    .weight_valid       (t_weight_valid[6]),
    .weight_pe          (t_weight_pe[18 +: 3]),
    .weight_block       (t_weight_block[264 +: 44]),
    .drain_valid        (t_drain_valid[6]),
    .drain_pixel        (t_drain_pixel[18 +: 3]),
    .drain_result       (t_drain_result[RB*6 +: RB]),
    .drain_result_valid (t_drain_result_valid[6]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (2'b00),
    .scan_out           (tile_scan_out[12 +: 2])
  );

  ssa_tile u_tile_7 (
    .clk                (clk),
    .rst_n              (t_rst_n[7]),
    .window_valid       (t_window_valid[7]),
    .window_swap        (t_window_swap[7]),
    .window_data0       (t_window_data0[448 +: 64]),
    .window_data1       (t_window_data1[448 +: 64]),
    .accum_pixel        (t_accum_pixel[21 +: 3]),
    .accum_clear        (t_accum_clear[7]),
    .weight_valid       (t_weight_valid[7]),
    .weight_pe          (t_weight_pe[21 +: 3]),
    .weight_block       (t_weight_block[308 +: 44]),
    .drain_valid        (t_drain_valid[7]),
    .drain_pixel        (t_drain_pixel[21 +: 3]),
    .drain_result       (t_drain_result[RB*7 +: RB]),
    .drain_result_valid (t_drain_result_valid[7]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (2'b00),
    .scan_out           (tile_scan_out[14 +: 2])
  );

  // ---------------------------------------------------------------------------
  // Drain gather, output staging and the result stream
  logic          row_valid;
  logic [1023:0] row_data;
  logic [1:0]    out_count;
  logic          beat_valid;
  logic [127:0]  beat_data;

  drain_gather #(.COLUMNS(COLUMNS)) u_gather (
    .clk       (clk),
    .rst_n     (rst_c_n),
    .g_result  (g_result),
    .g_valid   (g_valid),
    .row_valid (row_valid),
    .row_data  (row_data)
  );

  output_staging #(.COLUMNS(COLUMNS)) u_staging (
    .clk        (clk),
    .rst_n      (rst_c_n),
    .row_valid  (row_valid),
    .row_data   (row_data),
    .reserve8   (reserve8),
    .room8      (room8),
    .out_count  (out_count),
    .beat_valid (beat_valid),
    .beat_data  (beat_data)
  );

  stream_out u_out (
    .clk          (clk),
    .rst_n        (rst_c_n),
    .scan_en      (scan_en),
    .in_valid     (beat_valid),
    .in_data      (beat_data),
    .count        (out_count),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data)
  );

  // ---------------------------------------------------------------------------
  // Command and status crossings, AHB-Lite slave
  logic        h_in_reset;
  logic        h_cmd_idle;
  logic        h_cmd_start;
  logic [4:0]  h_pairs;
  logic        h_dense;
  logic        h_clear;
  logic        h_drain;
  logic [15:0] h_tiles;
  logic        h_ans_valid;
  logic        h_ans_ok;
  logic [1:0]  h_queued;
  logic [15:0] h_done;

  cdc_bridge u_bridge (
    .clk         (clk),
    .rst_n       (rst_c_n),
    .rst_raw_n   (rst_n),
    .c_enqueue   (enqueue),
    .c_pairs     (en_pairs),
    .c_dense     (en_dense),
    .c_clear     (en_clear),
    .c_drain     (en_drain),
    .c_tiles     (en_tiles),
    .c_room      (q_room),
    .c_queued    (queued),
    .c_done      (done_count),
    .hclk        (hclk),
    .h_in_reset  (h_in_reset),
    .h_cmd_idle  (h_cmd_idle),
    .h_cmd_start (h_cmd_start),
    .h_pairs     (h_pairs),
    .h_dense     (h_dense),
    .h_clear     (h_clear),
    .h_drain     (h_drain),
    .h_tiles     (h_tiles),
    .h_ans_valid (h_ans_valid),
    .h_ans_ok    (h_ans_ok),
    .h_queued    (h_queued),
    .h_done      (h_done)
  );

  ahb_regs #(.COLUMNS(COLUMNS)) u_ahb (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .in_reset      (h_in_reset),
    .cmd_idle      (h_cmd_idle),
    .cmd_start     (h_cmd_start),
    .cmd_pairs     (h_pairs),
    .cmd_dense     (h_dense),
    .cmd_clear     (h_clear),
    .cmd_drain     (h_drain),
    .cmd_tiles     (h_tiles),
    .ans_valid     (h_ans_valid),
    .ans_ok        (h_ans_ok),
    .st_queued     (h_queued),
    .st_done       (h_done)
  );

endmodule
